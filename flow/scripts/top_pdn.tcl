# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails in the rows of the west end and the turn region, stacked straight up to M7. M7 straps cross
# every tile at the tiles' own strap pitch, and M8 and M9 carry power only. The block's supply pins are the M9
# straps, at half the bump pitch of 38.4 um, so that every bump lands on a strap of its own net. The cut pitches
# keep the M6-M7 and M8-M9 via arrays within the deck's cut spacing.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.480 -pitch 5.376 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.600 -pitch 21.504 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.600 -pitch 19.200 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# TILES
# Each tile's supply pins are its M6 straps, joined to the M7 straps above them.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells rti_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The SRAMs' supply pins are M4 rails. M5 straps over each SRAM cross them, and M6 straps join those to M7.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.688 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}
