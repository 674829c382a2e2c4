# Power grid of the top level

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top logic: rails, M5 straps and the M8 and M9 mesh over the whole die
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 0.5
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 10.8 -offset 0.5
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Stacked vias through M6 and M7 and the M8 to M9 arrays need wider cut pitches than
# pdngen's default, which breaks the kit's via spacing rules. A stack from M5 to M8 keeps
# to seven rows of cuts: over the whole 1.6 um strap its pads on M6 were 1.5 um tall,
# beyond M6's 640 nm width limit (M6.W.2), and its last V7 cuts lay on the edge of the M7
# pad (V7.M7.EN.1). Seven rows give pads of 522 nm with 11 nm of M7 beyond the cuts.
set stack_rows 7
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M5 supply pins reach the M8 straps by stacked vias
define_pdn_grid -name partitions -macro -cells {rqd_lane rqd_decider} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0} -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
