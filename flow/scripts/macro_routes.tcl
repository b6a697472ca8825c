# ----------------------------------------------------------------------------
# macro_routes.tcl  Buffers on the routes round the SRAMs
# ----------------------------------------------------------------------------
# Sourced by cts.tcl ahead of the repair before the tree. An SRAM blocks
# met1 to met4 over its whole area, so a net between a pin in a read band
# or on an SRAM's outer edge and logic beyond the SRAM must leave through
# the west strip or the column east of the SRAMs. The wire estimate takes
# the straight route across the SRAM, and repair put its repeaters on the
# SRAM's edges, between which the router then went round the stack: the
# run 18 top had 258 such nets at 2 to 10 times their estimated wire, and
# most of its slew misses on them.
#
# For each net of an SRAM signal pin whose two L-shaped routes to the far
# end both cross an SRAM, the repeaters that repair put on it are taken
# out, and two buffers are set on the shorter free route: one in the
# escape column level with the pin, one in the column level with the far
# end. The repair that follows buffers the straight stretches between.

set mr_block  [ord::get_db_block]
set mr_dbu    [$mr_block getDbUnitsPerMicron]
set mr_buffer [[ord::get_db] findMaster $::env(MACRO_ROUTE_BUFFER)]
set mr_halo   [expr {$::env(MACRO_HALO) + 0.5}]
if {$mr_buffer eq "NULL"} {
    error "macro routes: no master $::env(MACRO_ROUTE_BUFFER)"
}

proc mr_um {value} {
    return [expr {$value / double($::mr_dbu)}]
}

proc mr_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [mr_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [mr_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# SRAMs and escape columns
# ----------------------------------------------------------------------------
set mr_macros {}
foreach inst [$mr_block getInsts] {
    if {[string match $::env(MACRO_ROUTE_MASTER) [[$inst getMaster] getName]]} {
        lappend mr_macros $inst
    }
}
if {![llength $mr_macros]} {
    error "macro routes: no instance of $::env(MACRO_ROUTE_MASTER)"
}

# Keep-out boxes: each SRAM with its halo
set mr_boxes {}
set mr_west  {}
set mr_east  {}
foreach inst $mr_macros {
    set box [$inst getBBox]
    set x0 [expr {[mr_um [$box xMin]] - $mr_halo}]
    set y0 [expr {[mr_um [$box yMin]] - $mr_halo}]
    set x1 [expr {[mr_um [$box xMax]] + $mr_halo}]
    set y1 [expr {[mr_um [$box yMax]] + $mr_halo}]
    lappend mr_boxes [list $x0 $y0 $x1 $y1]
    if {$mr_west eq "" || $x0 < $mr_west} { set mr_west $x0 }
    if {$mr_east eq "" || $x1 > $mr_east} { set mr_east $x1 }
}

# The west strip's middle, and the column just east of the SRAMs' halo
set core     [$mr_block getCoreArea]
set core_x0  [mr_um [$core xMin]]
set mr_xw    [expr {($core_x0 + $mr_west) / 2.0}]
set mr_xe    [expr {$mr_east + 4.0}]
set mr_middle [mr_um [expr {([$core yMin] + [$core yMax]) / 2}]]

# Whether a straight stretch between two points crosses an SRAM
proc mr_blocked {x0 y0 x1 y1} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $::mr_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $hx > $bx0 && $ly < $by1 && $hy > $by0} {
            return 1
        }
    }
    return 0
}

proc mr_l_free {x0 y0 x1 y1} {
    if {![mr_blocked $x0 $y0 $x1 $y0] && ![mr_blocked $x1 $y0 $x1 $y1]} { return 1 }
    if {![mr_blocked $x0 $y0 $x0 $y1] && ![mr_blocked $x0 $y1 $x1 $y1]} { return 1 }
    return 0
}

# ----------------------------------------------------------------------------
# Repeater chains
# ----------------------------------------------------------------------------
# A buffer of repair: placement's repair also takes clkbuf cells, which
# count unless they drive a clock net. Spare cells are dont_touch and
# stay as placed: a spare buffer's output is open, and following it
# stopped the stage on an empty net.
proc mr_is_repeater {inst} {
    if {[$inst isFixed] || [$inst isDoNotTouch] || [string match macro_route_* [$inst getName]]} { return 0 }
    set master [[$inst getMaster] getName]
    if {![string match *__buf_* $master] && ![string match *__clkbuf_* $master]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
            [[$iterm getNet] getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

proc mr_io {inst} {
    set in {}
    set out {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]}  { set in  $iterm }
        if {[$iterm isOutputSignal]} { set out $iterm }
    }
    return [list $in $out]
}

proc mr_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# An SRAM input: repeaters from the pin back towards its driver, while
# each drives nothing else. Gives the chain and the driver's net.
proc mr_chain_in {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [mr_loads $net]] != 1} break
        set inst [$driver getInst]
        if {![mr_is_repeater $inst]} break
        lappend chain $inst
        set net [[lindex [mr_io $inst] 0] getNet]
    }
    return [list $chain $net]
}

# An output: repeaters from the pin on towards its loads, while each net
# has the repeater as its only load. On the pin's own net the one repeater
# among several loads, such as a capture register's scan successor, is
# followed. Gives the chain and the last net.
proc mr_chain_out {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {1} {
        if {[llength [$net getBTerms]]} break
        set loads [mr_loads $net]
        set next {}
        if {[llength $loads] == 1} {
            set next [lindex $loads 0]
        } elseif {![llength $chain]} {
            foreach load $loads {
                if {[mr_is_repeater [$load getInst]]} { lappend next $load }
            }
            if {[llength $next] != 1} break
        }
        if {$next eq "" || ![mr_is_repeater [$next getInst]]} break
        set inst [$next getInst]
        lappend chain $inst
        set net [[lindex [mr_io $inst] 1] getNet]
    }
    return [list $chain $net]
}

proc mr_buffer {name x y} {
    set inst [odb::dbInst_create $::mr_block $::mr_buffer $name]
    $inst setLocation [expr {round($x * $::mr_dbu)}] [expr {round($y * $::mr_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set mr_count   0
set mr_removed 0
set mr_skipped {}

# The plan for one pin at (px, py): its repeater chain, the far end's
# height, the length of each free escape, and the half of the die. Empty
# where the net needs no escape or has none.
proc mr_plan {iterm px py name} {
    if {[$iterm isInputSignal]} {
        lassign [mr_chain_in $iterm] chain far_net
        set driver [$far_net getFirstOutput]
        if {$driver eq "NULL"} {
            lappend ::mr_skipped "$name (driven by a port)"
            return {}
        }
        set far [list $driver]
    } else {
        lassign [mr_chain_out $iterm] chain far_net
        set far [mr_loads $far_net]
        if {![llength $far] || [llength [$far_net getBTerms]]} {
            lappend ::mr_skipped "$name (loads a port or nothing)"
            return {}
        }
        # Without a chain, the pin's net holds every load
        if {![llength $chain] && [llength $far] > 1} {
            return {}
        }
    }

    # The far end's middle, and its spread
    set fx 0.0
    set fy 0.0
    set lx {}
    set hx {}
    set ly {}
    set hy {}
    foreach f $far {
        lassign [mr_pin_centre $f] x y
        set fx [expr {$fx + $x / [llength $far]}]
        set fy [expr {$fy + $y / [llength $far]}]
        if {$lx eq "" || $x < $lx} { set lx $x }
        if {$hx eq "" || $x > $hx} { set hx $x }
        if {$ly eq "" || $y < $ly} { set ly $y }
        if {$hy eq "" || $y > $hy} { set hy $y }
    }
    if {[mr_l_free $px $py $fx $fy]} {
        return {}
    }
    if {$hx - $lx + $hy - $ly > 300.0} {
        lappend ::mr_skipped "$name (far end spread over [format %.0f [expr {$hx - $lx + $hy - $ly}]] um)"
        return {}
    }

    # The escapes whose three stretches are free, with their length
    set west {}
    set east {}
    foreach side {west east} xc [list $::mr_xw $::mr_xe] {
        if {[mr_blocked $px $py $xc $py] || [mr_blocked $xc $fy $fx $fy]} continue
        set $side [expr {abs($px - $xc) + abs($py - $fy) + abs($xc - $fx)}]
    }
    if {$west eq "" && $east eq ""} {
        lappend ::mr_skipped "$name (no free escape)"
        return {}
    }
    set half [expr {$py < $::mr_middle ? "south" : "north"}]
    return [list $iterm $chain $py $fy $west $east $half $far]
}

# The west strip holds about 56 upright tracks beside the SRAMs, so each
# half of it takes at most west_nets nets, those that gain most by it. The
# rest leave by the column, whose mouths at the read bands' east ends are
# kept free of logic for them.
proc mr_assign {plans west_nets} {
    set assigned {}
    foreach half {south north} {
        set gains {}
        foreach entry $plans {
            lassign $entry iterm chain py fy west east side
            if {$side ne $half} continue
            if {$east eq ""} {
                set gain 1e9
            } elseif {$west eq ""} {
                set gain -1e9
            } else {
                set gain [expr {$east - $west}]
            }
            lappend gains [list $gain $entry]
        }
        set taken 0
        foreach item [lsort -real -decreasing -index 0 $gains] {
            lassign $item gain entry
            set west [lindex $entry 4]
            if {$west ne "" && $gain > 0 && ($taken < $west_nets || [lindex $entry 5] eq "")} {
                lappend assigned [list $::mr_xw {*}$entry]
                incr taken
            } else {
                lappend assigned [list $::mr_xe {*}$entry]
            }
        }
    }
    return $assigned
}

# The repair's repeaters come out, and two buffers go on the free route:
# beside the pin, and level with the far end
proc mr_apply {assigned} {
    foreach entry $assigned {
        lassign $entry xc iterm chain py fy west east half far
        foreach inst $chain {
            lassign [mr_io $inst] in out
            set in_net  [$in getNet]
            set out_net [$out getNet]
            $in disconnect
            $out disconnect
            odb::dbInst_destroy $inst
            if {[$iterm isInputSignal]} {
                # Towards the driver: the pin's side net goes
                foreach other [$out_net getITerms] {
                    $other disconnect
                    $other connect $in_net
                }
                odb::dbNet_destroy $out_net
            } else {
                foreach other [$in_net getITerms] {
                    $other disconnect
                    $other connect $out_net
                }
                odb::dbNet_destroy $in_net
            }
            incr ::mr_removed
        }

        set count [incr ::mr_count]
        set near [mr_buffer macro_route_${count}_a $xc $py]
        set turn [mr_buffer macro_route_${count}_b $xc $fy]
        # Nets named apart from the buffers: with equal names, sign-off
        # read 451 of the top's nets as without parasitics
        set near_net [odb::dbNet_create $::mr_block macro_route_net_${count}_a]
        set turn_net [odb::dbNet_create $::mr_block macro_route_net_${count}_b]
        lassign [mr_io $near] near_in near_out
        lassign [mr_io $turn] turn_in turn_out
        set pin_net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            # driver -> turn -> near -> pin
            $iterm    disconnect
            $turn_in  connect $pin_net
            $turn_out connect $turn_net
            $near_in  connect $turn_net
            $near_out connect $near_net
            $iterm    connect $near_net
        } else {
            # pin -> near -> turn -> far loads; other loads stay on the pin
            $near_in  connect $pin_net
            $near_out connect $near_net
            $turn_in  connect $near_net
            $turn_out connect $turn_net
            foreach load $far {
                $load disconnect
                $load connect $turn_net
            }
        }
    }
}

# Input pins of cells elsewhere, such as clock gates that the tree builder
# moved beyond an SRAM from their enable's driver. They take the column.
proc macro_route_pins {iterms} {
    set plans {}
    foreach iterm $iterms {
        lassign [mr_pin_centre $iterm] px py
        set plan [mr_plan $iterm $px $py "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $plan]} {
            lappend plans $plan
        }
    }
    mr_apply [mr_assign $plans 0]
    return [llength $plans]
}

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------
set mr_plans {}
foreach macro $mr_macros {
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue

        # Each clock pin has a clock gate of its own beside it
        if {[$iterm getSigType] eq "CLOCK" || [string match clk* [[$iterm getMTerm] getName]]} continue

        # The pin, just outside the SRAM's halo
        lassign [mr_pin_centre $iterm] px py
        set box [$macro getBBox]
        if {$py > [mr_um [$box yMax]] - 2.0} {
            set py [expr {[mr_um [$box yMax]] + $mr_halo + 1.0}]
        } elseif {$py < [mr_um [$box yMin]] + 2.0} {
            set py [expr {[mr_um [$box yMin]] - $mr_halo - 1.0}]
        } else {
            # Pins on the side edges (clk0) reach the west strip directly
            continue
        }
        set plan [mr_plan $iterm $px $py "[$macro getName]/[[$iterm getMTerm] getName]"]
        if {[llength $plan]} {
            lappend mr_plans $plan
        }
    }
}
mr_apply [mr_assign $mr_plans $::env(MACRO_ROUTE_WEST)]
set mr_sram_nets $mr_count

# ----------------------------------------------------------------------------
# Cells beside the SRAMs
# ----------------------------------------------------------------------------
# Logic that placement put in a read band, on an SRAM's outer edge or in
# the west strip beside the SRAMs, such as the port-0 capture registers,
# has the same problem with the nets to the central band. Their pins take
# the column.
set open_low  {}
set open_high {}
foreach box $mr_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $mr_middle && ($open_low eq "" || $y1 > $open_low)}   { set open_low $y1 }
    if {$y0 >= $mr_middle && ($open_high eq "" || $y0 < $open_high)} { set open_high $y0 }
}
set mr_cell_plans {}
foreach inst [$mr_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [mr_is_repeater $inst] ||
        [$inst isDoNotTouch] || [string match macro_route_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set x [mr_um $x]
    set y [mr_um $y]
    if {$x >= $mr_east || ($y > $open_low && $y < $open_high)} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lassign [mr_pin_centre $iterm] px py
        set plan [mr_plan $iterm $px $py "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $plan]} {
            lappend mr_cell_plans $plan
        }
    }
}
mr_apply [mr_assign $mr_cell_plans 0]

puts "macro routes: $mr_sram_nets SRAM nets and [expr {$mr_count - $mr_sram_nets}] nets of cells beside\
    the SRAMs routed round them by buffers at x [format %.1f $mr_xw] or [format %.1f $mr_xe] um,\
    $mr_removed repeaters taken out"
foreach line $mr_skipped {
    puts "macro routes: left as placed: $line"
}
