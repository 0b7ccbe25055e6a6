#!/bin/bash
# ----------------------------------------------------------------------------
# rtl_equiv.sh : register equivalence of units against a revision
# ----------------------------------------------------------------------------
# usage: scripts/rtl_equiv.sh REVISION UNIT...   (from the project's root)
# EQUIV_DEPTH=2 proves over two cycles, for a register that the revision
# does not have and whose value follows from the cycle before.
set -u

depth=${EQUIV_DEPTH:-1}

revision=$1
shift
root=$(pwd)
work=$root/build/rtl_equiv
rm -rf "$work"
mkdir -p "$work/gold/rtl"

# Sources of the revision
for file in $(git ls-tree --name-only "$revision" rtl/); do
  git show "$revision:$file" > "$work/gold/$file"
done

# Clock gate for the proof
# The gated clock is the clock ANDed with the enable. The solver steps every
# flop on each cycle, so the gated clocks are compared as signals, which
# compares the enables of every gate.
cat > "$work/clock_gate.sv" <<'EOF'
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk & (enable | test_enable);
endmodule
EOF

# One side of the proof
# The macro outputs become inputs shared by both sides, since the macro
# inputs are registers that the proof compares.
side() {
  local source=$1 unit=$2 name=$3
  local models=$root/tb/models
  cat > "$work/$name.ys" <<EOF
read_verilog -lib $models/fakeram7_256x32.v $models/fakeregfile_64x64.v $models/fakeram7_64x256.v $models/fakeram_256x128.v
read_slang --compat=vcs --top $unit --ignore-assertions $source/rtl/orlop_pkg.sv $work/clock_gate.sv $source/rtl/sram_check_data.sv $source/rtl/sram_check_tag.sv $source/rtl/sram_merge_data.sv $source/rtl/regfile_64x64.sv $source/rtl/$unit.sv
hierarchy -top $unit
proc
flatten
opt_clean
expose -cut t:fakeram* %co:+[rd_out] t:fakeregfile* %co:+[rdata_out] %u w:* %i
delete t:fakeram* t:fakeregfile*
opt_clean
rename $unit $name
write_rtlil $work/$name.il
EOF
  yosys -q -l "$work/$name.log" "$work/$name.ys"
}

status=0
for unit in "$@"; do
  side "$work/gold" "$unit" gold_$unit || { echo "FAIL $unit: gold does not build"; status=1; continue; }
  side "$root" "$unit" gate_$unit || { echo "FAIL $unit: worktree does not build"; status=1; continue; }

  # Register correspondence by name, proven by induction
  cat > "$work/prove_$unit.ys" <<EOF
read_rtlil $work/gold_$unit.il
read_rtlil $work/gate_$unit.il
equiv_make gold_$unit gate_$unit equiv
hierarchy -top equiv
async2sync
equiv_simple -seq $depth
equiv_induct -seq $depth
equiv_status -assert
EOF
  if yosys -q -l "$work/prove_$unit.log" "$work/prove_$unit.ys" > /dev/null 2>&1; then
    cells=$(grep -o 'Of those cells [0-9]* are proven' "$work/prove_$unit.log" | grep -o '[0-9]*')
    gates=$(grep -c 'Trying to prove .*gated_clk:' "$work/prove_$unit.log")
    echo "PASS $unit: $cells signals equal to $revision over $depth cycle(s), $gates of them gated clock nets"
  else
    unproven=$(grep -o '[0-9]* are unproven' "$work/prove_$unit.log" | grep -o '[0-9]*')
    echo "FAIL $unit: ${unproven:-?} signals not proven equal to $revision (build/rtl_equiv/prove_$unit.log)"
    status=1
  fi
done
exit $status
