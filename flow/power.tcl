source flow/common.tcl
open_stage pins

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# rails on M1 and M2, straps on M5 to M7 sparse enough to leave the tracks over the macro columns to signals,
# and M8 and M9, which carry nothing else, as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
if {$grade in {fast compact}} {
    # the fast grade's current enters at the crossings of the M7 and M8 straps, which stay where release 1.1 has
    # them; M6 runs under every M8 strap of its own net and three times between, so that each crossing feeds an M6
    # strap directly, and M5 at half the base's pitch halves each rail's run between feeds (doc/floorplan.rst); the
    # compact derivative draws release 1.1's current from 18% less area and takes the same grid
    set m8_first_vss 2.0
    set m8_vdd_above_vss 3.2
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing [expr {1.35 - 0.12}] -pitch 2.7 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -nets VSS -width 0.576 -pitch [expr {21.6 / 4}] -offset $m8_first_vss
    add_pdn_stripe -grid core -layer M6 -nets VDD -width 0.576 -pitch [expr {21.6 / 4}] \
        -offset [expr {$m8_first_vss + $m8_vdd_above_vss}]
} else {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# connections
# the default via arrays break the cut spacing from V6 up, hence the wider cut pitches there
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supplies are M4 bars across each macro, joined to the M5 straps that pass over it
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage power
report_stage power
