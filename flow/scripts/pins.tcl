set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Buses keep their bit order along the edge.
proc bus_names {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# west edge, point input on M4, over the middle of the edge
set west [format "left:%.2f-%.2f" [expr {0.1 * $die_height}] [expr {0.9 * $die_height}]]
set_io_pin_constraint -region $west -pin_names [port_names {pt_in_valid pt_in_ready pt_in_keep[*] pt_in_last}]
set_io_pin_constraint -region $west -pin_names [bus_names pt_in_data 128] -group -order

# east edge, point and descriptor outputs on M4
set east [format "right:%.2f-%.2f" [expr {0.05 * $die_height}] [expr {0.95 * $die_height}]]
set_io_pin_constraint -region $east -pin_names [port_names {pt_out_valid pt_out_ready pt_out_keep[*] pt_out_last}]
set_io_pin_constraint -region $east -pin_names [bus_names pt_out_data 128] -group -order
set_io_pin_constraint -region $east -pin_names [port_names {node_out_valid node_out_ready node_out_last}]
set_io_pin_constraint -region $east -pin_names [bus_names node_out_data 64] -group -order

# south edge on M5: ahb-lite and interrupt, resets, scan
set_io_pin_constraint -region bottom:* -pin_names [port_names {ahb_* irq}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {core_rst_n fabric_rst_n fabric_clk scan_en scan_in[*] scan_out[*]}]

# core_clk enters at the middle of the south edge, under the root clock gate
set pitch 0.048
set offset 0.012
set middle [expr {$offset + $pitch * round(($die_width / 2 - $offset) / $pitch)}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.042] -pin_size {0.024 0.084} -force_to_die_boundary
