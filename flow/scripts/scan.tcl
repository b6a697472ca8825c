# ----------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------
# Every flop becomes its scan twin under the same name, with SCE on scan_en
# and SCD on its own Q until the chains are stitched.
proc scan_replace_flops {} {
    set db      [ord::get_db]
    set block   [ord::get_db_block]
    set scan_en [[$block findBTerm scan_en] getNet]
    set count   0

    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master -> base]} {
            continue
        }
        set twin [$db findMaster sky130_fd_sc_hd__s$base]
        if {$twin eq "NULL"} {
            error "$master of [$inst getName] has no scan twin"
        }

        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        if {![dict exists $nets Q]} {
            dict set nets Q [odb::dbNet_create $block ${name}_q]
        }

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $scan_en
        [$scan findITerm SCD] connect [dict get $nets Q]
        incr count
    }
    puts "scan: $count flops replaced"
    return $count
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Orders the placed scan flops of one clock into chains on the given port
# indices. The core is cut into one band per chain with equal flop counts,
# from the south. In the lanes order each band is walked in an even number
# of lanes, east and back west, so that every chain starts and ends near
# the west edge. In the nearest order each chain starts at the flop nearest
# its scan input and goes on to the nearest flop not yet taken, which suits
# a level whose flops stand in separate clusters.
proc scan_stitch {clock indices {not_last {}} {method lanes}} {
    set chains [llength $indices]
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total flops for $chains chains"
    }
    set flops [lsort -integer -index 2 $flops]

    set core  [[ord::get_db_block] getCoreArea]
    set pitch [expr {sqrt(double([$core dx]) * [$core dy] / $total)}]
    set lengths {}

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last  [expr {($chain + 1) * $total / $chains - 1}]
        set band  [lrange $flops $first $last]

        if {$method eq "nearest"} {
            set order [scan_nearest_order $band [lindex $indices $chain]]
        } else {
            set order [scan_lane_order $band $pitch]
        }

        # A synchronizer's first stage never ends a chain
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [scan_name_matches [[lindex $order $end] getName] $not_last]} {
            incr end -1
        }
        if {$end < [llength $order] - 1} {
            set keep  [lindex $order $end]
            set order [lreplace $order $end $end]
            lappend order $keep
        }

        scan_connect_chain [lindex $indices $chain] $order
        lappend lengths [llength $order]
    }
    puts "scan: $clock chains on ports $indices of $lengths flops"
    return $lengths
}

# Lanes about two flop pitches high
proc scan_lane_order {band pitch} {
    set height [expr {[lindex $band end 2] - [lindex $band 0 2]}]
    set lanes  [expr {max(2, 2 * int(round($height / (4.0 * $pitch))))}]
    set order  {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set part [lrange $band [expr {$lane * [llength $band] / $lanes}] \
            [expr {($lane + 1) * [llength $band] / $lanes - 1}]]
        if {$lane % 2} {
            lappend order {*}[lsort -integer -decreasing -index 1 $part]
        } else {
            lappend order {*}[lsort -integer -increasing -index 1 $part]
        }
    }
    return [lmap item $order {lindex $item 0}]
}

proc scan_nearest_order {band chain} {
    set port [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan: port scan_in\[$chain\] is needed"
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]

    set left  $band
    set order {}
    while {[llength $left]} {
        set best  0
        set reach {}
        set index 0
        foreach item $left {
            set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$reach eq "" || $distance < $reach} {
                set best  $index
                set reach $distance
            }
            incr index
        }
        lassign [lindex $left $best] inst x y
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# The database escapes the brackets of a bus bit (stage\[0\]_reg), and
# the patterns are matched against the name as written. In run 43 the
# escaped name passed *.stage?0?_reg, and the pclk chain ended on
# u_reset_pclk.stage[0]_reg.
proc scan_name_matches {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Links one chain from scan_in[chain] through the flops to scan_out[chain]
proc scan_connect_chain {chain order} {
    set block [ord::get_db_block]
    set in    [$block findBTerm "scan_in\[$chain\]"]
    set out   [$block findBTerm "scan_out\[$chain\]"]
    if {$in eq "NULL" || $out eq "NULL"} {
        error "scan: ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
    }

    set previous [$in getNet]
    foreach inst $order {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low: drop that driver
    set port_net [$out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            scan_drop_if_unused $driver
        }
    }

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buf_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
}

# Removes a tie or buffer cell that no longer drives anything
proc scan_drop_if_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
