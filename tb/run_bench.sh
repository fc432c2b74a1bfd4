#!/bin/sh
# ============================================================================
# run_bench.sh  Build the testbench with Verilator and run every test
# ============================================================================

set -u
cd "$(dirname "$0")/.."

work=build/bench
mkdir -p "$work"

# design files
if [ -f design.json ]; then
  files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  files=$(ls rtl/*.sv)
fi

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module addax_ldpc_tb -j 4 --Mdir "$work/obj" -o addax_ldpc_tb \
  $files tb/models/*.v tb/addax_ldpc_tb.sv > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "build failed"
  exit 1
}

# runs
if [ -f design.json ]; then
  python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > "$work/runs.txt"
else
  printf '%s\n' "+test=workload" "+test=convergence" "+test=search1" "+test=search2" "+test=search3" \
    "+test=exhausted" "+test=backpressure" "+test=registers" "+test=reset_core" "+test=reset_cfg" \
    "+test=reset_both" "+test=malformed" > "$work/runs.txt"
fi

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$work/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/addax_ldpc_tb" $plusargs +period_ns=13.333 > "$log" 2>&1
  end=$(date +%s.%N)
  # Verilator's own report follows $finish and is not part of the verdict
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-22s %-5s %6.2f s\n' "$name" "$verdict" "$(echo "$end - $start" | bc)"
  grep "^FIGURE" "$log"
done < "$work/runs.txt"
total_end=$(date +%s.%N)
printf '%-22s %-5s %6.2f s\n' "all" "" "$(echo "$total_end - $total_start" | bc)"
exit $failed
