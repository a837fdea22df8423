#!/bin/bash
# Unit contracts: the bench with the contract checkers bound in must pass on the RTL, and
# each kept fault of tests/cases/mutants that a contract covers must fail on that contract.
# Arguments: build folder, then the runs to replay.
set -u
cd "$(dirname "$0")/.."
out=$1
shift
runs=("$@")
verilator=${VERILATOR:-verilator}
checkers=tb/contracts/grid_engine_checker.sv
failed=0

build() {
  local folder=$1
  local rtl_list=$2
  mkdir -p "$folder"
  "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module haarlem_ce_tb \
    -Mdir "$folder/verilator" -f "$rtl_list" -f tb/models.f -f tb/bench.f $checkers > "$folder/build.log" 2>&1
}

# Last line apart from the simulator's own, or the contract's first message
verdict() {
  local log=$1
  grep -m 1 -o 'grid contract: .*' "$log" || grep -v '^- ' "$log" | grep -v '^%' | tail -n 1
}

# The RTL as it stands
build "$out/rtl" tb/rtl.f || { echo "contracts: FAIL (the bench does not build, see $out/rtl/build.log)"; exit 1; }
for run in "${runs[@]}"; do
  "$out/rtl/verilator/Vhaarlem_ce_tb" +test=$run +period_ns=1.0 > "$out/rtl/$run.log" 2>&1
  result=$(verdict "$out/rtl/$run.log")
  echo "rtl $run: $result"
  [ "$result" = "BENCH PASS" ] || failed=1
done

# Kept faults that a contract must catch
for fault in grid_busy_term; do
  folder=$out/$fault
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  (cd "$folder" && patch -s -p1 < "$OLDPWD/tests/cases/mutants/$fault.patch") || { echo "$fault: FAIL (patch)"; failed=1; continue; }
  sed "s#^rtl/#$folder/rtl/#" tb/rtl.f > "$folder/rtl.f"
  build "$folder" "$folder/rtl.f" || { echo "$fault: FAIL (no build)"; failed=1; continue; }
  caught=0
  for run in "${runs[@]}"; do
    "$folder/verilator/Vhaarlem_ce_tb" +test=$run +period_ns=1.0 > "$folder/$run.log" 2>&1
    result=$(verdict "$folder/$run.log")
    echo "$fault $run: $result"
    case $result in "grid contract: "*) caught=1 ;; esac
  done
  [ $caught -eq 1 ] || { echo "$fault: FAIL (no contract caught it)"; failed=1; }
done

if [ $failed -eq 0 ]; then
  echo "contracts: pass"
else
  echo "contracts: FAIL"
fi
exit $failed
