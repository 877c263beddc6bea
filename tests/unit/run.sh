#!/bin/bash
# usage: tests/unit/run.sh [unit..]   (units: fp32_model rcp_log_model fp_pkg fp_add fp_mul fp_divsqrt rcp_log,
# every tests/unit/NAME.sh by its NAME, and mutants, which runs tests/unit/mutants/run.sh)
# CORRUPT=n flips the expected value of vector n, CORRUPT_TABLE=n an entry of the ln table; either must fail
set -u
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit
mkdir -p "$out"
units=("$@")
if [ ${#units[@]} -eq 0 ]; then
  units=(fp32_model rcp_log_model fp_pkg fp_add fp_mul fp_divsqrt rcp_log)
  for script in "$root"/tests/unit/*.sh; do
    name=$(basename "$script" .sh)
    if [ "$name" != run ]; then
      units+=("$name")
    fi
  done
  units+=(mutants)
fi

common=("$root/rtl/fp_pkg.sv" "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.sv")
failures=0

fail() {
  echo "FAIL $1: $2"
  failures=$((failures + 1))
}

run_model() {
  local name=$1
  local script=$2
  local line
  if ! python3 "$root/tests/unit/$script" > "$out/$name.log" 2>&1; then
    fail "$name" "$(tail -1 "$out/$name.log")"
    return
  fi
  line=$(tail -1 "$out/$name.log")
  echo "PASS $name: $line"
}

run_sim() {
  local name=$1
  local top=$2
  shift 2
  local sources=()
  local options=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
  done
  shift
  options=("$@")

  local generate=(python3 "$root/tests/unit/gen_vectors.py" "$name" "$out/$name.vec")
  if [ -n "${CORRUPT:-}" ]; then
    generate+=(--corrupt "$CORRUPT")
  fi
  if [ -n "${CORRUPT_TABLE:-}" ]; then
    generate+=(--corrupt-table "$CORRUPT_TABLE")
  fi
  local count
  if ! count=$("${generate[@]}" 2> "$out/$name.gen.log"); then
    fail "$name" "vector generation failed, see $out/$name.gen.log"
    return
  fi

  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" -Mdir "$out/obj_$name" -o sim \
       "${options[@]}" "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    fail "$name" "build failed, see $out/$name.build.log"
    return
  fi

  local plusargs=(+vectors="$out/$name.vec")
  if [ "$name" = rcp_log ]; then
    plusargs+=(+tables="$out/$name.tables")
  fi
  "$out/obj_$name/sim" "${plusargs[@]}" > "$out/$name.sim.log" 2>&1
  local status=$?
  local summary
  summary=$(grep '^SUMMARY' "$out/$name.sim.log" | tail -1)
  if [ -z "$summary" ]; then
    fail "$name" "no summary (exit $status), see $out/$name.sim.log"
    return
  fi
  local vectors
  local mismatches
  vectors=$(echo "$summary" | sed -n 's/.* vectors \([0-9]*\).*/\1/p')
  mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
  if [ "$status" -ne 0 ] || [ "$mismatches" != 0 ] || [ "$vectors" != "$count" ]; then
    fail "$name" "${summary#SUMMARY } of $count generated (exit $status), see $out/$name.sim.log"
    return
  fi
  echo "PASS $name: ${summary#SUMMARY $name }"
}

run_script() {
  local name=$1
  local script=$2
  if "$script" > "$out/$name.script.log" 2>&1; then
    echo "PASS $name: $(tail -1 "$out/$name.script.log")"
  else
    fail "$name" "$(tail -1 "$out/$name.script.log"), see $out/$name.script.log"
  fi
}

for unit in "${units[@]}"; do
  case $unit in
    fp32_model) run_model fp32_model test_fp32_model.py ;;
    rcp_log_model) run_model rcp_log_model test_rcp_log_model.py ;;
    fp_pkg) run_sim fp_pkg tb_fp_pkg "$root/rtl/fp_pkg.sv" "$root/tests/unit/tb_fp_pkg.sv" -- ;;
    fp_add) run_sim fp_add tb_fp_binary "${common[@]}" "$root/rtl/fp_add.sv" "$root/rtl/fp_mul.sv" \
              "$root/tests/unit/tb_fp_binary.sv" -- -GUNIT=0 ;;
    fp_mul) run_sim fp_mul tb_fp_binary "${common[@]}" "$root/rtl/fp_add.sv" "$root/rtl/fp_mul.sv" \
              "$root/tests/unit/tb_fp_binary.sv" -- -GUNIT=1 ;;
    fp_divsqrt) run_sim fp_divsqrt tb_fp_divsqrt "${common[@]}" "$root/rtl/fp_divsqrt.sv" \
                  "$root/tests/unit/tb_fp_divsqrt.sv" -- ;;
    rcp_log) run_sim rcp_log tb_rcp_log "${common[@]}" "$root/rtl/rcp_log.sv" "$root/tests/unit/tb_rcp_log.sv" -- ;;
    mutants) run_script mutants "$root/tests/unit/mutants/run.sh" ;;
    *)
      if [ -x "$root/tests/unit/$unit.sh" ]; then
        run_script "$unit" "$root/tests/unit/$unit.sh"
      else
        fail "$unit" "unknown unit"
      fi
      ;;
  esac
done

if [ $failures -ne 0 ]; then
  echo "$failures of ${#units[@]} units failed"
  exit 1
fi
echo "all ${#units[@]} units passed"
