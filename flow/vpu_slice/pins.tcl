# -----------------------------------------------------------------------------
# pins.tcl : vpu_slice pin sides and placement
# -----------------------------------------------------------------------------

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# North edge: issue broadcast, load words, credits, tokens, straps
set north [get_ports {issue_* load_word_* issue_credit load_credit done_* slice_index* rst_n}]

# South edge: store words, partials, reduction write-back
set south [get_ports {store_word_* partial_* writeback_*}]

# West edge: scan
set west [get_ports scan_*]

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west  -region left:*

# The slice clock enters at the middle of the north edge, where the top's
# trunk ends
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set edge   [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list $middle $edge] -pin_size {0.024 0.24} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.096
