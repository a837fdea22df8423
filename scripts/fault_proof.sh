#!/bin/bash
# Proves a kept fault of the grid engine equal to the RTL at the unit's ports, at the SRAM
# pins while they are read, and at the word buffers' pins, by induction from a start of
# zeros. Arguments: build folder, fault name (tests/cases/mutants/NAME.patch), and
# 'equal' or 'differs' for the outcome that the fault must give.
set -u
cd "$(dirname "$0")/.."
root=$PWD
out=$root/$1/$2
fault=$2
expected=$3

rm -rf "$out"
mkdir -p "$out/copy"
cp -r rtl "$out/copy/rtl"
(cd "$out/copy" && patch -s -p1 < "$root/tests/cases/mutants/$fault.patch") || { echo "$fault: FAIL (patch)"; exit 1; }
sed 's/^module grid_engine (/module grid_engine_fault (/' "$out/copy/rtl/grid_engine.sv" > "$out/grid_engine_fault.sv"
grep -q '^module grid_engine_fault (' "$out/grid_engine_fault.sv" || { echo "$fault: FAIL (no module to rename)"; exit 1; }

# The RTL's own assertions assume a well-behaved time interpolator, so both copies lose them
cat > "$out/proof.sby" <<END
[options]
mode prove
depth 3

[engines]
smtbmc yices

[script]
read_slang grid_engine.sv grid_engine_fault.sv grid_engine_cut_models.sv grid_engine_fault_proof.sv --top grid_engine_fault_proof
hierarchy -top grid_engine_fault_proof
proc
delete t:\$check a:src=*grid_engine.sv* %i t:\$check a:src=*grid_engine_fault.sv* %i
flatten
memory_collect
memory_map
opt_clean
setundef -zero -init

[files]
$root/rtl/grid_engine.sv
$out/grid_engine_fault.sv
$root/tb/proofs/grid_engine_cut_models.sv
$root/tb/proofs/grid_engine_fault_proof.sv
END

(cd "$out" && timeout 900 sby -f proof.sby > proof.log 2>&1)
status=$?
grep -E 'summary: engine_0|failed assertion' "$out/proof.log" | sed 's/^SBY *[0-9:]* \[proof\] //'
if [ $status -eq 0 ] && grep -q 'DONE (PASS' "$out/proof.log"; then
  result=equal
elif grep -q 'returned FAIL for basecase' "$out/proof.log"; then
  result=differs
else
  echo "$fault: FAIL (no answer, see $out/proof.log)"
  exit 1
fi
if [ "$result" = "$expected" ]; then
  echo "$fault: $result, as expected"
else
  echo "$fault: FAIL ($result, expected $expected)"
  exit 1
fi
