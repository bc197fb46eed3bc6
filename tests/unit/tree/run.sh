#!/bin/sh
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/tree
TESTS=$ROOT/tests/unit/tree
RTL=$ROOT/rtl
MACRO=$ROOT/macros/fakeregfile_64x64.sv
SORTER="$RTL/bitonic_sorter.sv $RTL/compare_exchange.sv"
TREE="$RTL/merge_tree.sv $RTL/merge_node.sv $RTL/leaf_buffer.sv"
EGRESS="$RTL/egress_pack.sv $RTL/late_queue.sv $MACRO"
mkdir -p "$BUILD"

failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# A run passes only with a PASS line and no ERROR or FAIL line.
check_log() {
  if grep -q '^PASS' "$2" && ! grep -q -e '^ERROR' -e '^FAIL' "$2"; then
    grep -e '^PASS' -e '^throughput' -e '^latency' "$2" | sed "s/^/$1: /"
  else
    tail -n 20 "$2"
    fail "$1"
  fi
}

# verilate NAME TOP [verilator arguments and sources]
verilate() {
  name=$1
  top=$2
  shift 2
  directory=$BUILD/$name
  rm -rf "$directory"
  if ! verilator --binary --timing -j 4 --threads 1 -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O1 \
      --Mdir "$directory" --top-module "$top" "$@" >"$directory.build.log" 2>&1; then
    fail "$name (build, see $directory.build.log)"
    return 1
  fi
}

# simulate NAME TOP SEED...
simulate() {
  name=$1
  top=$2
  shift 2
  for seed in "$@"; do
    log=$BUILD/$name.seed$seed.log
    "$BUILD/$name/V$top" +seed="$seed" >"$log" 2>&1 || true
    check_log "$name seed $seed" "$log"
  done
}

for chunk in 8 4 5; do
  if verilate sorter_c$chunk tb_bitonic_sorter -GCHUNK_EVENTS=$chunk "$TESTS/tb_bitonic_sorter.sv" $SORTER; then
    simulate sorter_c$chunk tb_bitonic_sorter 1 2
  fi
done

for chunk in 8 4 5 6 7; do
  if verilate tree_c$chunk tb_merge_tree -GCHUNK_EVENTS=$chunk "$TESTS/tb_merge_tree.sv" $SORTER $TREE; then
    simulate tree_c$chunk tb_merge_tree 1 2
  fi
done

if verilate egress tb_egress_pack "$TESTS/tb_egress_pack.sv" $EGRESS; then
  simulate egress tb_egress_pack 1 2 3 4
fi

for chunk in 8 4; do
  if verilate chain_c$chunk tb_tree_egress -GCHUNK_EVENTS=$chunk "$TESTS/tb_tree_egress.sv" $SORTER $TREE $EGRESS; then
    simulate chain_c$chunk tb_tree_egress 1 2
  fi
done

# Four-state run in Icarus
for chunk in 8 4; do
  name=four_state_c$chunk
  if iverilog -g2012 -P tb_four_state.CHUNK_EVENTS=$chunk -s tb_four_state -o "$BUILD/$name.vvp" \
      "$TESTS/tb_four_state.sv" $SORTER $TREE $EGRESS >"$BUILD/$name.build.log" 2>&1; then
    vvp -n "$BUILD/$name.vvp" >"$BUILD/$name.log" 2>&1 || true
    check_log "$name" "$BUILD/$name.log"
  else
    fail "$name (build, see $BUILD/$name.build.log)"
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures run(s)"
  exit 1
fi
echo "PASS all tree benches"
