# ==============================================================================
# region_slack.tcl : setup slack of each spare region's registers
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7

# Slow corner
foreach vt {R L SL} {
  foreach file [list \
      asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
foreach file [split [string trim [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]]] {
  if {$file ne ""} {
    read_liberty $file
  }
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Regions
set regions {}
set file [open $::env(REGIONS)]
while {[gets $file line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend regions [lindex $line 0] [lrange $line 2 end]
  set reach([lindex $line 0]) [lindex $line 1]
}
close $file

# Slack of every register data pin, by region
set out [open $::env(OUT) w]
# Added delay of a three-gate fix at a distance of R um (Hendaye-VBA
# Specification, section 13.1)
proc fix_delay {reach} {
  return [expr {62.8 + 1.76 * $reach + 0.00386 * $reach * $reach}]
}

puts $out [format "%-10s %6s %8s %8s %8s %8s %8s %6s %8s %8s" region pins worst p01 p05 p10 median reach T_ps covered]
foreach {region patterns} $regions {
  set slacks {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet -hierarchical $pattern/D] {
      set slack [get_property $pin slack_max]
      if {$slack ne "INF" && $slack ne ""} {
        lappend slacks $slack
      }
    }
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  if {$count == 0} {
    error "region_slack: region $region has no timed register"
  }
  set row [list $region $count [lindex $slacks 0]]
  foreach share {0.01 0.05 0.10 0.50} {
    lappend row [lindex $slacks [expr {int($share * ($count - 1))}]]
  }
  set delay [fix_delay $reach($region)]
  set covered 0
  foreach slack $slacks {
    if {$slack >= $delay} {
      incr covered
    }
  }
  lappend row $reach($region) $delay [expr {100.0 * $covered / $count}]
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %6.0f %8.1f %7.1f%%" {*}$row]
}
close $out
