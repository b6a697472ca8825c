# ----------------------------------------------------------------------------
# clock_sika_tg.tcl  Top-level clock trunk to the partitions
# ----------------------------------------------------------------------------
# Sourced by cts.tcl once the tree builder has clocked the top's own
# registers and the SRAMs. The partitions' clock pins were kept off that
# tree. They get a trunk of their own from the clk pin, which the tree
# builder would otherwise balance with delay chains on long branches whose
# routed load it underestimates. The top's tree then starts behind a delay
# line that puts its registers level with the partitions' registers.

source flow/scripts/clock_views.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set delay  [[ord::get_db] findMaster $::env(CTS_DELAY_CELL)]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# A clock buffer at a point, driven by net from, driving a new net
proc trunk_buffer {name master from x y} {
    set inst [odb::dbInst_create $::block $master $name]
    set net  [odb::dbNet_create $::block clknet_$name]
    $net setSigType CLOCK
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]}  { $pin connect $from }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    return [list $inst $net]
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Objects
# ----------------------------------------------------------------------------
# The tree builder gives the clock gates a tree of their own beside the
# registers' tree, so the clk pin drives two root buffers
set port_net  [[$block findBTerm clk] getNet]
set tree_roots {}
foreach iterm [$port_net getITerms] {
    if {![string match *clkbuf* [[[$iterm getInst] getMaster] getName]]} {
        error "clock plan: the clk pin drives [[$iterm getInst] getName], a root buffer expected"
    }
    lappend tree_roots $iterm
}

proc move_roots {net} {
    foreach iterm $::tree_roots {
        $iterm disconnect
        $iterm connect $net
    }
}

set partitions {}
foreach entry $trunk_pins {
    lappend partitions [lindex $entry 0]
}
if {[llength $partitions] != 4} {
    error "clock plan: four partition clock pins expected, [llength $partitions] found"
}
set partitions [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 1] < [lindex [centre $b] 1] ? -1 : 1}
}}} $partitions]

set port_box [lindex [[$block findBTerm clk] getBPins] 0]
set port_x   [expr {[[$port_box getBBox] xMax] / double($dbu)}]
set port_y   [expr {([[$port_box getBBox] yMin] + [[$port_box getBBox] yMax]) / 2.0 / $dbu}]

set pin_x {}
set pin_y {}
foreach iterm $partitions {
    lassign [centre $iterm] x y
    lappend pin_x $x
    lappend pin_y $y
}
set pin_x [tcl::mathfunc::min {*}$pin_x]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The H runs upright just west of the partitions' edge. Its centre is the
# middle of the four pins, its arms reach the middle of each pair, and each
# arm splits to two pins, so every pin is the same wire length from the
# hub: far partitions (0 and 3) and near ones (1 and 2) match by shape.
# Every buffer drives one stretch of at most CTS_TRUNK_SPAN, to keep the
# clock's slew low.
set hub_x    [expr {$pin_x - $::env(CTS_TRUNK_OFFSET)}]
set hub_y    [expr {([lindex $pin_y 0] + [lindex $pin_y 3]) / 2.0}]
set pair_low [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2.0}]
set pair_high [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2.0}]
if {abs(($hub_y - $pair_low) - ($pair_high - $hub_y)) > 1.0 ||
    abs(([lindex $pin_y 1] - $pair_low) - ([lindex $pin_y 3] - $pair_high)) > 1.0} {
    error "clock plan: the partitions' clock pins are not evenly spaced"
}
set span $::env(CTS_TRUNK_SPAN)

lassign [trunk_buffer clk_trunk_head $buffer $port_net [expr {$port_x + 5.0}] $port_y] head head_net

# Repeaters along the clk pin's row, then down to the hub
set run    [expr {abs($hub_x - $port_x) + abs($hub_y - $port_y)}]
set stages [expr {max(1, int(ceil($run / $span)))}]
set from   $head_net
for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$run * $stage / $stages}]
    if {$along <= abs($hub_x - $port_x)} {
        set x [expr {$port_x + $along}]
        set y $port_y
    } else {
        set x $hub_x
        set y [expr {$port_y + ($hub_y > $port_y ? 1 : -1) * ($along - abs($hub_x - $port_x))}]
    }
    lassign [trunk_buffer clk_trunk_$stage $buffer $from $x $y] inst from
}
set trunk_net $from

# Each arm from a buffer of its own at the hub, with equal repeaters, then
# one buffer a pin at the middle of the pair, and one beside each pin. The
# partition's pin and its antenna diodes then load only a short stub, and
# the stretch from the middle of the pair is a net between two buffers.
set arm_length [expr {$hub_y - $pair_low}]
set arm_stages [expr {max(1, int(ceil($arm_length / $span)))}]
foreach {arm direction pins} {low -1 {0 1} high 1 {2 3}} {
    set from $trunk_net
    for {set stage 0} {$stage < $arm_stages} {incr stage} {
        set y [expr {$hub_y + $direction * $arm_length * $stage / $arm_stages}]
        lassign [trunk_buffer clk_trunk_${arm}_$stage $buffer $from $hub_x $y] inst from
    }
    foreach index $pins {
        set iterm [lindex $partitions $index]
        set y [expr {$hub_y + $direction * $arm_length}]
        lassign [trunk_buffer clk_trunk_channel_$index $buffer $from $hub_x $y] split split_net
        lassign [trunk_buffer clk_trunk_pin_$index $buffer $split_net $hub_x [lindex $pin_y $index]] leaf leaf_net
        $iterm connect $leaf_net
    }
}

# ----------------------------------------------------------------------------
# Delay line
# ----------------------------------------------------------------------------
# The tree's root buffers move off the clk pin's net onto a line of delay
# cells behind the trunk's head. Cells are added while they bring the
# mean arrival at the top's registers closer to that at the partitions'
# registers (their clock pin plus the insertion delay in their timing
# view) at the worst corner.

proc plan_mismatch {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure clk] name pins means
    set worst 0.0
    set lines {}
    foreach corner $::corners {
        set inside [view_insertion $corner]
        set top    [sta::time_sta_ui [dict get $means $corner]]
        set times  {}
        dict for {pin corners} $pins {
            lappend times [sta::time_sta_ui [dict get $corners $corner]]
        }
        lappend lines [format "%-14s %-13s top registers %.3f to %.3f, mean %.3f, %d registers" \
            sika_tg $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $top [llength $times]]
        foreach iterm $::partitions {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set at  [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise] clk $corner]]
            set off [expr {$top - ($at + $inside)}]
            if {abs($off) > abs($worst)} { set worst $off }
            lappend lines [format "%-14s %-13s pin %.3f  registers %.3f  top %.3f  offset %+.3f" \
                [[$iterm getInst] getName] $corner $at [expr {$at + $inside}] $top $off]
        }
    }
    return [list $worst $lines]
}

# The line runs from the head towards the middle of the roots, where a
# trunk buffer drives them both
set ::clock_tree_built 1
set root_x 0
set root_y 0
foreach iterm $tree_roots {
    lassign [[$iterm getInst] getLocation] x y
    set root_x [expr {$root_x + $x / double([llength $tree_roots])}]
    set root_y [expr {$root_y + $y / double([llength $tree_roots])}]
}
lassign [trunk_buffer clk_delay_end $buffer $head_net \
    [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]] line_end end_net
move_roots $end_net
set end_pin [$line_end findITerm A]

# The cells stand in a row beside the line's end, each driving only its
# neighbour: spread along the line, the first cell drove the rest of it
# and overshot the mismatch on its own.
set line_net $head_net
set line     {}
set best     [plan_mismatch]
for {set cell 1} {$cell <= $::env(CTS_DELAY_MAX)} {incr cell} {
    $end_pin disconnect
    lassign [trunk_buffer clk_delay_$cell $delay $line_net \
        [expr {$root_x / double($dbu) - 4.0 * ($::env(CTS_DELAY_MAX) + 1 - $cell)}] \
        [expr {$root_y / double($dbu)}]] inst net
    $end_pin connect $net
    set trial [plan_mismatch]
    if {abs([lindex $trial 0]) >= abs([lindex $best 0])} {
        $end_pin disconnect
        $end_pin connect $line_net
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        break
    }
    lappend line $inst
    set line_net $net
    set best $trial
}
set best [plan_mismatch]

puts "clock plan: trunk of $stages stages to the hub at ([format %.1f $hub_x], [format %.1f $hub_y]),\
    delay line of [llength $line] $::env(CTS_DELAY_CELL)"
puts [join [lindex $best 1] \n]
set channel [open $reports/cts_plan.txt w]
puts $channel "Trunk of $stages stages, hub at ([format %.1f $hub_x], [format %.1f $hub_y]) um,\
    delay line of [llength $line] $::env(CTS_DELAY_CELL), placement estimate"
puts $channel [join [lindex $best 1] \n]
close $channel
