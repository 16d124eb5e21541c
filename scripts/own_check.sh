#!/bin/sh
# usage: scripts/own_check.sh KEY LOG_DIR COMMAND...
# Runs one of the project's own checks, keeps its output in LOG_DIR/KEY.log,
# and writes its figure under KEY in signoff/pending while it misses. A check
# that prints its figure under another name, as a script run on the B stepping
# does, names it in OWN_FIGURE_KEY.
key=$1
logs=$2
shift 2
mkdir -p "$logs"
"$@" > "$logs/$key.log" 2>&1
status=$?
printed=${OWN_FIGURE_KEY:-$key}
figure=$(grep "^$printed: " "$logs/$key.log" | tail -n 1 | cut -d' ' -f2-)
if [ -z "$figure" ]; then
  figure="FAIL, cannot run: no figure line (exit $status), see $logs/$key.log"
  status=1
fi
echo "$key: $figure"
if [ $status -eq 0 ]; then
  python3 scripts/pending.py signoff/pending "$key"
else
  python3 scripts/pending.py signoff/pending "$key" "$figure"
fi
exit $status
