# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails on M1 and M2, M5 straps every 5.4 um, and M6 straps 0.576 um wide,
# VDD and VSS by turns 3.24 um apart, so each rail repeats every 6.48 um.
# That is the pitch of the top's M8 mesh, so every M6 strap lies under an M8
# strap of its own net and is fed by a via stack at each of the top's M7
# pairs, every 5.4 um, so no point of a strap is more than 2.7 um from a
# feed. The strap has 0.66 ohm/um; with each rail fed only every 32.4 um
# across the rows, the register files read 4.8% of static drop against
# 0.6%. The straps take 18% of M6, leaving most of it for signals.
# Offsets count from the core's corner. The core starts one row above the
# die, and the M6 straps keep their place from the die's edge (2.0 um), so
# the top's mesh and the corridors find them where they were.
set core [[ord::get_db_block] getCoreArea]
set core_y [ord::dbu_to_microns [$core yMin]]
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.216} -spacing {0.072} -pitch {5.4} \
  -offset [expr { 0.300 - [ord::dbu_to_microns [$core xMin]] }]
add_pdn_stripe -grid {core} -layer {M6} -width {0.576} -spacing {2.664} -pitch {6.48} \
  -offset [format %.3f [expr { 2.0 - $core_y }]]
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# Every memory draws 4 to 8 mW from M4 supply pins across its width, so
# each gets M5 straps of its own, 0.312 um wide in pairs every 1.44 um,
# joined to the M6 straps above. They keep 1.5 um from the pin edge, which
# is on the left in R0 and on the right in MY, so the count is set by the
# macro's width. The vias onto the pins get M4 pads as tall as the pins,
# which via_pads.tcl trims after the grid.
foreach {master count} {fakeregfile_128x64 4 fakeram7_256x32 4 fakeram_256x128 9} {
  foreach {orientation offset} {R0 1.5 MY 0.3} {
    set grid ${master}_$orientation
    define_pdn_grid -name $grid -voltage_domains {CORE} -macro \
      -cells $master -orient $orientation -halo {2.0 2.0 2.0 2.0}
    add_pdn_stripe -grid $grid -layer {M5} -width {0.312} -spacing {0.408} -pitch {1.44} \
      -offset $offset -number_of_straps $count
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
  }
}
