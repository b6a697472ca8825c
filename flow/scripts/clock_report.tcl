# ----------------------------------------------------------------------------
# clock_report.tcl  Clock latency by partition, bank and block
# ----------------------------------------------------------------------------
# CLOCK_REPORT_STAGE names the database (5_cts, 6_route or 7_final), and
# CLOCK_REPORT_WIRES the wires: global_routing routes the database again,
# extracted reads the level's final parasitics, placement estimates.
source flow/scripts/common.tcl
source flow/scripts/clock_views.tcl

set stage $::env(CLOCK_REPORT_STAGE)
set wires $::env(CLOCK_REPORT_WIRES)
load_design $build/$stage.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

switch $wires {
    global_routing {
        set_routing_layers -signal met1-$::env(TOP_LAYER) -clock met3-$::env(TOP_LAYER)
        foreach entry $::env(ROUTE_ADJUSTMENTS) {
            lassign [split $entry :] layer adjustment
            set_global_routing_layer_adjustment $layer $adjustment
        }
        global_route
        estimate_parasitics -global_routing
    }
    extracted {
        foreach corner $corners {
            read_spef -corner $corner $build/7_final_$corner.spef
        }
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        error "clock report: CLOCK_REPORT_WIRES is global_routing, extracted or placement"
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Registers go by the first part of their name, the top's own flat
# registers under "top"; each partition by its clock pin and by its
# registers, which lie the view's insertion delay behind the pin.
proc group_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> group]} {
        return $group
    }
    return top
}

set times [dict create]
proc add {key corner time} {
    set list {}
    if {[dict exists $::times $key $corner]} {
        set list [dict get $::times $key $corner]
    }
    dict set ::times $key $corner [linsert $list end $time]
}

dict for {pin latencies} [lindex [::clock_arrival::measure clk] 1] {
    set group [group_of [get_full_name $pin]]
    dict for {corner time} $latencies {
        add [list $group registers] $corner [sta::time_sta_ui $time]
    }
}

foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set pin  [get_pins $name]
        set arrivals [::clock_arrival::at_vertex [lindex [[lindex $pin 0] vertices] 0] rise]
        if {![dict exists $arrivals clk]} continue
        dict for {corner time} [dict get $arrivals clk] {
            set time [sta::time_sta_ui $time]
            add [list $name pin] $corner $time
            set inside [view_insertion $corner]
            if {[string match *tg_channel* [[$inst getMaster] getName]] && $inside ne ""} {
                add [list [$inst getName] registers] $corner [expr {$time + $inside}]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set file $reports/clock_latency_${stage}_$wires.txt
set channel [open $file w]
puts $channel "Clock clk latency in ns, $stage on $wires wires, midway between early and late"
puts $channel ""
set header [format "%-30s %-10s %6s" group kind count]
foreach corner $corners {
    append header [format "  %-23s" "$corner min/mean/max"]
}
puts $channel $header
foreach key [lsort -dictionary [dict keys $times]] {
    set values [dict get $times $key]
    set line [format "%-30s %-10s %6d" {*}$key [expr {[llength [dict get $values [lindex $corners 0]]]}]]
    foreach corner $corners {
        set list [dict get $values $corner]
        set mean [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
        append line [format "  %7.3f %7.3f %7.3f" [tcl::mathfunc::min {*}$list] $mean [tcl::mathfunc::max {*}$list]]
    }
    puts $channel $line
}
close $channel
puts "clock report: $file"
