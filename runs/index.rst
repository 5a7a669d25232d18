Runs
====

One row for each level of each run that decided something. Slacks are
setup at the slow corner in ns; a dash marks a figure that the run does not
give. Synthesis slacks are under ideal clocks and wires by fan-out.

============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========
Run           Level  Date       Commit   Stage      WNS      TNS       Hold   Overflow DRC   Area um2   Cells
============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========
synth-first   lane   2026-12-22 927c07f  synthesis  -1.048   -403.4    -      -        -     267,799    31,324
synth-first   top    2026-12-22 927c07f  synthesis  -0.474   -5.43     -      -        -     2,562,797  7,116
============= ====== ========== ======== ========== ======== ========= ====== ======== ===== ========== ========

Records: synth-first (first synthesis of both levels, with the lane's units
not yet committed at 927c07f).
