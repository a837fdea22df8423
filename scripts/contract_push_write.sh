#!/bin/bash
# A COEF_DATA write during the configuration push after rst_n, on the register block of the
# release 1.2 copy with the APB handshake checker bound in. It passes when the outcome checks
# pass and the checker reports nothing. Arguments: build folder, then optionally an RTL patch
# (tests/cases/contracts) to apply to a copy first.
set -u
cd "$(dirname "$0")/.."
out=$1
patch_file=${2:-}
copy=build/eco12/src
verilator=${VERILATOR:-verilator}
units="haarlem_ce_pkg sync_cell clock_gate apb_pclk_side apb_clk_side apb_registers"

[ -f $copy/.stamp ] || { echo "push write: FAIL (no release 1.2 copy, make eco12-vectors first)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
rtl=$copy/rtl
if [ -n "$patch_file" ]; then
  cp -r $copy/rtl "$out/rtl"
  (cd "$out" && patch -s -p1 < "$OLDPWD/$patch_file") || { echo "push write: FAIL (patch $patch_file)"; exit 1; }
  rtl=$out/rtl
fi

files=()
for unit in $units; do
  files+=("$rtl/$unit.sv")
done
"$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module apb_push_write_tb \
  -Mdir "$out/verilator" "${files[@]}" $copy/tb/models/ICGx1_ASAP7_75t_R.sv tb/contracts/apb_crossing_checker.sv tb/contracts/apb_push_write_tb.sv \
  > "$out/build.log" 2>&1 || { echo "push write: FAIL (the bench does not build, see $out/build.log)"; exit 1; }

# Keep going after a contract message, so that the outcome is still checked
"$out/verilator/Vapb_push_write_tb" +verilator+error+limit+1000 > "$out/run.log" 2>&1
outcome=$(grep -m 1 '^push write outcome: ' "$out/run.log")
contract=$(grep -c 'apb contract: ' "$out/run.log")
grep '^push write: \|apb contract: ' "$out/run.log" | head -n 5

if [ -z "$outcome" ]; then
  echo "push write: FAIL (no outcome line, see $out/run.log)"
  exit 1
fi
echo "$outcome"
if [ "$outcome" = "push write outcome: pass" ] && [ "$contract" -eq 0 ]; then
  echo "push write: pass"
  exit 0
fi
echo "push write: FAIL ($contract contract messages)"
exit 1
