# ----------------------------------------------------------------------------
# cts.tcl  Clock tree and timing repair of one level
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
load_design $build/4_place.odb

read_constraints $::env(SDC_FUNC)

set_routing_layers -signal met1-$::env(TOP_LAYER) -clock met3-$::env(TOP_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair sees both modes at once with the mode ports left free. Case
# analysis would hide the scan enable's own slew and the hold of every
# shift path.
set mode_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $mode_ports

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports skips inputs under case analysis, which the functional
# constraints put on the scan inputs, so every input is freed while the
# ports are buffered and their nets repaired, and the constraints are then
# read again.
unset_case_analysis [all_inputs]
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Placement's timing repair can string weak rebuffer cells in series on a
# side path (eight clkbuf_1 on one path of the top, 1.4 ns at ss). A level
# with CTS_REBUFFER_CHAINS takes out every rebuffer cell of such a chain;
# the repair after the tree buffers those paths again.
if {[info exists ::env(CTS_REBUFFER_CHAINS)] && $::env(CTS_REBUFFER_CHAINS) ne ""} {
    set chain_cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set linked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst && [string match rebuffer* [$peer getName]]} { set linked 1 }
            }
        }
        if {$linked} {
            lappend chain_cells [$inst getName]
        }
    }
    puts "cts: [llength $chain_cells] rebuffer cells in chains taken out"
    if {[llength $chain_cells]} {
        remove_buffers {*}$chain_cells
    }
}

# A level with CTS_MACRO_ROUTES sets buffers on the routes that its nets
# must take round the macros, which the wire estimate does not see
if {[info exists ::env(CTS_MACRO_ROUTES)] && $::env(CTS_MACRO_ROUTES) ne ""} {
    source $::env(CTS_MACRO_ROUTES)
}

# Slew and capacitance are repaired here, ahead of the tree, with the
# margin and the longest unbuffered wire that the level asks for
set drv_args {}
if {[info exists ::env(CTS_PRE_DRV_MARGIN)] && $::env(CTS_PRE_DRV_MARGIN) ne ""} {
    lappend drv_args -slew_margin $::env(CTS_PRE_DRV_MARGIN) -cap_margin $::env(CTS_PRE_DRV_MARGIN)
}
if {[info exists ::env(CTS_MAX_WIRE)] && $::env(CTS_MAX_WIRE) ne ""} {
    lappend drv_args -max_wire_length $::env(CTS_MAX_WIRE)
}
# Masters that REPAIR_DONT_USE keeps out of this repair, but not out of
# hold repair
set repair_cells {}
if {[info exists ::env(REPAIR_DONT_USE)] && $::env(REPAIR_DONT_USE) ne ""} {
    foreach master $::env(REPAIR_DONT_USE) {
        lappend repair_cells {*}[get_lib_cells */$master]
    }
    set_dont_use $repair_cells
}
estimate_parasitics -placement
repair_design {*}$drv_args
if {[llength $repair_cells]} {
    unset_dont_use $repair_cells
}
detailed_placement

read_constraints $::env(SDC_FUNC)
unset_case_analysis $mode_ports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Clock pins named in CTS_DETACH_PINS leave the clock net while the tree is
# built and join the register tree afterwards. The tree builder puts
# macros on a tree of their own, which clocks an SRAM well ahead of the
# registers that drive and take its data.
# Those in CTS_TRUNK_PINS stay off the tree and are clocked by the level's
# own clock plan (CTS_PLAN).
set block [ord::get_db_block]

proc detach {patterns} {
    set detached {}
    foreach pattern $patterns {
        set found 0
        foreach inst [$::block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[string match $pattern "[$inst getName]/[[$iterm getMTerm] getName]"]} {
                    lappend detached [list $iterm [[$iterm getNet] getName]]
                    $iterm disconnect
                    incr found
                }
            }
        }
        if {!$found} {
            error "cts: no clock pin matches $pattern"
        }
    }
    return $detached
}

set detached   {}
set trunk_pins {}
if {[info exists ::env(CTS_DETACH_PINS)]} {
    set detached [detach $::env(CTS_DETACH_PINS)]
}
if {[info exists ::env(CTS_TRUNK_PINS)]} {
    set trunk_pins [detach $::env(CTS_TRUNK_PINS)]
}

# The tree builder moves each clock gate to the middle of its registers,
# which left enable wires of up to 730 um behind it with no repair after the
# tree. Gates of the masters in CTS_FIXED_GATES whose registers lie within
# CTS_GATE_REACH of them stay where placement put them while the tree is
# built, and CTS_GATE_MASTER drives their gated clock. The others move, and
# a level with CTS_MACRO_ROUTES sets the buffers that their enables need
# to go round the SRAMs.
set fixed_gates {}
set moved_gates {}
if {[info exists ::env(CTS_FIXED_GATES)]} {
    set gate_master {}
    if {[info exists ::env(CTS_GATE_MASTER)] && $::env(CTS_GATE_MASTER) ne ""} {
        set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
    }
    set reach [expr {$::env(CTS_GATE_REACH) * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        set match 0
        foreach pattern $::env(CTS_FIXED_GATES) {
            if {[string match $pattern [[$inst getMaster] getName]]} { set match 1 }
        }
        if {!$match} continue
        lassign [$inst getLocation] gx gy
        set sx 0.0
        set sy 0.0
        set sinks 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach sink [[$iterm getNet] getITerms] {
                if {![$sink isInputSignal]} continue
                lassign [[$sink getInst] getLocation] x y
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr sinks
            }
        }
        if {$sinks && abs($sx / $sinks - $gx) + abs($sy / $sinks - $gy) > $reach} {
            lappend moved_gates [list $inst $gx $gy]
            continue
        }
        if {$gate_master ne ""} {
            $inst swapMaster $gate_master
        }
        $inst setPlacementStatus FIRM
        lappend fixed_gates $inst
    }
    puts "cts: [llength $fixed_gates] clock gates held in place, [llength $moved_gates] left to the tree builder"
}

# The clock nets get no non-default rule: on one that had, incremental
# global routing after repair stopped with a heap underflow (GRT-0183).
set cts_args {}
if {[info exists ::env(CTS_SINK_BUFFER)] && $::env(CTS_SINK_BUFFER) ne ""} {
    lappend cts_args -sink_clustering_buffer $::env(CTS_SINK_BUFFER)
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$cts_args

# A leaf buffer of the free tree: it drives registers and reaches a clock
# port through buffers alone. Gives the leaf net and the port's net.
proc free_leaf {inst} {
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output eq "" || $output eq "NULL"} { return {} }
    set registers 0
    foreach sink [$output getITerms] {
        if {[[$sink getInst] isBlock]} continue
        if {[[[$sink getInst] getMaster] isSequential]} { incr registers }
    }
    if {!$registers} { return {} }
    set driver $inst
    for {set depth 0} {$depth < 64} {incr depth} {
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input [$iterm getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return {} }
        if {[llength [$input getBTerms]]} { return [list $output [$input getName]] }
        set source [$input getFirstOutput]
        if {$source eq "NULL"} { return {} }
        set driver [$source getInst]
        if {![string match *clkbuf* [[$driver getMaster] getName]]} { return {} }
    }
    return {}
}

# Only the tree's own leaves, not the delay chains that it adds to
# balance the partitions' insertion delay
set leaves {}
foreach inst [$block getInsts] {
    if {![string match *clkbuf* [[$inst getMaster] getName]]} continue
    set leaf [free_leaf $inst]
    if {$leaf ne "" && [string match clknet_* [[lindex $leaf 0] getName]]} {
        lappend leaves [list $inst {*}$leaf]
    }
}
foreach entry $detached {
    lassign $entry iterm root
    set pin  [$iterm getBBox]
    set px   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set best {}
    set dist {}
    foreach leaf $leaves {
        if {[lindex $leaf 2] ne $root} continue
        lassign [[lindex $leaf 0] getLocation] x y
        set d [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $d < $dist} {
            set best [lindex $leaf 1]
            set dist $d
        }
    }
    if {$best eq ""} {
        error "cts: no leaf of the free clock tree for [[$iterm getInst] getName]"
    }

    # A buffer of its own beside the leaf's driver keeps the macro's pin and
    # its wire off the registers' leaf net. A clock gate of a macro stands
    # there itself, with CTS_GATE_MASTER's drive, and the buffer follows it:
    # left where placement put it, an SRAM port's gate drove 1.27 ns of
    # slew into the pin and clocked the SRAM 1.9 ns after the registers
    # that take its data at ss (run 102).
    set name   "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DETACH_BUFFER)] clkbuf_$name]
    set net    [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    lassign [[[$best getFirstOutput] getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set gate [$iterm getInst]
    if {[string match *dlclkp* [[$gate getMaster] getName]]} {
        if {[info exists ::env(CTS_GATE_MASTER)] && $::env(CTS_GATE_MASTER) ne ""} {
            $gate swapMaster [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
        }
        $gate setPlacementStatus PLACED
        $gate setLocation $x $y
        $iterm connect $best
        set gated [[$gate findITerm GCLK] getNet]
        foreach load [$gated getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $net
            }
        }
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]}  { $pin connect $gated }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
    } else {
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]}  { $pin connect $best }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        $iterm connect $net
    }
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$best getName],\
        [format %.1f [expr {$dist / 1000.0}]] um from its buffer"
}
if {[llength $detached]} {
    repair_clock_nets
}

# A level with CTS_BRANCH_SINKS moves each register that the tree builder
# hung on a branch net, beside the clock buffers that the net drives, to
# the nearest leaf net of the same root (the same clock gate or the free
# tree) within CTS_BRANCH_REACH of it. A leaf's clock pins lie close to its
# buffer.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $net
}
if {[info exists ::env(CTS_BRANCH_SINKS)] && $::env(CTS_BRANCH_SINKS) ne ""} {
    set reach [expr {$::env(CTS_BRANCH_REACH) * [$block getDbUnitsPerMicron]}]
    set leaves {}
    set branches {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
        set buffers 0
        set registers {}
        foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set master [[$sink getInst] getMaster]
            if {[string match *clkbuf* [$master getName]]} {
                incr buffers
            } elseif {[$master isSequential] && ![string match *clkp* [$master getName]]} {
                lappend registers $sink
            }
        }
        if {$buffers} {
            foreach sink $registers { lappend branches [list $sink [clock_root $net]] }
        } elseif {[llength $registers]} {
            lappend leaves [list $net [clock_root $net] {*}[[$driver getInst] getLocation]]
        }
    }
    set moved 0
    foreach entry $branches {
        lassign $entry sink root
        lassign [[$sink getInst] getLocation] x y
        set best {}
        foreach leaf $leaves {
            lassign $leaf net leaf_root lx ly
            if {$leaf_root ne $root} continue
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$d <= $reach && ($best eq "" || $d < [lindex $best 1])} { set best [list $net $d] }
        }
        if {$best eq ""} continue
        $sink disconnect
        $sink connect [lindex $best 0]
        incr moved
        puts "cts: [[$sink getInst] getName] moved from a branch net to [[lindex $best 0] getName],\
            [format %.0f [expr {[lindex $best 1] / 1000.0}]] um from its buffer"
    }
    puts "cts: $moved of [llength $branches] registers on branch nets moved to a leaf of their root"
}

# Where gating leaves few free registers, the tree builder hangs sparse
# ones straight on its deepest level's buffers, up to 215 um away: in run
# 103, 44 register clock pins on three such nets saw 169 ps at tt against
# 150. A level with CTS_SPLIT_SLEW gives the farther half of the registers
# of each clock net slower than that at the worst corner a CTS_SINK_BUFFER
# of their own at their centre, beside the net's driver on the same input.
if {[info exists ::env(CTS_SPLIT_SLEW)] && $::env(CTS_SPLIT_SLEW) ne ""} {
    set_propagated_clock [all_clocks]
    set split_master [[ord::get_db] findMaster $::env(CTS_SINK_BUFFER)]
    set splits 0
    for {set pass 1} {$pass <= 2} {incr pass} {
        estimate_parasitics -placement
        set slow {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} continue
            set worst 0.0
            set registers {}
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {![$master isSequential] || [string match *clkp* [$master getName]]} continue
                lappend registers $sink
                set slew [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst > $::env(CTS_SPLIT_SLEW) && [llength $registers] >= 2} {
                lappend slow [list $net $driver $registers]
            }
        }
        foreach entry $slow {
            lassign $entry net driver registers
            lassign [[$driver getInst] getLocation] dx dy
            set ranked {}
            foreach sink $registers {
                lassign [[$sink getInst] getLocation] x y
                lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $sink $x $y]
            }
            set far [lrange [lsort -integer -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
            set sx 0
            set sy 0
            foreach item $far {
                set sx [expr {$sx + [lindex $item 2]}]
                set sy [expr {$sy + [lindex $item 3]}]
            }
            set name   "split_[incr splits]_[$net getName]"
            set buffer [odb::dbInst_create $block $split_master clkbuf_$name]
            set output [odb::dbNet_create $block clknet_$name]
            $output setSigType CLOCK
            $buffer setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
            $buffer setPlacementStatus PLACED
            foreach pin [$buffer getITerms] {
                if {[$pin isInputSignal]}  { $pin connect [[[$driver getInst] findITerm A] getNet] }
                if {[$pin isOutputSignal]} { $pin connect $output }
            }
            foreach item $far {
                set sink [lindex $item 1]
                $sink disconnect
                $sink connect $output
            }
        }
        puts "cts: pass $pass, [llength $slow] clock nets over $::env(CTS_SPLIT_SLEW) ns split"
        if {![llength $slow]} break
    }
}

# The tree builder sizes its buffers for the Liberty's slew limit. A level
# with CTS_CLOCK_SLEW resizes each clock buffer that drives a pin slower
# than that to CTS_CLOCK_DRIVER, ahead of the clock plan's calibration.
if {[info exists ::env(CTS_CLOCK_SLEW)] && $::env(CTS_CLOCK_SLEW) ne ""} {
    set_propagated_clock [all_clocks]
    set driver_master [[ord::get_db] findMaster $::env(CTS_CLOCK_DRIVER)]
    for {set pass 1} {$pass <= 2} {incr pass} {
        estimate_parasitics -placement
        set resized 0
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set inst [$driver getInst]
            if {![string match *clkbuf* [[$inst getMaster] getName]] ||
                [$inst getMaster] eq $driver_master} continue
            set worst 0.0
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} continue
                set pin  [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                set slew [get_property $pin slew_max]
                if {$slew > $worst} { set worst $slew }
            }
            if {$worst > $::env(CTS_CLOCK_SLEW)} {
                $inst swapMaster $driver_master
                incr resized
            }
        }
        puts "cts: pass $pass, $resized clock buffers resized to $::env(CTS_CLOCK_DRIVER)"
        if {!$resized} break
    }
}

if {[info exists ::env(CTS_PLAN)] && $::env(CTS_PLAN) ne ""} {
    source $::env(CTS_PLAN)
}
foreach inst $fixed_gates {
    $inst setPlacementStatus PLACED
}
if {[llength $moved_gates] && [llength [info procs macro_route_pins]]} {
    set enables {}
    foreach entry $moved_gates {
        lassign $entry inst gx gy
        lassign [$inst getLocation] x y
        puts "cts: [$inst getName] moved [format %.0f [expr {(abs($x - $gx) + abs($y - $gy)) / 1000.0}]] um"
        lappend enables [$inst findITerm GATE]
    }
    puts "cts: [macro_route_pins $enables] clock gate enables routed round the SRAMs"
}
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
unset_case_analysis $mode_ports

estimate_parasitics -placement
report_summary $reports/cts_summary_before_repair.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# A level with CTS_DRV_MARGIN repairs slew and capacitance here, after the
# tree, with margin for the routed wires. Once the global router holds
# routes in a session, each repeater there set off a relevelization of the
# timing graph that made the repair of the top run for hours.
if {[info exists ::env(CTS_DRV_MARGIN)] && $::env(CTS_DRV_MARGIN) ne ""} {
    repair_design -slew_margin $::env(CTS_DRV_MARGIN) -cap_margin $::env(CTS_DRV_MARGIN)
    detailed_placement
    estimate_parasitics -placement
}
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
mirror_cells
check_placement -verbose
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Hold of the shift paths, while the mode ports are free
report_summary $reports/cts_summary_both_modes.txt

set_case_analysis 0 $mode_ports
report_summary $reports/cts_summary.txt
file delete $reports/cts_skew.txt $reports/cts_latency.txt
foreach corner $corners {
    report_clock_skew -scenes $corner -digits 3 >> $reports/cts_skew.txt
    report_clock_latency -scenes $corner -digits 3 >> $reports/cts_latency.txt
}
report_cts -out_file $reports/cts_tree.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
set channel [open $reports/cts_drv.txt w]
puts $channel [drv_violators -max_fanout]
close $channel

write_db $build/5_cts.odb
