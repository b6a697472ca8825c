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

# Mean location of the instances of a list of pins, in um
proc sinks_centre {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x / double([llength $iterms])}]
        set sy [expr {$sy + $y / double([llength $iterms])}]
    }
    return [list [expr {$sx / $::dbu}] [expr {$sy / $::dbu}]]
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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The plan's repeaters and buffers are legalized among the placed cells.
# Three split repeaters landed on spare group 12 at the west edge, and the
# legalizer moved its tie cell 27 um down, 41.1 um from the group's middle
# against the floorplan check's 40 um (runs 108 and 109). The spare cells
# stand FIRM from here on, so that the later cells move round them.
set spare_firm 0
if {[info exists ::env(SPARE_PREFIX)] && $::env(SPARE_PREFIX) ne ""} {
    foreach inst [$block getInsts] {
        if {[string match $::env(SPARE_PREFIX)* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            incr spare_firm
        }
    }
}
puts "clock plan: $spare_firm spare cells held FIRM"

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------
# The tree stage hangs a detached clock gate on the leaf nearest its own
# clock pin. A gate whose detach buffer drives macro pins moves, with that
# buffer, to the leaf nearest those pins instead: from the central band the
# port 1 gates of u_ram_a_even and u_ram_a_odd reached their clk1 pins in
# the read band only round u_ram_a_odd, and the buffer drove 0.61 ns of
# slew into clk1 at ss (run 105). Its enable then takes the buffers of the
# tree stage's moved gates on its way round the SRAMs.
set gate_leaves {}
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set leaf [free_leaf $inst]
    if {$leaf ne "" && [string match clknet_leaf_* [[lindex $leaf 0] getName]]} {
        lappend gate_leaves [list $inst {*}$leaf]
    }
}

# Each gate with the macro pins behind its detach buffer
proc macro_gate {gate} {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        set peer [$load getInst]
        if {![$load isInputSignal] || ![string match *clkbuf* [[$peer getMaster] getName]]} continue
        set pins {}
        foreach sink [[[$peer findITerm X] getNet] getITerms] {
            if {[$sink isInputSignal] && [[$sink getInst] isBlock]} { lappend pins $sink }
        }
        if {[llength $pins]} { return [list $peer $pins] }
    }
    return {}
}

proc nearest_leaf {root tx ty} {
    set found {}
    set found_distance {}
    foreach entry $::gate_leaves {
        lassign $entry driver net net_root
        if {$net_root ne $root} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x / double($::dbu) - $tx) + abs($y / double($::dbu) - $ty)}]
        if {$found eq "" || $distance < $found_distance} {
            set found [list $driver $net $distance]
            set found_distance $distance
        }
    }
    return $found
}

set gate_lines {}
foreach gate [$block getInsts] {
    if {![string match *dlclkp* [[$gate getMaster] getName]]} continue
    set gate_clock [$gate findITerm CLK]
    set gate_net   [$gate_clock getNet]
    if {$gate_net eq "NULL"} continue
    set found [macro_gate $gate]
    if {![llength $found]} continue
    lassign $found gate_buffer gate_pins
    set tx 0.0
    set ty 0.0
    foreach pin $gate_pins {
        lassign [centre $pin] px py
        set tx [expr {$tx + $px / [llength $gate_pins]}]
        set ty [expr {$ty + $py / [llength $gate_pins]}]
    }
    set leaf [nearest_leaf [[clock_root $gate_net] getName] $tx $ty]
    if {![llength $leaf]} {
        error "clock plan: no leaf of the free tree for [$gate getName]"
    }
    lassign $leaf leaf_driver leaf_net leaf_distance
    lassign [$gate getLocation] gx gy
    lappend moved_gates [list $gate $gx $gy]
    $gate_clock disconnect
    $gate_clock connect $leaf_net
    $gate setLocation {*}[$leaf_driver getLocation]
    $gate_buffer setLocation {*}[$leaf_driver getLocation]
    lappend gate_lines [format "%-36s from %s to %s, %.1f um from its macro pins" \
        [$gate getName] [$gate_net getName] [$leaf_net getName] $leaf_distance]
}
puts "clock plan: macro clock gates\n[join $gate_lines \n]"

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
# Registers on the SRAMs' clock nets
# ----------------------------------------------------------------------------
# The branch move of the clock tree stage takes the nearest net with
# registers on it, which can be the net of an SRAM's own clock buffer: in
# run 23, 39 registers there saw up to 197 ps at tt, behind the SRAM's pin
# and its wire. Each moves on to the nearest register leaf of its root
# within twice CTS_BRANCH_REACH, or else, with the others of its SRAM net,
# to a buffer of their own driven from the SRAM buffer's leaf.
proc block_net {net} {
    foreach sink [$net getITerms] {
        if {[[$sink getInst] isBlock]} { return 1 }
    }
    return 0
}

proc register_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$iterm isInputSignal] && ![$master isBlock] && [$master isSequential] &&
                  ![string match *clkp* [$master getName]]}]
}

# A clock buffer that drives a net, which the tree builder's dummy loads
# (clkload*, with no output net) do not: counted as buffers, they kept
# clkbuf_leaf_11_clk_regs of run 67, which drives one, out of the leaves,
# and its spare flip-flops 490 um away out of the far registers' move. An
# SRAM's own clock buffer on a leaf does not count either: it kept
# clkbuf_leaf_10_clk_regs of run 106 out of the leaves, and its spare
# flip-flops 355 um away read 158 ps of clock slew at tt.
proc tree_buffer {iterm} {
    set inst [$iterm getInst]
    if {![string match *clkbuf* [[$inst getMaster] getName]]} { return 0 }
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return [expr {![block_net [$pin getNet]]}] }
    }
    return 0
}

# Clock nets driven by a clock buffer that clock registers, each with its
# driver, the count of clock buffers that it drives and its registers' pins
proc register_nets {} {
    set found {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        set registers {}
        set buffers 0
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            if {[tree_buffer $sink]} {
                incr buffers
            } elseif {[register_pin $sink]} {
                lappend registers $sink
            }
        }
        if {[llength $registers]} {
            lappend found [list $net $driver $buffers $registers]
        }
    }
    return $found
}

set leaf_nets {}
set macro_nets {}
foreach entry [register_nets] {
    lassign $entry net driver buffers registers
    if {[block_net $net]} {
        lappend macro_nets [list $net $registers]
    } elseif {!$buffers} {
        lappend leaf_nets [list $net [clock_root $net] {*}[[$driver getInst] getLocation]]
    }
}

set reach     [expr {2 * $::env(CTS_BRANCH_REACH) * $dbu}]
set rehomed   0
set own       0
foreach entry $macro_nets {
    lassign $entry net registers
    set root [clock_root $net]
    set left {}
    foreach sink $registers {
        lassign [[$sink getInst] getLocation] x y
        set best {}
        foreach leaf $leaf_nets {
            lassign $leaf leaf_net leaf_root lx ly
            if {$leaf_root ne $root} continue
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$d <= $reach && ($best eq "" || $d < [lindex $best 1])} { set best [list $leaf_net $d] }
        }
        if {$best eq ""} {
            lappend left $sink
            continue
        }
        $sink disconnect
        $sink connect [lindex $best 0]
        incr rehomed
    }
    if {![llength $left]} continue
    set from [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    lassign [trunk_buffer clk_macro_regs_$own [[ord::get_db] findMaster $::env(CTS_DETACH_BUFFER)] $from \
        {*}[sinks_centre $left]] inst regs_net
    foreach sink $left {
        $sink disconnect
        $sink connect $regs_net
    }
    incr own
}
puts "clock plan: $rehomed registers taken off the SRAMs' clock nets to a leaf, $own buffers for the rest"

# ----------------------------------------------------------------------------
# Registers far from their leaf
# ----------------------------------------------------------------------------
# The tree builder's clusters leave a few registers on a leaf far from
# them: in run 26, u_dist_3/cfg_valid_reg stood 430 um from the buffer of
# its leaf, whose wire reached over 540 um, and in run 24 it had the worst
# clock slew at tt (167 ps). Each register more than CTS_LEAF_REACH from
# its leaf's buffer moves to the nearest leaf of the same root within that
# reach, or else to a buffer of its own beside it, driven from the net
# that drives its leaf's buffer.
set leaf_reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]
set far_moved  0
set far_own    0
set far_lines  {}
foreach entry $leaf_nets {
    lassign $entry net root nx ny
    foreach sink [$net getITerms] {
        if {![register_pin $sink]} continue
        lassign [[$sink getInst] getLocation] x y
        set d [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$d <= $leaf_reach} continue
        set best {}
        foreach leaf $leaf_nets {
            lassign $leaf leaf_net leaf_root lx ly
            if {$leaf_net eq $net || $leaf_root ne $root} continue
            set e [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$e <= $leaf_reach && ($best eq "" || $e < [lindex $best 1])} { set best [list $leaf_net $e] }
        }
        set name [[$sink getInst] getName]
        $sink disconnect
        if {$best ne ""} {
            $sink connect [lindex $best 0]
            incr far_moved
            lappend far_lines [format "%-40s %5.0f um from its leaf, to a leaf %4.0f um away" $name \
                [expr {$d / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
        } else {
            set from [[[[$net getFirstOutput] getInst] findITerm A] getNet]
            lassign [trunk_buffer clk_far_regs_$far_own [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]] \
                $from [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] inst regs_net
            $sink connect $regs_net
            incr far_own
            lappend far_lines [format "%-40s %5.0f um from its leaf, to a buffer of its own" $name \
                [expr {$d / double($dbu)}]]
        }
    }
}
puts "clock plan: $far_moved registers far from their leaf moved to a nearer leaf, $far_own given a buffer of their own"

# ----------------------------------------------------------------------------
# Useful skew by register
# ----------------------------------------------------------------------------
# CTS_REG_SKEW names registers that take the clock CTS_REG_SKEW_CELLS
# delay cells late, through cells of their own beside them: captures whose
# own paths on have the slack. In runs 28 to 32 the worst setup path ran
# from the vec_valid pin into u_ram_a_even.read_n_reg (-0.104 to
# -0.124 ns), while the paths from the read_n registers on to the SRAMs'
# csb1 pins and the read_done registers kept 7.5 ns and more.
set skew_lines {}
foreach pattern $::env(CTS_REG_SKEW) {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || ![register_pin $clock_pin] || [$clock_pin getNet] eq "NULL"} {
            error "clock plan: CTS_REG_SKEW names [$inst getName], which is not a clocked register"
        }
        set from [$clock_pin getNet]
        lassign [$inst getLocation] x y
        set net $from
        for {set cell 0} {$cell < $::env(CTS_REG_SKEW_CELLS)} {incr cell} {
            lassign [trunk_buffer clk_reg_skew_[llength $skew_lines]_$cell $delay $net \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] inst_cell net
        }
        $clock_pin disconnect
        $clock_pin connect $net
        lappend skew_lines [format "%-40s %d %s from %s" [$inst getName] $::env(CTS_REG_SKEW_CELLS) \
            $::env(CTS_DELAY_CELL) [$from getName]]
        incr found
    }
    if {!$found} {
        error "clock plan: CTS_REG_SKEW pattern $pattern names no instance"
    }
}
puts "clock plan: [llength $skew_lines] registers take the clock late by delay cells"

# ----------------------------------------------------------------------------
# Long nets inside the tree
# ----------------------------------------------------------------------------
# The tree builder drove 13 and 16 leaf buffers spread over 1.1 and 1.5 mm
# from one clkbuf_16 each: on run 26's routed layout their inputs saw 0.64
# to 0.66 ns of slew at ss, over the 0.5 ns limit. Its buffers are named
# by level (clkbuf_<level>_..._<clock>). Where a net between two levels
# has three sinks or more, spread more than CTS_SPLIT_SPAN apart in
# height, every net of that level and clock is halved at its sinks' median
# height, and each half again while it reaches more than CTS_SPLIT_SPAN,
# each part driven by a CTS_TRUNK_BUFFER at its sinks' centre, so that
# every path through the level gets the same one buffer more. In run 33
# one half still spanned 1221 um (0.53 ns at ss); in run 34 runs of sinks
# up to the span alone left 16 leaf buffers on one part (0.55 ns).
# A leaf of the gates' tree that spreads its gates and buffers as far
# apart is split alone, and the gates' levels below make up the buffer:
# in run 33 clknet_leaf_12_clk reached from 38 to 1207 um (0.52 ns).
proc tree_level {inst} {
    if {[regexp {^clkbuf_([0-9]+)_.*_(clk[a-z_]*)$} [$inst getName] -> level clock]} {
        return "$clock $level"
    }
    return {}
}

proc sinks_span {sinks} {
    set ys {}
    foreach sink $sinks { lappend ys [lindex [[$sink getInst] getLocation] 1] }
    return [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set split_span   [expr {$::env(CTS_SPLIT_SPAN) * $dbu}]
set split_groups [dict create]
set split_leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set sinks {}
    set registers 0
    set gates 0
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            incr gates
        } elseif {[$master isBlock] || [$master isSequential]} {
            incr registers
        }
        lappend sinks $sink
    }
    if {$registers || ![llength $sinks]} continue
    set key [tree_level [$driver getInst]]
    if {$key ne "" && !$gates} {
        dict lappend split_groups $key [list $net $sinks]
    } elseif {[string match clkbuf_leaf_* [[$driver getInst] getName]] && $gates &&
              [llength $sinks] >= 2 && [sinks_span $sinks] > $split_span} {
        lappend split_leaves [list $net $sinks]
    }
}

set split_cells 0
set split_lines {}
set split_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]

# A net's sinks sorted by height are halved at the median, and each half
# again while it reaches more than the span; each part goes behind a buffer
proc split_halves {sorted} {
    if {[llength $sorted] < 2} {
        return [list $sorted]
    }
    set half [expr {([llength $sorted] + 1) / 2}]
    set parts {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        if {[llength $part] > 1 && [sinks_span $part] > $::split_span} {
            lappend parts {*}[split_halves $part]
        } else {
            lappend parts $part
        }
    }
    return $parts
}

# A net's parts, each a list of its sinks. A part whose sinks lie on both
# sides of a block is cut by side, each sink joining the first side whose
# first sink it reaches by a route clear of blocks: in run 69 one part
# held the leaf buffers above u_ram_b_odd and a far register's buffer
# below it, and its split buffer, legalised above the SRAM, reached the
# buffer below across about 1,070 um of wire round it.
proc split_sides {part} {
    set sides {}
    foreach sink $part {
        lassign [inst_centre [$sink getInst]] x y
        set placed 0
        for {set index 0} {$index < [llength $sides]} {incr index} {
            lassign [lindex $sides $index] sx sy members
            if {[route_clear $sx $sy $x $y]} {
                lappend members $sink
                lset sides $index [list $sx $sy $members]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend sides [list $x $y [list $sink]]
        }
    }
    set parts {}
    foreach side $sides {
        lappend parts [lindex $side 2]
    }
    return $parts
}

proc split_parts {sinks} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}}}} $sinks]
    set parts {}
    foreach part [split_halves $sorted] {
        lappend parts {*}[split_sides $part]
    }
    return $parts
}

# Blocks and SRAMs, each as its box in um, which no repeater may stand on
set split_blocks {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    lappend split_blocks [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Whether a wire between two points can take a right-angled route that
# crosses no SRAM, by the macro routes' test (CTS_MACRO_ROUTES)
if {![llength [info procs mr_l_free]]} {
    error "clock plan: the macro routes' mr_l_free is not defined; set CTS_MACRO_ROUTES"
}
proc route_clear {x0 y0 x1 y1} {
    return [mr_l_free $x0 $y0 $x1 $y1]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc on_block {x y} {
    foreach box $::split_blocks {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 5.0 && $x < $x1 + 5.0 && $y > $y0 - 5.0 && $y < $y1 + 5.0} { return 1 }
    }
    return 0
}

# A part's buffer stands at its sinks' centre, or where that lies on a
# block, at the sink nearest to it. Legalised off an SRAM, a buffer set at
# the centre went to either side of it: in run 70 clk_split_23 stood above
# u_ram_b_odd at (365, 2728) um and its last repeater below it at
# (350, 2282) um. The repeaters follow a route that crosses no SRAM.
proc split_site {part} {
    lassign [sinks_centre $part] cx cy
    if {![on_block $cx $cy]} {
        return [list $cx $cy]
    }
    set best {}
    foreach sink $part {
        lassign [inst_centre [$sink getInst]] x y
        set d [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $x $y] }
    }
    return [lrange $best 1 2]
}

# The corners of the shortest route from a driver to a part's buffer that
# crosses no SRAM: upright first, level first, or through the column east
# of the SRAMs or the strip west of them; the upright one where none is clear
proc split_route {x0 y0 x1 y1} {
    set best {}
    foreach route [list [list $x0 $y0 $x0 $y1 $x1 $y1] [list $x0 $y0 $x1 $y0 $x1 $y1] \
                        [list $x0 $y0 $::mr_xe $y0 $::mr_xe $y1 $x1 $y1] \
                        [list $x0 $y0 $::mr_xw $y0 $::mr_xw $y1 $x1 $y1]] {
        set clear 1
        set length 0.0
        foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
            if {$bx eq ""} break
            if {[mr_blocked $ax $ay $bx $by]} { set clear 0 }
            set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
        }
        if {$clear && ($best eq "" || $length < [lindex $best 0])} {
            set best [list $length $route]
        }
    }
    if {$best eq ""} {
        return [list $x0 $y0 $x0 $y1 $x1 $y1]
    }
    return [lindex $best 1]
}

proc route_length {route} {
    set length 0.0
    foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
        if {$bx eq ""} break
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    return $length
}

# Points at equal steps along a route: count points, the last short of
# its end
proc split_path {route count} {
    set run [route_length $route]
    set points {}
    for {set step 1} {$step <= $count} {incr step} {
        set along [expr {$run * $step / double($count + 1)}]
        foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
            if {$bx eq ""} break
            set stretch [expr {abs($bx - $ax) + abs($by - $ay)}]
            if {$along <= $stretch || ($bx == [lindex $route end-1] && $by == [lindex $route end])} {
                set f [expr {$stretch > 0 ? min(1.0, $along / $stretch) : 0.0}]
                lappend points [list [expr {$ax + ($bx - $ax) * $f}] [expr {$ay + ($by - $ay) * $f}]]
                break
            }
            set along [expr {$along - $stretch}]
        }
    }
    return $points
}

# Each part goes behind a buffer at its site. Where the route from the
# net's driver to that site is longer than CTS_SPLIT_REACH, it gets
# repeaters. Every part of the level gets the same count, the largest that
# any part needs, so that every path through the level keeps the same
# number of buffers; a near part's repeaters stand close together.
proc split_repeaters {net parts} {
    lassign [centre [$net getFirstOutput]] x0 y0
    set most 0
    foreach part $parts {
        lassign [split_site $part] x1 y1
        set run [route_length [split_route $x0 $y0 $x1 $y1]]
        set most [expr {max($most, int(ceil($run / $::env(CTS_SPLIT_REACH))) - 1)}]
    }
    return $most
}

proc split_net {net parts repeaters} {
    lassign [centre [$net getFirstOutput]] x0 y0
    foreach part $parts {
        lassign [split_site $part] x1 y1
        set from $net
        set stage 0
        foreach point [split_path [split_route $x0 $y0 $x1 $y1] $repeaters] {
            lassign [trunk_buffer clk_split_${::split_cells}_r$stage $::split_master $from {*}$point] inst from
            incr stage
            incr ::split_repeaters
        }
        lassign [trunk_buffer clk_split_$::split_cells $::split_master $from $x1 $y1] inst part_net
        foreach sink $part {
            $sink disconnect
            $sink connect $part_net
        }
        incr ::split_cells
    }
    return [llength $parts]
}

set split_repeaters 0
dict for {key nets} $split_groups {
    set widest 0
    foreach entry $nets {
        lassign $entry net sinks
        if {[llength $sinks] < 3} continue
        set span [sinks_span $sinks]
        if {$span > $widest} { set widest $span }
    }
    if {$widest <= $split_span} continue
    set cut {}
    set repeaters 0
    foreach entry $nets {
        lassign $entry net sinks
        set parts [split_parts $sinks]
        set repeaters [expr {max($repeaters, [split_repeaters $net $parts])}]
        lappend cut [list $net $parts]
    }
    set parts 0
    foreach entry $cut {
        lassign $entry net net_parts
        incr parts [split_net $net $net_parts $repeaters]
    }
    lappend split_lines [format "%-10s level %2d  %2d nets in %2d parts, widest sinks %5.0f um apart in height, %d repeaters a part" \
        [lindex $key 0] [lindex $key 1] [llength $nets] $parts [expr {$widest / double($dbu)}] $repeaters]
}
foreach entry $split_leaves {
    lassign $entry net sinks
    set span [sinks_span $sinks]
    set net_parts [split_parts $sinks]
    set repeaters [split_repeaters $net $net_parts]
    set parts [split_net $net $net_parts $repeaters]
    lappend split_lines [format "%-24s leaf in %2d parts, sinks %5.0f um apart in height, %d repeaters a part" \
        [$net getName] $parts [expr {$span / double($dbu)}] $repeaters]
}
puts "clock plan: $split_cells buffers and $split_repeaters repeaters split the tree's long nets\n[join $split_lines \n]"

# ----------------------------------------------------------------------------
# Clock gates far from their driver
# ----------------------------------------------------------------------------
# The split above reads the tree builder's levelled nets alone. One of its
# delay buffers (delaybuf_5_clk) drove two gates beside it and the access
# gate of u_ram_b_odd about 1,000 um of route away, round the SRAMs, and
# the level cell in front of that gate saw 0.90 ns of slew at ss (run
# 106). A gate whose route from its clock net's driver is longer than
# CTS_SPLIT_REACH takes repeaters along that route, one for each further
# CTS_SPLIT_REACH, before the gates are levelled.
set gate_far_lines {}
set gate_far_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre $driver] x0 y0
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal] || ![string match *dlclkp* [[[$sink getInst] getMaster] getName]]} continue
        lassign [centre $sink] x1 y1
        set route [split_route $x0 $y0 $x1 $y1]
        set run [route_length $route]
        set repeaters [expr {int(ceil($run / $::env(CTS_SPLIT_REACH))) - 1}]
        if {$repeaters < 1} continue
        set from $net
        foreach point [split_path $route $repeaters] {
            lassign [trunk_buffer clk_gate_far_$gate_far_count $::split_master $from {*}$point] inst from
            incr gate_far_count
        }
        $sink disconnect
        $sink connect $from
        lappend gate_far_lines [format "%-36s %5.0f um of route from %s, %d repeaters" \
            [[$sink getInst] getName] $run [[$driver getInst] getName] $repeaters]
    }
}
puts "clock plan: $gate_far_count repeaters for clock gates far from their driver\n[join $gate_far_lines \n]"

# ----------------------------------------------------------------------------
# Macro clock pins ahead of their leaf
# ----------------------------------------------------------------------------
# An SRAM read starts at the falling edge, and its data is taken at the
# next rising edge. On the leaf nearest their pins, behind a buffer or a
# port 1 gate of their own, the SRAMs of the read band were clocked 1.0 to
# 1.4 ns after the mean of the top's registers at ss, and the port 0 read
# of u_ram_a_even and the port 1 read of u_ram_a_odd set the top's worst
# setup slack, +0.155 and +0.252 ns against the goal of +0.20 ns (runs 108
# and 109). Each SRAM clock pin's detach buffer, or the port 1 gate ahead
# of it, takes its clock from the net that drives its leaf's buffer
# instead, where that buffer stands, one clkbuf_16 earlier (0.38 ns at ss
# in run 108). The writes and addresses, taken at the rising edge, kept
# 5.5 ns of setup slack and more on the later clock.
proc driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    return [$driver getInst]
}

set partition_insts [lmap iterm $partitions {[$iterm getInst] getName}]
set ahead_lines {}
foreach inst [$block getInsts] {
    if {![$inst isBlock] || [$inst getName] in $partition_insts} continue
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getNet] getSigType] ne "CLOCK"} continue
        set element [driver_inst [$pin getNet]]
        if {$element eq "NULL" || ![string match *clkbuf* [[$element getMaster] getName]]} continue
        set gate [driver_inst [[$element findITerm A] getNet]]
        if {$gate ne "NULL" && [string match *dlclkp* [[$gate getMaster] getName]]} {
            set element $gate
            set element_pin [$gate findITerm CLK]
        } else {
            set element_pin [$element findITerm A]
        }
        set leaf_net [$element_pin getNet]
        set leaf [driver_inst $leaf_net]
        set name "[$inst getName]/[[$pin getMTerm] getName]"
        if {$leaf eq "NULL" || ![string match clknet_leaf_* [$leaf_net getName]] ||
            ![string match *clkbuf* [[$leaf getMaster] getName]]} {
            lappend ahead_lines [format "%-28s %-40s stays: %s is no leaf of the tree" $name [$element getName] [$leaf_net getName]]
            continue
        }
        set ahead [[$leaf findITerm A] getNet]
        $element_pin disconnect
        $element_pin connect $ahead
        lappend ahead_lines [format "%-28s %-40s from %s to %s" $name [$element getName] [$leaf_net getName] [$ahead getName]]
    }
}
puts "clock plan: macro clock pins ahead of their leaf\n[join $ahead_lines \n]"

# ----------------------------------------------------------------------------
# Registers behind a block from their leaf
# ----------------------------------------------------------------------------
# The tree builder clusters registers by distance alone, so a leaf can hold
# registers on both sides of an SRAM, with its buffer on one side: in
# run 67 clkbuf_leaf_11_clk_regs stood at (451, 2722) um above
# u_ram_b_odd, and two of its spare flip-flops below the SRAM at
# (448, 2235) um, about 1,000 um of wire round it (261 ps at tt). With the buffers legal, each register whose two right-angled routes
# to its leaf's buffer both cross a block moves to the nearest leaf of the
# same root that it reaches without crossing one, within CTS_LEAF_REACH.
# The rest get a buffer of their own at their centre, one for each leaf
# they leave, driven from the nearest such leaf at any distance.
detailed_placement
set behind_leaves {}
foreach entry [register_nets] {
    lassign $entry net driver buffers registers
    if {$buffers || [block_net $net]} continue
    lappend behind_leaves [list $net [clock_root $net] {*}[inst_centre [$driver getInst]] $registers]
}

set behind_moved 0
set behind_own   0
set behind_lines {}
foreach entry $behind_leaves {
    lassign $entry net root nx ny registers
    set groups [dict create]
    foreach sink $registers {
        lassign [inst_centre [$sink getInst]] x y
        if {[route_clear $nx $ny $x $y]} continue
        set best {}
        set near {}
        foreach leaf $behind_leaves {
            lassign $leaf leaf_net leaf_root lx ly
            if {$leaf_net eq $net || $leaf_root ne $root || ![route_clear $lx $ly $x $y]} continue
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$near eq "" || $d < [lindex $near 1]} { set near [list $leaf_net $d] }
        }
        set name [[$sink getInst] getName]
        if {$near eq ""} {
            lappend behind_lines [format "%-40s behind a block from its leaf, no leaf reaches it clear" $name]
            continue
        }
        if {[lindex $near 1] <= $::env(CTS_LEAF_REACH)} {
            $sink disconnect
            $sink connect [lindex $near 0]
            incr behind_moved
            lappend behind_lines [format "%-40s behind a block from its leaf, to a leaf %4.0f um away" $name [lindex $near 1]]
        } else {
            dict lappend groups [lindex $near 0] $sink
        }
    }
    dict for {from sinks} $groups {
        lassign [sinks_centre $sinks] x y
        lassign [trunk_buffer clk_behind_$behind_own [[ord::get_db] findMaster $::env(CTS_DETACH_BUFFER)] \
            $from $x $y] inst own_net
        foreach sink $sinks {
            $sink disconnect
            $sink connect $own_net
            lappend behind_lines [format "%-40s behind a block from its leaf, to clk_behind_%d driven from %s" \
                [[$sink getInst] getName] $behind_own [$from getName]]
        }
        incr behind_own
    }
}
puts "clock plan: $behind_moved registers behind a block from their leaf moved to a leaf, $behind_own buffers for the rest\n[join $behind_lines \n]"

# ----------------------------------------------------------------------------
# Clock gate levels
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches coarsely: in run 23 the
# registers behind the far distribution banks' gates were clocked 0.5 ns
# before the median of the top's registers, which set the boundary skew
# against the partitions' registers. Each clock gate of clk whose
# registers' mean arrival lies more than CTS_GATE_LEVEL below the median
# of the registers on the free tree (no gate between them and the clk pin)
# gets delay cells ahead of its clock pin, one a pass while a cell brings
# it closer, at most CTS_GATE_CELLS.
proc gated_registers {net} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[string match *clkbuf* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend found {*}[gated_registers [$iterm getNet]]
                }
            }
        } elseif {[register_pin $sink]} {
            lappend found "[$inst getName]/[[$sink getMTerm] getName]"
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set gates {}
set clk_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
        set clock_pin [$inst findITerm CLK]
        if {[clock_root [$clock_pin getNet]] ne $port_net} continue
        set pins [gated_registers [[$inst findITerm GCLK] getNet]]
        if {[llength $pins]} { lappend gates [list $inst $pins] }
    } elseif {![$inst isBlock] && [[$inst getMaster] isSequential]} {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[clock_root [$clock_pin getNet]] ne $port_net} continue
        lappend clk_pins "[$inst getName]/CLK"
    }
}

estimate_parasitics -placement
set times {}
foreach pin $clk_pins {
    lappend times [get_property [get_pins $pin] arrival_max_rise]
}
set times  [lsort -real $times]
set median [lindex $times [expr {[llength $times] / 2}]]
set level  $::env(CTS_GATE_LEVEL)

set open_gates {}
foreach entry $gates {
    lassign $entry inst pins
    set before [mean_arrival $pins]
    if {$median - $before > $level} {
        lappend open_gates [list $inst $pins $before $before 0]
    }
}
set gate_lines {}
for {set pass 1} {$pass <= $::env(CTS_GATE_CELLS) && [llength $open_gates]} {incr pass} {
    set added {}
    foreach entry $open_gates {
        lassign $entry inst pins before now cells
        set clock_pin [$inst findITerm CLK]
        set from [$clock_pin getNet]
        lassign [$inst getLocation] x y
        lassign [trunk_buffer clk_level_[llength $added]_$pass $delay $from \
            [expr {$x / double($dbu) - 3.0}] [expr {$y / double($dbu)}]] cell net
        $clock_pin disconnect
        $clock_pin connect $net
        lappend added [list $inst $pins $before $now $cells $cell $net $from]
    }
    estimate_parasitics -placement
    set open_gates {}
    foreach entry $added {
        lassign $entry inst pins before now cells cell net from
        set trial [mean_arrival $pins]
        if {abs($median - $trial) >= abs($median - $now)} {
            set clock_pin [$inst findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $from
            odb::dbNet_destroy $net
            odb::dbInst_destroy $cell
            lappend gate_lines [format "%-36s %4d registers  %.3f to %.3f ns  %d cells" \
                [$inst getName] [llength $pins] $before $now $cells]
            continue
        }
        incr cells
        if {$median - $trial > $level && $cells < $::env(CTS_GATE_CELLS)} {
            lappend open_gates [list $inst $pins $before $trial $cells]
        } else {
            lappend gate_lines [format "%-36s %4d registers  %.3f to %.3f ns  %d cells" \
                [$inst getName] [llength $pins] $before $trial $cells]
        }
    }
}
foreach entry $open_gates {
    lassign $entry inst pins before now cells
    lappend gate_lines [format "%-36s %4d registers  %.3f to %.3f ns  %d cells" \
        [$inst getName] [llength $pins] $before $now $cells]
}
set gate_lines [linsert [lsort $gate_lines] 0 [format "Median of %d registers on the free tree of clk %.3f ns, placement estimate" \
    [llength $clk_pins] $median]]
puts "clock plan: gates levelled\n[join $gate_lines \n]"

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
lassign [sinks_centre $tree_roots] root_x root_y
set root_x [expr {$root_x * $dbu}]
set root_y [expr {$root_y * $dbu}]
lassign [trunk_buffer clk_delay_end $buffer $head_net \
    [expr {$root_x / $dbu}] [expr {$root_y / $dbu}]] line_end end_net
move_roots $end_net
set end_pin [$line_end findITerm A]

# The cells stand in a row beside the line's end, each driving only its
# neighbour: spread along the line, the first cell drove the rest of it
# and overshot the mismatch on its own. The line keeps at least
# CTS_DELAY_MIN cells, because the estimate reads the trunk to the
# partitions later against the top's tree than the routed layout does.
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
    if {$cell > $::env(CTS_DELAY_MIN) && abs([lindex $trial 0]) >= abs([lindex $best 0])} {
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


# ----------------------------------------------------------------------------
# Clock gate levels on the global routes
# ----------------------------------------------------------------------------
# The placement estimate misjudges the gated groups against the free tree:
# in run 24 the registers behind u_period.u_cg_scaled, levelled within
# CTS_GATE_LEVEL on the estimate, were clocked 0.56 ns before the launch
# registers of their period path on the routed layout. Copies of this
# database are routed globally, each in a session of its own, which gives
# each gate's offset from the free tree's median on the routes. A gate more
# than CTS_GATE_LEVEL early gets one delay cell a round, a late one loses
# one of the level cells ahead of it, for as long as the next routing
# brings it closer and the offset stays over half that level. A step that
# brings it no closer is taken back, and the gate is left. In run 25,
# a trial of the tree alone, one clkbuf_2 ahead of a gate added 0.1 to
# 0.25 ns on the routes, about twice what the estimate gave, so the rounds
# count on the routes alone.
proc gr_arrivals {tag {groups {}}} {
    if {![llength $groups]} {
        lappend groups [list free {*}$::clk_pins]
        foreach entry $::gates {
            lassign $entry inst pins
            lappend groups [list [$inst getName] {*}$pins]
        }
    }
    set work $::build/5_cts_levels_$tag
    set channel [open $work.groups w]
    puts $channel [join $groups \n]
    close $channel
    write_db $work.odb
    set ::env(CLOCK_LEVEL_DB)     $work.odb
    set ::env(CLOCK_LEVEL_GROUPS) $work.groups
    set ::env(CLOCK_LEVEL_OUT)    $work.arrivals
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/clock_levels.tcl \
        >& $::env(LOGS)/5_cts_levels_$tag.log
    set found [dict create]
    set channel [open $work.arrivals]
    foreach line [split [string trim [read $channel]] \n] {
        lassign $line name median mean count
        dict set found $name [list $median $mean]
    }
    close $channel
    file delete $work.odb $work.groups $work.arrivals
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Level cells in series ahead of a gate's clock pin
proc level_cells {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match clk_*level_* [$driver getName]]} break
        lappend cells $driver
        set net [[$driver findITerm A] getNet]
    }
    return $cells
}

set glevel 0
proc add_level {inst} {
    set clock_pin [$inst findITerm CLK]
    set from [$clock_pin getNet]
    lassign [$inst getLocation] x y
    lassign [trunk_buffer clk_glevel_[incr ::glevel] $::delay $from \
        [expr {$x / double($::dbu) - 3.0}] [expr {$y / double($::dbu)}]] cell net
    $clock_pin disconnect
    $clock_pin connect $net
}

proc drop_level {inst} {
    set clock_pin [$inst findITerm CLK]
    set net  [$clock_pin getNet]
    set cell [net_driver $net]
    set from [[$cell findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $from
    odb::dbNet_destroy $net
    odb::dbInst_destroy $cell
}

# CTS_GATE_SKEW names gates whose registers are set later than the median,
# each with the time: useful skew for a capture that has the slack after it
set skews [dict create]
if {[info exists ::env(CTS_GATE_SKEW)]} {
    foreach {name time} $::env(CTS_GATE_SKEW) {
        if {[$block findInst $name] eq "NULL"} {
            error "clock plan: CTS_GATE_SKEW names $name, which is not a clock gate of this level"
        }
        dict set skews $name $time
    }
}
proc skew {inst} {
    set name [$inst getName]
    if {[dict exists $::skews $name]} { return [dict get $::skews $name] }
    return 0.0
}

set routed    [gr_arrivals before]
set gr_median [lindex [dict get $routed free] 0]
set open_gates {}
foreach entry $gates {
    lassign $entry inst pins
    set offset [expr {$gr_median + [skew $inst] - [lindex [dict get $routed [$inst getName]] 1]}]
    set bound [expr {[skew $inst] != 0.0 ? $level / 2.0 : $level}]
    if {$offset > $bound || (-$offset > $bound && [llength [level_cells $inst]])} {
        lappend open_gates [list $inst $offset]
    }
}
for {set round 1} {$round <= $::env(CTS_GATE_CELLS) && [llength $open_gates]} {incr round} {
    set moved {}
    foreach entry $open_gates {
        lassign $entry inst offset
        if {$offset > 0 && [llength [level_cells $inst]] < $::env(CTS_GATE_CELLS)} {
            add_level $inst
            lappend moved [list $inst $offset add]
        } elseif {$offset < 0 && [llength [level_cells $inst]]} {
            drop_level $inst
            lappend moved [list $inst $offset drop]
        }
    }
    if {![llength $moved]} break
    set trial  [gr_arrivals round$round]
    set median [lindex [dict get $trial free] 0]
    set open_gates {}
    foreach entry $moved {
        lassign $entry inst offset step
        set now [expr {$median + [skew $inst] - [lindex [dict get $trial [$inst getName]] 1]}]
        if {abs($now) >= abs($offset)} {
            if {$step eq "add"} { drop_level $inst } else { add_level $inst }
            continue
        }
        if {abs($now) > $level / 2.0} {
            lappend open_gates [list $inst $now]
        }
    }
}

set levelled  [gr_arrivals after]
set gr_lines  [list [format "Median of %d registers on the free tree of clk, global routes: %.3f ns before, %.3f ns after" \
    [llength $clk_pins] $gr_median [lindex [dict get $levelled free] 0]]]
foreach entry $gates {
    lassign $entry inst pins
    set name [$inst getName]
    lappend gr_lines [format "%-36s %4d registers  %.3f to %.3f ns  %d cells" $name [llength $pins] \
        [lindex [dict get $routed $name] 1] [lindex [dict get $levelled $name] 1] [llength [level_cells $inst]]]
}
puts "clock plan: gates levelled on the global routes\n[join $gr_lines \n]"
set best [plan_mismatch]

set best [plan_mismatch]

# ----------------------------------------------------------------------------
# Port registers on late leaves
# ----------------------------------------------------------------------------
# Sign-off holds each register on a port path to within 0.5 ns of the mean
# clock arrival at the top's registers. In run 107 the fail bus's output
# registers on clknet_leaf_14_clk_regs, behind a split part with three
# repeaters and 0.24 pF on its buffer, read 0.73 ns after the mean at ss,
# while others of the bus on a leaf 0.16 ns after it lay close by. On the
# global routes, each free register on a port path whose leaf lies more
# than CTS_PORT_LATE after the mean of the top's registers moves to the
# nearest free leaf within CTS_LEAF_REACH whose arrival lies within half
# that of the mean.
set port_lines {}
if {[info exists ::env(CTS_PORT_LATE)] && $::env(CTS_PORT_LATE) ne ""} {
    set port_late $::env(CTS_PORT_LATE)
    # The timer's names, whose brackets the database escapes
    proc timer_name {pin} { return [get_full_name [get_pins $pin]] }
    set free_pins [dict create]
    foreach pin $clk_pins { dict set free_pins [timer_name $pin] 1 }
    set port_regs [dict create]
    set ends {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 \
                      -endpoint_path_count 1] {
        lappend ends [get_full_name [get_property $path startpoint]]
    }
    foreach end $ends {
        set pin "[file dirname $end]/CLK"
        if {[dict exists $free_pins $pin]} { dict set port_regs $pin 1 }
    }
    set groups {}
    set top_pins $clk_pins
    foreach entry $gates { lappend top_pins {*}[lindex $entry 1] }
    lappend groups [list top {*}$top_pins]
    set port_leaves [dict create]
    foreach entry [register_nets] {
        lassign $entry net driver buffers registers
        if {$buffers || [block_net $net] || [[clock_root $net] getName] ne [$port_net getName]} continue
        set pins {}
        foreach sink $registers {
            set pin "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
            if {[dict exists $free_pins [timer_name $pin]]} { lappend pins $pin }
        }
        if {![llength $pins] || [llength $pins] != [llength $registers]} continue
        dict set port_leaves [$net getName] [list $net [$driver getInst]]
        lappend groups [list [$net getName] {*}$pins]
    }
    set found [gr_arrivals ports $groups]
    set mean [lindex [dict get $found top] 1]
    set reach [expr {$::env(CTS_LEAF_REACH) * $dbu}]
    set moved 0
    dict for {name entry} $port_leaves {
        lassign $entry net driver
        set late [expr {[lindex [dict get $found $name] 1] - $mean}]
        if {$late <= $port_late} continue
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set pin [timer_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
            if {![dict exists $port_regs $pin]} continue
            lassign [[$sink getInst] getLocation] x y
            set best_leaf {}
            dict for {other other_entry} $port_leaves {
                if {$other eq $name} continue
                if {abs([lindex [dict get $found $other] 1] - $mean) > $port_late / 2.0} continue
                lassign [[lindex $other_entry 1] getLocation] lx ly
                set d [expr {abs($lx - $x) + abs($ly - $y)}]
                if {$d <= $reach && ($best_leaf eq "" || $d < [lindex $best_leaf 1])} {
                    set best_leaf [list [lindex $other_entry 0] $d]
                }
            }
            if {$best_leaf eq ""} {
                lappend port_lines [format "%-40s %+.3f ns on %s, no leaf within reach" $pin $late $name]
                continue
            }
            $sink disconnect
            $sink connect [lindex $best_leaf 0]
            incr moved
            lappend port_lines [format "%-40s %+.3f ns on %s, to %s %.0f um away" $pin $late $name \
                [[lindex $best_leaf 0] getName] [expr {[lindex $best_leaf 1] / double($dbu)}]]
        }
    }
    puts "clock plan: $moved port registers moved off leaves more than $port_late ns after the mean\n[join $port_lines \n]"
}

puts "clock plan: trunk of $stages stages to the hub at ([format %.1f $hub_x], [format %.1f $hub_y]),\
    delay line of [llength $line] $::env(CTS_DELAY_CELL)"
puts [join [lindex $best 1] \n]
set channel [open $reports/cts_plan.txt w]
puts $channel "Trunk of $stages stages, hub at ([format %.1f $hub_x], [format %.1f $hub_y]) um,\
    delay line of [llength $line] $::env(CTS_DELAY_CELL), placement estimate"
puts $channel [join [lindex $best 1] \n]
puts $channel "\nLevels of the tree split, $split_cells buffers and $split_repeaters repeaters"
puts $channel [join $split_lines \n]
puts $channel "\nRegisters more than $::env(CTS_LEAF_REACH) um from their leaf's buffer"
puts $channel [join $far_lines \n]
puts $channel "\nRegisters behind a block from their leaf's buffer"
puts $channel [join $behind_lines \n]
puts $channel "\nMacro clock pins ahead of their leaf"
puts $channel [join $ahead_lines \n]
puts $channel "\nRegisters that take the clock late (useful skew)"
puts $channel [join $skew_lines \n]
puts $channel "\nClock gates of clk brought towards the free tree's median"
puts $channel [join $gate_lines \n]
puts $channel "\nClock gates of clk on the global routes, mean arrival of their registers"
puts $channel [join $gr_lines \n]
close $channel
