# ==============================================================================
# eco.tcl : post-route timing repair on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)

# The timer sees extracted wires only through a SPEF, read once for each
# corner; read without -corner, the fast corner takes the slow one's load.
proc time_extracted {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.1f ps (slow), hold WNS %.1f ps, TNS %.1f ps (fast)" $name \
    [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
    [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
}

# Every signal net with its pins, and every cell with its master and place
proc layout_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      lappend pins [list [$inst getName] [[$pin getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach port [$net getBTerms] {
      lappend pins [$port getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Table of an arc on the clock pin of a timing view, as {transitions delays}
proc view_clock_table {lib_file arc} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pin_start [string first {pin("clk")} $text]
  set arc_start [string first "timing_type : $arc;" $text $pin_start]
  if {$pin_start < 0 || $arc_start < 0} {
    error "no $arc on pin clk in $lib_file"
  }
  if {![regexp -start $arc_start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no delays for $arc on pin clk in $lib_file"
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no template $template in $lib_file"
  }
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table xs ys
  set last [expr {[llength $xs] - 1}]
  for {set i 1} {$i < $last && $x > [lindex $xs $i]} {incr i} {}
  set x0 [lindex $xs [expr {$i - 1}]]
  set x1 [lindex $xs $i]
  set y0 [lindex $ys [expr {$i - 1}]]
  set y1 [lindex $ys $i]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {$master eq "vba_slice" || [string match fakeram* $master]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc slice_arrival {slice table} {
  set pin [get_pins $slice/clk]
  return [expr {[get_property $pin arrival_max_rise] + [interpolate $table [get_property $pin slew_max_rise]]}]
}

# ------------------------------------------------------------------------------
# Timing as routed
# ------------------------------------------------------------------------------

time_extracted before
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_setup_before.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_hold_before.rpt
set before [layout_snapshot $block]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Cells are only resized or added, never moved, so the wires of untouched
# nets stand.

remove_fillers
global_route -start_incremental

# Slice clocks are balanced here, on extracted wires. The tree builder prices
# the upper slices' clock wires as if they went round the lower slices, and
# clocked those slices about 55 ps early; a global route at the tree stage
# misjudged the top's own tree by 90 ps. A slice's registers are taken to be
# clocked at its pin's arrival plus the view's max_clock_tree_path at the
# pin's slew, which came within 7 ps of their mean in flat timing. A slice
# that lands early against the mean of the top's registers gets buffers ahead
# of its driver, one at a time, and keeps each one that brings it nearer.
# The new nets are short and are timed without wires until the next
# extraction.
set insertion  [view_clock_table $::env(SLICE_SLOW_LIB) max_clock_tree_path]
set target     [top_register_mean]
set delay_cell [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vba_slice"} {
    lappend slice_names [$inst getName]
  }
}
foreach name [lsort $slice_names] {
  set driver  [$block findInst ${name}_clock_driver]
  set arrival [slice_arrival $name $insertion]
  set count 0
  puts [format "ECO: %s clocked at %.1f ps, the top's registers at %.1f ps" $name $arrival $target]
  while {$arrival < $target && $count < 8} {
    set input [$driver findITerm A]
    set tap   [$input getNet]
    set buffer [odb::dbInst_create $block $delay_cell "${name}_clock_delay_$count"]
    set net    [odb::dbNet_create $block "${name}_delayed_clock_$count"]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $input connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set later [slice_arrival $name $insertion]
    if {abs($later - $target) >= abs($arrival - $target)} {
      $input disconnect
      $input connect $tap
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      break
    }
    puts [format "ECO: %s delayed by %.1f ps to %.1f ps" $name [expr {$later - $arrival}] $later]
    set arrival $later
    incr count
  }
}

# Set-up is repaired only where a register path misses. The reset input's
# bound is its own path group, and no cell closes it: its port delay counts
# from the tree's mean arrival, which the bound keeps, so repair there only
# churned the routed nets.
set worst_path [find_timing_paths -path_group clk -path_delay max -corner slow -group_path_count 1]
if {[llength $worst_path] && [get_property [lindex $worst_path 0] slack] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_cell_moves -verbose
}
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -verbose
detailed_placement
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires, so
# the router lays them anew.
set after [layout_snapshot $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "ECO: $touched nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing after repair
# ------------------------------------------------------------------------------

time_extracted after
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_setup_after.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/5_4_eco_hold_after.rpt

# The result stands in for the flow's density fill, which ASAP7 leaves out,
# so the flow's final report and GDS steps take it from here.
write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
