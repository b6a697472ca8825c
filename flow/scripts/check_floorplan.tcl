#!/bin/sh
# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan checks of a placed or final level
# ----------------------------------------------------------------------------
# Usage: check_floorplan.tcl LEVEL [DATABASE [DEF [USED]]] \
exec env CHECK_ARGS="$*" openroad -no_init -no_splash -exit "$0"

set arguments $::env(CHECK_ARGS)
set level     [lindex $arguments 0]
if {$level ni {sika_tg tg_channel}} {
    puts "usage: check_floorplan.tcl sika_tg|tg_channel \[DATABASE \[DEF \[USED\]\]\]"
    exit 2
}
set database [lindex $arguments 1]
if {$database eq ""} {
    set database build/$level/4_place.odb
}

# A DEF fragment read over the database can show a check failing. A DEF
# given as - reads none.
set patch [lindex $arguments 2]
if {$patch eq "-"} {
    set patch ""
}

# The spares that a change has taken, one name a line, which may drive
# loads and leave their tie nets (the ECO stage's eco_spares.txt)
set used {}
if {[lindex $arguments 3] ne ""} {
    set channel [open [lindex $arguments 3]]
    set used [lsearch -all -inline -not -exact [split [read $channel] "\n"] ""]
    close $channel
    if {![llength $used]} {
        puts "check_floorplan: [lindex $arguments 3] names no spare"
        exit 2
    }
}

# ----------------------------------------------------------------------------
# Plan of each level
# ----------------------------------------------------------------------------
# Pins by prefix and side, macros by name pattern and orientation
set plan {
    sika_tg {
        top_layer met5
        sides {
            vec_ west  apb_ west  clk west  pclk west  rst_n west  presetn west
            scan_ west  edge_ east  fail_in south  fail_out north
        }
        macros {
            *u_channel_*     R0
            *u_ram_a_even*   R0
            *u_ram_a_odd*    MX
            *u_ram_b_even*   R0
            *u_ram_b_odd*    MX
        }
        macro_count 8
        utilization {0 70}
    }
    tg_channel {
        top_layer met4
        sides {
            clk west  rst_n west  cyc_ west  cfg_ west  chan_busy west  scan_ west
            edge_ east
        }
        macros {}
        macro_count 0
        utilization {40 52}
    }
}
set plan [dict get $plan $level]

# The partition's outline holds its routed cells at 50%
if {$level eq "tg_channel" && [string match *7_final* [file tail $database]]} {
    dict set plan utilization {48 52}
}

set failures 0
proc verdict {status name detail} {
    global failures
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-18s  %s" $status $name $detail]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Plain assignments of the level's make file, read without expansion
set settings_file [file join [file dirname [file dirname [file normalize [info script]]]] $level.mk]
set settings {}
if {[file readable $settings_file]} {
    set handle [open $settings_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
if {![file readable $database]} {
    verdict FAIL database "$database cannot be read"
    exit 1
}
read_db $database

# Locked and firm instances are released while a patch is read, so that it
# can move a macro or a fail-bus flop, and get their status back afterwards
if {$patch ne ""} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIRM}} {
            lappend held $inst $status
            $inst setPlacementStatus PLACED
        }
    }
    read_def -incremental $patch
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
    verdict FAIL database "$database holds [$block getName], not $level"
    exit 1
}
verdict PASS database "$database"

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top_layer [dict get $plan top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}

if {![dict exists $settings TOP_LAYER]} {
    lappend faults "TOP_LAYER missing from $settings_file"
} elseif {[dict get $settings TOP_LAYER] ne $top_layer} {
    lappend faults "TOP_LAYER is [dict get $settings TOP_LAYER]"
}
set block_level [$block getMaxRoutingLayer]
if {$block_level > $top_level} {
    lappend faults "the database allows routing up to level $block_level"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}

# Routed wires are read through the decoder, since a dbWire lists no shapes
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } elseif {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                 $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE \
                                 $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                                 $odb::dbWireDecoder_RECT]} {
            set layer [$decoder getLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend faults "net [$net getName] on [$layer getName]"
            break
        }
    }
}

# The partition abstract at the top keeps to the partition's own limit
set channel [[ord::get_db] findMaster tg_channel]
if {$level eq "sika_tg" && $channel ne "NULL"} {
    set channel_level [[$tech findLayer met4] getRoutingLevel]
    set shapes [$channel getObstructions]
    foreach mterm [$channel getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $channel_level} {
            lappend faults "tg_channel uses [$layer getName]"
            break
        }
    }
}
if {[llength $faults]} {
    verdict FAIL routing_layers "[llength $faults] faults, first: [lindex $faults 0]"
} else {
    set detail "signal pins and wires at or below $top_layer"
    if {$level eq "sika_tg"} {
        append detail ", partition views at or below met4"
    }
    verdict PASS routing_layers $detail
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells over the area of the rows; taps and macros left out
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
lassign [dict get $plan utilization] low high
if {$row_area == 0} {
    verdict FAIL utilization "the database has no rows"
} else {
    set percent [expr {100.0 * $cell_area / $row_area}]
    set status [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}]
    verdict $status utilization [format "%.1f%% of the rows (plan %s to %s%%)" $percent $low $high]
}
if {$level eq "tg_channel"} {
    set outline {}
    foreach name {CORE_COLUMNS CORE_ROWS} {
        if {[dict exists $settings $name]} {
            lappend outline [dict get $settings $name]
        }
    }
    set core   [$block getCoreArea]
    set width  [format %.2f [ord::dbu_to_microns [$core dx]]]
    set height [format %.2f [ord::dbu_to_microns [$core dy]]]
    if {$outline ne {1674 248}} {
        verdict FAIL outline "CORE_COLUMNS and CORE_ROWS must be the frozen 1674 and 248 in $settings_file"
    } elseif {$width != 770.04 || $height != 674.56} {
        verdict FAIL outline "the database's core is $width x $height um, not the frozen 770.04 x 674.56 um"
    } else {
        verdict PASS outline "core $width x $height um, the frozen outline"
    }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

if {[dict get $plan macro_count] == 0} {
    if {[llength $macros]} {
        verdict FAIL orientations "[llength $macros] macros where none is planned"
    } else {
        verdict N/A orientations "no macros at this level"
        verdict N/A keepouts "no macros at this level"
    }
} else {
    set faults {}
    if {[llength $macros] != [dict get $plan macro_count]} {
        lappend faults "[llength $macros] macros, [dict get $plan macro_count] planned"
    }
    foreach inst $macros {
        set planned ""
        dict for {pattern orient} [dict get $plan macros] {
            if {[string match $pattern [$inst getName]]} {
                set planned $orient
            }
        }
        if {$planned eq ""} {
            lappend faults "[$inst getName] is not in the plan"
        } elseif {[$inst getOrient] ne $planned} {
            lappend faults "[$inst getName] is [$inst getOrient], planned $planned"
        } elseif {![$inst isFixed]} {
            lappend faults "[$inst getName] is not fixed"
        }
    }

    # Port 1 of each SRAM must face the read band beside its partner bank
    foreach inst $macros {
        set dout1 [$inst findITerm {dout1[0]}]
        if {$dout1 eq "NULL"} continue
        set box [$inst getBBox]
        set pin [[$dout1 getBBox] yMin]
        set faces [expr {$pin - [$box yMin] < [$box yMax] - $pin ? "south" : "north"}]
        set wanted [expr {[string match *_even* [$inst getName]] ? "north" : "south"}]
        if {$faces ne $wanted} {
            lappend faults "[$inst getName] reads to the $faces"
        }
    }

    if {[llength $faults]} {
        verdict FAIL orientations "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS orientations "[llength $macros] macros as planned, SRAM read ports face their bands"
    }

    # Every macro has a halo, and no row reaches into it
    set halo_um [expr {[dict exists $settings MACRO_HALO] ? [dict get $settings MACRO_HALO] : 0}]
    set halo    [expr {round($halo_um * $dbu)}]
    set faults  {}
    if {$halo <= 0} {
        lappend faults "MACRO_HALO missing from $settings_file"
    }
    foreach inst $macros {
        set box  [$inst getBBox]
        set keep [$inst getHalo]
        if {$keep eq "NULL"} {
            lappend faults "[$inst getName] has no halo"
        } elseif {[$keep xMin] < $halo || [$keep yMin] < $halo || [$keep xMax] < $halo || [$keep yMax] < $halo} {
            lappend faults "[$inst getName] has a halo under $halo_um um"
        }
        set x0 [expr {[$box xMin] - $halo}]
        set y0 [expr {[$box yMin] - $halo}]
        set x1 [expr {[$box xMax] + $halo}]
        set y1 [expr {[$box yMax] + $halo}]
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
                lappend faults "[$row getName] reaches into the halo of [$inst getName]"
                break
            }
        }
    }
    if {[llength $faults]} {
        verdict FAIL keepouts "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS keepouts "[llength $macros] macros with $halo_um um halos free of rows"
    }
}

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------
# Top only: each channel between stacked partitions is at most 25 um wide
# and plain, with no row and no cell in it
if {$level eq "sika_tg"} {
    set channel_limit 25.0
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "tg_channel"} {
            lappend partitions [list $inst [[$inst getBBox] yMin]]
        }
    }
    set partitions [lmap item [lsort -integer -index 1 $partitions] {lindex $item 0}]

    proc overlaps {box x0 y0 x1 y1} {
        expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
    }

    set faults {}
    set widths {}
    if {[llength $partitions] != 4} {
        lappend faults "[llength $partitions] partitions, 4 planned"
    }
    for {set index 1} {$index < [llength $partitions]} {incr index} {
        set lower [lindex $partitions [expr {$index - 1}]]
        set upper [lindex $partitions $index]
        set name  "channel between [$lower getName] and [$upper getName]"
        set x0 [expr {max([[$lower getBBox] xMin], [[$upper getBBox] xMin])}]
        set x1 [expr {min([[$lower getBBox] xMax], [[$upper getBBox] xMax])}]
        set y0 [[$lower getBBox] yMax]
        set y1 [[$upper getBBox] yMin]
        if {$x1 <= $x0} {
            lappend faults "[$lower getName] and [$upper getName] are not stacked"
            continue
        }
        if {$y1 < $y0} {
            lappend faults "[$lower getName] and [$upper getName] overlap"
            continue
        }
        set width [expr {double($y1 - $y0) / $dbu}]
        lappend widths [format %.2f $width]
        if {$width > $channel_limit} {
            lappend faults [format "%s is %.2f um wide" $name $width]
        }
        foreach row [$block getRows] {
            if {[overlaps [$row getBBox] $x0 $y0 $x1 $y1]} {
                lappend faults "$name holds [$row getName]"
                break
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} {
                lappend faults "$name holds [$inst getName]"
                break
            }
        }
    }
    if {[llength $faults]} {
        verdict FAIL channel_width "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS channel_width "[llength $widths] channels of $widths um (limit $channel_limit), no row or cell in them"
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
# Longest prefix wins, so fail_in is not taken for another fail_ rule
proc planned_side {name sides} {
    set best ""
    set length 0
    dict for {prefix side} $sides {
        if {[string match $prefix* $name] && [string length $prefix] > $length} {
            set best $side
            set length [string length $prefix]
        }
    }
    return $best
}

set faults {}
set counted 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [planned_side $name [dict get $plan sides]]
    if {$side eq ""} {
        lappend faults "$name has no planned side"
        continue
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend faults "$name is not placed"
        continue
    }
    foreach bpin $bpins {
        set box [$bpin getBBox]
        set found [switch $side {
            west  { expr {[$box xMin] == [$die xMin]} }
            east  { expr {[$box xMax] == [$die xMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            north { expr {[$box yMax] == [$die yMax]} }
        }]
        if {!$found} {
            lappend faults "$name is not on the $side edge"
        }
    }
    incr counted
}
if {[llength $faults]} {
    verdict FAIL pin_sides "[llength $faults] faults, first: [lindex $faults 0]"
} else {
    verdict PASS pin_sides "$counted pins on their planned edges"
}

# Partition pin that drives a net, looking back through buffers
proc partition_source {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq "tg_channel"} {
            return $driver
        }
        if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]} {
            return ""
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# Top only: edge outputs level with the partition pins, fail bus in bit order
if {$level eq "sika_tg"} {
    set faults {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {![string match edge_* [$bterm getName]]} continue
        set source [partition_source [$bterm getNet]]
        if {$source eq ""} {
            lappend faults "[$bterm getName] is not driven from a partition"
            continue
        }
        set pin_box    [[lindex [$bterm getBPins] 0] getBBox]
        set source_box [$source getBBox]
        if {[$pin_box yMin] + [$pin_box yMax] != [$source_box yMin] + [$source_box yMax]} {
            lappend faults "[$bterm getName] is not level with [[$source getInst] getName]/[[$source getMTerm] getName]"
        }
        incr counted
    }
    if {[llength $faults] || !$counted} {
        verdict FAIL edge_pins "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS edge_pins "$counted edge outputs level with their partition pins"
    }

    set faults {}
    foreach bus {fail_in fail_out} {
        set previous -1
        for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
            set x [[[lindex [$bterm getBPins] 0] getBBox] xMin]
            if {$x <= $previous} {
                lappend faults "$bus\[$bit\] lies west of bit [expr {$bit - 1}]"
            }
            set previous $x
        }
        if {$bit != 97} {
            lappend faults "$bus has $bit bits"
        }
    }
    if {[llength $faults]} {
        verdict FAIL fail_order "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS fail_order "fail_in and fail_out ascend from west to east"
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Groups by name, SPARE_PREFIX and a group number. Every group holds the
# planned mix within 40 um of its median point, with a plain and a reset
# flop on each of its clocks, its gates, drivers, diodes and tie cell
# dont_touch, every input on its own tie cell and every gate output open.
# Every register must have a group within 150 um, to the farthest cell
# that stands with the group, that holds flops on the register's clock.
# Seen to fail on the placed partition with three groups moved away
# (tests/cases/floorplan_spare_gap.def, reach and span) and with the
# drivers of group 00 moved to another corner
# (tests/cases/floorplan_spare_driver.def, mix).
set spare_reach  150.0
set spare_spread 40.0
set spare_mix {
    nand2_1 1  nor2_1 1  and2_1 1  or2_1 1  inv_1 2  mux2_1 1  a21o_1 1  buf_2 1
    buf_8 1  inv_4 1  diode_2 4  conb_1 1
}
set spare_flops {dfxtp_1 dfrtp_1}

# The drivers' reach at ss, 0.4 ns into 0.21 fF/um and 10 fF of pins
# (Sika-TG specification, section 11.1). A group's span is the distance
# from it to its nearest group and to the farthest register that it
# serves, added, as a net to both would run them.
set spare_drive 400.0

# Top only: groups over the APB and its crossings, from release 1.1's
# change, in the box around the registers named here and those on pclk.
# Seen to fail on the placed top with two of them moved east
# (tests/cases/floorplan_spare_sparse_top.def).
set spare_density [dict get {
    sika_tg    {cells {u_apb.* u_cdc.* u_regs.*} clocks pclk groups 23}
    tg_channel {}
} $level]

# Clock port behind a clock pin, through buffers, inverters and clock
# gates, as {port gated}; an empty port when the trace ends elsewhere
proc clock_root {net} {
    set gated 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list "" $gated]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" $gated]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkdlybuf|dlygate|dlymetal)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp} $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list "" $gated]
        }
    }
    return [list "" $gated]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc median {values} {
    set values [lsort -real $values]
    set count  [llength $values]
    expr {($count % 2) ? [lindex $values [expr {$count / 2}]]
                       : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set spare_prefix ""
if {[dict exists $settings SPARE_PREFIX]} {
    set spare_prefix [dict get $settings SPARE_PREFIX]
}
set faults  {}
set groups  {}
set spares  0
set taken   {}
if {$spare_prefix eq ""} {
    lappend faults "SPARE_PREFIX missing from $settings_file"
}
foreach inst [$block getInsts] {
    if {$spare_prefix eq "" || ![string match $spare_prefix* [$inst getName]]} continue
    incr spares
    set rest [string range [$inst getName] [string length $spare_prefix] end]
    if {![regexp {^([0-9]+)_} $rest -> group]} {
        lappend faults "[$inst getName] names no group"
        continue
    }
    dict lappend groups $group $inst
}
if {$spare_prefix ne "" && ![dict size $groups]} {
    lappend faults "no spare group"
}

set group_clocks  {}
set group_cells   {}
set group_centres {}
foreach group [lsort [dict keys $groups]] {
    set insts  [dict get $groups $group]
    set points [lmap inst $insts {centre $inst}]
    set middle [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
    set counts {}
    set clocks {}
    set kept   {}
    set tie    ""
    foreach inst $insts {
        if {[string match sky130_fd_sc_hd__conb_* [[$inst getMaster] getName]]} {
            set tie $inst
        }
    }
    foreach inst $insts point $points {
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__([a-z0-9]+_[0-9]+)$} $master -> kind]} {
            lappend faults "$name is a $master"
            continue
        }
        set off [expr {hypot([lindex $point 0] - [lindex $middle 0], [lindex $point 1] - [lindex $middle 1]) / $dbu}]
        if {$off > $spare_spread} {
            lappend faults [format "%s stands %.1f um from its group, which lacks it" $name $off]
            continue
        }
        lappend kept $point
        if {$kind in $spare_flops} {
            if {[$inst isDoNotTouch]} {
                lappend faults "$name is dont_touch, which stops the tree builder"
            }
            lassign [clock_root [[$inst findITerm CLK] getNet]] port gated
            if {$port eq "" || $gated} {
                lappend faults "$name is not clocked straight from a clock port"
                continue
            }
            dict incr counts "$kind $port"
            if {$port ni $clocks} {
                lappend clocks $port
            }
        } else {
            if {![$inst isDoNotTouch]} {
                lappend faults "$name is not dont_touch"
            }
            dict incr counts $kind
        }
        if {$name in $used} {
            lappend taken $name
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$kind ne "conb_1" && $kind ni $spare_flops && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                    lappend faults "$name/$pin drives a load"
                }
            } elseif {$pin ne "CLK"} {
                set tied 0
                if {$tie ne "" && $net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other getInst] eq $tie} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    lappend faults "$name/$pin is not on the group's tie cell"
                }
            }
        }
    }
    dict for {kind count} $spare_mix {
        set held [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
        if {$held != $count} {
            lappend faults "group $group holds $held $kind in place, planned $count"
        }
    }
    if {![llength $clocks]} {
        lappend faults "group $group has no flop"
    }
    foreach port $clocks {
        foreach kind $spare_flops {
            if {![dict exists $counts "$kind $port"] || [dict get $counts "$kind $port"] != 1} {
                lappend faults "group $group has no single $kind on $port"
            }
        }
    }
    dict set group_clocks  $group $clocks
    dict set group_cells   $group $kept
    dict set group_centres $group $middle
}
foreach name $used {
    if {$name ni $taken} {
        lappend faults "$name is named as taken by a change, and is no spare of a group"
    }
}
if {[llength $faults]} {
    verdict FAIL spare_groups "[llength $faults] faults, first: [lindex $faults 0]"
} else {
    verdict PASS spare_groups "[dict size $groups] groups of [dict size $spare_mix] kinds, $spares cells ([llength $taken] taken by a change), each within $spare_spread um, gates dont_touch, flops on ungated clocks"
}

# Reach from each register, clock gates and macros left out
set faults    {}
set counted   0
set worst     -1.0
set farthest  ""
set placed    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s?df} $master]} continue
    if {$spare_prefix ne "" && [string match $spare_prefix* [$inst getName]]} continue
    incr counted
    lassign [clock_root [[$inst findITerm CLK] getNet]] port gated
    if {$port eq ""} {
        lappend faults "the clock of [$inst getName] leads to no port"
        continue
    }
    lassign [centre $inst] x y
    lappend placed [list $x $y $port [$inst getName]]
    set best ""
    dict for {group clocks} $group_clocks {
        if {$port ni $clocks || ![llength [dict get $group_cells $group]]} continue
        set span 0.0
        foreach point [dict get $group_cells $group] {
            set span [expr {max($span, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
        if {$best eq "" || $span < $best} {
            set best $span
        }
    }
    if {$best eq ""} {
        lappend faults "no spare group has flops on $port, the clock of [$inst getName]"
        continue
    }
    set best [expr {$best / $dbu}]
    if {$best > $spare_reach} {
        lappend faults [format "%s is %.1f um from its nearest group on %s" [$inst getName] $best $port]
    }
    if {$best > $worst} {
        set worst    $best
        set farthest [$inst getName]
    }
}
if {!$counted} {
    verdict FAIL spare_reach "no register found"
} elseif {[llength $faults]} {
    verdict FAIL spare_reach "[llength $faults] registers out of reach, first: [lindex $faults 0]"
} else {
    verdict PASS spare_reach [format "%d registers within %.1f um of a group on their clock (limit %.0f, worst %s)" \
        $counted $worst $spare_reach $farthest]
}

# Span of each group, in Manhattan distance between centres: every register
# is served by its nearest group on any clock
set served {}
foreach register $placed {
    lassign $register x y
    set best ""
    dict for {group point} $group_centres {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best    $group
            set nearest $distance
        }
    }
    if {$best eq ""} continue
    set point [dict get $group_centres $best]
    set distance [expr {(abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)) / $dbu}]
    if {![dict exists $served $best] || [dict get $served $best] < $distance} {
        dict set served $best $distance
    }
}
set faults {}
set widest -1.0
set detail ""
dict for {group point} $group_centres {
    set neighbour ""
    dict for {other place} $group_centres {
        if {$other eq $group} continue
        set distance [expr {(abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1])) / $dbu}]
        if {$neighbour eq "" || $distance < $neighbour} {
            set neighbour $distance
        }
    }
    if {$neighbour eq ""} {
        lappend faults "group $group has no neighbour"
        continue
    }
    set register [expr {[dict exists $served $group] ? [dict get $served $group] : 0.0}]
    set span [expr {$neighbour + $register}]
    set text [format "group %s spans %.1f um (neighbour %.1f, register %.1f)" $group $span $neighbour $register]
    if {$span > $spare_drive} {
        lappend faults $text
    }
    if {$span > $widest} {
        set widest $span
        set detail $text
    }
}
if {![dict size $group_centres]} {
    verdict FAIL spare_drive "no spare group"
} elseif {[llength $faults]} {
    verdict FAIL spare_drive "[llength $faults] of [dict size $group_centres] groups beyond their drivers' $spare_drive um, first: [lindex $faults 0]"
} else {
    verdict PASS spare_drive "[dict size $group_centres] groups within their drivers' $spare_drive um, widest $detail"
}

# Groups over the APB and its crossings
if {![llength $spare_density]} {
    verdict N/A spare_density "no dense area at this level"
} else {
    set xs {}
    set ys {}
    foreach register $placed {
        lassign $register x y port name
        set named [expr {$port in [dict get $spare_density clocks]}]
        foreach pattern [dict get $spare_density cells] {
            if {[string match $pattern $name]} {
                set named 1
            }
        }
        if {$named} {
            lappend xs [expr {$x / $dbu}]
            lappend ys [expr {$y / $dbu}]
        }
    }
    if {![llength $xs]} {
        verdict FAIL spare_density "no register of [dict get $spare_density cells] or on [dict get $spare_density clocks]"
    } else {
        set xs [lsort -real $xs]
        set ys [lsort -real $ys]
        set inside 0
        dict for {group point} $group_centres {
            set x [expr {[lindex $point 0] / $dbu}]
            set y [expr {[lindex $point 1] / $dbu}]
            if {$x >= [lindex $xs 0] && $x <= [lindex $xs end] && $y >= [lindex $ys 0] && $y <= [lindex $ys end]} {
                incr inside
            }
        }
        set box [format "%.1f to %.1f x %.1f to %.1f um" [lindex $xs 0] [lindex $xs end] [lindex $ys 0] [lindex $ys end]]
        set wanted [dict get $spare_density groups]
        if {$inside < $wanted} {
            verdict FAIL spare_density "$inside groups in the box $box, planned at least $wanted"
        } else {
            verdict PASS spare_density "$inside groups in the box $box (at least $wanted)"
        }
    }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flip-flop is a scan flop; only the spare flops, the kit's clock
# gates and the SRAMs hold state otherwise. Spares are known by name alone.
set plain {}
set flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(df|edf)} $master]} {
        lappend flops $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(df|edf|dl[xr]|dlr|dlxb|dlxt)} $master] &&
              ($spare_prefix eq "" || ![string match $spare_prefix* [$inst getName]])} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    verdict FAIL scan_flops "[llength $plain] plain flops, first: [lindex $plain 0]"
} elseif {![llength $flops]} {
    verdict FAIL scan_flops "no scan flop found"
} else {
    verdict PASS scan_flops "[llength $flops] scan flops, no plain flop besides the spares"
}

# A flop whose SCD still sits on its own Q is not in a chain yet
set own 0
foreach inst $flops {
    set data [$inst findITerm SCD]
    set out  [$inst findITerm Q]
    if {[$data getNet] ne "NULL" && [$out getNet] ne "NULL" && [$data getNet] eq [$out getNet]} {
        incr own
    }
}

# Next chain members behind a net, looking through buffers and inverters
proc chain_next {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                lappend found $iterm
            } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

if {![llength $flops]} {
    verdict FAIL scan_chains "no scan flop to chain"
} elseif {$own == [llength $flops]} {
    verdict N/A scan_chains "not stitched yet, every SCD on its own Q"
} else {
    set faults  {}
    set lengths {}
    set chained 0
    set indices {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
            lappend indices $index
        }
    }
    foreach index [lsort -integer $indices] {
        set net    [[$block findBTerm "scan_in\[$index\]"] getNet]
        set length 0
        set end    ""
        while {$end eq ""} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                lappend faults "chain $index forks or breaks after $length cells"
                break
            }
            set member [lindex $next 0]
            if {[string match *dbBTerm $member]} {
                set end [$member getName]
            } elseif {[[[$member getInst] getMaster] isBlock]} {
                # Through the partition to its scan output of the same index
                set inst  [$member getInst]
                set local [regsub {^scan_in} [[$member getMTerm] getName] scan_out]
                set net   [[$inst findITerm $local] getNet]
                incr length
            } else {
                set net [[[$member getInst] findITerm Q] getNet]
                incr length
                incr chained
            }
            if {$length > [llength $flops] + 16} {
                lappend faults "chain $index loops"
                break
            }
        }
        if {$end ne "" && $end ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends on $end"
        }
        lappend lengths $length
    }
    if {$chained != [llength $flops]} {
        lappend faults "[expr {[llength $flops] - $chained}] scan flops outside every chain"
    }
    if {[llength $faults]} {
        verdict FAIL scan_chains "[llength $faults] faults, first: [lindex $faults 0]"
    } else {
        verdict PASS scan_chains "[llength $lengths] chains of $lengths cells, a partition counted as one"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $level FAILED $failures check(s)"
    exit 1
}
puts "check_floorplan: $level passed"
