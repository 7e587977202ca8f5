# ==============================================================================
# flat_timing.tcl : timing across both levels with extracted parasitics
# ==============================================================================
# One mode a session. Environment: MODE (func or shift), SDC (the top's SDC of
# that mode), TOP_NETLIST and SLICE_NETLIST (routed), TOP_SPEF and SLICE_SPEF
# (path stems, completed by _slow.spef and _fast.spef), OUT (file stem) and
# FLOW_HOME.

set mode $::env(MODE)
set out $::env(OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
file mkdir [file dirname $out]

foreach name {TOP_NETLIST SLICE_NETLIST} {
  if {![file exists $::env($name)]} {
    error "$name $::env($name) not found"
  }
}
foreach name {TOP_SPEF SLICE_SPEF} {
  foreach corner {slow fast} {
    if {![file exists $::env($name)_$corner.spef]} {
      error "$name $::env($name)_$corner.spef not found"
    }
  }
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/$file
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# ------------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------------
# The slice's netlist defines vba_slice, which the top's netlist instantiates
# four times, so the design is linked flat.

read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vba_top

foreach corner {slow fast} {
  read_spef -corner $corner $::env(TOP_SPEF)_$corner.spef
  foreach slice $slices {
    read_spef -corner $corner -path $slice $::env(SLICE_SPEF)_$corner.spef
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks as it is read, so the wires must be loaded first.
# Read ahead of them, it picked a pin 58 ps after the mean at the fast corner.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set summary [open $out.summary.txt w]
puts $summary "mode $mode"
foreach corner {slow fast} {
  puts $summary [format "%-30s %10.1f ps" "setup WNS ($corner)" [worst_slack -corner $corner -max]]
  puts $summary [format "%-30s %10.1f ps" "setup TNS ($corner)" [total_negative_slack -corner $corner -max]]
  puts $summary [format "%-30s %10.1f ps" "hold WNS ($corner)" [worst_slack -corner $corner -min]]
  puts $summary [format "%-30s %10.1f ps" "hold TNS ($corner)" [total_negative_slack -corner $corner -min]]
}
close $summary

foreach corner {slow fast} {
  report_clock_skew -setup -corner $corner -digits 1 > $out.skew_setup_$corner.txt
  report_clock_skew -hold -corner $corner -digits 1 > $out.skew_hold_$corner.txt
  report_clock_latency -corner $corner -digits 1 > $out.latency_$corner.txt
}

# Clock arrival at every register and SRAM clock pin of both levels. The
# latest arrival over the corners is the slow one, the earliest the fast one.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] $pin
}
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  foreach pin [get_pins -of_objects $sram -filter "name == clk"] {
    dict set clock_pins [get_full_name $pin] $pin
  }
}
set arrivals [open $out.arrivals.txt w]
puts $arrivals "pin master slow_max_rise fast_min_rise"
foreach pin [dict values $clock_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  puts $arrivals [format "%s %s %.1f %.1f" [get_full_name $pin] $master \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $arrivals

# Paths that cross the slice boundary, then the worst of all.
set boundary [get_pins -of_objects [get_cells $slices]]
report_checks -corner slow -path_delay max -through $boundary -group_path_count 10 \
  -digits 1 > $out.setup_boundary.txt
report_checks -corner fast -path_delay min -through $boundary -group_path_count 10 \
  -digits 1 > $out.hold_boundary.txt
report_checks -corner slow -path_delay max -group_path_count 10 -digits 1 > $out.setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 10 -digits 1 > $out.hold_paths.txt
report_checks -corner slow -path_delay min -group_path_count 10 -digits 1 > $out.hold_paths_slow.txt

# Each port's worst set-up at the slow corner and hold at the fast one, for
# the ECO stage that mends the outputs' hold; "-" where no path is timed.
set ports [open $out.ports.txt w]
puts $ports "port setup_slow hold_fast"
foreach port [lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]] {
  set row $port
  foreach {corner side} {slow max fast min} {
    set paths [find_timing_paths -through [get_ports $port] -corner $corner -path_delay $side -group_path_count 1]
    if {[llength $paths]} {
      append row [format " %.1f" [get_property [lindex $paths 0] slack]]
    } else {
      append row " -"
    }
  }
  puts $ports $row
}
close $ports
