#!/usr/bin/env bash
# Lane partition scan shift simulation
set -euo pipefail

netlist=$1
report=$2
work=$3
mode=${4:-intact}
models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

# Build the cell library for the three flavours from the kit's RVT models. The
# timing checks are dropped, since Icarus cannot read some of them, and the
# delayed copies of the inputs that they drove are tied to the inputs. The
# flops' outputs get 50 ps of delay, because with zero-delay models a flop
# behind a deeper branch of the clock tree would see its neighbour's new value.
echo "scan shift: building cell models"
python3 - "$models" "$work" <<'PYTHON'
import glob, re, sys
models, work = sys.argv[1:]
text = "".join(open(name).read() for name in sorted(glob.glob(models + "/asap7sc7p5t_*_RVT_TT_*.v")))
text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
def tie(match):
    names = [name.strip() for name in match.group(2).split(",")]
    ties = "".join(f"{match.group(1)}assign {name} = {name[len('delayed_'):]};\n" for name in names if "__" not in name)
    return match.group(0) + "\n" + ties
text = re.sub(r"^(\s*)wire (delayed_[^;]*);", tie, text, flags=re.M)
text, delayed = re.subn(r"^(\s*)buf \((Q|QN), (int_fwire_\w+)\);", r"\1buf #0.05 (\2, \3);", text, flags=re.M)
if delayed == 0 or "assign delayed_CLK = CLK;" not in text:
    sys.exit("FAIL: the cell models did not take the edits")
for flavour in ("R", "L", "SL"):
    open(f"{work}/cells_{flavour}.v", "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
print(f"scan shift: {delayed} flop outputs delayed")
PYTHON

# Take the chain lengths from the chain report
lengths=()
for chain in 0 1 2 3; do
  length=$(awk -v chain="$chain" '$1 == chain { print $3 }' "$report")
  [ -n "$length" ] || { echo "FAIL: chain $chain is missing from $report"; exit 1; }
  lengths+=("+length$chain=$length")
done

# Break a chain on request by tying the scan input of the first flop whose SI
# comes from a neighbour's QN, which must make the simulation fail
design=$netlist
if [ "$mode" = broken ]; then
  design=$work/broken.v
  awk '!done && /\.SI\(_?[^)]*\)/ && !/scan_in_gated/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); done = 1 } { print }' \
    "$netlist" > "$design"
  cmp -s "$netlist" "$design" && { echo "FAIL: no SI connection found to break"; exit 1; }
  echo "scan shift: one SI tied to 0 in $design"
fi

# Compile and run
echo "scan shift: compiling $design"
iverilog -g2012 -o "$work/scan_shift_$mode.vvp" -s scan_shift_tb \
  "$work"/cells_R.v "$work"/cells_L.v "$work"/cells_SL.v "$design" flow/fecrx_lane/scan_shift_tb.sv
echo "scan shift: running"
vvp -n "$work/scan_shift_$mode.vvp" "${lengths[@]}" | tee "$work/scan_shift_$mode.log"
grep -q '^5 passed, 0 failed$' "$work/scan_shift_$mode.log"
