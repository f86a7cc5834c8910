# Lane partition scan flop swap

source flow/fecrx_lane/setup.tcl

# Load the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_verilog build/fecrx_lane/synth.v
link_design fecrx_lane

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Replace each DFFHQN by the SDFH of its drive and flavour under the same name.
# The swap is done in odb because scan_replace crashes on this kit. SI is tied
# to the flop's own QN until the chains are stitched, which gives QN the load of
# its later chain connection.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![string match ICG* $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# Stop on a register that has no scan twin
if {[llength $others] > 0} {
  puts [join $others \n]
  error "scan: [llength $others] registers have no scan twin"
}

# Report the scan netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set micron [$block getDbUnitsPerMicron]
puts [format "scan: %d cells, %.1f um2" [llength [$block getInsts]] [expr {$cell_area / $micron / $micron}]]

write_db build/fecrx_lane/scan.odb
