#!/bin/sh
# Lint and unit benches of the clock, reset and ring units; build products go to build/ring.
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

if [ "$failures" -ne 0 ]; then
  echo "FAIL ring unit tests: $failures"
  exit 1
fi
echo "PASS ring unit tests"
