# ==============================================================================
# spares.tcl : spare cell clusters placed by unit
# ==============================================================================

# Cluster mix: master, kind, count. LVT x1 gates, a buffer and two plain
# RVT flip-flops like the design's own, so that a fix of a few gates, a multiplexer (AO22 with an
# inverter) or a register finds all it needs in one cluster.
set ::spare_mix {
  INVx2_ASAP7_75t_L     inv    2
  BUFx4_ASAP7_75t_L     buf    1
  NAND2x1_ASAP7_75t_L   nand2  2
  NOR2x1_ASAP7_75t_L    nor2   2
  NAND3x1_ASAP7_75t_L   nand3  1
  NOR3x1_ASAP7_75t_L    nor3   1
  AND4x1_ASAP7_75t_L    and4   2
  OR4x1_ASAP7_75t_L     or4    1
  AOI22x1_ASAP7_75t_L   aoi22  1
  OAI22x1_ASAP7_75t_L   oai22  1
  AO22x1_ASAP7_75t_L    ao22   1
  XOR2x1_ASAP7_75t_L    xor2   1
  DFFHQNx1_ASAP7_75t_R  dff    2
}
set ::spare_tie TIELOx1_ASAP7_75t_L

# Where a register will stand: the global placer ignores regions, so a
# member of a region is taken at the nearest point of its region, where
# detailed placement will put it.
proc spare_location {inst} {
  lassign [$inst getLocation] x y
  set group [$inst getGroup]
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax])}]
  }
  return [list $x $y]
}

# Cluster sites: the registers of each region, binned on a grid of the given
# pitch; a bin with at least min_cells of them gets a cluster at their
# centroid. Registers carry their unit's name after flat synthesis, where
# gates do not, so they stand for the unit's placement.
proc spare_sites {regions pitch min_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($pitch * $dbu)}]
  set sites {}
  foreach {region patterns} $regions {
    array unset count
    array unset sum_x
    array unset sum_y
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
        continue
      }
      set name [$inst getName]
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
          break
        }
      }
      if {!$member} {
        continue
      }
      lassign [spare_location $inst] x y
      set bin "[expr {$x / $step}],[expr {$y / $step}]"
      if {![info exists count($bin)]} {
        set count($bin) 0
        set sum_x($bin) 0
        set sum_y($bin) 0
      }
      incr count($bin)
      incr sum_x($bin) $x
      incr sum_y($bin) $y
    }
    set index 0
    foreach bin [lsort -dictionary [array names count]] {
      if {$count($bin) < $min_cells} {
        continue
      }
      set x [expr {$sum_x($bin) / $count($bin)}]
      set y [expr {$sum_y($bin) / $count($bin)}]
      lappend sites [format "%s_%02d" $region $index] $x $y
      incr index
    }
    puts "Spares: region $region, [array size count] bins, $index clusters"
  }
  return $sites
}

# Clusters: every cell of the mix at the site, inputs on the cluster's tie
# cell, outputs open, flip-flops on the root clock net so that the tree
# balances them. Detailed placement legalizes the cells around the site.
proc spare_insert {sites clock_name} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [$block findNet $clock_name]
  if {$clock_net eq "NULL"} {
    error "spares: no clock net $clock_name"
  }
  set cells 0
  foreach {cluster x y} $sites {
    # A cluster inside a placement region joins its group, which detailed
    # placement would otherwise push it out of.
    set cluster_group ""
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} {
        continue
      }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set cluster_group $group
        }
      }
    }
    set tie_master [$db findMaster $::spare_tie]
    set tie [odb::dbInst_create $block $tie_master "spare_${cluster}_tielo"]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    if {$cluster_group ne ""} {
      $cluster_group addInst $tie
    }
    set tie_net [odb::dbNet_create $block "spare_${cluster}_zero"]
    foreach term [$tie getITerms] {
      if {[$term isOutputSignal]} {
        $term connect $tie_net
      }
    }
    foreach {master_name kind number} $::spare_mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no master $master_name"
      }
      for {set k 0} {$k < $number} {incr k} {
        set inst [odb::dbInst_create $block $master "spare_${cluster}_${kind}_$k"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {$cluster_group ne ""} {
          $cluster_group addInst $inst
        }
        foreach term [$inst getITerms] {
          if {[$term isInputSignal]} {
            if {[[$term getMTerm] getName] eq "CLK"} {
              $term connect $clock_net
            } else {
              $term connect $tie_net
            }
          }
        }
        incr cells
      }
    }
  }
  puts "Spares: [expr {[llength $sites] / 3}] clusters, $cells cells"
  global_connect

  # Gates and ties are kept from repair; the flip-flops stay free, because
  # the tree builder refuses a sink that may not be touched.
  set gates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![string match DFF* [[$inst getMaster] getName]]} {
      lappend gates $name
    }
  }
  set_dont_touch [get_cells $gates]
  set ties {}
  foreach net [$block getNets] {
    if {[string match spare_*_zero [$net getName]]} {
      lappend ties [$net getName]
    }
  }
  set_dont_touch [get_nets $ties]
}

# Regions file: region, reach in um, register patterns
proc spare_place {regions_file pitch min_cells clock_name} {
  set regions {}
  set file [open $regions_file]
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend regions [lindex $line 0] [lrange $line 2 end]
    set reach([lindex $line 0]) [lindex $line 1]
  }
  close $file
  set sites [spare_sites $regions $pitch $min_cells]
  spare_insert [spare_cover $regions [array get reach] $sites] $clock_name
}

# Reach: a register farther than nine tenths of its region's reach from
# every site gets a cluster of its own, since detailed placement and repair
# still move cells after this.
proc spare_cover {regions reach_list sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set reach $reach_list
  foreach {region patterns} $regions {
    set limit [expr {0.9 * $reach($region) * $dbu}]
    set added 0
    set index 0
    foreach {cluster site_x site_y} $sites {
      if {[string match ${region}_* $cluster]} {
        incr index
      }
    }
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![string match DFF* $master_name] && ![string match SDF* $master_name]} {
        continue
      }
      set name [$inst getName]
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
          break
        }
      }
      if {!$member} {
        continue
      }
      lassign [spare_location $inst] x y
      set nearest ""
      foreach {cluster site_x site_y} $sites {
        set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest eq "" || $nearest > $limit} {
        lappend sites [format "%s_%02d" $region $index] $x $y
        incr index
        incr added
      }
    }
    puts "Spares: region $region, $added clusters added for reach"
  }
  return $sites
}
