# -----------------------------------------------------------------------------
# vpu_slice_shift.sdc : slice constraints, scan shift mode
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

source /opt/signoff/sdc.tcl

# -------------------------------------------------------------------- clk ----

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------- mode ----

# Shift mode: scan enable held high, so every flop takes its scan input and
# every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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

set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

# Every port, all edges
set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
