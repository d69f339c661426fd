add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over channels and macros, M6 straps as the partition's pins
# Most of the drop is in the via stacks from the M2 rails up to M5, so the
# M5 pitch is the tight one.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The offset keeps every strap pair at least 0.1 um from the pin edges of
# the macro columns (16.72, 42.356, 80.116 and 105.752 um), as in revision B. A strap there
# puts its M4 via pad on the macro's supply bar within 40 nm of the signal
# wire that enters the pin in line with that bar (M4.S.2).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.66
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the M5 straps cross the horizontal M4 supply bars of every macro
define_pdn_grid -name sram -macro -cells fakeram7_128x64 \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
