# fecrx filler and final database

source $::env(FECRX_ROOT)/flow/fecrx/setup.tcl
read_stage 5_2_route
set block [ord::get_db_block]

# Stop on a routed database that still has violations.
set channel [open $build/reports/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  error "final: the route has $violations violations"
}

# fill the empty sites
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "final: wrote $build/final.odb, final.def and final.v"

# cell counts
set cells 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  if {[string match FILLER* [$master getName]]} {
    incr fill
  } else {
    incr cells
  }
}
puts "final: $cells top-level cells and $fill fillers"
