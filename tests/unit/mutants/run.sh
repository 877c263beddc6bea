#!/bin/bash
# usage: tests/unit/mutants/run.sh [number..]   (default: 7 90 92 200 201)
# a mutant is caught when its unit bench passes on a copy of the RTL and reports mismatches on a copy that
# carries the mutant's patch
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/mutants
mkdir -p "$out"

bench_of() {
  case $1 in
    7) echo solver_sequences ;;
    90) echo psf_eval ;;
    92) echo solver_sequences ;;
    200 | 201) echo fit_seq ;;
    *) return 1 ;;
  esac
}

numbers=("$@")
if [ ${#numbers[@]} -eq 0 ]; then
  numbers=(7 90 92 200 201)
fi

# the benches find rtl/, tests/ and model/ from their own folder, so each run gets a tree of its own
copy_tree() {
  local tree=$1
  rm -rf "$tree"
  mkdir -p "$tree/tests"
  cp -r "$root/rtl" "$tree/rtl"
  cp -r "$root/tests/unit" "$root/tests/models" "$tree/tests/"
  ln -s "$root/model" "$tree/model"
}

failures=0
declare -A original_passed

fail() {
  echo "FAIL mutant $1: $2"
  failures=$((failures + 1))
}

for number in "${numbers[@]}"; do
  if ! bench=$(bench_of "$number"); then
    fail "$number" "no bench is named for it"
    continue
  fi
  patches=("$here/${number}"_*.patch)
  if [ ${#patches[@]} -ne 1 ] || [ ! -f "${patches[0]}" ]; then
    fail "$number" "expected one patch ${number}_*.patch in $here"
    continue
  fi

  # original, once for each bench; LANES_LIST holds psf_eval to one lane count
  if [ -z "${original_passed[$bench]:-}" ]; then
    tree=$out/original_$bench
    copy_tree "$tree"
    if ! LANES_LIST=4 "$tree/tests/unit/$bench.sh" > "$out/original_$bench.log" 2>&1; then
      fail "$number" "$bench fails on the copy of the original RTL, see $out/original_$bench.log"
      continue
    fi
    original_passed[$bench]=1
  fi

  # mutant; a build or generation failure does not count as caught
  mkdir -p "$out/$number"
  tree=$out/$number/mutant
  copy_tree "$tree"
  if ! patch -p1 -d "$tree" < "${patches[0]}" > "$out/$number/patch.log" 2>&1; then
    fail "$number" "$(basename "${patches[0]}") does not apply, see $out/$number/patch.log"
    continue
  fi
  if LANES_LIST=4 "$tree/tests/unit/$bench.sh" > "$out/$number/mutant.log" 2>&1; then
    fail "$number" "$bench passes with the mutant, see $out/$number/mutant.log"
    continue
  fi
  caught=$(grep -E '^FAIL .*mismatches [1-9][0-9]*' "$out/$number/mutant.log" | head -1)
  if [ -z "$caught" ]; then
    fail "$number" "$bench stopped without mismatches, see $out/$number/mutant.log"
    continue
  fi
  echo "CAUGHT mutant $number by $bench: $(echo "$caught" | sed -n 's/.*\(mismatches [0-9]*\).*/\1/p')"
done

if [ $failures -ne 0 ]; then
  echo "$failures of ${#numbers[@]} mutants not shown caught"
  exit 1
fi
echo "all ${#numbers[@]} mutants caught"
