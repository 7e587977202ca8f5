# ==============================================================================
# eco2.tcl : ECO 2 on the top's spare cells, metal only
# ==============================================================================
# The written patch of ECO 2, proved against the changed RTL by the
# equivalence runs. A configuration packet whose W or H fails the size test
# has its beat count set to 7 from its second beat on, so it ends as a packet
# of wrong length:
#
#   force          = rst_n & !packet_start & cfg_count != 0 & !size_valid
#   cfg_count[k].D = D_old[k] | force
#
# The intake's reset, the first of u_reset's unit registers, keeps its
# priority over the forced count.
#
# The registers give only QN, so every term is formed from inverted bits.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DB) $::env(ECO_START_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Layout before the change
# ------------------------------------------------------------------------------
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

proc power_snapshot {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
        lappend shapes [list [$net getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

set cells_before [cell_snapshot $block]
set power_before [power_snapshot $block]

# ------------------------------------------------------------------------------
# Registers and their output nets
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set cell_of([string map {\\ {}} [$inst getName]]) $inst
}

proc register {name} {
  global cell_of
  set matches [array names cell_of "[string map {[ \\[ ] \\]} $name]\$*"]
  if {[llength $matches] != 1} {
    error "ECO 2: register $name matches [llength $matches] cells"
  }
  return $cell_of([lindex $matches 0])
}

proc inverted_output {name} {
  set net [[[register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "ECO 2: $name has no QN net"
  }
  return $net
}

proc centre_of {names} {
  set x 0
  set y 0
  foreach name $names {
    lassign [[register $name] getLocation] cell_x cell_y
    incr x $cell_x
    incr y $cell_y
  }
  return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

foreach k {0 1 2 3 4 5 6 7 8 9 10} {
  set width_n($k)  [inverted_output "u_config.width_word\[$k\]"]
  set height_n($k) [inverted_output "u_config.height_word\[$k\]"]
}
foreach k {0 1 2} {
  set count_n($k) [inverted_output "u_intake.cfg_count\[$k\]"]
}
set start_n [inverted_output "u_intake.packet_start"]
set reset_n_n [inverted_output "u_reset.unit_stage2_n\[0\]"]

# The reset is taken from the leaf of its buffer tree nearest the count
# registers, not from the register itself, whose net also drives
# s_axis_tready with 2 ps of flat setup to spare. Each leaf net is kept
# with its polarity: 1 for the register's QN, 0 for rst_n itself.
proc reset_leaves {net polarity} {
  set leaves [list $net $polarity]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set master [[$term getInst] getMaster]
    set name [$master getName]
    if {![regexp {^(BUF|INV|HB)} $name]} {
      continue
    }
    foreach out [[$term getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend leaves {*}[reset_leaves [$out getNet] [expr {[string match INV* $name] ? 1 - $polarity : $polarity}]]
      }
    }
  }
  return $leaves
}

set size_names {}
foreach k {0 1 2 3 4 5 6 7 8 9 10} {
  lappend size_names "u_config.width_word\[$k\]" "u_config.height_word\[$k\]"
}
set size_point [centre_of $size_names]
set count_point [centre_of {u_intake.cfg_count[0] u_intake.cfg_count[1] u_intake.cfg_count[2] u_intake.packet_start}]
puts [format "ECO 2: size registers at (%.1f, %.1f) um, count registers at (%.1f, %.1f) um" \
  [expr {[lindex $size_point 0] / double($dbu)}] [expr {[lindex $size_point 1] / double($dbu)}] \
  [expr {[lindex $count_point 0] / double($dbu)}] [expr {[lindex $count_point 1] / double($dbu)}]]

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# A spare is free while its output is open. The nearest free one of a kind
# is taken, and its inputs leave the tie net for the patch's nets.
proc take_spare {kind point} {
  global block used
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_${kind}_*" $name] || [info exists used($name)]} {
      continue
    }
    set free 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO 2: no free spare $kind"
  }
  set used([$best getName]) 1
  puts [format "ECO 2: %-28s %6.1f um from its point" [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  return $best
}

set touched {}
set patch_count 0

proc gate {kind point output inputs} {
  global block touched patch_count
  set inst [take_spare $kind $point]
  set net [odb::dbNet_create $block "eco2_$output"]

  # Spares are kept from repair; the flag is lifted while they are joined
  # and set again after.
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {[dict exists $inputs $pin]} {
      set old [$term getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched $old
      }
      $term disconnect
      $term connect [dict get $inputs $pin]
      lappend touched [dict get $inputs $pin]
    } elseif {[$term isInputSignal]} {
      error "ECO 2: pin $pin of [$inst getName] left on its tie"
    }
  }
  $inst setDoNotTouch 1
  lappend touched $net
  incr patch_count
  return $net
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# ------------------------------------------------------------------------------
# Output hold in flat timing
# ------------------------------------------------------------------------------
# Flat timing of release 1.5 missed hold at outputs by up to 7.9 ps. It times
# them against the clock pin nearest the mean arrival of all registers, which
# lies in a slice and shares no clock buffer with the top's output registers,
# so the tree's whole early and late spread counts; and the slices' registers
# are clocked about 25 ps after the top's at the fast corner. The top's own
# timing read the same outputs 59 ps better (scan_out[4]: +51.4 against
# -7.9 ps), so a fix chosen there would not see them.
#
# Each output that misses hold in release 1.5's flat timing, in either mode
# (ECO_FLAT_PORTS), gets the nearest free spare buffer within spare_reach
# ahead of its output buffer, or else the two inverters of the nearest
# cluster, if its flat set-up is at least setup_need. In the trials of run
# r102, a spare buffer within 20 um added 13 to 32 ps of flat hold and took
# 29 to 68 ps of flat set-up, the more the further away, and an inverter pair
# 5 um away 11.5 and 27.5 ps; the x1 gates of the mix (OR4, XOR2, AND4) took
# up to 90 ps of set-up, so they serve no hold fix. An output left as it is
# is listed. Flat timing of the result checks the outputs.
set hold_target 0.0
set setup_need  70.0
set spare_reach 20.0

foreach file $::env(ECO_FLAT_PORTS) {
  set handle [open $file]
  gets $handle header
  if {$header ne "port setup_slow hold_fast"} {
    error "ECO 2: $file does not start with the flat ports header"
  }
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 3} {
      error "ECO 2: unparsed line in $file: $line"
    }
    lassign $line port setup hold
    foreach {key value} [list setup $setup hold $hold] {
      if {$value eq "-"} {
        continue
      }
      if {![string is double -strict $value]} {
        error "ECO 2: unparsed line in $file: $line"
      }
      if {![info exists flat($key,$port)] || $value < $flat($key,$port)} {
        set flat($key,$port) $value
      }
    }
  }
  close $handle
}

# The nearest free spare buffer, with its distance
proc nearest_buffer {point} {
  global block used
  set best ""
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*_buf_*" $name] || [info exists used($name)]} {
      continue
    }
    set free 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $inst $distance]
    }
  }
  return $best
}

# The two free inverters of the nearest cluster that has both, with the
# distance of the first
proc nearest_inverters {point} {
  global block used
  set free_of [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_\w+_\d+)_inv_\d+$} $name -> cluster] || [info exists used($name)]} {
      continue
    }
    set free 1
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      dict lappend free_of $cluster $inst
    }
  }
  set best ""
  dict for {cluster insts} $free_of {
    if {[llength $insts] < 2} {
      continue
    }
    lassign [[lindex $insts 0] getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best eq "" || $distance < [lindex $best 2]} {
      set best [list [lindex $insts 0] [lindex $insts 1] $distance]
    }
  }
  return $best
}

# The spare's output drives a new net; the inputs named in pins leave the
# tie for input.
proc join_delay {inst pins label input} {
  global block touched patch_count used
  set used([$inst getName]) 1
  set net [odb::dbNet_create $block "eco2_$label"]
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set pin [[$term getMTerm] getName]
    if {[$term isOutputSignal]} {
      $term connect $net
    } elseif {$pin in $pins} {
      set old [$term getNet]
      if {$old ne "NULL"} {
        $old setDoNotTouch 0
        lappend touched $old
      }
      $term disconnect
      $term connect $input
    }
  }
  $inst setDoNotTouch 1
  lappend touched $net $input
  incr patch_count
  return $net
}

set hold_ports {}
set left_ports {}
# The worst first, so that it gets the nearest spare
set outputs {}
foreach key [array names flat hold,*] {
  lappend outputs [list [string range $key 5 end] $flat($key)]
}
foreach pair [lsort -real -index 1 [lsort -index 0 $outputs]] {
  set port [lindex $pair 0]
  set term [$block findBTerm $port]
  if {$term eq "NULL" || [$term getIoType] ne "OUTPUT" || $flat(hold,$port) >= $hold_target} {
    continue
  }
  set output_buffer ""
  foreach pin [[$term getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set output_buffer [$pin getInst]
    }
  }
  if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
    error "ECO 2: $port has no output buffer"
  }
  if {$flat(setup,$port) < $setup_need} {
    puts [format "ECO 2: %-18s flat hold %6.1f ps, left: flat set-up %.1f ps is under %.1f" \
      $port $flat(hold,$port) $flat(setup,$port) $setup_need]
    lappend left_ports $port
    continue
  }
  set label "hold_[string map {[ _ ] {}} $port]"
  set input [$output_buffer findITerm A]
  set old [$input getNet]
  lassign [nearest_buffer [$output_buffer getLocation]] inst distance
  if {$inst ne "" && $distance <= $spare_reach * $dbu} {
    set net [join_delay $inst {A} $label $old]
    set names [$inst getName]
  } else {
    # Else the two inverters of the nearest cluster that has both free
    set inverters [nearest_inverters [$output_buffer getLocation]]
    if {$inverters eq "" || [lindex $inverters 2] > $spare_reach * $dbu} {
      puts "ECO 2: $port: no free spare buffer or inverter pair within $spare_reach um"
      lappend left_ports $port
      continue
    }
    lassign $inverters first second distance
    set net [join_delay $first {A} ${label}_n $old]
    set net [join_delay $second {A} $label $net]
    set names "[$first getName] [$second getName]"
  }
  $input disconnect
  $input connect $net
  puts [format "ECO 2: %-18s flat hold %6.1f ps, set-up %6.1f ps: %s, %.1f um from its output buffer" \
    $port $flat(hold,$port) $flat(setup,$port) $names [expr {$distance / double($dbu)}]]
  lappend hold_ports $port
}
puts "ECO 2: $patch_count spare cells as delay at [llength $hold_ports] outputs; left: [llength $left_ports] $left_ports"
set patch_count 0

# Size test: !size_valid = W[2:0] != 0 | W[10:3] == 0 | H == 0
set width_high_a [gate and4 $size_point width_high_a [dict create A $width_n(3) B $width_n(4) C $width_n(5) D $width_n(6)]]
set width_high_b [gate and4 $size_point width_high_b [dict create A $width_n(7) B $width_n(8) C $width_n(9) D $width_n(10)]]
set height_a     [gate and4 $size_point height_a [dict create A $height_n(0) B $height_n(1) C $height_n(2) D $height_n(3)]]
set height_b     [gate and4 $size_point height_b [dict create A $height_n(4) B $height_n(5) C $height_n(6) D $height_n(7)]]
set height_c     [gate and4 $size_point height_c [dict create A $height_n(8) B $height_n(9) C $height_n(10) D $height_n(10)]]
set width_low_0  [gate and4 $size_point width_low_zero [dict create A $width_n(0) B $width_n(1) C $width_n(2) D $width_n(2)]]
set width_some   [gate nand2 $size_point width_nonzero [dict create A $width_high_a B $width_high_b]]
set height_some  [gate nand3 $size_point height_nonzero [dict create A $height_a B $height_b C $height_c]]
set size_bad     [gate nand3 $size_point size_bad [dict create A $width_low_0 B $width_some C $height_some]]

# Count forced to 7: rst_n & !packet_start & cfg_count != 0 & !size_valid
set count_some [gate nand3 $count_point count_nonzero [dict create A $count_n(0) B $count_n(1) C $count_n(2)]]
set reset_net ""
set reset_distance 0
foreach {net polarity} [reset_leaves $reset_n_n 1] {
  if {$net eq $reset_n_n} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      set distance [expr {abs($x - [lindex $count_point 0]) + abs($y - [lindex $count_point 1])}]
      if {$reset_net eq "" || $distance < $reset_distance} {
        set reset_net $net
        set reset_polarity $polarity
        set reset_distance $distance
      }
    }
  }
}
if {$reset_net eq ""} {
  error "ECO 2: the intake's reset has no buffer tree"
}
puts [format "ECO 2: reset taken from %s, %.1f um from the count registers" [$reset_net getName] \
  [expr {$reset_distance / double($dbu)}]]
if {$reset_polarity} {
  set reset_off [gate inv $count_point reset_off [dict create A $reset_net]]
} else {
  set reset_off $reset_net
}
set force      [gate and4 $count_point force [dict create A $reset_off B $start_n C $count_some D $size_bad]]
set force_n    [gate inv $count_point force_n [dict create A $force]]

# D = D_old | force, as NAND2 of the inverted terms
foreach k {0 1 2} {
  set flop [register "u_intake.cfg_count\[$k\]"]
  set data_pin [$flop findITerm D]
  set data_old [$data_pin getNet]
  set data_n [gate inv $count_point data_n_$k [dict create A $data_old]]
  set data_new [gate nand2 $count_point data_$k [dict create A $data_n B $force_n]]
  $data_pin disconnect
  $data_pin connect $data_new
  lappend touched $data_old
}
puts "ECO 2: $patch_count spare cells joined"


# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco2_drc.rpt -verbose 1
puts "ECO 2: [llength $touched] nets rerouted"

# ------------------------------------------------------------------------------
# Metal only
# ------------------------------------------------------------------------------
set cells_after [cell_snapshot $block]
if {$cells_after ne $cells_before} {
  error "ECO 2: a cell was added, moved, resized or removed"
}
if {[power_snapshot $block] ne $power_before} {
  error "ECO 2: a power wire changed"
}
puts "ECO 2: no cell added, moved, resized or removed; power wires unchanged"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/$::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
