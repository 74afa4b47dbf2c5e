# -----------------------------------------------------------------------------
# vpu_slice_func.sdc : slice constraints, functional mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

source /opt/signoff/sdc.tcl

# -------------------------------------------------------------------- clk ----

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------- mode ----

# Functional mode: scan enable held low, which also holds the clock gates'
# test enable low
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- derates ----

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The banks have a typical view only, so their arcs carry 10%
set banks [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_timing_derate -cell_delay -early 0.90 $banks
set_timing_derate -cell_delay -late  1.10 $banks

# ------------------------------------------------------ drivers and loads ----

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------- port budgets ----

# Every slice port is registered inside the slice, and the top's end of each
# path is a register, its wire and a gate or two. The top is given 450 ps of
# the 1250 ps cycle: clock to output about 60 ps, a repeated broadcast of up
# to 200 um across the north band about 250 ps, one gate and margin. The
# slice keeps 765 ps after the 35 ps uncertainty for its pin-to-register and
# register-to-pin wires, so its boundary registers may sit away from the pins.
set top_share 450
set outside   [at_mean_arrival clk]

# Issue broadcast and straps, north edge
set issue [get_ports -filter "direction == input" {issue_* slice_index rst_n}]
set_input_delay {*}$outside -max $top_share $issue
set_input_delay {*}$outside -min 0          $issue

# Load words, north edge
set_input_delay {*}$outside -max $top_share [get_ports load_word_*]
set_input_delay {*}$outside -min 0          [get_ports load_word_*]

# Credits and completion tokens, north edge
set_output_delay {*}$outside -max $top_share [get_ports {issue_credit load_credit done_*}]
set_output_delay {*}$outside -min 0          [get_ports {issue_credit load_credit done_*}]

# Store words and partials, south edge
set_output_delay {*}$outside -max $top_share [get_ports {store_word_* partial_*}]
set_output_delay {*}$outside -min 0          [get_ports {store_word_* partial_*}]

# Reduction write-back, south edge
set_input_delay {*}$outside -max $top_share [get_ports writeback_*]
set_input_delay {*}$outside -min 0          [get_ports writeback_*]

# Scan, west edge
set_input_delay  {*}$outside -max $top_share [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0          [get_ports scan_out*]
