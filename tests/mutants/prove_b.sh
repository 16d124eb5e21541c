#!/bin/sh
# usage: tests/mutants/prove_b.sh [work folder], from the project's root, after make b-sources
# The proofs of the survivors (prove.sh, prove_rules.sh, prove_first.sh, prove_up_read.sh) run on the B
# stepping's sources: each runs in a copy of the project's tests, models and bench whose rtl/ is the B stepping's,
# with its own bad copies. B_RTL names another B source folder.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/mutants_b}
b_rtl=${B_RTL:-$root/build/stepping_b/rtl}
[ -d "$b_rtl" ] || { echo "FAIL: no B sources at $b_rtl (make b-sources)"; exit 1; }
rm -rf "$work"
mkdir -p "$work/root"
cp -r "$root/tests" "$root/models" "$root/tb" "$work/root/"
cp -r "$b_rtl" "$work/root/rtl"
if diff -rq "$root/rtl" "$work/root/rtl" > /dev/null; then
  echo "FAIL: the B sources at $b_rtl equal the A sources"
  exit 1
fi
echo "B sources differ from A in: $(diff -rq "$root/rtl" "$work/root/rtl" | awk '{print $2}' | sed "s#^$root/rtl/##" | xargs)"
# side by side; each proof's own script stops on its first failure and says why
for proof in prove prove_rules prove_first prove_up_read; do
  ( if sh "$work/root/tests/mutants/$proof.sh" "$work/$proof" > "$work/$proof.log" 2>&1; then
      echo "$proof: passed"
    else
      echo "$proof: FAILED"
      tail -n 5 "$work/$proof.log"
      exit 1
    fi ) > "$work/$proof.result" 2>&1 &
done
wait
status=0
for proof in prove prove_rules prove_first prove_up_read; do
  cat "$work/$proof.result"
  grep -q ": passed$" "$work/$proof.result" || status=1
done
exit $status
