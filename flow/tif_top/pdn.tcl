add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 straps sit in VDD and VSS pairs centred on every bump row and column, so each
# bump pad covers straps of its own net wherever it lands. Offsets count from the core's
# corner, which is only the core margin from the die's west edge but sits at the south
# tile row.
set core [[ord::get_db_block] getCoreArea]
set mesh_spacing [expr {$::mesh_pitch / 2.0 - $::mesh_width}]
set m8_offset [expr {fmod($::bump_offset - $::mesh_pitch / 4.0 - [ord::dbu_to_microns [$core yMin]] \
  + $::mesh_pitch, $::mesh_pitch)}]
set m9_offset [expr {fmod($::bump_offset - $::mesh_pitch / 4.0 - [ord::dbu_to_microns [$core xMin]] \
  + $::mesh_pitch, $::mesh_pitch)}]

# standard cell areas
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $::m5_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $::m6_pitch -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch $::m7_pitch -offset 2.5
add_pdn_stripe -grid top -layer M8 -width $::mesh_width -spacing $mesh_spacing \
  -pitch $::mesh_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $::mesh_width -spacing $mesh_spacing \
  -pitch $::mesh_pitch -offset $m9_offset -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, where the deck wants 45 nm, and its V8 arrays fail the
# GDS wire check, so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# The grid's halo is half the placement halo. With the full halo the M5 straps stopped short
# of the rails of the spine's outer rows, which were then fed only along M1 and M2 from the
# west strip and the column channels (VSS dropped 8.7%).
define_pdn_grid -name tile -macro -cells tif_tile -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$::tile_halo / 2}]]
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.16 -pitch $::m7_pitch -offset 2.5
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}
