# ==============================================================================
# report.tcl : timing, area and DEF of one top layout stage
# ==============================================================================
# Environment: STAGE (floorplan, place, cts, grt, route or final), RESULTS, SDC, SLICE_VIEWS
# and FLOW_HOME. Output goes to the folder named after the stage.

set stage $::env(STAGE)
set results $::env(RESULTS)
set views $::env(SLICE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set database [dict get {floorplan 2_floorplan.odb place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb \
  route 5_route.odb final 6_final.odb} $stage]
file mkdir $stage

# ------------------------------------------------------------------------------
# Libraries and design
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
  read_liberty -corner $corner $views/vba_slice_$corner.lib
}
read_db $results/$database

if {$stage in {cts grt route final}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted wires reach the timer through a SPEF read for each corner; read
# once without -corner, the fast corner takes the slow one's load.
if {$stage in {route final}} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $stage/extracted.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage/extracted.spef
  }
} elseif {$stage eq "grt"} {
  # The database keeps no global routes, so they are made again as the flow
  # made them.
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -congestion_report_file $stage/congestion.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

set summary [open $stage/summary.txt w]
puts $summary [format "%-28s %10.1f ps" "setup WNS (slow)" [worst_slack -corner slow -max]]
puts $summary [format "%-28s %10.1f ps" "setup TNS (slow)" [total_negative_slack -corner slow -max]]
puts $summary [format "%-28s %10.1f ps" "hold WNS (fast)" [worst_slack -corner fast -min]]
puts $summary [format "%-28s %10.1f ps" "hold TNS (fast)" [total_negative_slack -corner fast -min]]
puts $summary [format "%-28s %10.1f ps" "hold WNS (slow)" [worst_slack -corner slow -min]]

report_checks -corner slow -path_delay max -group_path_count 20 -format end > $stage/setup_ends.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  -digits 1 > $stage/setup_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $stage/hold_paths.txt

# Worst set-up path to each endpoint within 40 ps of failing, for the path
# classes of scripts/path_classes.py
source [file join [file dirname [info script]] .. .. scripts path_dump.tcl]
path_dump $stage/paths.json 40
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.txt

# ------------------------------------------------------------------------------
# Area by region
# ------------------------------------------------------------------------------
# The band lies below the slices, the strip west of them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vba_slice"} {
    lappend slice_boxes [$inst getBBox]
  }
}
set band_top [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box yMin}]]
set strip_right [tcl::mathfunc::min {*}[lmap box $slice_boxes {$box xMin}]]

set areas [dict create band 0.0 strip 0.0 channels 0.0]
set counts [dict create cells 0 buffers 0 scan 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] \
        || [string match DECAP* $name]} {
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts SL
  }
  set box [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$box yMax] <= $band_top} {
    set region band
  } elseif {[$box xMax] <= $strip_right} {
    set region strip
  } else {
    set region channels
  }
  dict set areas $region [expr {[dict get $areas $region] + $area}]
}

foreach region {band strip channels} {
  puts $summary [format "%-28s %10.0f um2" "cell area, $region" [dict get $areas $region]]
}

# Rows lie only where the top places cells, so cell area over row area is
# the top's own utilization.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area [expr {[dict get $areas band] + [dict get $areas strip] + [dict get $areas channels]}]
puts $summary [format "%-28s %10.0f um2" "row area" $row_area]
puts $summary [format "%-28s %10.1f %%" "utilization of rows" [expr {100.0 * $cell_area / max(1.0, $row_area)}]]
puts $summary [format "%-28s %10d" "cells" [dict get $counts cells]]
puts $summary [format "%-28s %10d" "scan flip-flops" [dict get $counts scan]]
puts $summary [format "%-28s %10.1f %%" "SLVT share" \
  [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
close $summary

# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

write_def $stage/vba_top.def
