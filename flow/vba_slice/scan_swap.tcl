# ============================================================================
# scan_swap.tcl : flip-flops to scan flip-flops
# ============================================================================

# Each DFFHQNxN becomes the SDFHxN of its threshold voltage under the same
# name, with its D, CLK and QN nets. The pin counts differ, so the cell is
# made anew rather than swapped. Scan enables go to scan_en, scan inputs stay
# open until the chains are stitched after global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
        puts "Scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
puts "Scan: $swapped flip-flops swapped, $plain sequential cells left"
if {$plain} {
    error "$plain sequential cells have no scan twin"
}
