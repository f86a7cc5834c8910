# Lane partition scan flop swap

source flow/fecrx_lane/setup.tcl
source flow/scan_chains.tcl

# Load the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog build/fecrx_lane/synth.v
link_design fecrx_lane

set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

swap_scan_flops $scan_enable 1

# Report the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set micron [$block getDbUnitsPerMicron]
puts [format "scan: %d cells, %.1f um2" [llength [$block getInsts]] [expr {$cell_area / $micron / $micron}]]

write_db build/fecrx_lane/scan.odb
