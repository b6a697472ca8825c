# ----------------------------------------------------------------------------
# power_breakdown.tcl  Power of every instance under workload activity
# ----------------------------------------------------------------------------
# The activity is the file that sign-off's power check wrote for its workload
# run, so this breakdown and the signed-off power_mw share one source.
set odb      $::env(POWER_ODB)
set spef     $::env(POWER_SPEF)
set libs     $::env(POWER_LIBS)
set sdc      $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set out      $::env(POWER_OUT)

foreach file [concat $odb $spef $libs $sdc $activity] {
    if {![file readable $file]} {
        error "power breakdown: $file can't be read"
    }
}
file mkdir $out

# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------
# Parsed here rather than sourced, with the names' Tcl escapes (\[) undone
# as a source would. Every line is either a density and duty or part of the
# closing block that applies them. The file must end in that block, closed
# by its last brace, to avoid taking a truncated file for a complete one.
set handle [open $activity]
set number {[-+]?(?:[0-9]+\.?[0-9]*|\.[0-9]+)(?:[eE][-+]?[0-9]+)?}
set record "^set \"::so::activity\\((\[^()\"\]+)\\)\" \\{($number) ($number)\\}\$"
set line_number 0
set closing 0
while {[gets $handle line] >= 0} {
    incr line_number
    set last $line
    if {$closing} {
        continue
    }
    if {[regexp $record $line -> name density duty]} {
        set toggles([subst -nocommands -novariables $name]) [list $density $duty]
    } elseif {[string match "foreach \{objects setter\} *" $line]} {
        set closing $line_number
    } else {
        close $handle
        error "power breakdown: $activity:$line_number can't be parsed: [string range $line 0 80]"
    }
}
close $handle
if {![array size toggles]} {
    error "power breakdown: $activity holds no activity"
}
if {!$closing || $closing == $line_number || [string trim $last] ne "\}"} {
    error "power breakdown: $activity ends without its closing block, so it may be cut short"
}
puts "activity: [array size toggles] pins and ports from $activity"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
foreach lib $libs {
    read_liberty $lib
}
read_db $odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
proc plain_name {object} {
    string map {\\ {} / .} [get_full_name $object]
}

set annotated 0
set missing {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set name [plain_name $pin]
        if {[info exists toggles($name)]} {
            sta::set_power_pin_activity $pin {*}$toggles($name)
            incr annotated
        } else {
            lappend missing $name
        }
    }
}
foreach port [get_ports *] {
    set name [plain_name $port]
    if {[info exists toggles($name)]} {
        sta::set_power_input_port_activity $port {*}$toggles($name)
    }
}
set summary [open $out/summary.tsv w]
puts $summary "key\tvalue"
puts $summary "annotated\t$annotated"
puts $summary "unannotated\t[llength $missing]"
puts "activity: $annotated pins annotated, [llength $missing] left without"
foreach name [lrange $missing 0 19] {
    puts "activity: no entry for $name"
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
# Rows are counted, so a cut-short table can be told from a whole one
array set rows {instances 0 register_pins 0 clock_run 0 connectivity 0}
proc put_row {table channel fields} {
    global rows
    puts $channel [join $fields \t]
    incr rows($table)
}

foreach inst [all_registers -cells] {
    set register([get_full_name $inst]) 1
}

set table [open $out/instances.tsv w]
puts $table "instance\tcell\tregister\tclock_net\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
    set full [get_full_name $inst]
    set on_clock 0
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            set on_clock 1
            break
        }
    }
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    put_row instances $table [list [string map {\\ {}} $full] [get_property $inst ref_name] \
        [info exists register($full)] $on_clock {*}$power]
}
close $table
puts $summary "total_w\t$total"

# ----------------------------------------------------------------------------
# Register pins
# ----------------------------------------------------------------------------
# The activity the power was computed with, read back from the timer
set pins [open $out/register_pins.tsv w]
puts $pins "instance\tpin\tdensity\tduty\torigin"
foreach inst [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        put_row register_pins $pins [list [string map {\\ {}} [get_full_name $inst]] \
            [get_property $pin lib_pin_name] $density $duty $origin]
    }
}
close $pins

# ----------------------------------------------------------------------------
# Clock-pin run
# ----------------------------------------------------------------------------
# Register power is split by a second run in which every register's data
# pins (D, DE, SCD, SCE, Q, Q_N) stop toggling while CLK and the asynchronous
# set and reset keep their workload activity. A register's power in this run
# is its clock-pin part, and the difference to the first run its data part.
# The duty is kept so that the state-dependent clock-pin tables still see
# the workload's mix of D and Q levels.
#
# Every duty is read before the first change, because a read after a change
# propagates the activity of the whole design again.
set data_pins {D DE SCD SCE Q Q_N}
set held {}
foreach inst [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[get_property $pin lib_pin_name] ni $data_pins || [$pin net] eq "NULL"} {
            continue
        }
        lappend held $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0.0 $duty
}

set table [open $out/clock_run.tsv w]
puts $table "instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [all_registers -cells] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    put_row clock_run $table [list [string map {\\ {}} [get_full_name $inst]] {*}$power]
}
close $table

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# From the database, whose nets are flat across any kept hierarchy
set block [ord::get_db_block]
set nets [open $out/connectivity.tsv w]
puts $nets "instance\tpin\tdirection\tnet"
foreach db_inst [$block getInsts] {
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        put_row connectivity $nets [list [string map {\\ {}} [$db_inst getName]] [[$iterm getMTerm] getName] \
            [$iterm getIoType] [$net getName]]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    put_row connectivity $nets [list "" [$bterm getName] [$bterm getIoType] [$net getName]]
}
close $nets

foreach table {instances register_pins clock_run connectivity} {
    puts $summary "$table\t$rows($table)"
}
puts $summary "complete\t1"
close $summary
puts "power breakdown: [format %.4f [expr {$total * 1e3}]] mW over [llength [sta::network_leaf_instances]] instances"
