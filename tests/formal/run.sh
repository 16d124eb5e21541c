#!/usr/bin/env bash
# The proof must pass on the design and fail on a weight stream gated without
# the timed reset stage; any other outcome fails.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$here/reset_release.sv" "$here/reset_release.sby" "$work/"
sed -i "s#^\.\./\.\./#$here/../../#" "$work/reset_release.sby"
cd "$work"

sby -f reset_release.sby prove > prove.log 2>&1
prove=$?
sby -f reset_release.sby bad > bad.log 2>&1
bad=$?
tail -n 3 prove.log
grep -E 'failed assertion|DONE' bad.log
if [ $prove -ne 0 ] || ! grep -q 'DONE (PASS, rc=0)' prove.log; then
  echo "reset release: FAIL, the proof did not pass"
  exit 1
fi
if [ $bad -ne 2 ] || ! grep -q 'DONE (FAIL, rc=2)' bad.log; then
  echo "reset release: FAIL, the gating without the timed stage was not refused"
  exit 1
fi
echo "reset release: PASS, proved, and refused without the timed stage"
