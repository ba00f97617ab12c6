#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : equivalence of a memory test sequencer mutant
# ============================================================================

# Usage: mutant_proof.sh PATCH OUT_DIR
# The patch changes rtl/rmsc_memtest.sv. The original and the mutated
# sequencer each drive one collar of either kind (tests/cases/
# mutant_proof_top.sv), from the reset state, and ABC's pdr must prove that
# no output of the sequencer or the collars but the control bus between
# them ever differs. Anything else, a counterexample included, fails.
set -euo pipefail

patch_file=$1
out=$2
rm -rf "$out"
mkdir -p "$out"

# Original and mutated sequencer
cp rtl/rmsc_memtest.sv "$out/gold.sv"
mkdir -p "$out/mutant/rtl"
cp rtl/rmsc_memtest.sv "$out/mutant/rtl/rmsc_memtest.sv"
patch -s -d "$out/mutant" -p1 < "$patch_file"
sed 's/^module rmsc_memtest (/module rmsc_memtest_mutant (/' "$out/mutant/rtl/rmsc_memtest.sv" > "$out/gate.sv"
cmp -s "$out/gold.sv" "$out/mutant/rtl/rmsc_memtest.sv" && { echo "mutant_proof: the patch changes nothing"; exit 1; }

sed 's/PROOF_TOP/proof_gold/; s/SEQUENCER/rmsc_memtest/' tests/cases/mutant_proof_top.sv > "$out/top_gold.sv"
sed 's/PROOF_TOP/proof_gate/; s/SEQUENCER/rmsc_memtest_mutant/' tests/cases/mutant_proof_top.sv > "$out/top_gate.sv"

# Miter of the two, assertions of the RTL left out, registers from zero
cat > "$out/miter.ys" <<YOSYS
read_slang --top proof_gold --top proof_gate $out/gold.sv $out/gate.sv rtl/rmsc_memtest_collar.sv $out/top_gold.sv $out/top_gate.sv
proc
chformal -remove
async2sync
opt_clean
miter -equiv -flatten proof_gold proof_gate miter
hierarchy -top miter
flatten
opt -fast
techmap
opt -fast
dffunmap
abc -g AND
opt_clean
setundef -init -zero
write_aiger -zinit $out/miter.aig
YOSYS
yosys -q -l "$out/miter.log" "$out/miter.ys" > /dev/null 2>&1 || { echo "mutant_proof: FAIL: yosys, see $out/miter.log"; exit 1; }

# One output, the miter's trigger, proved never to rise
prlimit --cpu=600 yosys-abc -c "read_aiger $out/miter.aig; print_stats; strash; &get; &lcorr; &scl; &put; pdr" \
  > "$out/pdr.log" 2>&1 || true
outputs=$(grep -o 'i/o = *[0-9]*/ *[0-9]*' "$out/pdr.log" | sed 's#.*/ *##')
if [[ "$outputs" != "1" ]]; then
  echo "mutant_proof: FAIL: the miter has ${outputs:-no} outputs, not one"
  exit 1
fi
if grep -q '^Property proved' "$out/pdr.log"; then
  echo "mutant_proof: PASS: $(basename "$patch_file") changes no output ($(grep '^Property proved' "$out/pdr.log"))"
  exit 0
fi
echo "mutant_proof: FAIL: $(basename "$patch_file"): $(tail -1 "$out/pdr.log")"
exit 1
