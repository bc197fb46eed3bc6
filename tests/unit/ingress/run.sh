#!/bin/sh
# Unit benches of the ingress lanes, capture queues, crossbar, frame banks and frame control.
set -eu

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/ingress
mkdir -p "$BUILD"

RTL=$ROOT/rtl
TESTS=$ROOT/tests/unit/ingress
MACRO=$ROOT/macros/fakeregfile_128x64.sv

failures=0

# LINT
lint() {
  name=$1
  shift
  if verilator --lint-only -Wall "$@" >"$BUILD/lint_$name.log" 2>&1; then
    echo "PASS lint $name"
  else
    cat "$BUILD/lint_$name.log"
    echo "FAIL lint $name"
    failures=$((failures + 1))
  fi
}

for chunk in 4 5 6 7 8; do
  lint ingress_lane_c$chunk --top-module ingress_lane -GCHUNK_EVENTS=$chunk "$RTL/ingress_lane.sv"
  lint write_crossbar_c$chunk --top-module write_crossbar -GCHUNK_EVENTS=$chunk \
    "$RTL/write_crossbar.sv" "$RTL/round_robin.sv"
  lint frame_control_c$chunk --top-module frame_control -GCHUNK_EVENTS=$chunk "$RTL/frame_control.sv"
  for stream in 0 7; do
    lint lane_capture_c${chunk}_s$stream --top-module lane_capture -GCHUNK_EVENTS=$chunk -GSTREAM=$stream \
      "$RTL/lane_capture.sv"
  done
done
lint frame_bank --top-module frame_bank "$RTL/frame_bank.sv" "$MACRO"

# SIMULATION
# A bench passes when it prints PASS and no line starting with ERROR or FAIL.
simulate() {
  name=$1
  top=$2
  shift 2
  if ! iverilog -g2012 -s "$top" -o "$BUILD/$name.vvp" "$@" >"$BUILD/$name.build.log" 2>&1; then
    cat "$BUILD/$name.build.log"
    echo "FAIL $name (build)"
    failures=$((failures + 1))
    return
  fi
  if timeout 300 vvp -n "$BUILD/$name.vvp" >"$BUILD/$name.log" 2>&1 && grep -q '^PASS' "$BUILD/$name.log" \
      && ! grep -q -e '^ERROR' -e '^FAIL' "$BUILD/$name.log"; then
    grep '^PASS' "$BUILD/$name.log"
  else
    grep -e '^ERROR' -e '^FAIL' "$BUILD/$name.log" | head -n 20 || true
    tail -n 5 "$BUILD/$name.log"
    echo "FAIL $name"
    failures=$((failures + 1))
  fi
}

for chunk in 4 5 6 7 8; do
  simulate lane_c$chunk tb_lane -Ptb_lane.CHUNK_EVENTS=$chunk -Ptb_lane.SEED=$chunk \
    "$TESTS/tb_clocks.sv" "$TESTS/tb_lane.sv" "$RTL/ingress_lane.sv" "$RTL/lane_capture.sv"
  simulate crossbar_c$chunk tb_crossbar -Ptb_crossbar.CHUNK_EVENTS=$chunk -Ptb_crossbar.SEED=$chunk \
    "$TESTS/tb_crossbar.sv" "$RTL/write_crossbar.sv" "$RTL/round_robin.sv"
done

for chunk in 5 8; do
  simulate frame_control_c$chunk tb_frame_control -Ptb_frame_control.CHUNK_EVENTS=$chunk \
    "$TESTS/tb_frame_control.sv" "$RTL/frame_control.sv" "$RTL/frame_bank.sv" "$MACRO"
  simulate chain_c$chunk tb_chain -Ptb_chain.CHUNK_EVENTS=$chunk \
    "$TESTS/tb_clocks.sv" "$TESTS/tb_chain.sv" "$RTL/ingress_lane.sv" "$RTL/lane_capture.sv" \
    "$RTL/write_crossbar.sv" "$RTL/round_robin.sv" "$RTL/frame_bank.sv" "$RTL/frame_control.sv" "$MACRO"
done

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures ingress check(s)"
  exit 1
fi
echo "PASS all ingress benches"
