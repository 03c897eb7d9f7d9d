#!/bin/sh
# Build and run the unit testbenches in the simulator

cd "$(dirname "$0")/../.." || exit 1
build=build/unit
mkdir -p "$build"

macros="tb/macros/macro_fault_pkg.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_256x34.sv"
passed=0
failed=0

# Build one bench, run it and count its verdict
run_bench() {
  name=$1
  top=$2
  options=$3
  shift 3
  echo "== $name"
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $options \
      --top-module "$top" -Mdir "$build/$name" -o sim "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build failed, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  "$build/$name/sim" > "$build/$name.log" 2>&1
  grep -v '^- ' "$build/$name.log"
  if tail -n 5 "$build/$name.log" | grep -Eq "^(PASS $top|$top: PASS)"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

run_bench crc16_272 crc16_272_tb "" rtl/crc16_272.sv tb/unit/crc16_272_tb.sv

run_bench secded secded_tb "" rtl/secded_encode.sv rtl/secded_decode.sv tb/unit/secded_tb.sv

run_bench flit_buffer flit_buffer_tb "" $macros rtl/mem_tp_128x64.sv rtl/secded_encode.sv \
  rtl/secded_decode.sv rtl/flit_buffer.sv tb/unit/flit_buffer_tb.sv

run_bench slot_sequencer slot_sequencer_tb "" $macros rtl/mem_sp_256x34.sv rtl/slot_sequencer.sv \
  tb/unit/slot_sequencer_tb.sv

for depth in 3 4 5 6; do
  run_bench "rx_fifo_depth$depth" rx_fifo_tb "-GDEPTH=$depth" rtl/sync_2ff.sv rtl/reset_sync.sv rtl/rx_fifo.sv \
    tb/unit/rx_fifo_tb.sv
done

run_bench link_port link_port_tb "" $macros rtl/crc16_272.sv rtl/secded_encode.sv rtl/secded_decode.sv \
  rtl/mem_tp_128x64.sv rtl/mem_sp_256x34.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/rx_fifo.sv \
  rtl/slot_sequencer.sv rtl/flit_buffer.sv rtl/link_receive.sv rtl/link_transmit.sv rtl/link_port.sv \
  tb/unit/link_port_tb.sv

run_bench slot_counter slot_counter_tb "" rtl/slot_counter.sv tb/unit/slot_counter_tb.sv

run_bench crossbar crossbar_tb "" rtl/crossbar.sv tb/unit/crossbar_tb.sv

run_bench config_parser config_parser_tb "" rtl/config_parser.sv tb/unit/config_parser_tb.sv

run_bench ejection_buffer ejection_buffer_tb "" tb/macros/macro_fault_pkg.sv tb/macros/fakeregfile_64x64.sv \
  rtl/mem_tp_64x64.sv rtl/secded_encode.sv rtl/secded_decode.sv rtl/ejection_buffer.sv tb/unit/ejection_buffer_tb.sv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
