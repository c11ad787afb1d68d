source [file join [file dirname [info script]] outline.tcl]

set plan [engine::derive]
lassign [dict get $plan keepout] keep_x0 keep_y0 keep_x1 keep_y1

# reference, resets, registers and test at the west end
set west_ports [get_ports {ref_clk pclk rst_n presetn apb_* test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west_ports -region left:*

# streaming interfaces at the east end
set east_ports [get_ports {clk_core_out mat_* vec_* res_*}]
set_io_pin_constraint -pin_names $east_ports -region right:[dict get $plan east_y0]-[dict get $plan east_y1]

# no port beside the pll keep-out, so no wire crosses its halo
set ::env(PLACE_PINS_ARGS) [list -exclude left:$keep_y0-$keep_y1 -exclude top:* -exclude bottom:*]

# Every port keeps the place of the release that wrote the table, so that
# the die's wires to the engine stay as they were.
source [file join [file dirname [info script]] .. common pin_table.tcl]
place_pin_table $::env(ENGINE_PIN_TABLE)
