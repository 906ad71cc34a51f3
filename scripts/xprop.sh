#!/usr/bin/env bash
# Four-state reset check: elaborate the RTL with Yosys, simulate it in Icarus with unknown payloads.
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xprop}
plusargs=${2:-}
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p "$out"

# NETLIST
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
yosys -q -l "$out/yosys.log" -p "
  read_liberty -lib $lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $lib/fakeram7_128x64.lib $lib/fakeram7_64x256.lib $lib/fakeram7_256x34.lib
  read_slang $files --top bulkhead_ipf
  hierarchy -top bulkhead_ipf
  proc
  flatten
  opt_clean
  write_verilog -noattr $out/netlist.v
"

# SIMULATION
# The netlist keeps Yosys's word-level cells, such as the $bwmux of a write to a variable bit, whose
# models are in simlib.v.
datdir=$(yosys-config --datdir)
iverilog -g2012 -o "$out/xprop.vvp" -s xprop_tb \
  tests/xprop/xprop_tb.v "$out/netlist.v" "$datdir/simcells.v" "$datdir/simlib.v" \
  tb/models/fakeram7_128x64.sv tb/models/fakeram7_64x256.sv tb/models/fakeram7_256x34.sv \
  tb/models/ICGx1_ASAP7_75t_R.v
vvp -n "$out/xprop.vvp" $plusargs | tee "$out/xprop.log"
grep -q '^XPROP PASS$' "$out/xprop.log"
