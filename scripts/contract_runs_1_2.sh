#!/bin/bash
# Unit contracts on the release 1.2 copy: its bench with the grid engine and APB handshake
# checkers bound in must pass every run of the release's design, and each kept fault of the
# copy must fail on the APB contract. Argument: build folder.
set -u
cd "$(dirname "$0")/.."
out=$1
copy=build/eco12/src
design=eco/release_1_2/design.json
verilator=${VERILATOR:-verilator}
checkers="tb/contracts/grid_engine_checker.sv tb/contracts/apb_crossing_checker.sv"
failed=0

# RTL, bench and runs as sign-off reads them from the design
design_list() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
lists = {"rtl": design["files"], "bench": design["bench"]["files"], "runs": design["bench"]["plusargs"]}
print("\n".join(lists[sys.argv[2]]))
EOF
}

[ -f $copy/.stamp ] || { echo "contracts 1.2: FAIL (no release 1.2 copy, make eco12-vectors first)"; exit 1; }
rtl_files=$(design_list rtl) && bench_files=$(design_list bench) && run_lines=$(design_list runs) ||
  { echo "contracts 1.2: FAIL (cannot read $design)"; exit 1; }
mapfile -t runs <<< "$run_lines"
[ -n "$run_lines" ] || { echo "contracts 1.2: FAIL (no runs in $design)"; exit 1; }

build() {
  local folder=$1
  local rtl_prefix=$2
  mkdir -p "$folder"
  { sed "s#^$copy/rtl/#$rtl_prefix/#" <<< "$rtl_files"
    sed "s#^#$copy/#" $copy/tb/models.f
    echo "$bench_files"; } > "$folder/files.f"
  "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module haarlem_ce_tb \
    -Mdir "$folder/verilator" -f "$folder/files.f" $checkers > "$folder/build.log" 2>&1
}

# Last line apart from the simulator's own, or the first contract message
verdict() {
  local log=$1
  grep -m 1 -o '\(apb\|grid\) contract: .*' "$log" || grep -v '^- ' "$log" | grep -v '^%' | tail -n 1
}

# Every run of the design, plus the specified clk period
run_all() {
  local folder=$1
  local label=$2
  local arguments name result start milliseconds
  for arguments in "${runs[@]}"; do
    name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$arguments")
    start=$(date +%s%N)
    "$folder/verilator/Vhaarlem_ce_tb" $arguments +period_ns=1.0 > "$folder/$name.log" 2>&1
    milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
    result=$(verdict "$folder/$name.log")
    printf '%s %s: %s (%d.%d s)\n' "$label" "$name" "$result" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
    results+=("$result")
  done
}

# The 1.2 RTL as released
results=()
build "$out/rtl" $copy/rtl || { echo "contracts 1.2: FAIL (the bench does not build, see $out/rtl/build.log)"; exit 1; }
run_all "$out/rtl" rtl
for result in "${results[@]}"; do
  [ "$result" = "BENCH PASS" ] || failed=1
done

# Kept faults that the APB contract must catch
for fault in apb_early_acknowledge; do
  folder=$out/$fault
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r $copy/rtl "$folder/rtl"
  (cd "$folder" && patch -s -p1 < "$OLDPWD/tests/cases/mutants/$fault.patch") || { echo "$fault: FAIL (patch)"; failed=1; continue; }
  build "$folder" "$folder/rtl" || { echo "$fault: FAIL (no build)"; failed=1; continue; }
  results=()
  run_all "$folder" $fault
  caught=0
  for result in "${results[@]}"; do
    case $result in "apb contract: "*) caught=1 ;; esac
  done
  [ $caught -eq 1 ] || { echo "$fault: FAIL (no contract caught it)"; failed=1; }
done

if [ $failed -eq 0 ]; then
  echo "contracts 1.2: pass"
else
  echo "contracts 1.2: FAIL"
fi
exit $failed
