#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/own/xcheck
root=.
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --root) root=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--root SOURCE_TREE]"; exit 2 ;;
  esac
done

fail() {
  echo "xcheck: FAIL, $1"
  exit 1
}

mkdir -p "$out"
: "${FLOW_HOME:=/opt/orfs/flow}"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" \
            "$liberty/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz"; do
  [ -f "$file" ] || fail "missing $file"
done

# List the RTL of the top
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open("designs/fecrx.json"))["files"]))' "$root") \
  || fail "cannot read designs/fecrx.json"
for file in $sources; do
  [ -f "$file" ] || fail "missing $file"
done

# Elaborate the RTL to flat Verilog
# Icarus cannot index the RTL's multi-dimensional packed arrays with loop
# variables, so the synthesis front end elaborates the RTL first. Processes are
# kept as always blocks, so an unknown if condition still takes the else branch
# as in the RTL. Only the bit-wise muxes are split, because Icarus has no model
# of them.
echo "xcheck: elaborating fecrx from $root"
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib $liberty/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
  read_verilog -sv -lib tb/models/fakeram7_64x256.sv
  read_slang $sources --top fecrx --no-proc
  hierarchy -check -top fecrx
  simplemap t:\$bwmux
  select -assert-none t:\$bwmux
  write_verilog -noattr $out/fecrx_elaborated.v" > /dev/null 2>&1 \
  || { tail -5 "$out/elaborate.log"; fail "elaboration, see $out/elaborate.log"; }

# Compile with the SRAM model and the cell models
echo "xcheck: compiling with Icarus"
iverilog -g2012 -o "$out/x_after_reset.vvp" -s x_after_reset \
  "$out/fecrx_elaborated.v" tb/models/fakeram7_64x256.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" tests/models/AO22x2_ASAP7_75t_L.v \
  tests/x_after_reset.sv > "$out/compile.log" 2>&1 \
  || { grep -v "sorry: ifnone" "$out/compile.log" | tail -10; fail "compile, see $out/compile.log"; }

# Run it
echo "xcheck: simulating"
timeout 300 vvp -n "$out/x_after_reset.vvp" > "$out/sim.log" 2>&1
status=$?
grep "^xcheck:" "$out/sim.log"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/sim.log"
tail -3 "$out/sim.log" | grep -q "^xcheck: PASS" || fail "no PASS line in $out/sim.log"
