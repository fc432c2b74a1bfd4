#!/bin/bash
# ============================================================================
# ci_checks.sh  Checks run on every landing
# ============================================================================
# The function checks of the sign-off and the flow through global placement
# run side by side. Any failure fails the whole script.

set -euo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
status=0

# ----------------------------------------------------------------------------
# Reference model and generated files
# ----------------------------------------------------------------------------
python3 -m model.check_model
python3 -m model.schedule --check
cp rtl/schedule_rom.sv build/ci/schedule_rom.committed.sv
python3 -m model.schedule --write
if ! cmp -s rtl/schedule_rom.sv build/ci/schedule_rom.committed.sv; then
  echo "CI FAIL: rtl/schedule_rom.sv differs from the generator's output"
  status=1
fi

python3 scripts/check_sdc_derate.py || status=1

# Register port unit bench, with the reset order cases, one seed
bash tb/unit/ports/run_port_units.sh 1 > build/ci/port_units.log 2>&1 || status=1
cat build/ci/port_units.log

# ----------------------------------------------------------------------------
# Sign-off function checks, in the background
# ----------------------------------------------------------------------------
signoff run signoff/addax_ldpc.toml --only lock,design,bench,coverage,mutants \
  -j 6 --out build/signoff/ci-function > build/ci/function.log 2>&1 &
function_pid=$!

# ----------------------------------------------------------------------------
# Flow through global placement, floorplan targets and early sign-off
# ----------------------------------------------------------------------------
# make place ends with scripts/check_floorplan.py on the placed database.
if make place > build/ci/flow.log 2>&1; then
  tail -20 build/ci/flow.log
  signoff run signoff/addax_ldpc.toml --early build/flow/3_3_stitched.odb \
    --out build/signoff/ci-early 2>&1 | tee build/ci/early.log | tail -30
  grep -q "^SIGNOFF PARTIAL" build/ci/early.log || status=1
else
  tail -60 build/ci/flow.log
  echo "CI FAIL: the flow through global placement failed"
  status=1
fi

# ----------------------------------------------------------------------------
# Function checks result
# ----------------------------------------------------------------------------
if ! wait "$function_pid"; then
  status=1
fi
tail -40 build/ci/function.log
grep -q "^SIGNOFF PARTIAL" build/ci/function.log || status=1

if [ "$status" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi
echo "1 passed, 0 failed"
