#!/bin/sh
# usage: tools/simulate.sh TOP LOG FILE... [+PLUSARG...]
# Four-state simulation from X; the exit status is the simulator's. The log is
# capped at 256 MB and the run at 20 minutes, because a testbench that loops
# on an unknown value can otherwise print without end.
set -u
top=$1
log=$2
shift 2
threads=${THREADS:-4}
ulimit -f 524288
exec timeout 1200 poppy sim --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
