# ----------------------------------------------------------------------------
# flat.tcl  Flat timing of sika_tg with its partitions, one mode and corner
# ----------------------------------------------------------------------------
# Run by tests/flat/flat_run.py, which sets every FLAT_* variable
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out     $::env(FLAT_OUT)
set skew_limit  0.5
set path_limit  100000
set shown_paths 10
set worst_rows  20

file mkdir $out
set summary [open $out/summary.txt w]
set failures 0

proc record {status name detail} {
    global summary failures
    if {$status ne "PASS"} {
        incr failures
    }
    puts $summary [format "%-4s  %-18s  %s" $status $name $detail]
    flush $summary
}

proc finish {} {
    global summary failures mode corner
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts $summary "verdict $verdict"
    close $summary
    puts "flat $mode $corner: $verdict"
    exit [expr {$failures ? 1 : 0}]
}

proc ns {seconds} {
    format %.3f [sta::time_sta_ui $seconds]
}

puts $summary "mode $mode"
puts $summary "corner $corner"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set missing {}
foreach name {FLAT_LIBS FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF FLAT_SDC FLAT_CHANNEL_SDC} {
    foreach file $::env($name) {
        if {![file readable $file]} {
            lappend missing $file
        }
    }
}
foreach name {FLAT_CASE FLAT_BUDGET_CASE} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
        lappend missing $::env($name)
    }
}
if {[llength $missing]} {
    record FAIL inputs "[llength $missing] missing: $missing"
    finish
}
record PASS inputs "$::env(FLAT_TOP_NETLIST), $::env(FLAT_CHANNEL_NETLIST), [llength $::env(FLAT_LIBS)] libraries"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
foreach file $::env(FLAT_LIBS) {
    read_liberty $file
}
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sika_tg

set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == tg_channel" *] {get_full_name $cell}]]
if {$partitions ne {u_channel_0 u_channel_1 u_channel_2 u_channel_3}} {
    record FAIL netlist "partition instances are '$partitions', u_channel_0 to u_channel_3 expected"
    finish
}
if {[get_property [get_cells u_channel_0] is_hierarchical] != 1} {
    record FAIL netlist "u_channel_0 is a leaf cell, not the partition netlist"
    finish
}
record PASS netlist "sika_tg linked with [llength $partitions] partitions as netlists"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
    read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
}

# A driver without parasitics fails only if its net has a load. The
# partitions' dummy clock loads and unused ports drive nothing, so they have
# no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    record FAIL parasitics "report_parasitic_annotation gave no count"
    finish
}
set loaded {}
set floating 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [$pin net]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        lappend loaded $name
        continue
    }
    set loads 0
    if {$net ne "" && $net ne "NULL"} {
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] in {input bidirect} || [get_property $other is_hierarchical]} {
                incr loads
            }
        }
    }
    if {$loads} {
        lappend loaded $name
    } else {
        incr floating
    }
}
if {[llength $loaded] || $partial} {
    record FAIL parasitics "[llength $loaded] loaded drivers without parasitics (first [lrange $loaded 0 2]), $partial partly annotated"
} else {
    record PASS parasitics "every loaded driver annotated, $floating unannotated drivers with no load"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top's SDC as the flow reads it after the tree, so clocks are propagated
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {
    foreach file $::env(FLAT_SDC) {
        read_sdc $file
    }
} message]
set messages [sta::redirect_string_end]
set channel [open $out/read_sdc.txt w]
puts -nonewline $channel $messages
close $channel
if {$failed} {
    record FAIL constraints "reading the SDC stopped: $message"
    finish
}

# A pattern that matches nothing is only a warning to read_sdc
set warnings [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
set ideal {}
foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        lappend ideal [get_name $clock]
    }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]
if {[llength $warnings]} {
    record FAIL constraints "read_sdc: [lindex $warnings 0] ([llength $warnings] messages)"
} elseif {![llength [all_clocks]] || [llength $ideal]} {
    record FAIL constraints "clocks not propagated: '$ideal' of [llength [all_clocks]]"
} elseif {$problems ne ""} {
    set channel [open $out/check_setup.txt w]
    puts $channel $problems
    close $channel
    record FAIL constraints "check_setup: [lindex [split $problems \n] 0]"
} else {
    record PASS constraints "$::env(FLAT_SDC), propagated clocks, no untimed endpoint"
}

# A bad case to show the check failing is read last
if {[info exists ::env(FLAT_CASE)]} {
    source $::env(FLAT_CASE)
    puts $summary "case $::env(FLAT_CASE)"
}

# ----------------------------------------------------------------------------
# Whole design
# ----------------------------------------------------------------------------
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns  [sta::worst_slack_cmd min]
set hold_tns  [sta::total_negative_slack_cmd min]
set hold_failing [sta::endpoint_violation_count min]

set status [expr {$setup_wns >= 0 && $setup_failing == 0 ? "PASS" : "FAIL"}]
record $status setup "wns [ns $setup_wns] ns, tns [ns $setup_tns] ns, $setup_failing failing endpoints"
set status [expr {$hold_wns >= 0 && $hold_failing == 0 ? "PASS" : "FAIL"}]
record $status hold "wns [ns $hold_wns] ns, tns [ns $hold_tns] ns, $hold_failing failing endpoints"

report_checks -path_delay max -group_path_count $shown_paths -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $out/setup.txt
report_checks -path_delay min -group_path_count $shown_paths -endpoint_path_count 1 \
    -format full_clock_expanded -digits 3 > $out/hold.txt

proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    get_name $clock
}

# Worst endpoints for the hand-off report
set worst_paths [dict create]
foreach {check side} {setup max hold min} {
    set rows {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $worst_rows -endpoint_path_count 1 \
                     -sort_by_slack] {
        set clocks "[clock_name [get_property $end startpoint_clock]] -> [clock_name [get_property $end endpoint_clock]]"
        lappend rows [list [$end slack] $clocks [get_full_name [get_property $end startpoint]] \
                          [get_full_name [get_property $end endpoint]]]
    }
    dict set worst_paths $check [lrange [lsort -real -index 0 $rows] 0 [expr {$worst_rows - 1}]]
}

# ----------------------------------------------------------------------------
# Paths across the partition boundary
# ----------------------------------------------------------------------------
# Mean of the early and late arrival of the rising clock edge at a register
# clock pin in ns, the reference both levels count their budgets from
set arrivals [dict create]
proc clock_arrival {pin} {
    global arrivals
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} {
        set vertex [lindex [$pin vertices] 0]
        set times {}
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                error "no clock arrival at $name"
            }
            lappend times [$path arrival]
        }
        dict set arrivals $name [expr {[sta::time_sta_ui [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]}]
    }
    return [dict get $arrivals $name]
}

# Clock pin of the register that owns a pin, or nothing
proc register_clock {pin} {
    foreach other [get_pins -of_objects [$pin instance]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return ""
}

proc in_partition {pin} {
    regexp {^u_channel_\d+/} [get_full_name $pin]
}

# Slack, clock arrivals, names and boundary skew of one path end
proc boundary_row {end} {
    set start   [get_property $end startpoint]
    set names   "[get_full_name $start] -> [get_full_name [get_property $end endpoint]]"
    set launch  [expr {[get_property $start is_port] ? "" : [register_clock $start]}]
    set capture ""
    if {[$end is_check]} {
        set capture [[$end target_clk_path] pin]
    }
    if {$launch eq "" || $capture eq "" || ![get_property $capture is_register_clock]} {
        return [list [$end slack] "" "" $names "" ""]
    }
    set launch_time  [clock_arrival $launch]
    set capture_time [clock_arrival $capture]
    if {[in_partition $launch] == [in_partition $capture]} {
        return [list [$end slack] $launch_time $capture_time $names "" ""]
    }
    set skew [expr {[in_partition $capture] ? $capture_time - $launch_time : $launch_time - $capture_time}]
    return [list [$end slack] $launch_time $capture_time $names $skew \
                "[get_full_name $launch] -> [get_full_name $capture]"]
}

set boundary_in  {}
set boundary_out {}
set partition_pins [dict create]
foreach partition $partitions {
    foreach pin [get_pins $partition/*] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_full_name $pin] ne "$partition/clk"} {
            lappend boundary_in $pin
            dict lappend partition_pins $partition,in $pin
        } elseif {$direction eq "output"} {
            lappend boundary_out $pin
            dict lappend partition_pins $partition,out $pin
        }
    }
}

set paths [open $out/boundary.txt w]
puts $paths [format "%-5s  %-4s  %9s  %9s  %9s  %s" check side slack launch capture "startpoint -> endpoint"]
set worst_skew 0.0
set worst_pair ""
set counted 0
foreach {direction pins label} [list in $boundary_in "top to partition" out $boundary_out "partition to top"] {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $path_limit \
                      -endpoint_path_count 1 -sort_by_slack]
        set worst ""
        set rows {}
        foreach end $ends {
            if {$worst eq "" || [$end slack] < $worst} {
                set worst [$end slack]
            }
            set row [boundary_row $end]
            lappend rows $row
            lassign $row slack launch_time capture_time names skew pair
            if {$skew eq ""} continue

            incr counted
            if {abs($skew) > abs($worst_skew)} {
                set worst_skew $skew
                set worst_pair $pair
            }
        }
        if {$worst eq ""} {
            record FAIL "${direction}_$check" "no $check path found $label"
            continue
        }
        set status [expr {$worst >= 0 ? "PASS" : "FAIL"}]
        record $status "${direction}_$check" "$label, worst [ns $worst] ns over [llength $ends] endpoints"
        foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$shown_paths - 1}]] {
            lassign $row slack launch_time capture_time names
            if {$launch_time eq ""} {
                set clocks [list - -]
            } else {
                set clocks [list [format %.3f $launch_time] [format %.3f $capture_time]]
            }
            puts $paths [format "%-5s  %-4s  %9s  %9s  %9s  %s" $check $direction [ns $slack] {*}$clocks $names]
        }
        report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 3 \
            >> $out/boundary_${direction}_$check.txt
    }
}
close $paths

# ----------------------------------------------------------------------------
# Clock skew across the boundary
# ----------------------------------------------------------------------------
# Partition register arrival less top register arrival, on every boundary
# path from register to register
if {!$counted} {
    record FAIL skew "no register-to-register path across the boundary"
} else {
    set status [expr {abs($worst_skew) <= $skew_limit ? "PASS" : "FAIL"}]
    record $status skew [format "%.3f ns worst of %d paths (limit %.1f), %s" $worst_skew $counted $skew_limit $worst_pair]
}

# ----------------------------------------------------------------------------
# Boundary paths of each partition instance
# ----------------------------------------------------------------------------
# Searched one instance at a time, since a top endpoint fed by several
# partitions keeps only its worst path in the search above
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
sta::set_report_path_fields 0 1 0 0 0 0 0 0

set instance_paths {}
set instance_skew [dict create]
foreach partition $partitions {
    set report [open $out/boundary_$partition.txt w]
    dict set instance_skew $partition [list 0.0 "" 0]
    foreach direction {in out} {
        foreach {check side} {setup max hold min} {
            set ends [find_timing_paths -through [dict get $partition_pins $partition,$direction] -path_delay $side \
                          -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
            set worst ""
            foreach end $ends {
                if {$worst eq "" || [$end slack] < [$worst slack]} {
                    set worst $end
                }
                lassign [boundary_row $end] slack launch_time capture_time names skew pair
                if {$skew eq ""} continue

                lassign [dict get $instance_skew $partition] most most_pair count
                if {abs($skew) > abs($most)} {
                    set most $skew
                    set most_pair $pair
                }
                dict set instance_skew $partition [list $most $most_pair [incr count]]
            }
            if {$worst eq ""} {
                lappend instance_paths [list $partition $direction $check "" "" 0]
                puts $report "$partition $direction $check: no path\n"
                continue
            }
            lassign [boundary_row $worst] slack launch_time capture_time names
            lappend instance_paths [list $partition $direction $check [sta::time_sta_ui $slack] $names [llength $ends]]
            puts $report "$partition $direction $check: worst of [llength $ends] endpoints"
            sta::redirect_string_begin
            sta::report_path_end $worst
            puts $report [sta::redirect_string_end]
        }
    }
    close $report
}

# ----------------------------------------------------------------------------
# Clock latency of each partition instance
# ----------------------------------------------------------------------------
# Register latencies as the SDC's own at_mean_arrival measures them, midway
# between early and late, in ns. The SRAMs' clock pins are left out, as
# openroad leaves out every macro.
proc partition_of {name} {
    if {[regexp {^(u_channel_\d+)/} $name -> partition]} {
        return $partition
    }
    return top
}

# Leaf pins inside a partition on one of its pins
proc inner_pins {pin partition direction} {
    set found {}
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_leaf] && [string match $partition/* [get_full_name $other]] &&
            [get_property $other direction] eq $direction} {
            lappend found $other
        }
    }
    $others finish
    return $found
}

set register_latency [dict create]
if {[info commands ::clock_arrival::latencies] eq ""} {
    error "the top's SDC did not source /opt/signoff/sdc.tcl, which measures the register latencies"
}
set measured [::clock_arrival::latencies [lmap cell [get_lib_cells -quiet */sky130_sram_*] {get_name $cell}]]
if {![dict exists $measured clk]} {
    error "clk reaches no register"
}
dict for {pin corners} [dict get $measured clk] {
    if {[dict size $corners] != 1} {
        error "[get_full_name $pin] has latencies at [dict size $corners] corners, one expected"
    }
    dict lappend register_latency [partition_of [get_full_name $pin]] \
        [sta::time_sta_ui [lindex [dict values $corners] 0]]
}

set latency [dict create]
foreach owner [concat top $partitions] {
    if {![dict exists $register_latency $owner]} {
        error "clk reaches no register of $owner"
    }
    set values [lsort -real [dict get $register_latency $owner]]
    set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set latency $owner [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

# Early and late arrival at each partition's first clock cells
set pin_latency [dict create]
foreach partition $partitions {
    set cells [inner_pins [get_pins $partition/clk] $partition input]
    if {![llength $cells]} {
        error "$partition/clk has no load inside the partition"
    }
    set early ""
    set late  ""
    foreach cell $cells {
        set vertex [lindex [$cell vertices] 0]
        foreach side {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
            if {$path eq "NULL" || $path eq ""} {
                error "no clock arrival at [get_full_name $cell]"
            }
            set time [sta::time_sta_ui [$path arrival]]
            if {$side eq "min" && ($early eq "" || $time < $early)} {
                set early $time
            }
            if {$side eq "max" && ($late eq "" || $time > $late)} {
                set late $time
            }
        }
    }
    dict set pin_latency $partition [list $early $late]
}

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The partition SDC is evaluated in an interpreter of its own, in which the
# delay commands only record their figures. A command that the reader does
# not know stops it, so no line of the SDC is passed over.
proc read_budgets {files} {
    set reader [interp create]
    $reader eval {
        set delays {}
        set periods [dict create]
        set uncertainty [dict create]

        proc unknown {args} {
            error "the budget reader does not know '[lindex $args 0]'"
        }
        proc source {file} {
            if {[file tail $file] ne "sdc.tcl"} {
                error "the budget reader does not follow 'source $file'"
            }
        }
        foreach name {set_case_analysis set_propagated_clock set_timing_derate set_driving_cell set_load} {
            proc $name {args} {}
        }
        proc get_ports {patterns} {
            list ports $patterns
        }
        proc get_clocks {patterns} {
            list clocks $patterns
        }

        proc at_mean_arrival {clock} {
            list -clock $clock -reference_pin MEAN
        }

        proc create_clock {args} {
            global periods
            set name ""
            set period ""
            while {[llength $args]} {
                set args [lassign $args word]
                switch -- $word {
                    -name   { set args [lassign $args name] }
                    -period { set args [lassign $args period] }
                    default {
                        if {[lindex $word 0] ne "ports"} { error "create_clock: '$word' is not read" }
                    }
                }
            }
            dict set periods $name $period
        }

        proc set_clock_uncertainty {args} {
            global uncertainty
            lassign $args side value clocks
            if {$side ni {-setup -hold} || [lindex $clocks 0] ne "clocks"} {
                error "set_clock_uncertainty $args is not read"
            }
            foreach clock [lindex $clocks 1] {
                dict set uncertainty $clock [string range $side 1 end] $value
            }
        }

        proc delay {kind arguments} {
            global delays
            set clock ""
            set reference ideal
            set sides {}
            set value ""
            set ports ""
            while {[llength $arguments]} {
                set arguments [lassign $arguments word]
                switch -- $word {
                    -clock         { set arguments [lassign $arguments clock] }
                    -reference_pin {
                        set arguments [lassign $arguments pin]
                        if {$pin ne "MEAN"} { error "set_${kind}_delay: a reference pin other than at_mean_arrival's is not read" }
                        set reference mean
                    }
                    -max           { lappend sides max }
                    -min           { lappend sides min }
                    default {
                        if {[string is double -strict $word]} {
                            set value $word
                        } elseif {[lindex $word 0] eq "ports"} {
                            set ports [lindex $word 1]
                        } else {
                            error "set_${kind}_delay: '$word' is not read"
                        }
                    }
                }
            }
            if {$clock eq "" || $value eq "" || $ports eq ""} {
                error "set_${kind}_delay $arguments: clock, value or ports missing"
            }
            if {![llength $sides]} {
                set sides {max min}
            }
            foreach side $sides {
                lappend delays [list $kind $side $value $clock $reference $ports]
            }
        }
        proc set_input_delay {args} {
            delay input $args
        }
        proc set_output_delay {args} {
            delay output $args
        }
    }
    set failed [catch {
        foreach file $files {
            set channel [open $file]
            set text [read $channel]
            close $channel
            $reader eval $text
        }
        set budgets [dict create \
            periods     [$reader eval {set periods}] \
            uncertainty [$reader eval {set uncertainty}] \
            delays      [$reader eval {set delays}]]
    } message]
    interp delete $reader
    if {$failed} {
        error "$file: $message"
    }
    return $budgets
}

# Worst arrival or required time of one clock's data at a pin, in ns
proc data_time {pin clock kind side} {
    set vertex [lindex [$pin vertices] 0]
    set later  [expr {($kind eq "arrival") == ($side eq "max")}]
    set found  ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) [v^]( \(clock)?} [$path tag] -> name clock_path]} continue
            if {$name ne $clock || $clock_path ne ""} continue
            set time [$path $kind]
            if {abs($time) > 1e-3} continue
            set time [sta::time_sta_ui $time]
            if {$found eq "" || ($later ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    return $found
}

proc port_group {port} {
    regsub {\[\d+\]$} $port {}
}

proc matches {pattern port} {
    expr {$pattern eq $port || [string match $pattern $port] || [string match $pattern [port_group $port]]}
}

# One row for each partition, port and side:
#   partition port group direction side reference reference_ns time_ns delay_ns budget_ns margin_ns status
# Inputs compare the arrival at the port's first cells inside the partition,
# outputs the required time at the partition cell that drives the port.
proc check_budgets {budgets} {
    global partitions latency pin_latency

    set delays [dict get $budgets delays]
    set clock  [lsort -unique [lmap delay $delays {lindex $delay 3}]]
    if {[llength $clock] != 1} {
        error "the partition SDC budgets ports against '$clock', one clock expected"
    }
    if {![llength [get_clocks -quiet $clock]]} {
        error "the partition's clock $clock is not a clock of the flat design"
    }
    if {![dict exists $budgets periods $clock]} {
        error "the partition SDC creates no clock $clock"
    }
    set period [dict get $budgets periods $clock]
    set flat_period [get_property [get_clocks $clock] period]
    if {abs($period - $flat_period) > 1e-6} {
        error "the partition's $clock period is $period ns, the flat design's $flat_period ns"
    }
    foreach side {setup hold} {
        if {![dict exists $budgets uncertainty $clock $side]} {
            error "the partition SDC sets no $side uncertainty on $clock"
        }
    }
    set setup_uncertainty [dict get $budgets uncertainty $clock setup]
    set hold_uncertainty  [dict get $budgets uncertainty $clock hold]

    # Budget of each port, the later of two settings winning as in the SDC
    set ports [lmap pin [get_pins [lindex $partitions 0]/*] {get_name $pin}]
    set budget [dict create]
    foreach delay $delays {
        lassign $delay kind side value clock reference patterns
        foreach pattern $patterns {
            set found [lmap port $ports {expr {[matches $pattern $port] ? $port : [continue]}}]
            if {![llength $found]} {
                error "the partition SDC's '$pattern' matches no partition port"
            }
            foreach port $found {
                dict set budget $port $kind $side [list $value $reference]
            }
        }
    }
    dict for {port kinds} $budget {
        if {[dict size $kinds] > 1} {
            error "$port has both an input and an output delay"
        }
    }

    sta::find_requireds
    set rows {}
    foreach partition $partitions {
        lassign [dict get $pin_latency $partition] early late
        set references [dict create mean [lindex [dict get $latency $partition] 2] ideal [expr {($early + $late) / 2.0}]]
        foreach port [lsort -dictionary [dict keys $budget]] {
            set pin  [get_pins $partition/$port]
            set kind [lindex [dict keys [dict get $budget $port]] 0]
            set direction [expr {$kind eq "input" ? "input" : "output"}]
            if {[get_property $pin direction] ne $direction} {
                error "$partition/$port is an [get_property $pin direction], the SDC gives it an $kind delay"
            }
            set cells [inner_pins $pin $partition $direction]
            set live  [lmap cell $cells {expr {[sta::pin_sim_logic_value $cell] eq "X" ? $cell : [continue]}}]
            dict for {side setting} [dict get $budget $port $kind] {
                lassign $setting value reference_kind
                set reference [dict get $references $reference_kind]
                set row [list $partition $port [port_group $port] $kind $side $reference_kind $reference]
                if {![llength $cells]} {
                    lappend rows [list {*}$row "" "" $value "" [expr {$kind eq "input" ? "unloaded" : "undriven"}]]
                    continue
                }
                if {![llength $live]} {
                    lappend rows [list {*}$row "" "" $value "" constant]
                    continue
                }
                set time ""
                foreach cell $live {
                    set found [data_time $cell $clock [expr {$kind eq "input" ? "arrival" : "required"}] $side]
                    if {$found eq ""} continue
                    set later [expr {($kind eq "input") == ($side eq "max")}]
                    if {$time eq "" || ($later ? $found > $time : $found < $time)} {
                        set time $found
                    }
                }
                if {$time eq ""} {
                    lappend rows [list {*}$row "" "" $value "" [expr {$kind eq "input" ? "untimed" : "unbounded"}]]
                    continue
                }
                switch $kind,$side {
                    input,max  { set delay [expr {$time - $reference}] }
                    input,min  { set delay [expr {$time - $reference}] }
                    output,max { set delay [expr {$period + $reference - $setup_uncertainty - $time}] }
                    output,min { set delay [expr {$reference + $hold_uncertainty - $time}] }
                }
                set margin [expr {$side eq "max" ? $value - $delay : $delay - $value}]
                lappend rows [list {*}$row $time $delay $value $margin [expr {$margin >= 0 ? "met" : "over"}]]
            }
        }
    }
    return $rows
}

set budget_files $::env(FLAT_CHANNEL_SDC)
if {[info exists ::env(FLAT_BUDGET_CASE)]} {
    lappend budget_files $::env(FLAT_BUDGET_CASE)
    puts $summary "budget case $::env(FLAT_BUDGET_CASE)"
}
set budget_rows {}
if {[catch {check_budgets [read_budgets $budget_files]} message]} {
    set budget_failure $message
    record FAIL budgets $message
} else {
    set budget_rows $message
    set worst ""
    set counts [dict create met 0 over 0 constant 0 unloaded 0 unbounded 0 untimed 0 undriven 0]
    foreach row $budget_rows {
        set status [lindex $row end]
        dict incr counts $status
        if {$status in {met over} && ($worst eq "" || [lindex $row 10] < [lindex $worst 10])} {
            set worst $row
        }
    }
    set failing [expr {[dict get $counts over] + [dict get $counts untimed] + [dict get $counts undriven]}]
    set detail "[llength $budget_rows] port sides in [llength $partitions] placements"
    if {$worst ne ""} {
        lassign $worst partition port group kind side
        set detail [format "worst margin %.3f ns at %s/%s (%s), %s" [lindex $worst 10] $partition $port $side $detail]
    }
    set detail "$detail, [dict get $counts over] over budget"
    foreach status {untimed undriven constant unloaded unbounded} {
        if {[dict get $counts $status]} {
            append detail ", [dict get $counts $status] $status"
        }
    }
    if {$worst eq ""} {
        record FAIL budgets "no budgeted port is timed, $detail"
    } else {
        record [expr {$failing ? "FAIL" : "PASS"}] budgets $detail
    }
}

# ----------------------------------------------------------------------------
# Hand-off report
# ----------------------------------------------------------------------------
# Aligned table, text left and figures right
proc table {channel header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    foreach row [concat [list $header] [list [lmap width $widths {string repeat - $width}]] $rows] {
        set cells {}
        set index 0
        foreach cell $row {
            set width [lindex $widths $index]
            if {[string is double -strict $cell] || $cell eq "-"} {
                lappend cells [format "%${width}s" $cell]
            } else {
                lappend cells [format "%-${width}s" $cell]
            }
            incr index
        }
        puts $channel "  [string trimright [join $cells {  }]]"
    }
    puts $channel ""
}

proc title {channel text} {
    puts $channel $text
    puts $channel [string repeat = [string length $text]]
    puts $channel ""
}

proc figure {value} {
    if {$value eq ""} {
        return -
    }
    format %.3f $value
}

set report [open $out/handoff.txt w]
puts $report "Flat timing hand-off report: sika_tg, $mode mode, $corner"
puts $report "Generated by tests/flat/flat.tcl. Times in ns. Full paths are in setup.txt,"
puts $report "hold.txt and boundary_u_channel_*.txt, every budgeted port in budgets.txt."
puts $report ""

title $report "1 Worst paths"
foreach check {setup hold} {
    puts $report "Worst $worst_rows $check endpoints of the whole design, one path each:"
    puts $report ""
    table $report {slack clocks startpoint endpoint} [lmap row [dict get $worst_paths $check] {
        lassign $row slack clocks start end
        list [ns $slack] $clocks $start $end
    }]
}

title $report "2 Boundary paths by partition"
puts $report "Worst path into and out of each partition instance:"
puts $report ""
table $report {instance side check slack endpoints path} [lmap row $instance_paths {
    lassign $row partition direction check slack names count
    list $partition $direction $check [figure $slack] $count [expr {$names eq "" ? "no path" : $names}]
}]

title $report "3 Clock latency and skew"
puts $report "Latency of clk at each partition's clock pin (its first clock cells, early and"
puts $report "late) and over its registers (midway between early and late). Insertion is the"
puts $report "register mean less the pin's midpoint, offset the register mean less the top's."
puts $report ""
lassign [dict get $latency top] top_count top_min top_mean top_max
set rows [list [list top - - $top_count [figure $top_min] [figure $top_mean] [figure $top_max] \
                    [figure [expr {$top_max - $top_min}]] - -]]
foreach partition $partitions {
    lassign [dict get $pin_latency $partition] early late
    lassign [dict get $latency $partition] count minimum mean maximum
    lappend rows [list $partition [figure $early] [figure $late] $count [figure $minimum] [figure $mean] \
                      [figure $maximum] [figure [expr {$maximum - $minimum}]] \
                      [figure [expr {$mean - ($early + $late) / 2.0}]] [figure [expr {$mean - $top_mean}]]]
}
table $report {instance "pin early" "pin late" registers minimum mean maximum spread insertion offset} $rows

puts $report "Boundary skew of each partition instance, partition register less top register"
puts $report [format "on register-to-register paths across its boundary (limit %.1f):" $skew_limit]
puts $report ""
table $report {instance "worst skew" paths "launch -> capture"} [lmap partition $partitions {
    lassign [dict get $instance_skew $partition] skew pair count
    list $partition [figure [expr {$count ? $skew : ""}]] $count [expr {$count ? $pair : "no path"}]
}]

title $report "4 Partition port budgets"
if {[info exists budget_failure]} {
    puts $report "Not checked: $budget_failure"
    puts $report ""
}
puts $report "Budgets of [string map [list [pwd]/ {}] $budget_files], counted as the SDC counts them: from"
puts $report "the mean clock arrival at the partition's registers (mean) or from its clock"
puts $report "pin (ideal). An input's arrival is read at its first cells inside the"
puts $report "partition, an output's required time at the partition cell that drives it."
puts $report "Margin is the budget less the measured delay for a maximum, and the measured"
puts $report "delay less the budget for a minimum. Worst margin of each port group in each"
puts $report "placement:"
puts $report ""

# Worst row by margin, and the status of a group
proc worst_row {rows} {
    set worst ""
    foreach row $rows {
        if {[lindex $row end] in {over met} && ($worst eq "" || [lindex $row 10] < [lindex $worst 10])} {
            set worst $row
        }
    }
    return $worst
}

proc group_status {rows} {
    set statuses [lsort -unique [lmap row $rows {lindex $row end}]]
    foreach status {over untimed undriven met} {
        if {$status in $statuses} {
            return $status
        }
    }
    return [join $statuses /]
}

set groups {}
foreach kind {input output} {
    foreach row $budget_rows {
        lassign $row partition port group row_kind side reference_kind
        if {$row_kind eq $kind && [list $group $side] ni $groups} {
            lappend groups [list $group $side]
        }
    }
}
set rows {}
foreach item $groups {
    lassign $item group side
    set members [lmap row $budget_rows {
        expr {[lindex $row 2] eq $group && [lindex $row 4] eq $side ? $row : [continue]}
    }]
    lassign [lindex $members 0] partition port group kind side reference_kind
    set row [list $group $kind $side $reference_kind [figure [lindex $members 0 9]]]
    foreach partition $partitions {
        set worst [worst_row [lmap member $members {expr {[lindex $member 0] eq $partition ? $member : [continue]}}]]
        lappend row [figure [lindex $worst 10]]
    }
    set worst [worst_row $members]
    lappend row [figure [lindex $worst 8]] [figure [lindex $worst 10]] [group_status $members]
    lappend rows $row
}
table $report [concat {group direction side reference budget} $partitions {"worst delay" "worst margin" status}] $rows

puts $report "Worst margin in each placement, with its reference:"
puts $report ""
set rows {}
foreach partition $partitions {
    set members [lmap row $budget_rows {expr {[lindex $row 0] eq $partition ? $row : [continue]}}]
    set row [list $partition [figure [lindex [dict get $latency $partition] 2]]]
    foreach side {max min} {
        set worst [worst_row [lmap member $members {expr {[lindex $member 4] eq $side ? $member : [continue]}}]]
        if {$worst eq ""} {
            lappend row - -
        } else {
            lappend row [figure [lindex $worst 10]] "[lindex $worst 1]"
        }
    }
    lappend row [llength [lmap member $members {expr {[lindex $member end] eq "over" ? 1 : [continue]}}]]
    lappend rows $row
}
table $report {instance "register mean" "max margin" port "min margin" port "over budget"} $rows

set untimed [lmap row $budget_rows {expr {[lindex $row end] in {constant unloaded unbounded untimed undriven} ? $row : [continue]}}]
if {[llength $untimed]} {
    puts $report "Port sides without a figure: constant (held by case analysis), unloaded"
    puts $report "(no cell inside), unbounded (no requirement from the top on that side),"
    puts $report "untimed (no arrival) and undriven count as shown:"
    puts $report ""
    set rows {}
    foreach status {constant unloaded unbounded untimed undriven} {
        set members [lmap row $untimed {expr {[lindex $row end] eq $status ? $row : [continue]}}]
        if {![llength $members]} continue
        set names [lsort -unique [lmap row $members {list [lindex $row 2] [lindex $row 4]}]]
        lappend rows [list $status [llength $members] [join [lmap name $names {join $name " "}] ", "]]
    }
    table $report {status "port sides" groups} $rows
}
close $report

# Every budgeted port
set detail [open $out/budgets.txt w]
set table_rows [lmap row $budget_rows {
    lassign $row partition port group kind side reference_kind reference time delay value margin status
    list $partition $port $kind $side $reference_kind [figure $reference] [figure $time] [figure $delay] \
        [figure $value] [figure $margin] $status
}]
table $detail {instance port direction side reference "reference time" "arrival or required" delay budget margin status} $table_rows
close $detail

set csv [open $out/budgets.csv w]
puts $csv "mode,corner,instance,port,group,direction,side,reference,reference_ns,time_ns,delay_ns,budget_ns,margin_ns,status"
foreach row $budget_rows {
    lassign $row partition port group kind side reference_kind reference time delay value margin status
    puts $csv [join [list $mode $corner $partition $port $group $kind $side $reference_kind [figure $reference] \
                         [figure $time] [figure $delay] [figure $value] [figure $margin] $status] ,]
}
close $csv

finish
