#!/bin/bash
bench=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

models=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
poppy sim --threads "${SCAN_THREADS:-4}" --top "$bench" -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
  "$models/primitives.v" "$models/sky130_fd_sc_hd.v" "$@" > "$log" 2>&1
status=$?

last=$(grep '^SCAN ' "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ] || grep -q 'SCAN FAIL' "$log"; then
  echo "FAIL $bench (exit $status), see $log"
  grep -v 'warning' "$log" | tail -n 16
  exit 1
fi
grep '^chain\|registers in' "$log"
echo "PASS $bench"
