# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, M5 straps every 2.7 um and M6 straps every 5.4 um in the
# strip, the channels and the band, and M7 straps every 10.8 um over the whole
# die, which are the level's supply pins and carry the partitions' current.
# With M5 straps every 5.4 um the rails of the crowded channels and of the
# gate cluster took the estimated drop to 1.9%, against the top's share of 2%.
# The M6 to M7 cuts stand 80 nm apart, since the default arrays stand 34 nm
# apart and the kit's via spacing asks 45 nm.
set m7_width 0.544
set m7_pitch 10.8
set via67_pitch {0.08 0.08}
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.12 -pitch 2.7 -offset 0.675
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via67_pitch

# partitions
# Their supply pins are the M6 straps of their own grid, joined from the M7
# straps that cross them. The grid's halo keeps the core grid's M6 straps in
# the channels clear of the partitions' edges, where a strap cut 52 nm short
# of u_port3 broke the M6 spacing rule.
set port_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^u_port\d+$} [$inst getName]]} {
        lappend port_masters [[$inst getMaster] getName]
    }
}
set block_halo [expr {$::env(BLOCK_HALO) / 2}]
define_pdn_grid -name partitions -macro -cells [lsort -unique $port_masters] -voltage_domains CORE \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $via67_pitch

# SRAMs
# Their supply pins are M4 rails across the whole macro, reached by M5 straps
# of their own every 2.16 um and joined to the M6 straps above. The grid's
# halo stays inside the rows' keep-out, so that every rail beside a macro
# still meets an M5 strap of the core grid.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_macro_(high|low)$} [$inst getName]]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name srams -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [list $block_halo $block_halo $block_halo $block_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
