#!/usr/bin/env bash
# usage: tests/latency/run.sh [LIMIT], by default the specification's 12 cycles
set -euo pipefail
cd "$(dirname "$0")/../.."

limit=${1:-12}
out=build/latency
mkdir -p "$out"
sources=$(python3 -c 'import json; print(" ".join(json.load(open("designs/ptu_top.json"))["files"]))')

# rebuilt only when a source changes in content
# shellcheck disable=SC2086
files="tb/cells.v $(ls $sources) models/*.v tb/ptu_tb.sv tests/latency/ptu_latency_tb.sv"
# shellcheck disable=SC2086
digest=$(cat $files tests/latency/run.sh | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/obj/ptu_latency_tb" ] || [ "$(cat "$out/digest" 2>/dev/null)" != "$digest" ]; then
  rm -f "$out/digest"
  # The bench's main process becomes one C++ function of about 200,000 lines, and gcc takes
  # minutes to optimise it. Unoptimised, the build is several times faster and the workload
  # runs in about 25 s instead of 4.
  # shellcheck disable=SC2086
  verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ptu_latency_tb -Mdir "$out/obj" -o ptu_latency_tb $files > "$out/build.log" 2>&1 || {
    tail -n 30 "$out/build.log"
    echo "latency: 0 passed, 1 failed"
    exit 1
  }
  echo "$digest" > "$out/digest"
fi

"$out/obj/ptu_latency_tb" +test=workload +period_ns=1 +latency_limit="$limit" > "$out/run.log" 2>&1 || true
grep -E "^(BENCH|FIGURE|latency|LATENCY)" "$out/run.log" || true
if tail -n 20 "$out/run.log" | grep -q '^BENCH PASS$' && grep -q '^LATENCY PASS' "$out/run.log"; then
  echo "latency: 1 passed, 0 failed"
else
  echo "latency: 0 passed, 1 failed"
  exit 1
fi
