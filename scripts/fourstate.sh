#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate.sh : four-state Icarus run of the RTL after reset
# ----------------------------------------------------------------------------
# Icarus cannot elaborate the package's packed-array constants, so Yosys
# elaborates the RTL and writes it back as plain Verilog first. Assertions
# are dropped there, since the Verilator bench runs them.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/fourstate}
mkdir -p "$out"
export TMPDIR=/tmp

lib=$FLOW_HOME/platforms/asap7/lib/NLDM
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Elaborate
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  read_liberty -lib $lib/fakeram_256x128.lib $lib/fakeram7_256x32.lib
  read_liberty -lib $lib/fakeram7_64x256.lib $lib/fakeregfile_64x64.lib
  read_slang $files --top orlop_iecc
  hierarchy -top orlop_iecc
  proc
  chformal -remove
  flatten
  opt_clean
  write_verilog -noattr $out/orlop_iecc_elab.v
"

# Simulate
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb \
  tb/fourstate/fourstate_tb.v tb/fourstate/ICGx2_ASAP7_75t_L.v tb/models/*.v \
  "$out/orlop_iecc_elab.v" 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }
vvp -n "$out/fourstate.vvp" > "$out/fourstate.log" 2>&1 || true

grep -E "^(ERROR|FOURSTATE)" "$out/fourstate.log" | head -20
grep -q "^FOURSTATE PASS" "$out/fourstate.log"
