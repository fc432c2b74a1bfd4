#!/usr/bin/env bash
# ============================================================================
# run_engine_units.sh  Build and run the layer engine unit benches
# ============================================================================
# Usage: tb/unit/engine/run_engine_units.sh [bench ...]   (default: all)

set -u
cd "$(dirname "$0")/../../.."

BUILD=build/engine
MODELS="tb/models/sky130_fd_sc_hd__sdlclkp_1.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
ENGINE="rtl/layer_engine.sv rtl/layer_schedule.sv rtl/posterior_memory.sv rtl/rotator.sv rtl/check_lane.sv rtl/check_state.sv rtl/syndrome.sv rtl/schedule_rom.sv rtl/sram_256x32.sv rtl/sram_512x32.sv rtl/clock_gate.sv"
VERILATOR_FLAGS="--binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"

declare -A SOURCES
SOURCES[tb_rotator]="rtl/rotator.sv"
SOURCES[tb_check_lane]="rtl/check_lane.sv"
SOURCES[tb_syndrome]="rtl/syndrome.sv"
SOURCES[tb_layer_engine]="$MODELS $ENGINE"

# seed ebno iterations options
CASES=(
  "1 1.0 1 --syndrome"
  "2 1.0 20 --syndrome"
  "3 2.5 20 --early-stop --syndrome"
  "4 3.0 10 --syndrome"
  "5 0.0 0 --syndrome"
  "6 1.5 63 --early-stop --syndrome"
  "7 2.0 8 --syndrome split=3"
  "8 6.0 5 --early-stop --syndrome"
  "9 -1.0 3 --syndrome"
  "10 10.0 0 --syndrome"
  "11 1.8 30 --early-stop --syndrome"
  "12 1.2 2 --early-stop"
  "13 2.0 6 --syndrome chain"
  "14 3.5 12 --early-stop --syndrome chain"
)

BENCHES="${*:-tb_rotator tb_check_lane tb_syndrome tb_layer_engine}"
FAILED=0
mkdir -p "$BUILD"
GAP_SUM=$(python3 -c "from model.schedule import schedule_layers, steady_gaps; print(sum(steady_gaps(schedule_layers())))")

build() {
  local bench=$1
  local out=$BUILD/$bench
  mkdir -p "$out"
  verilator $VERILATOR_FLAGS --top-module "$bench" -Mdir "$out/obj" -o "$bench" \
    ${SOURCES[$bench]} "tb/unit/engine/$bench.sv" > "$out/build.log" 2>&1
}

run_engine_cases() {
  local out=$BUILD/tb_layer_engine
  local case_failed=0
  for line in "${CASES[@]}"; do
    read -r seed ebno iterations rest <<< "$line"
    local flags=""
    local plusargs="+iters=$iterations +expect_cycles=$GAP_SUM"
    for option in $rest; do
      case $option in
        --early-stop) flags="$flags --early-stop"; plusargs="$plusargs +early_stop" ;;
        --syndrome) flags="$flags --syndrome"; plusargs="$plusargs +syndrome" ;;
        split=*) plusargs="$plusargs +${option}" ;;
        chain) plusargs="$plusargs +chain" ;;
      esac
    done
    local name="seed${seed}_iters${iterations}"
    local dir=$out/cases/$name
    mkdir -p "$dir"
    python3 -m model.dump_engine --seed "$seed" --ebno "$ebno" --iters "$iterations" $flags --out "$dir" > /dev/null
    timeout 600 "$out/obj/tb_layer_engine" +case="$dir" +result="$dir/result_rtl.txt" $plusargs > "$dir/run.log" 2>&1

    # iteration_cycles is only measured by a decoding run
    local skip="^(seed|ebno)"
    [ "$iterations" = 0 ] && skip="^(seed|ebno|iteration_cycles)"
    if grep -q "^PASS" "$dir/run.log" && ! grep -qi "assert\|%Error" "$dir/run.log" \
        && diff <(grep -Ev "$skip" "$dir/result.txt") <(grep -Ev "$skip" "$dir/result_rtl.txt") > "$dir/result.diff"; then
      echo "PASS $name ($(grep -E '^(iterations|proven|unsat_count)' "$dir/result.txt" | tr -s ' ' | paste -sd' '))"
    else
      echo "FAIL $name: see $dir/run.log and $dir/result.diff"
      case_failed=1
    fi
  done
  return $case_failed
}

# the engine sources must also read cleanly into yosys
if yosys -p "read_slang --ignore-timing $MODELS $ENGINE; hierarchy -top layer_engine; proc; check -assert" \
    > "$BUILD/yosys_check.log" 2>&1; then
  echo "PASS yosys read_slang and check of layer_engine"
else
  echo "FAIL yosys check, see $BUILD/yosys_check.log"
  FAILED=1
fi

for bench in $BENCHES; do
  if ! build "$bench"; then
    echo "FAIL $bench: build, see $BUILD/$bench/build.log"
    FAILED=1
    continue
  fi
  if [ "$bench" = tb_layer_engine ]; then
    run_engine_cases || FAILED=1
    continue
  fi
  if timeout 600 "$BUILD/$bench/obj/$bench" > "$BUILD/$bench/run.log" 2>&1 && grep -q "^PASS" "$BUILD/$bench/run.log"; then
    grep "^PASS" "$BUILD/$bench/run.log"
  else
    echo "FAIL $bench: see $BUILD/$bench/run.log"
    grep "FAIL\|%Error" "$BUILD/$bench/run.log" | head -5
    FAILED=1
  fi
done

exit $FAILED
