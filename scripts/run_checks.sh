#!/usr/bin/env bash
# ============================================================================
# run_checks.sh : timing, area, layer and current density checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

# An empty CHECK_SPEF means parasitics estimated from placement
export CHECK_ODB="${CHECK_ODB:-build/flow/8_final.odb}"
export CHECK_SPEF="${CHECK_SPEF-build/flow/8_final.spef}"
export CHECK_DIR="${CHECK_DIR:-build/checks}"
export CHECK_CASE="${CHECK_CASE:-}"
ir="${CHECK_IR:-}"
threads="${CHECK_THREADS:-4}"

# open.tcl sets the thread count from NUM_CORES
export NUM_CORES="$threads"

mkdir -p "$CHECK_DIR"
passed=0
failed=0

# Exit 2 from a timing check means figures on ideal clocks, which judge nothing
step() {
  local name=$1
  shift
  "$@" > "$CHECK_DIR/$name.log" 2>&1
  local code=$?
  grep -E "^(PASS|FAIL|IDEAL|INFO) " "$CHECK_DIR/$name.log" || tail -3 "$CHECK_DIR/$name.log"
  if ((code == 0)); then
    passed=$((passed + 1))
    echo "--- PASS $name"
  else
    failed=$((failed + 1))
    echo "--- FAIL $name (exit $code, see $CHECK_DIR/$name.log)"
  fi
}

# The timer mixes the divided clocks' latencies when both corners share a
# session, so each corner runs on its own.
# CHECK_SPEF names the extraction, and each corner reads its own scaled copy
# beside it (8_final.spef, 8_final_slow.spef, 8_final_fast.spef)
for corner in slow fast; do
  spef="${CHECK_SPEF:+${CHECK_SPEF%.spef}_$corner.spef}"
  for script in clock_checks port_checks; do
    step "${script}_$corner" env CORNERS="$corner" CHECK_SPEF="$spef" \
      openroad -no_init -exit -threads "$threads" "scripts/$script.tcl"
  done
done

step utilization openroad -no_init -exit -threads "$threads" scripts/utilization.tcl

step spares openroad -no_init -exit -threads "$threads" scripts/check_spares.tcl

step taps openroad -no_init -exit -threads "$threads" scripts/check_taps.tcl

step layer_check openroad -no_init -exit -threads "$threads" scripts/layer_check.tcl

step current_density "${PYTHON_EXE:-python3}" scripts/current_density.py \
  --odb "$CHECK_ODB" --out "$CHECK_DIR" ${ir:+"$ir"}

# The same grid under the memory self-test, at both grades, with the
# workload power of the sign-off folder that holds the ir folder
step memtest_grid "${PYTHON_EXE:-python3}" scripts/memtest_grid.py \
  --odb "$CHECK_ODB" --out "$CHECK_DIR/memtest_grid" --threads "$threads" ${ir:+--signoff "$(dirname "$ir")"}

echo "checks: $passed passed, $failed failed"
((failed == 0))
