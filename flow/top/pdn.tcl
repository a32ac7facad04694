# dcg power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: rails, M7 straps and the M8 and M9 mesh, with the block pins on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 5.0
# V6 cuts at pdngen's default pitch stand 34 nm apart, where the rule wants 45, and V8 arrays break their spacing rule
# too, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: M6 straps cross their M5 supply pins and meet the M7 straps
# The top grid keeps 0.5 um from a tile, inside the rows' halo, so that the rail
# next to a tile gets its via stacks too. With the rows' halo as the grid's,
# that rail was fed only from the channel ends and dropped 4.33% (top-signoff-1).
define_pdn_grid -name tiles -macro -cells dcg_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tiles -layer M6 -width 0.288 -spacing 0.384 -pitch 5.4 -offset 1.35
add_pdn_connect -grid tiles -layers {M5 M6}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
