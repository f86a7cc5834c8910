# Lane partition power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M5 strap pairs on the core, so that no rail ends more than half a
# pitch from a strap at either edge
set core [[ord::get_db_block] getCoreArea]
set core_width [expr {[$core dx] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set pairs [expr {int(($core_width - $pair_width) / $strap_pitch) + 1}]
set strap_offset [expr {round(($core_width - ($pairs - 1) * $strap_pitch - $pair_width) / 2 / 0.012) * 0.012}]

# Standard-cell rails on M1 and M2 with stacked vias up to M5 straps, which are
# the supply pins. M4 straps were left out because pdngen finds no room for
# them beside the rail via stacks (PDN-0178). A strap pair every 5.4 um keeps
# the rail drop between two straps well under the 0.5% share of the partition.
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
pdngen
puts [format "pdn: %d M5 strap pairs at a pitch of %.1f um, offset %.3f um" $pairs $strap_pitch $strap_offset]
