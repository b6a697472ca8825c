# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Plain hand-off constraints of a final level
# ----------------------------------------------------------------------------
# Seen to stop with "has no written reason above it" on
# tests/cases/handoff_no_reason.sdc.
source flow/scripts/common.tcl

if {[llength $corners] != 1} {
    error "handoff_sdc: give exactly one corner in CORNERS"
}
set corner  [lindex $corners 0]
set mode    $::env(HANDOFF_MODE)
set sources $::env(SDC_[string toupper $mode])
set output  $::env(HANDOFF_DIR)/${level}_$corner.$mode.sdc

load_design $build/7_final.odb

# ----------------------------------------------------------------------------
# Source commands
# ----------------------------------------------------------------------------
# The flow's SDC files as one list of items {kind text}: file, comment,
# blank or command, a command being one complete Tcl command over one or
# more lines
set items {}
foreach source $sources {
    lappend items [list file $source]
    set pending ""
    set handle  [open $source]
    while {[gets $handle line] >= 0} {
        if {$pending eq ""} {
            if {[string trim $line] eq ""} {
                lappend items [list blank ""]
                continue
            }
            if {[string index [string trimleft $line] 0] eq "#"} {
                lappend items [list comment $line]
                continue
            }
        }
        append pending $line \n
        if {[info complete $pending] && [string index $line end] ne "\\"} {
            lappend items [list command $pending]
            set pending ""
        }
    }
    close $handle
    if {$pending ne ""} {
        error "handoff_sdc: $source ends inside a command"
    }
}

# A copy of each file with a marker ahead of each command, so that every
# constraint the timer receives is known by the command of the source that
# set it. The copies are read one by one, as the flow reads its files.
set copies {}
set index 0
foreach item $items {
    lassign $item kind text
    if {$kind eq "file"} {
        set marked $build/handoff_${corner}.$mode.marked[dict size $copies].sdc
        dict set copies $marked ""
    } elseif {$kind eq "command"} {
        dict append copies $marked "::handoff_sdc::at $index\n" $text
    }
    incr index
}
dict for {marked text} $copies {
    set handle [open $marked w]
    puts -nonewline $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Constraints as the timer receives them
# ----------------------------------------------------------------------------
namespace eval ::handoff_sdc {
    variable current -1
    variable records {}

    proc at {index} {
        variable current $index
    }

    # Commands called from the SDC itself, not from within a procedure such
    # as at_mean_arrival
    proc record {command operation} {
        variable current
        variable records
        if {[info level] == 1} {
            dict lappend records $current $command
        }
    }

    proc refuse {command operation} {
        if {[info level] == 1} {
            error "handoff_sdc: no plain form for '[lindex $command 0]'"
        }
    }
}

set handled {
    create_clock create_generated_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_timing_derate set_driving_cell set_input_transition set_load set_max_transition
    set_max_capacitance set_max_fanout set_input_delay set_output_delay set_case_analysis set_max_delay
    set_min_delay set_false_path set_multicycle_path set_disable_timing set_clock_groups set_clock_sense
    set_sense group_path
}
set exceptions {
    create_generated_clock set_case_analysis set_max_delay set_min_delay set_false_path set_multicycle_path
    set_disable_timing set_clock_groups set_clock_sense set_sense
}

# Any other constraint command from the SDC has no plain form here and stops
# the session
set traced {}
foreach command [info commands ::sta::*] {
    set name [namespace tail $command]
    if {![regexp {^(set|create|remove|reset|unset)_|^group_path$} $name]} {
        continue
    }
    lappend traced $command
    if {$name in $handled} {
        trace add execution $command enter ::handoff_sdc::record
    } else {
        trace add execution $command enter ::handoff_sdc::refuse
    }
}

set ::clock_tree_built 1
read_constraints [dict keys $copies]
file delete {*}[dict keys $copies]

foreach command $traced {
    foreach operation {record refuse} {
        trace remove execution $command enter ::handoff_sdc::$operation
    }
}

# ----------------------------------------------------------------------------
# Plain commands
# ----------------------------------------------------------------------------
set design [current_design]

# An object list as the query that finds exactly those objects
proc plain_word {word} {
    global design
    if {$word eq $design} {
        return {[current_design]}
    }
    if {[catch {llength $word} count] || !$count} {
        return [list $word]
    }
    set names {}
    set kind  ""
    foreach element $word {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
            return [list $word]
        }
        if {$kind ne "" && $type ne $kind} {
            error "handoff_sdc: mixed object list $word"
        }
        set kind $type
        switch $type {
            Clock       { lappend names [get_name $element] }
            LibertyCell { lappend names */[get_name $element] }
            default     { lappend names [get_full_name $element] }
        }
    }
    set query [dict get {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks
                         LibertyCell get_lib_cells} $kind]
    foreach name $names {
        if {![regexp {^[^\s{}\\"]+$} $name]} {
            error "handoff_sdc: name '$name' needs quoting"
        }
    }
    if {[llength $names] == 1 && ![regexp {[][]} [lindex $names 0]]} {
        return "\[$query\x01[lindex $names 0]\]"
    }
    if {[llength $names] == 1} {
        return "\[$query\x01{[lindex $names 0]}\]"
    }
    return "\[$query {[join $names]}\]"
}

# A command on lines of at most 100 characters, broken only between words
# and between the names of a list
proc plain_command {command} {
    set words {}
    foreach word $command {
        lappend words [plain_word $word]
    }
    set lines {}
    set line  ""
    foreach part [split [join $words] " "] {
        if {$line ne "" && [string length "$line $part"] > 98} {
            lappend lines "$line \\"
            set line "    $part"
        } elseif {$line eq ""} {
            set line $part
        } else {
            append line " " $part
        }
    }
    lappend lines $line
    return [string map [list \x01 " "] [join $lines \n]]
}

# ----------------------------------------------------------------------------
# Plain file
# ----------------------------------------------------------------------------
# The sources' comments stay in place, each file's banner and Tcl helpers go,
# and every exception keeps the comment block above it as its written reason.
# A section title is no reason.
set titles [dict create func "functional mode" shift "scan shift mode"]
set body  {}
set block {}
set index 0
set banner 1
set title  0
foreach item $items {
    lassign $item kind text
    switch $kind {
        file {
            set source $text
            set banner 1
            set title  0
            set block  {}
            lappend body ""
        }
        blank {
            set banner 0
            set block {}
            lappend body ""
        }
        comment {
            if {!$banner} {
                lappend body $text
                if {[regexp {^#\s*-+$} $text]} {
                    set block {}
                    set title [expr {!$title}]
                } elseif {!$title} {
                    lappend block $text
                }
            }
        }
        command {
            set banner 0
            if {[dict exists $::handoff_sdc::records $index]} {
                foreach command [dict get $::handoff_sdc::records $index] {
                    set name [namespace tail [lindex $command 0]]
                    if {$name in $exceptions && ![llength $block]} {
                        error "handoff_sdc: $source, '[string trim $text]' has no written reason above it"
                    }
                    lappend body [plain_command [lreplace $command 0 0 $name]]
                }
            }
        }
    }
    incr index
}

# A comment block whose commands were all Tcl helpers runs on into the next
set lines {}
foreach line $body {
    if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "" ||
                        [string index [lindex $lines end] 0] eq "#")} {
        continue
    }
    lappend lines $line
}
while {[lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}

set rule [string repeat - 76]
set handle [open $output w]
puts $handle "# $rule"
puts $handle "# [file tail $output]  Hand-off constraints, [dict get $titles $mode]"
puts $handle "# $rule"
puts $handle "# Generated by flow/scripts/handoff_sdc.tcl from [lindex $sources 0],"
foreach addition [lrange $sources 1 end] {
    puts $handle "# then $addition,"
}
puts $handle "# read on $build/7_final.odb at $corner as the final stage reads it."
puts $handle "# Port delays count from the clock pins of this corner's reference"
puts $handle "# registers."
puts $handle ""
puts $handle [join $lines \n]
close $handle

set references {}
dict for {index commands} $::handoff_sdc::records {
    foreach command $commands {
        set at [lsearch -exact $command -reference_pin]
        if {$at >= 0} {
            dict set references [lindex $command [lsearch -exact $command -clock]+1] [get_full_name [lindex $command $at+1]]
        }
    }
}
dict for {clock pin} $references {
    puts "handoff_sdc: $mode $corner reference $clock $pin"
}
puts "handoff_sdc: wrote $output"
