# ============================================================================
# vba_slice.func.sdc : slice partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Period and uncertainties come from the one clock file beside this one.
source [file join [file dirname [file normalize [info script]]] vba_clock.sdc]

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models are typical-only, so their delays take a 10% derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The layout flow sets SCAN_ENABLE_FREE, so that shift paths get hold repair.
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Functional operation holds scan enable low
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Every output drives a top-level wire with no repeater. The longest leaves an
# upper slice's south edge and crosses the lower slice (about 174 um) and the
# channel (at most 12 um) on M7 into the band, about 200 um in all. At the
# platform's 0.147 fF/um for M7 that is 29.4 fF; a fifth more for detours
# and the load pin gives 36 fF. The slew limit on the outputs leaves 70 ps of
# the 320 ps limit for that wire's own degradation at the far end.
set top_wire_load   36
set top_output_slew 250
set_load $top_wire_load [all_outputs]
set_max_transition $top_output_slew [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every data port is registered next to its pin. The worst placement is an
# upper slice whose wires run south over a lower slice on M7. Of the 316 ps
# that such a register-to-register wire path gets, the slice keeps 90 ps
# between pin and port register and the top takes 226 ps. Budgets count from
# the mean clock arrival at the slice registers, and no pessimism is removed
# against that mean, so the 5% early and late derates on a tree of about
# 400 ps cost the slice another 40 ps at each port. The top carries the
# inter-level clock offset (60 ps target) and the remaining margin.
set flop_clock_to_output 116
set flop_setup           30
set slice_wire           90
set clock_spread         40

set input_budget  [expr {$period - $setup_uncertainty - $flop_setup - $slice_wire - $clock_spread}]
set output_budget [expr {$period - $setup_uncertainty - $flop_clock_to_output - $slice_wire - $clock_spread}]

# The top pads hold on its own wires: data reach a slice input no sooner than
# 40 ps after the slice's mean clock arrival, and take at least 40 ps from a
# slice output to a register of the top.
set input_hold    40
set output_hold   40

# Scan ports keep their budget of release 1.3 (scan_budget, from the clock
# file), which no longer follows the period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset and jobs
set_input_delay  {*}$outside -max $input_budget  [get_ports {rst_n job_valid* job_data*}]
set_input_delay  {*}$outside -min $input_hold    [get_ports {rst_n job_valid* job_data*}]
set_output_delay {*}$outside -max $output_budget [get_ports job_credit*]
set_output_delay {*}$outside -min $output_hold   [get_ports job_credit*]

# Configuration
set_input_delay  {*}$outside -max $input_budget  [get_ports {cfg_valid cfg_addr* cfg_data*}]
set_input_delay  {*}$outside -min $input_hold    [get_ports {cfg_valid cfg_addr* cfg_data*}]

# Keys out
set_output_delay {*}$outside -max $output_budget [get_ports {kout_valid* kout_data*}]
set_output_delay {*}$outside -min $output_hold   [get_ports {kout_valid* kout_data*}]
set_input_delay  {*}$outside -max $input_budget  [get_ports kout_credit*]
set_input_delay  {*}$outside -min $input_hold    [get_ports kout_credit*]

# Keys in
set_input_delay  {*}$outside -max $input_budget  [get_ports {kin_valid* kin_data*}]
set_input_delay  {*}$outside -min $input_hold    [get_ports {kin_valid* kin_data*}]
set_output_delay {*}$outside -max $output_budget [get_ports kin_credit*]
set_output_delay {*}$outside -min $output_hold   [get_ports kin_credit*]

# Records
set_output_delay {*}$outside -max $output_budget [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -min $output_hold   [get_ports {rec_valid rec_data*}]
set_input_delay  {*}$outside -max $input_budget  [get_ports rec_credit]
set_input_delay  {*}$outside -min $input_hold    [get_ports rec_credit]

# Status
set_output_delay {*}$outside -max $output_budget [get_ports {idle band_drop*}]
set_output_delay {*}$outside -min $output_hold   [get_ports {idle band_drop*}]

# Scan
set_input_delay  {*}$outside -max $scan_budget   [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min $input_hold    [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget   [get_ports scan_out*]
set_output_delay {*}$outside -min $output_hold   [get_ports scan_out*]
