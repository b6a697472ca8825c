# ----------------------------------------------------------------------------
# eco_route.tcl  Spare rewiring and incremental routing of a change
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
load_design $::env(ECO_START).odb

set eco_dir $::env(ECO_DIR)
set tag     $::env(ECO_TAG)
set reports $eco_dir/reports
file mkdir $reports
file delete -force $reports/eco_stopped.txt
set block [ord::get_db_block]

# The released layers stand. A lower top layer for the rerouted nets
# stopped detailed routing on the released guides (DRT-0155 on met5).
set top_layer $::env(TOP_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_START)_$corner.spef
}
report_summary $reports/start_summary.txt
set before [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Slack of the released pins that the edits move, before them
set changed [dict create]
set channel [open $eco_dir/edits.txt]
while {[gets $channel line] >= 0} {
    set fields [lmap field $line {string trim $field}]
    if {[lindex $fields 0] eq "connect" && ![string match $::env(SPARE_PREFIX)* [lindex $fields 1]]} {
        set pin [lindex $fields 1]/[lindex $fields 2]
        dict set changed $pin [list [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
    }
}
close $channel

set wires_before [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set wires_before [$net getName] [list [$wire count] [$wire length]]
    }
}

# Cells, masters and places of the released top, which no step may change
set released_nets [dict create]
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
set released [dict create]
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# A pin onto another net, with the dont_touch marks of the cell and both
# nets kept
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    if {$net ne "NULL"} {
        set net_held [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_held
    }
    $inst setDoNotTouch $held
    return $old
}

proc centre_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Spares of the given masters whose output is still open
proc free_spares {masters} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $::env(SPARE_PREFIX)* [$inst getName]]} continue
        if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} continue
        set open 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set open 0
            }
        }
        if {$open} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The spares and their tie nets are dont_touch: each is freed for its own
# edit and set again after it. Fill is taken out here and set again at the
# end, so that repeaters and diodes find free sites. A metal-only change
# keeps every cell and the fill as released.
set metal_only $::env(ECO_METAL_ONLY)
if {$metal_only && ($::env(ECO_REPEATERS) || $::env(ECO_DIODES))} {
    error "eco: a metal-only change adds no repeater or diode, set ECO_REPEATERS and ECO_DIODES to 0"
}
if {!$metal_only} {
    remove_fillers
}
global_route -start_incremental

set touched [dict create]
set edited_pins [dict create]
set endpoints {}
set created 0
set moved   0
set channel [open $eco_dir/edits.txt]
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [lmap field $line {string trim $field}]
    switch [lindex $fields 0] {
        net {
            if {[$block findNet [lindex $fields 1]] ne "NULL"} {
                error "eco: net [lindex $fields 1] exists already"
            }
            odb::dbNet_create $block [lindex $fields 1]
            incr created
        }
        connect {
            lassign $fields kind name pin net_name
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name"
            }
            set iterm [$inst findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "eco: no pin $name/$pin or net $net_name"
            }
            set old [$iterm getNet]
            if {$old eq $net} continue
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            if {$old ne "NULL"} {
                set old_held [$old isDoNotTouch]
                $old setDoNotTouch 0
                $iterm disconnect
                $old setDoNotTouch $old_held
                dict set touched [$old getName] 1
            }
            set net_held [$net isDoNotTouch]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch $net_held
            $inst setDoNotTouch $held
            dict set touched $net_name 1
            dict set edited_pins $name/$pin 1
            if {[$iterm isInputSignal] &&
                (![string match $::env(SPARE_PREFIX)* $name] || [[$inst getMaster] isSequential])} {
                lappend endpoints "$name/$pin"
            }
            incr moved
        }
        default {
            error "eco: unread edit line: $line"
        }
    }
}
close $channel
puts "eco: $created nets created, $moved pins moved, [dict size $touched] nets touched"

# ----------------------------------------------------------------------------
# Repeaters on the change's nets
# ----------------------------------------------------------------------------
# The spares are _1 cells: at ss one reaches the 0.5 ns slew limit at 16 to
# 37 fF, which is 60 to 180 um of routed wire, and the spare groups stand
# 200 um apart. Each touched net that misses its slew or load limit on the
# placement estimate takes one buffer beside its driver: a new net for all
# its loads, a released net for its spare loads alone, so that the released
# loads keep their wires. A buffer that still misses takes the next size.
# repair_design put 203 buffers on 66 nets and resized released cells.
# The spares are freed while the buffers go in, because a dont_touch load
# stops them (ODB-1211).
proc missed_nets {touched {estimate -placement}} {
    estimate_parasitics $estimate
    set missed {}
    foreach line [split [drv_violators] \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            error "eco: unread line in the slew and load report: $line"
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]] && [lsearch -exact $missed $net] < 0} {
            lappend missed $net
        }
    }
    return $missed
}

if {$::env(ECO_REPEATERS)} {
    set spares {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend spares $inst
        }
    }

    # The placement estimate read 0.1 to 0.2 ns low against extraction
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]

    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach net [missed_nets $touched] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: [$net getName] misses its limits and has no driver"
        }
        set box [[$driver getInst] getBBox]
        set where [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set loads {}
        if {[dict exists $released_nets [$net getName]]} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match $::env(SPARE_PREFIX)* [[$iterm getInst] getName]]} {
                    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                }
            }
        }
        incr count
        set name ${tag}_repeater_$count
        set options [list -net [$net getName] -buffer_cell [lindex [get_lib_cells */[lindex $::env(ECO_BUFFERS) 0]] 0] \
                         -location $where -buffer_name $name -net_name ${name}_net]
        if {[llength $loads]} {
            lappend options -load_pins $loads
        }
        insert_buffer {*}$options
    }
    foreach inst [$block getInsts] {
        if {[string match ${tag}_repeater_* [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set touched [[$iterm getNet] getName] 1
                }
            }
        }
    }
    foreach size [lrange $::env(ECO_BUFFERS) 1 end] {
        foreach net [missed_nets $touched] {
            set inst [[$net getFirstOutput] getInst]
            if {[string match ${tag}_repeater_* [$inst getName]]} {
                replace_cell [$inst getName] $size
            }
        }
    }
    foreach net [missed_nets $touched] {
        puts "eco: [$net getName] still misses its slew or load limit on the estimate"
    }
    puts [drv_violators]
    foreach inst $spares {
        $inst setDoNotTouch 1
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    global_connect
} elseif {!$metal_only} {
    foreach net [missed_nets $touched] {
        puts "eco: [$net getName] misses its slew or load limit on the estimate, and no repeater is added"
    }
}

# Each touched net loses its wires and is routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

if {$metal_only} {
    # ------------------------------------------------------------------------
    # Spare drivers as repeaters
    # ------------------------------------------------------------------------
    # A net that misses its limit on the estimate is split at a free spare
    # driver. A new net keeps its driver on a short leg to the spare nearest
    # to it. On a released net the spare takes the new loads, either beside
    # the released pin nearest to a free spare (near split) or beside the
    # new loads, where it also takes every released load nearer to it than
    # to the driver (far split). The split that leaves the released driver
    # the shorter net is taken: a far split served a net that ran past the
    # new loads to its own far end, a near split one whose new loads lay
    # beyond the groups round its route. A net that still misses after
    # ECO_SPARE_ROUNDS splits stops the stage after extraction, with its
    # length and slew. The nets are judged on their global routes, since
    # the placement estimate put a tapped released net (net13973) under
    # 0.4 ns, and extraction at 0.53 ns.
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
    set repeaters {}

    proc spread {points} {
        set xs [lmap point $points {lindex $point 0}]
        set ys [lmap point $points {lindex $point 1}]
        return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }

    proc nearest_spare {free taken point} {
        set best ""
        set best_gap 0.0
        foreach inst $free {
            if {[lsearch -exact $taken $inst] >= 0} continue
            set gap [manhattan [centre_of $inst] $point]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        return [list $best $best_gap]
    }

    for {set round 1} {$round <= $::env(ECO_SPARE_ROUNDS)} {incr round} {
        # New nets first, so that each takes a driver of its own group
        set missed [missed_nets $touched -global_routing]
        if {![llength $missed]} break
        set missed [concat [lmap net $missed {expr {[dict exists $released_nets [$net getName]] ? [continue] : $net}}] \
                           [lmap net $missed {expr {[dict exists $released_nets [$net getName]] ? $net : [continue]}}]]
        global_route -start_incremental
        set free [free_spares $::env(ECO_SPARE_DRIVERS)]
        foreach net $missed {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                error "eco: [$net getName] misses its limits and has no driver"
            }
            set source [centre_of [$driver getInst]]
            set released_net [dict exists $released_nets [$net getName]]
            set loads {}
            set kept {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set name [[$iterm getInst] getName]
                if {!$released_net || [dict exists $edited_pins $name/[[$iterm getMTerm] getName]]} {
                    lappend loads $iterm
                } else {
                    lappend kept $iterm
                }
            }
            if {![llength $loads]} {
                puts "eco: [$net getName] misses its limit on released loads alone, and keeps them"
                continue
            }
            if {[llength $loads] == 1 && [lsearch -exact $repeaters [[lindex $loads 0] getInst]] >= 0} {
                puts "eco: [$net getName] misses its limit on the leg to its repeater, and keeps it"
                continue
            }
            if {!$released_net} {
                lassign [nearest_spare $free $repeaters $source] best gap
                set how "driver"
            } else {
                set x 0.0
                set y 0.0
                foreach iterm $loads {
                    lassign [centre_of [$iterm getInst]] load_x load_y
                    set x [expr {$x + $load_x}]
                    set y [expr {$y + $load_y}]
                }
                set target [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
                set kept_points [lmap iterm $kept {centre_of [$iterm getInst]}]

                set near ""
                foreach point [concat [list $source] $kept_points] {
                    lassign [nearest_spare $free $repeaters $point] inst gap
                    if {$inst ne "" && ($near eq "" || $gap < $near_gap)} {
                        set near $inst
                        set near_gap $gap
                    }
                }
                set near_length [spread [concat [list $source [centre_of $near]] $kept_points]]

                lassign [nearest_spare $free $repeaters $target] far far_gap
                if {$near eq "" || $far eq ""} {
                    error "eco: no free spare driver for [$net getName]"
                }
                set far_point [centre_of $far]
                set far_kept {}
                set far_moved {}
                foreach iterm $kept {
                    set here [centre_of [$iterm getInst]]
                    if {[manhattan $here $far_point] < [manhattan $here $source]} {
                        lappend far_moved $iterm
                    } else {
                        lappend far_kept [centre_of [$iterm getInst]]
                    }
                }
                set far_length [spread [concat [list $source $far_point] $far_kept]]

                if {$far ne "" && $far_length < $near_length} {
                    set best $far
                    set gap $far_gap
                    set loads [concat $loads $far_moved]
                    set how [format "new loads, far split, driver net %.1f um against %.1f" $far_length $near_length]
                } else {
                    set best $near
                    set gap $near_gap
                    set how [format "released pin, near split, driver net %.1f um against %.1f" $near_length $far_length]
                }
            }
            if {$best eq ""} {
                error "eco: no free spare driver for [$net getName]"
            }
            set master [$best getMaster]
            set input ""
            set output ""
            foreach iterm [$best getITerms] {
                if {[$iterm isInputSignal]} { set input $iterm }
                if {[$iterm isOutputSignal]} { set output $iterm }
            }
            set count [expr {[llength $repeaters] + 1}]
            set name ${tag}_repeat_$count
            odb::dbNet_create $block $name
            set split [$block findNet $name]
            dict set touched $name 1
            foreach iterm $loads {
                move_pin $iterm $split
                set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                if {![dict exists $edited_pins $pin]} {
                    dict set edited_pins $pin 1
                    lappend endpoints $pin
                }
            }
            set tie [move_pin $input $net]
            if {$tie ne "NULL"} {
                dict set touched [$tie getName] 1
            }
            move_pin $output $split
            lappend repeaters $best
            puts [format "eco: %s split at %s (%s, %.1f um from its %s), %d loads onto %s" [$net getName] [$best getName] \
                [$master getName] $gap $how [llength $loads] $name]
            foreach changed [list [$net getName] $name] {
                set wire [[$block findNet $changed] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    }
    foreach net [missed_nets $touched -global_routing] {
        puts "eco: [$net getName] still misses its slew or load limit on the global routes"
    }
}

# ----------------------------------------------------------------------------
# Detailed routing and antennas
# ----------------------------------------------------------------------------
# What the routed wires break is repaired with jumpers and diodes, the
# released cells locked while the diodes are placed
set drc_report $reports/eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

source flow/scripts/antenna_report.tcl

# Spare diodes still on their group's tie net
proc free_diodes {} {
    set found {}
    foreach inst [free_spares [list $::env(SPARE_DIODE)]] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "DIODE" && [$iterm getNet] ne "NULL" &&
                [string match $::env(SPARE_PREFIX)*_lo [[$iterm getNet] getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set spare_diodes {}
set antenna_rounds {}
for {set round 1} {$round <= 3} {incr round} {
    set found [check_antennas]
    lappend antenna_rounds $found
    if {!$found} break
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$::env(ECO_DIODES)} {
        repair_antennas $::env(ANTENNA_DIODE) -ratio_margin 30
    } elseif {!$metal_only || $round == 1} {
        repair_antennas $::env(ANTENNA_DIODE) -jumper_only -ratio_margin 30
    } else {
        # The nearest free spare diode leaves its group's tie net for each
        # gate pin that the jumpers left over the rule
        check_antennas -report_file $reports/eco_antennas_round.txt
        global_route -start_incremental
        foreach pin [antenna_pins $reports/eco_antennas_round.txt $found] {
            set iterm [$block findITerm $pin]
            set net [$iterm getNet]
            set here [centre_of [$iterm getInst]]
            set best ""
            foreach diode [free_diodes] {
                set gap [manhattan [centre_of $diode] $here]
                if {$best eq "" || $gap < $best_gap} {
                    set best $diode
                    set best_gap $gap
                }
            }
            if {$best eq ""} {
                error "eco: no free spare diode for $pin"
            }
            set tie [move_pin [$best findITerm DIODE] $net]
            foreach name [list [$net getName] [$tie getName]] {
                dict set touched $name 1
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
            lappend spare_diodes [$best getName]
            puts [format "eco: %s takes %s, %.1f um away, on %s" $pin [$best getName] $best_gap [$net getName]]
        }
        global_route -end_incremental
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
}
puts "eco: antenna nets after each detailed route: $antenna_rounds"

if {!$metal_only} {
    filler_placement $::env(FILL_CELLS)
}
global_connect

# No released cell is moved, removed or resized; each new cell is listed
set faults {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::env(FILL_CELLS) $master] >= 0} continue
    if {![dict exists $released $name]} {
        lappend added [list $name $master {*}[$inst getLocation]]
        continue
    }
    set now [list $master {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $released $name] ne $now} {
        lappend faults "$name changed from [dict get $released $name] to $now"
    }
    dict unset released $name
}
foreach name [dict keys $released] {
    set master [lindex [dict get $released $name] 0]
    if {[lsearch -exact $::env(FILL_CELLS) $master] < 0} {
        lappend faults "$name was removed"
    }
}
set channel [open $reports/eco_added.txt w]
puts $channel "added [llength $added]"
foreach cell [lsort -index 0 $added] {
    puts $channel [format "  %-28s %-28s %10.2f %10.2f" [lindex $cell 0] [lindex $cell 1] \
        [expr {[lindex $cell 2] / 1000.0}] [expr {[lindex $cell 3] / 1000.0}]]
}
close $channel
if {[llength $faults]} {
    error "eco: released cells changed: [join [lrange $faults 0 9] {; }]"
}

set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
check_placement -verbose
check_supplies

# Nets whose wires differ from the start
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    set wire [$net getWire]
    set now none
    if {$wire ne "NULL"} {
        set now [list [$wire count] [$wire length]]
    }
    set was none
    if {[dict exists $wires_before $name]} {
        set was [dict get $wires_before $name]
    }
    if {$now ne $was || [dict exists $touched $name]} {
        lappend rerouted $name
    }
}
set channel [open $reports/eco_nets.txt w]
puts $channel "touched [dict size $touched]"
puts $channel "rerouted [llength $rerouted]"
foreach name [lsort $rerouted] {
    puts $channel "  $name[expr {[dict exists $touched $name] ? " (touched)" : ""}]"
}
close $channel
puts "eco: [dict size $touched] nets touched, [llength $rerouted] with changed wires, $markers routing markers, $antennas antenna nets"

if {![design_is_routed]} {
    lappend faults "nets are left unrouted"
}
if {$markers} {
    lappend faults "$markers routing rule markers, see $drc_report"
}
if {[llength $faults]} {
    write_db $eco_dir/7_final.failed.odb
    error "eco: [join $faults {, }]"
}

# Spares that the change takes: its gates and registers, its repeaters and
# its diodes
set taken {}
foreach pin [dict keys $edited_pins] {
    set name [lindex [split $pin /] 0]
    if {[string match $::env(SPARE_PREFIX)* $name] && $name ni $taken} {
        lappend taken $name
    }
}
if {$metal_only} {
    foreach inst $repeaters {
        lappend taken [$inst getName]
    }
}
set taken [lsort -unique [concat $taken $spare_diodes]]
set channel [open $reports/eco_spares.txt w]
puts $channel [join $taken \n]
close $channel

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------
# As in the final stage: written ahead of extraction, without fill and taps
write_db $eco_dir/7_final.odb
write_def $eco_dir/7_final.def
write_verilog -remove_cells [concat $::env(FILL_CELLS) sky130_fd_sc_hd__tapvpwrvgnd_1] $eco_dir/7_final.v

# ----------------------------------------------------------------------------
# Parasitics and timing
# ----------------------------------------------------------------------------
set rules [dict create \
    ss_100C_1v60  $::env(RCX_SLOW) \
    ff_n40C_1v95  $::env(RCX_FAST) \
    tt_025C_1v80  $::env(RCX_TYP)]
dict for {corner file} $rules {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $file
    write_spef $eco_dir/7_final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $eco_dir/7_final_$corner.spef
}

unset_case_analysis [all_inputs]
read_constraints [concat $::env(SDC_FUNC) $::env(ECO_SDC)]
report_summary $reports/final_summary.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 \
    > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/final_hold.txt
set channel [open $reports/final_drv.txt w]
puts $channel [drv_violators -max_fanout]
close $channel
set misses [regexp -all -line {\(VIOLATED\)$} [drv_violators]]

# Paths through each changed pin and new register
set channel [open $reports/final_eco_paths.txt w]
close $channel
foreach pin [lsort -unique $endpoints] {
    report_checks -path_delay max -to [get_pins $pin] -digits 3 -fields {slew cap} >> $reports/final_eco_paths.txt
    report_checks -path_delay min -to [get_pins $pin] -digits 3 >> $reports/final_eco_paths.txt
}
set after [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Each changed pin and new register input, before and after
set channel [open $reports/eco_slack.txt w]
puts $channel [format "%-36s %12s %12s %12s %12s" pin "setup before" "setup after" "hold before" "hold after"]
foreach pin [lsort -unique $endpoints] {
    set was [list - -]
    if {[dict exists $changed $pin]} {
        set was [lmap value [dict get $changed $pin] {format %+.3f $value}]
    }
    puts $channel [format "%-36s %12s %12s %12s %12s" $pin [lindex $was 0] \
        [format %+.3f [get_property [get_pins $pin] slack_max]] [lindex $was 1] \
        [format %+.3f [get_property [get_pins $pin] slack_min]]]
}
close $channel

set channel [open $reports/eco_summary.txt w]
puts $channel [format "%-22s %10s %10s" state setup hold]
puts $channel [format "%-22s %+7.3f ns %+7.3f ns" "released top" {*}$before]
puts $channel [format "%-22s %+7.3f ns %+7.3f ns" "after the change" {*}$after]
puts $channel "\nnets touched [dict size $touched], nets with changed wires [llength $rerouted]"
puts $channel "routing markers $markers, antenna nets $antennas (after each detailed route: $antenna_rounds)"
puts $channel "slew and load misses $misses (see final_drv.txt)"
puts $channel "cells added [llength $added] (repeaters and diodes, see eco_added.txt)"
close $channel

# Slew, load and antenna misses on the finished layout. Without repeaters
# or diodes these are the misses that only new cells could mend.
set late {}
if {$misses} {
    set stopped [dict create]
    foreach line [split [drv_violators] \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\(VIOLATED\)$} $line -> name limit value]} continue
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        if {$net eq "NULL" || [dict exists $stopped [$net getName]]} continue
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : [$wire length]}]
        dict set stopped [$net getName] [format "%-36s %-28s %8.1f um %6s ns (limit %s)" [$net getName] \
            [[[$net getFirstOutput] getInst] getName] $length $value $limit]
    }
    set channel [open $reports/eco_stopped.txt w]
    puts $channel [format "%-36s %-28s %11s %9s" net driver length slew]
    puts $channel [join [dict values $stopped] \n]
    close $channel
    puts [join [dict values $stopped] \n]
    lappend late "$misses pins on [dict size $stopped] nets miss their slew or load limit on the extracted layout, see $reports/eco_stopped.txt"
}
if {$antennas} {
    lappend late "$antennas nets still break the antenna rules, see $reports/eco_antennas.txt"
}
if {[llength $late]} {
    file rename -force $eco_dir/7_final.odb $eco_dir/7_final.failed.odb
    error "eco: [join $late {, }] (repeaters $::env(ECO_REPEATERS), diodes $::env(ECO_DIODES))"
}
