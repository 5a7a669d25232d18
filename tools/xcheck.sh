#!/bin/bash
mode=$1
bench=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

cells=()
if [ "$mode" = gates ]; then
  models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
  cells=(-nospecify -DFUNCTIONAL -DUNIT_DELAY= "$models/primitives.v" "$models/sky130_fd_sc_hd.v")
elif [ "$mode" != rtl ]; then
  echo "FAIL $bench: mode $mode is neither rtl nor gates"
  exit 1
fi

poppy sim --threads "${XCHECK_THREADS:-4}" --top "$bench" "${cells[@]}" "$@" > "$log" 2>&1
status=$?

last=$(grep '^XCHECK ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "XCHECK PASS" ] || grep -q 'XCHECK FAIL' "$log"; then
  echo "FAIL $bench on $mode (exit $status), see $log"
  grep -v 'warning' "$log" | tail -n 12
  exit 1
fi
echo "PASS $bench on $mode: $(grep '^checked' "$log")"
