# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2 in every row, M5 straps down to them every 2.7 um and M6
# straps every 8.1 um. The M6 straps are the partition's supply pins, which
# the top joins from M7. The rails between M5 straps and their via stacks set
# the drop: fed at the M6 straps, the placed partition at 25 mW (input
# activity 0.1) drops 0.42%, so its 1% share holds up to twice that power
# density. M5 straps every 5.4 um would drop half as much again.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 2.7 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.192 -pitch 8.1 -offset 2.025
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
