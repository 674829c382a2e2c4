# Lane power grid: M1 and M2 rails, M4 and M5 straps, supply pins on M5

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M4 straps are of minimum width and lie midway between two rails. Wider ones, or ones
# over a rail, leave the neighbouring rails without room for their stacked vias to M5
# (PDN-0178 and PDN-0179).
add_pdn_stripe -grid core -layer M4 -width 0.024 -spacing 0.516 -pitch 10.8 -offset 5.793
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# SRAMs
# Their supply pins are M4 bars across the whole macro. The core's M5 straps pass over
# every SRAM (at least one pair each, since the macro is 8.36 um wide) and take them here.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
