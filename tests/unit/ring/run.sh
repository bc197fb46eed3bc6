#!/bin/sh
# Lint and unit benches of the clock, reset and ring units, and the top-level bench with the snapshot check;
# build products go to build/ring.
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/ring
RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/ring
mkdir -p "$BUILD"

failures=0

# LINT
for module in synchronizer clock_gate clock_mux clock_reset ring_node ring_bridge; do
  if verilator --lint-only -Wall --top-module $module -y "$RTL" -y "$TESTS/cells" \
      "$RTL/$module.sv" >"$BUILD/lint_$module.log" 2>&1; then
    echo "PASS lint $module"
  else
    cat "$BUILD/lint_$module.log"
    echo "FAIL lint $module"
    failures=$((failures + 1))
  fi
done

for chunk in 4 5 6 7 8; do
  if verilator --lint-only -Wall --top-module ring_node -GCHUNK_EVENTS=$chunk -y "$RTL" \
      "$RTL/ring_node.sv" >"$BUILD/lint_ring_node_c$chunk.log" 2>&1; then
    echo "PASS lint ring_node CHUNK_EVENTS=$chunk"
  else
    cat "$BUILD/lint_ring_node_c$chunk.log"
    echo "FAIL lint ring_node CHUNK_EVENTS=$chunk"
    failures=$((failures + 1))
  fi
done

# BENCHES
run_bench() {
  bench=$1
  shift
  if ! iverilog -g2012 -Wall -Wno-timescale -o "$BUILD/$bench.vvp" -s "$bench" \
      -y "$RTL" -y "$TESTS/cells" -Y .sv "$TESTS/$bench.sv" "$@" >"$BUILD/$bench.build.log" 2>&1; then
    cat "$BUILD/$bench.build.log"
    echo "FAIL $bench (build)"
    failures=$((failures + 1))
    return
  fi
  if vvp -n "$BUILD/$bench.vvp" >"$BUILD/$bench.log" 2>&1 && grep -q "^PASS $bench" "$BUILD/$bench.log" \
      && ! grep -q -e '^ERROR' -e '^FAIL' "$BUILD/$bench.log"; then
    grep "^PASS" "$BUILD/$bench.log"
  else
    tail -n 40 "$BUILD/$bench.log"
    echo "FAIL $bench"
    failures=$((failures + 1))
  fi
}

run_bench tb_clock_reset
run_bench tb_ring_node
run_bench tb_handshake

# TOP-LEVEL BENCH WITH THE SNAPSHOT CHECK
# The sign-off bench may not reach inside the design, so the snapshot check is bound in here, and the
# top-level bench is built as the sign-off builds it and run with every plusargs entry of design.json.
TOP=$BUILD/top_snapshot
rm -rf "$TOP"
design=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$ROOT/design.json")
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$ROOT/design.json")
runs=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$ROOT/design.json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$ROOT/design.json")

cd "$ROOT"
if verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    --x-initial unique --x-assign unique -CFLAGS -O1 --Mdir "$TOP" --top-module helston_smt_tb -o bench \
    -y "$TESTS/cells" $design $bench tb/snapshot_check.sv >"$TOP.build.log" 2>&1; then
  for run in $runs; do
    name=${run#+test=}
    "$TOP/bench" $run +period_ns="$period" >"$TOP.$name.log" 2>&1 || true
    if grep -q '^BENCH PASS' "$TOP.$name.log" && ! grep -q 'BENCH FAIL' "$TOP.$name.log"; then
      echo "PASS top-level $name with the snapshot check"
    else
      grep 'BENCH FAIL' "$TOP.$name.log" || tail -n 5 "$TOP.$name.log"
      echo "FAIL top-level $name with the snapshot check"
      failures=$((failures + 1))
    fi
  done
else
  tail -n 20 "$TOP.build.log"
  echo "FAIL top-level bench with the snapshot check (build)"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL ring unit tests: $failures"
  exit 1
fi
echo "PASS ring unit tests"
