# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# Strap pairs repeat every 5.376 um (28 steps of the 0.192 um grid). The M6 pairs leave the tile's centre line
# in the middle of a gap, for the clock and hold pins. The M5 pairs are symmetric about the vertical centre
# line, so a bus pin and its mirrored partner are free of straps together.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
set core_x [expr {[$core xMin] / double($units)}]
set core_y [expr {[$core yMin] / double($units)}]

set pitch 5.376
set m5_width 0.120
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m5_pair [expr {2 * $m5_width + $m5_spacing}]
set m6_pair [expr {2 * $m6_width + $m6_spacing}]
set m5_offset [expr {fmod($width / 2 + $pitch / 2 - $m5_pair / 2 - $core_x + 10 * $pitch, $pitch)}]
set m6_offset [expr {fmod($height / 2 + $pitch / 2 - $m6_pair / 2 - $core_y + 10 * $pitch, $pitch)}]

# GRID
# The M6 straps are the tile's supply pins; the top reaches them from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $pitch -offset $m5_offset
add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $pitch -offset $m6_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
