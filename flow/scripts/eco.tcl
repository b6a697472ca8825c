# ----------------------------------------------------------------------------
# eco.tcl  Repair of the last misses on the routed layout
# ----------------------------------------------------------------------------
# The corners at which this stage extracts the layout and reads its misses:
# ECO_CORNERS where the level sets it, else the flow's slow and fast ones.
# The extraction sessions take them from the same setting.
if {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""} {
    set ::env(CORNERS) $::env(ECO_CORNERS)
}
source flow/scripts/common.tcl
source flow/scripts/antenna_report.tcl

# A level with ECO_PASSES of 2 runs this stage twice, each pass a session
# of its own: a second round in one session stopped on global routes left
# stale by the first (RSZ-0074). The second pass starts from the first's
# database.
set pass 1
if {[info exists ::env(ECO_PASS)] && $::env(ECO_PASS) ne ""} {
    set pass $::env(ECO_PASS)
}
set source [expr {$pass == 1 ? "6_route" : "6_eco"}]
set report [expr {$pass == 1 ? "eco.txt" : "eco_pass$pass.txt"}]
load_design $build/$source.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

set top_layer $::env(TOP_LAYER)
set_routing_layers -signal met1-$top_layer -clock met3-$top_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Masters that ECO_DONT_USE keeps out of this stage's repairs. At the top,
# the second pass of run 24 set a clkbuf_1 on a 520 um stretch behind
# seven repeaters: 3.48 ns of slew and 188 fF on its output, on a wire
# that no later pass saw routed; in run 26, a clkbuf_2 on 500 um gave
# 1.08 ns.
if {[info exists ::env(ECO_DONT_USE)] && $::env(ECO_DONT_USE) ne ""} {
    foreach master $::env(ECO_DONT_USE) {
        set_dont_use [get_lib_cells */$master]
    }
}

# ----------------------------------------------------------------------------
# Extracted parasitics and misses
# ----------------------------------------------------------------------------
# Each state is written, extracted and timed by a session of its own:
# extraction drops the router's patches from the database in memory, and
# the shift mode's output delays would stay in this session, which holds
# the functional constraints throughout. Setup and hold in the functional
# mode, hold in shift mode, and slew and capacitance, each against the
# same margins as sign-off.
proc misses {tag} {
    set work $::build/6_eco_${::pass}_$tag
    write_db $work.odb
    set ::env(EXTRACT_DB)   $work.odb
    set ::env(EXTRACT_SPEF) $work
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/scripts/extract.tcl \
        >& $::env(LOGS)/6_eco_extract_${::pass}_$tag.log
    foreach corner $::corners {
        read_spef -corner $corner ${work}_$corner.spef
    }
    set ::extracted_state $work
    set channel [open $work.misses]
    set found [read $channel]
    close $channel
    file delete $work.odb $work.misses
    puts [format "eco: %-8s setup %+.3f ns, hold %+.3f ns, shift hold %+.3f ns, %d slew or load misses" \
        $tag [dict get $found setup] [dict get $found hold] [dict get $found shift_hold] \
        [dict get $found electrical]]
    return $found
}

# ----------------------------------------------------------------------------
# Slew and load misses on the extracted layout
# ----------------------------------------------------------------------------
# repair_design times the nets on its own estimate once the incremental
# global routes stand, and that estimate misses nets that the router took
# round an SRAM: in runs 26 to 32 the same scan nets across the SRAM stack
# (buf_6 repeaters 600 um apart) kept 0.50 to 0.68 ns of slew at ss
# through every pass. So the misses are read here, on the extracted
# parasitics that the session holds: a buffer or inverter that drives a
# missed data net becomes the strongest of its kind; an SRAM output gets a
# buffer beside its pin, and any other driver one halfway to the missed
# pin. On run 32's final layout buf_12 brought the six scan nets to 0.33
# to 0.45 ns.
# The strongest driver of a kind that the level may use: for a buffer the
# kit's buf_16 is excluded, and clkbuf_16 drives harder than buf_12 (in
# run 36 a buf_12 left 0.52 ns at the end of a 745 um stretch round an
# SRAM).
proc eco_strongest {kind} {
    regexp {^(.*__)(clk)?(buf|inv)$} $kind -> lib clock base
    set banned $::env(DONT_USE)
    if {[info exists ::env(ECO_DONT_USE)]} {
        lappend banned {*}$::env(ECO_DONT_USE)
    }
    foreach name [list ${lib}${base}_16 ${lib}clk${base}_16 ${lib}${base}_12 ${lib}${base}_8] {
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set free 1
        foreach pattern $banned {
            if {[string match $pattern $name]} { set free 0 }
        }
        if {$free} { return $name }
    }
    return ""
}

# The larger sizes of a logic cell's family, the largest first, that the
# kit has and the flow may use
proc eco_larger {name} {
    if {![regexp {^(.*__[a-z0-9]+)_(\d+)$} $name -> family size]} { return "" }
    set banned $::env(DONT_USE)
    if {[info exists ::env(ECO_DONT_USE)]} {
        lappend banned {*}$::env(ECO_DONT_USE)
    }
    foreach larger {4 2} {
        if {$larger <= $size} continue
        set candidate ${family}_$larger
        if {[[ord::get_db] findMaster $candidate] eq "NULL"} continue
        set free 1
        foreach pattern $banned {
            if {[string match $pattern $candidate]} { set free 0 }
        }
        if {$free} { return $candidate }
    }
    return ""
}

# Routes round the blocks, in database units. A split whose far pins lie
# beyond ECO_SPLIT_REACH of the driver takes its buffer halfway along the
# shortest route that crosses no block: at the top, with the far pins'
# centre as the buffer's place, the scan enable nets from the middle band
# to the SRAMs' outer strips kept their long wire round the SRAMs in front
# of the new buffer, and in run 71 the fifth pass left 0.98 ns at ss on
# eco_5_drv_119922/A, 1,800 um of route from its driver. Without
# ECO_SPLIT_REACH, or with no block, the far pins' centre stands.
set eco_block [ord::get_db_block]
set eco_dbu   [$eco_block getDbUnitsPerMicron]
set eco_split_reach inf
if {[info exists ::env(ECO_SPLIT_REACH)] && $::env(ECO_SPLIT_REACH) ne ""} {
    set eco_split_reach [expr {$::env(ECO_SPLIT_REACH) * $eco_dbu}]
}
set eco_boxes {}
set eco_lanes_x {}
set eco_lanes_y {}
set eco_core [$eco_block getCoreArea]
foreach inst [$eco_block getInsts] {
    if {![$inst isBlock]} continue
    set box [$inst getBBox]
    set margin [expr {10 * $eco_dbu}]
    lappend eco_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach x [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] {
        if {$x > [$eco_core xMin] && $x < [$eco_core xMax]} { lappend eco_lanes_x $x }
    }
    foreach y [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] {
        if {$y > [$eco_core yMin] && $y < [$eco_core yMax]} { lappend eco_lanes_y $y }
    }
}

proc eco_blocked {x0 y0 x1 y1} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $::eco_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$lx < $bx1 && $hx > $bx0 && $ly < $by1 && $hy > $by0} { return 1 }
    }
    return 0
}

proc eco_route_length {route} {
    set length 0
    foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
        set length [expr {$length + abs($bx - $ax) + abs($by - $ay)}]
    }
    return $length
}

# The corners of the shortest right-angled route with at most one lane
# beside a block, or none where every such route crosses a block or the
# level has no block
proc eco_route {x0 y0 x1 y1} {
    if {![llength $::eco_boxes]} { return {} }
    set routes [list [list $x0 $y0 $x0 $y1 $x1 $y1] [list $x0 $y0 $x1 $y0 $x1 $y1]]
    foreach x $::eco_lanes_x { lappend routes [list $x0 $y0 $x $y0 $x $y1 $x1 $y1] }
    foreach y $::eco_lanes_y { lappend routes [list $x0 $y0 $x0 $y $x1 $y $x1 $y1] }
    set best {}
    foreach route $routes {
        set clear 1
        foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
            if {[eco_blocked $ax $ay $bx $by]} { set clear 0; break }
        }
        if {!$clear} continue
        set length [eco_route_length $route]
        if {$best eq "" || $length < [lindex $best 0]} { set best [list $length $route] }
    }
    return [lindex $best 1]
}

# The point at a fraction of a route's length
proc eco_route_point {route fraction} {
    set along [expr {[eco_route_length $route] * $fraction}]
    foreach {ax ay} [lrange $route 0 end-2] {bx by} [lrange $route 2 end] {
        set stretch [expr {abs($bx - $ax) + abs($by - $ay)}]
        if {$along <= $stretch} {
            set f [expr {$stretch > 0 ? double($along) / $stretch : 0.0}]
            return [list [expr {round($ax + ($bx - $ax) * $f)}] [expr {round($ay + ($by - $ay) * $f)}]]
        }
        set along [expr {$along - $stretch}]
    }
    return [lrange $route end-1 end]
}

proc extracted_drv_plan {file} {
    set channel [open $file w]
    puts $channel [drv_violators]
    close $channel
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel

    # Missed pins by net, with the timer's pin of each
    set missed [dict create]
    set timer_pin [dict create]
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> name]} {
            error "eco: unread line in $file: $line"
        }
        # The timer's names, whose brackets the database escapes
        set pin [get_pins -quiet $name]
        set iterm {}
        if {[llength $pin] == 1} {
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
        } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            error "eco: no pin or port $name"
        }
        # Clock nets stand as the clock plan built them
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        dict lappend missed [$net getName] $iterm
        dict set timer_pin $iterm $pin
    }

    set block [ord::get_db_block]
    set plan [dict create]
    dict for {name iterms} $missed {
        set net [$block findNet $name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set dinst  [$driver getInst]
        set master [$dinst getMaster]
        set action {}
        if {![$master isBlock] &&
            [regexp {^(.*__)(buf|clkbuf|inv|clkinv)_(\d+)$} [$master getName] -> lib family size]} {
            set strongest [eco_strongest $lib$family]
            if {$strongest ne "" && $strongest ne [$master getName] &&
                !([string match *_16 [$master getName]] && [string match *clk* $strongest])} {
                set action [list resize [$dinst getName] $strongest]
            }
        }

        # A logic driver takes its family's larger size before any buffer:
        # in runs 105 and 107 an a221oi_1 of the period table drove 0.70
        # to 1.12 ns of slew at ss into the buf_8 beside it, pass after
        # pass.
        if {![llength $action] && ![$master isBlock] && ![$master isSequential] &&
            ![regexp {__(buf|clkbuf|inv|clkinv|sdlclkp|dlclkp)_} [$master getName]]} {
            set larger [eco_larger [$master getName]]
            if {$larger ne ""} {
                set action [list resize [$dinst getName] $larger]
            }
        }

        # Sinks of the net that miss, and those that do not
        set loads {}
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
                if {[lsearch -exact $iterms $iterm] >= 0} {
                    lappend far $iterm
                }
            }
        }

        # A strong driver whose missed pins are some of its loads gets a
        # buffer among those pins, which then drives them alone: in run 59
        # a clkbuf_16 of the scan enable drove 25 loads over 1460 um, and a
        # buffer on the whole net changed nothing. Any other driver gets
        # its buffer beside its pin: halfway to the missed pin, a nand2_1
        # was left driving 240 um at 1.0 ns of slew.
        # A repeater already at its strongest whose loads all miss splits
        # off the half of them farthest from it.
        set repeater [regexp {__(buf|clkbuf|inv|clkinv)_\d+$} [$master getName]]
        if {![llength $action] && $repeater && [llength $loads] > 1 && [llength $far] == [llength $loads]} {
            set box [$driver getBBox]
            set dx [expr {([$box xMin] + [$box xMax]) / 2}]
            set dy [expr {([$box yMin] + [$box yMax]) / 2}]
            set ranked {}
            foreach iterm $far {
                set box [$iterm getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $dx) + abs(([$box yMin] + [$box yMax]) / 2 - $dy)}]
                lappend ranked [list $distance $iterm]
            }
            set ranked [lsort -integer -decreasing -index 0 $ranked]
            set far {}
            foreach entry [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]] {
                lappend far [lindex $entry 1]
            }
        }
        # A repeater at its strongest whose single load misses gets its
        # buffer halfway to that load: a buffer beside such a driver
        # leaves the long wire as it was.
        set lone [expr {$repeater && [llength $loads] == 1 && [llength $far] == 1}]
        if {![llength $action]} {
            if {[llength $far] && ([llength $far] < [llength $loads] || $lone)} {
                set x 0
                set y 0
                foreach iterm $far {
                    set box [$iterm getBBox]
                    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                }
                set count [llength $far]
                set box [$driver getBBox]
                set dx [expr {([$box xMin] + [$box xMax]) / 2}]
                set dy [expr {([$box yMin] + [$box yMax]) / 2}]
                set tx [expr {$x / $count}]
                set ty [expr {$y / $count}]
                # A single far pin takes its buffer halfway from the driver,
                # and so do far pins beyond ECO_SPLIT_REACH, halfway along
                # the shortest route that crosses no block
                set route [eco_route $dx $dy $tx $ty]
                if {$count == 1 || ($route ne "" && [eco_route_length $route] > $::eco_split_reach)} {
                    if {$route ne ""} {
                        lassign [eco_route_point $route 0.5] tx ty
                    } else {
                        set tx [expr {($tx + $dx) / 2}]
                        set ty [expr {($ty + $dy) / 2}]
                    }
                }
                set pins {}
                foreach iterm $far {
                    lappend pins [dict get $timer_pin $iterm]
                }
                set action [list split $tx $ty $pins]
            } else {
                set box [$driver getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                set action [list buffer $x $y]
            }
        }
        dict set plan $name $action
    }
    return $plan
}

proc extracted_drv_apply {plan} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count 0
    dict for {net action} $plan {
        switch [lindex $action 0] {
            resize {
                replace_cell [lindex $action 1] [lindex $action 2]
            }
            buffer {
                incr count
                insert_buffer -net $net -buffer_cell $::env(ECO_DRV_BUFFER) \
                    -location [list [expr {[lindex $action 1] / double($dbu)}] \
                                    [expr {[lindex $action 2] / double($dbu)}]] \
                    -buffer_name eco_${::pass}_drv_$count -net_name eco_${::pass}_drv_net_$count
            }
            split {
                incr count
                set pins [lindex $action 3]
                insert_buffer -load_pins $pins -buffer_cell [eco_strongest sky130_fd_sc_hd__buf] \
                    -location [list [expr {[lindex $action 1] / double($dbu)}] \
                                    [expr {[lindex $action 2] / double($dbu)}]] \
                    -buffer_name eco_${::pass}_drv_$count -net_name eco_${::pass}_drv_net_$count
                set action [list split [lindex $action 1] [lindex $action 2] [llength $pins] pins]
            }
        }
        puts "eco: missed net $net: $action"
    }
    return [dict size $plan]
}

# Master and place of every instance, to find what a repair moved
proc instance_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

# Rows legalized with every unchanged cell locked, so that only new and
# resized cells move
proc legalize_new {was} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $was $name] && [lindex [dict get $was $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Wires of each net whose pins were added, resized or moved, destroyed so
# that the incremental global routes take them again
proc unroute_changed {was} {
    set touched 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $was $name] && [dict get $was $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr touched
            }
        }
    }
    return $touched
}

# A buffer beside each gate pin over the rules, whose larger gate then
# takes the long wire: the strongest buffer, a clkbuf_16 of 0.852 um2 of
# gate for a pin such as the 0.159 um2 of the clock gates' SCE, cuts a
# side-area ratio of 1472 to about 275 against the limit of 400. The new
# cells and nets are named eco_PASS_ant_N and eco_PASS_ant_net_N.
proc antenna_buffers {pins} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set cell  [eco_strongest sky130_fd_sc_hd__buf]
    set was   [instance_states]
    global_route -start_incremental
    set count 0
    foreach name $pins {
        set iterm [$block findITerm $name]
        set pin [get_pins -quiet $name]
        if {$iterm eq "NULL" || [llength $pin] != 1} {
            error "eco: no single pin $name from the antenna report"
        }
        set box [$iterm getBBox]
        incr count
        insert_buffer -load_pins $pin -buffer_cell $cell \
            -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
            -buffer_name eco_${::pass}_ant_$count -net_name eco_${::pass}_ant_net_$count
        puts "eco: antenna pin $name: [string map {sky130_fd_sc_hd__ {}} $cell] eco_${::pass}_ant_$count beside it"
    }
    legalize_new $was
    set touched [unroute_changed $was]
    global_route -end_incremental
    return $touched
}

# The rounds repair functional setup and hold, and slew and capacitance
# where ECO_DRV_MARGIN is set. Shift-mode hold is repaired in the route
# stage and only measured here.
proc clean {found} {
    expr {[dict get $found setup] >= 0 && [dict get $found hold] >= 0 &&
          ($::env(ECO_DRV_MARGIN) eq "" || [dict get $found electrical] == 0)}
}

set extracted [expr {[info exists ::env(ECO_EXTRACTED_PASSES)] &&
                     [lsearch -exact $::env(ECO_EXTRACTED_PASSES) $pass] >= 0}]
set before [misses before]
set rounds 0

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------
# Only new and resized cells move: the rest are locked while the rows are
# legalized. Each net whose pins were added, resized or moved loses its
# wires and is routed again from the incremental global routes.
set found $before
while {![clean $found] && $rounds < $::env(ECO_ROUNDS)} {
    incr rounds
    set block [ord::get_db_block]
    set was [instance_states]

    if {$::env(ECO_DRV_MARGIN) ne ""} {
        set drv_plan [extracted_drv_plan $reports/eco_missed_${pass}_$rounds.rpt]
    }
    remove_fillers
    global_route -start_incremental

    # A pass of ECO_EXTRACTED_PASSES times on the extracted parasitics of
    # the state it starts from, read again over the global routes' estimate
    # that the incremental routes set, and repairs setup by sizing alone,
    # which leaves the wires in place. On run 33's final layout this sized
    # six cells of the period path and took setup from -0.058 to +0.040 ns,
    # where the third pass on the estimate had lost 12 ps. Moves that add
    # or remove cells or swap pins are left out: they need wires that only
    # the estimate has.
    if {$extracted} {
        foreach corner $::corners {
            read_spef -corner $corner ${::extracted_state}_$corner.spef
        }
    }
    # Slew and load are repaired on the nets that miss on the extracted
    # layout alone. repair_design on the estimate also buffered nets that
    # the extracted layout shows clean: in run 41 it set wire19243 on the
    # period path, which lost 0.22 ns there (+0.008 to -0.215 ns).
    if {$::env(ECO_DRV_MARGIN) ne ""} {
        puts "eco: [extracted_drv_apply $drv_plan] missed nets by their extracted slew and load"
    }
    if {$extracted} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
            -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
    } else {
        # Buffer removal estimates slew on the extracted nets, and crashed
        # there (signal 11 in Resizer::stitchTrees) in the top's second round
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    }

    legalize_new $was
    set touched [unroute_changed $was]
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$rounds.rpt
    puts "eco: round $rounds rerouting $touched nets"

    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    # Two rounds of diodes, a buffer beside each gate still over the rules,
    # and a last round of diodes. The router joins a diode wherever it
    # finds room, and a diode joined by a stub of its own up to met2 keeps
    # no charge off a met1 run into the gate: in the fourth pass of runs 74
    # to 84 the split buffer halfway round u_ram_a_even left the net of
    # u_ram_a_even.u_cg_access.u_cell/SCE 776 um of route, 338 um of it on
    # met1 along the SRAMs' south strip straight into the pin, at a side-
    # area ratio of 1472 against 400, with four diodes on the net each at
    # a ratio of 6 on its own stub. The jumper repair on that net routed
    # again found nothing to repair (GRT-0012, 0 violations: it judged the
    # routed nets, among which the net had no wire), so the two sessions
    # on failed databases that cleared the net owed it to a different
    # detailed route, not to a jumper.
    for {set round 1} {$round <= 4} {incr round} {
        set count [check_antennas -report_file $reports/eco_antennas_round.txt]
        if {!$count} break
        if {$round == 3} {
            set pins [antenna_pins $reports/eco_antennas_round.txt $count]
            puts "eco: antenna round 3 buffers [llength $pins] pins, rerouting [antenna_buffers $pins] nets"
        } else {
            repair_antennas $::env(ANTENNA_DIODE) -ratio_margin 30
        }
        detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect

    set found [misses round$rounds]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_supplies
set faults {}
if {![design_is_routed]} {
    lappend faults "nets are left unrouted"
}
if {$rounds} {
    set channel [open $reports/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
    if {$markers} {
        lappend faults "$markers routing rule markers"
    }
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
if {$antennas} {
    lappend faults "$antennas nets break the antenna rules"
}

set channel [open $reports/$report w]
puts $channel [format "%-12s %10s %10s %12s %12s" state "setup" "hold" "shift hold" "slew/load"]
foreach {label values} [list "routed" $before "after eco" $found] {
    puts $channel [format "%-12s %+7.3f ns %+7.3f ns %+9.3f ns %12d" $label \
        [dict get $values setup] [dict get $values hold] [dict get $values shift_hold] \
        [dict get $values electrical]]
}
puts $channel "\npass $pass, rounds $rounds, extracted parasitics at [join $::corners {, }]"

# A pass that leaves setup worse and no fewer slew and load misses than it
# found, with hold no worse, is discarded and its input stands: in runs 26
# and 30 the third pass lost 28 and 48 ps of setup and added 2 and 3
# misses. So is a pass that breaks hold where it found it met, since a
# pass that sizes alone repairs no hold.
set discard [expr {$rounds && (
    ([dict get $found setup] < [dict get $before setup] &&
     [dict get $found electrical] >= [dict get $before electrical] &&
     [dict get $found hold] >= min(0.0, [dict get $before hold])) ||
    ([dict get $before hold] >= 0 && [dict get $found hold] < 0))}]
if {$discard} {
    puts $channel "pass discarded: worse setup and no fewer misses, or hold broken; its input stands"
}
# So is a pass whose only fault is a net over the antenna rules, since
# its input met them: in runs 74, 77, 80 and 83 the fourth pass left the
# scan enable net of u_ram_a_even.u_cg_access.u_cell/SCE over them after
# every repair that the stage has, and stopped the build.
if {$rounds && $antennas && [llength $faults] == 1} {
    set discard 1
    set faults {}
    puts $channel "pass discarded: $antennas nets over the antenna rules after repair; its input stands"
}
close $channel

foreach file [glob -nocomplain $build/6_eco_*.spef] {
    file delete $file
}
if {$discard} {
    puts "eco: pass $pass discarded, its input $source.odb stands"
    if {$source ne "6_eco"} {
        file copy -force $build/$source.odb $build/6_eco.odb
    }
} elseif {[llength $faults]} {
    write_db $build/6_eco.failed.odb
    error "eco: [join $faults {, }]"
} else {
    write_db $build/6_eco.odb
}
