add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# The M5 straps are the partition's supply pins. The top reaches them through M6 and M7 vias.
# They end at the core's edge, 1.08 um inside the die. A signal pin on the edge above the end of a strap
# has no room to leave on M5, and such pins held the detailed router for some 25 iterations.
define_pdn_grid -name partition -voltage_domains CORE -pins M5
add_pdn_stripe -grid partition -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M5}

# memories
# SRAM supply pins are M4 bars across the whole macro, under the M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
