# ============================================================================
# vba_top.func.sdc : top level, functional mode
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
} else {
    # Scan enable is free in the layout flow only for hold repair, so its
    # set-up at the functional period is not timed there. Sign-off holds it
    # at 0 in func and times it at 10 ns in shift.
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set intake_budget  300
set records_budget 330
# Scan ports keep their budget of release 1.3 (scan_budget, from the clock
# file), which no longer follows the period.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Intake
set_input_delay  {*}$outside -max $intake_budget  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay  {*}$outside -min 0               [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_output_delay {*}$outside -max $intake_budget  [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0               [get_ports s_axis_tready]

# Records
set_output_delay {*}$outside -max $records_budget [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0               [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay  {*}$outside -max $records_budget [get_ports m_axis_tready]
set_input_delay  {*}$outside -min 0               [get_ports m_axis_tready]

# Scan
set_input_delay  {*}$outside -max $scan_budget    [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -min 0               [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $scan_budget    [get_ports scan_out*]
set_output_delay {*}$outside -min 0               [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------
# rst_n is asynchronous at the pin and is bounded to one functional period.
# It has no port delay, because a delay counted from the tree's mean arrival
# would sit inside the same bound as the clock latency.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# The two-stage synchronizer behind rst_n makes a hold check meaningless
set_false_path -hold -from [get_ports rst_n]
