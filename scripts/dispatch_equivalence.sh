#!/usr/bin/env bash
set -euo pipefail

mutant=$1          # mutated copy of rtl/slice_dispatch.sv
folder=$2          # run folder
shift 2
root=$(pwd)
depth=${PROOF_DEPTH:-4}

defines=""
for define in "$@"; do
  defines+=" -D $define"
done

rm -rf "$folder"
mkdir -p "$folder"
folder=$(realpath "$folder")
sed 's/^module slice_dispatch$/module slice_dispatch_mutant/' "$mutant" > "$folder/slice_dispatch_mutant.sv"
grep -q '^module slice_dispatch_mutant$' "$folder/slice_dispatch_mutant.sv"

# The list SRAMs are taken out, so both copies read the same free data and their pins are
# compared instead. Each rising edge takes two steps under multiclock.
cat > "$folder/dispatch.sby" <<EOF
[options]
mode prove
multiclock on
depth $depth

[engines]
smtbmc yices

[script]
read_slang --blackboxed-module sram_256x64 $defines reduce_pkg.sv slice_dispatch.sv slice_dispatch_mutant.sv \\
  sram_256x64.sv fakeram_256x64.v clock_gate.sv ICGx2_ASAP7_75t_L.v dispatch_equivalence.sv --top dispatch_equivalence
delete t:sram_256x64
connect -set u_original.list_read_data list_data
connect -set u_mutant.list_read_data list_data
prep -top dispatch_equivalence

[files]
$root/rtl/reduce_pkg.sv
$root/rtl/slice_dispatch.sv
$folder/slice_dispatch_mutant.sv
$root/rtl/sram_256x64.sv
$root/macros/fakeram_256x64.v
$root/rtl/clock_gate.sv
$root/tb/cells/ICGx2_ASAP7_75t_L.v
$root/scripts/dispatch_equivalence.sv
EOF

# Exit 0 only on a finished proof
cd "$folder"
sby -f dispatch.sby > sby.log 2>&1 || true
grep -E 'returned|failed assertion|DONE' sby.log | tail -n 6
grep -q 'DONE (PASS' sby.log
