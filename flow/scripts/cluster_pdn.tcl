# Cluster power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the channels
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# Mesh over the whole die
# The M7 pairs take a tenth of M7, which signals still use to cross the tiles. M8 and M9 carry power
# alone, so their straps are wide.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0 -extend_to_boundary

# Connect the layers
# V6 arrays at pdngen's default pitch break the via spacing rule, and V8 arrays break the GDS check,
# so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the tiles' M6 straps from M7
define_pdn_grid -macro -cells vpe_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the SRAMs' M4 pins through M5 and M6 over the macro
# M6 is the only layer on which the SRAM row's buses can cross an SRAM, so its straps there take half
# the channels' pitch and leave a tenth of the layer to power instead of a fifth.
define_pdn_grid -macro -cells fakeram_256x128 -name sram -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}
