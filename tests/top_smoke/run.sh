#!/usr/bin/env bash
# Builds the smoke test of ptu_top in Verilator and runs it with the test's own layers, then once for each
# case named in CASES. SOURCES replaces the list of design files.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/top_smoke
sources=${SOURCES:-"rtl/common/*.v rtl/part/*.v rtl/top/*.v models/*.v"}
cases=${CASES-tiny}
mkdir -p "$out"

# shellcheck disable=SC2086
verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module ptu_top_smoke -Mdir "$out/obj" -o ptu_top_smoke \
  tests/top_smoke/cells.v tests/top_smoke/ptu_top_smoke.sv $sources > "$out/build.log" 2>&1 || {
  tail -n 30 "$out/build.log"
  echo "top_smoke: 0 passed, 1 failed"
  exit 1
}

status=0
run() {
  local name=$1
  shift
  "$out/obj/ptu_top_smoke" "$@" > "$out/$name.log" 2>&1 || true
  grep -E "^(FAIL|STUB FAIL|layer|case)" "$out/$name.log" | head -n 40 || true
  if ! tail -n 5 "$out/$name.log" | grep -q '^top_smoke: [0-9]* passed, 0 failed$'; then
    tail -n 5 "$out/$name.log"
    status=1
  fi
  grep '^top_smoke:' "$out/$name.log" || echo "top_smoke: 0 passed, 1 failed"
}

run own +order=0
for name in $cases; do
  run "case_$name" "+case=tests/cases/$name"
done
exit $status
