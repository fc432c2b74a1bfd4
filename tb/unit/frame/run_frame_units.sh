#!/usr/bin/env bash
# ============================================================================
# run_frame_units.sh  Build and run the frame engine unit benches
# ============================================================================
# Usage: tb/unit/frame/run_frame_units.sh [bench ...]   (default: all)

set -u
cd "$(dirname "$0")/../../.."

BUILD=build/frame
MODELS="tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
WRAPPERS="rtl/clock_gate.sv rtl/sram_512x32.sv"
UNITS="rtl/crc16.sv rtl/output_stream.sv rtl/posterior_loader.sv rtl/snapshot_memory.sv rtl/candidate_select.sv rtl/decoder_control.sv rtl/search_control.sv rtl/frame_engine.sv rtl/schedule_rom.sv"
BENCH_SUPPORT="tb/unit/frame/posterior_model.sv"

declare -A SOURCES
SOURCES[tb_crc16]="rtl/crc16.sv"
SOURCES[tb_posterior_loader]="$WRAPPERS rtl/posterior_loader.sv $BENCH_SUPPORT"
SOURCES[tb_snapshot_memory]="$WRAPPERS rtl/snapshot_memory.sv $BENCH_SUPPORT"
SOURCES[tb_output_stream]="$WRAPPERS rtl/output_stream.sv rtl/crc16.sv $BENCH_SUPPORT"
SOURCES[tb_candidate_select]="$WRAPPERS rtl/candidate_select.sv rtl/schedule_rom.sv $BENCH_SUPPORT"
SOURCES[tb_frame_engine]="$WRAPPERS $UNITS rtl/channel_buffer.sv tb/unit/frame/layer_engine_model.sv"
ENGINE="rtl/layer_engine.sv rtl/layer_schedule.sv rtl/posterior_memory.sv rtl/rotator.sv rtl/check_lane.sv rtl/check_state.sv rtl/syndrome.sv rtl/sram_256x32.sv"
SOURCES[tb_frame_engine_rtl]="${SOURCES[tb_frame_engine]} $ENGINE"

BENCHES="${*:-tb_crc16 tb_posterior_loader tb_snapshot_memory tb_output_stream tb_candidate_select tb_frame_engine tb_frame_engine_rtl}"
FAILED=0

for bench in $BENCHES; do
  out=$BUILD/$bench
  top=$bench
  options=""
  if [ "$bench" = tb_frame_engine_rtl ]; then
    top=tb_frame_engine
    options="-GREAL_ENGINE=1"
  fi
  if [ "$top" = tb_frame_engine ] && ! python3 tb/unit/frame/make_frame_cases.py; then
    FAILED=1
    continue
  fi
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module "$top" $options -Mdir "$out/obj" -o "$bench" \
      $MODELS ${SOURCES[$bench]} "tb/unit/frame/$top.sv" > "$out/build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/build.log"
    FAILED=1
    continue
  fi
  if timeout 1800 "$out/obj/$bench" +cases=tests/cases +frame_cases=$BUILD/cases > "$out/run.log" 2>&1 && grep -q "^PASS" "$out/run.log"; then
    grep "^PASS\|^CYCLES" "$out/run.log"
  else
    echo "FAIL $bench: see $out/run.log"
    grep "FAIL" "$out/run.log" | head -5
    FAILED=1
  fi
done

exit $FAILED
