# -----------------------------------------------------------------------------
# vpu_slice_views.sdc : slice clock for its timing views
# -----------------------------------------------------------------------------

# Times in ps, capacitance in fF (the kit's Liberty units)

# -------------------------------------------------------------------- clk ----

create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]

# The clock and its built tree alone. A driving cell on the clock port would
# be counted into every arc of a view, derates and uncertainty are applied at
# the top, and scan_en is left free so that each view holds the arcs of both
# modes.
