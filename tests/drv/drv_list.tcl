# ----------------------------------------------------------------------------
# drv_list.tcl  Slew, load and fanout miss lists on a small netlist
# ----------------------------------------------------------------------------
# Seen to fail once with the release 1.0 procedure, which adds only the
# worst load pin to the -violators list:
#   git show f7d735d:flow/scripts/common.tcl > /tmp/common_v1.tcl
#   DRV_COMMON=/tmp/common_v1.tcl openroad -no_init -no_splash -threads 1 -exit tests/drv/drv_list.tcl
#   FAIL  max_capacitance   listed u_nearer/Y, u_near/Y missing
#   FAIL  without_fanout    2 misses, 3 expected
set kit /opt/pdk
if {[info exists ::env(PDK_ROOT)]} {
    set kit $::env(PDK_ROOT)
}
set kit $kit/sky130A/libs.ref/sky130_fd_sc_hd
set lib $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

# common.tcl reads these when it is sourced
foreach {name value} [list LEVEL drv_near_limits BUILD build/ci REPORTS build/ci \
                          LIB_SLOW $lib LIB_FAST $lib LIB_TYP $lib \
                          MACRO_LIBS_SLOW {} MACRO_LIBS_FAST {} MACRO_LIBS_TYP {}] {
    set ::env($name) $value
}
set common flow/scripts/common.tcl
if {[info exists ::env(DRV_COMMON)]} {
    set common $::env(DRV_COMMON)
}
source $common

set failures 0
proc record {status name detail} {
    if {$status ne "PASS"} {
        incr ::failures
    }
    puts [format "%-4s  %-16s  %s" $status $name $detail]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_liberty $lib
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_verilog tests/cases/drv_near_limits.v
link_design drv_near_limits
read_sdc tests/cases/drv_near_limits.sdc

# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
# The pins of each section. Slew and load rows must read as
# flow/scripts/eco.tcl reads them. The timer prints a fanout slack of -1
# as blank, so fanout rows are read by their pin alone.
proc sections {text} {
    set found [dict create]
    set section ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)$} $line -> name]} {
            set section max_$name
            dict set found $section {}
        } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin]} {
            if {$section eq ""} {
                error "row before any section: $line"
            }
            if {$section ne "max_fanout" && ![regexp {^\S+\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line]} {
                error "row that eco.tcl can't read: $line"
            }
            dict lappend found $section $pin
        }
    }
    return $found
}

proc compare {found section expected {name ""}} {
    if {$name eq ""} {
        set name $section
    }
    set listed {}
    if {[dict exists $found $section]} {
        set listed [dict get $found $section]
    }
    set missing [lmap pin $expected {expr {$pin in $listed ? [continue] : $pin}}]
    set extra   [lmap pin $listed {expr {$pin in $expected ? [continue] : $pin}}]
    if {[llength $missing] || [llength $extra] || [llength $listed] != [llength [lsort -unique $listed]]} {
        record FAIL $name "listed [join $listed], [join $missing] missing[expr {[llength $extra] ? ", [join $extra] not over" : ""}]"
    } else {
        record PASS $name "[llength $listed] listed: [join $listed]"
    }
}

# Two loads over by 0.4 and 0.8 fF, which -violators drops, and a load
# 0.5 fF under its limit, which stays out
set found [sections [drv_violators -max_fanout]]
compare $found max_slew        {y_slow}
compare $found max_fanout      {a u_fan/X}
compare $found max_capacitance {u_nearer/Y u_near/Y}

set text [drv_violators]
set count [regexp -all -line {\(VIOLATED\)} $text]
if {[regexp -line {^max fanout$} $text] || $count != 3} {
    record FAIL without_fanout "$count misses[expr {[regexp -line {^max fanout$} $text] ? " and a fanout section" : ""}], 3 expected"
} else {
    record PASS without_fanout "$count misses, no fanout section"
}

# Every pin over a tight slew limit, more than the first count of rows
# read, against the full report of all pins
set_max_transition 0.001 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -max_count 100000
set all [sta::redirect_string_end]
set expected [lmap line [split $all \n] {
    expr {[regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> pin] ? $pin : [continue]}
}]
compare [sections [drv_violators]] max_slew $expected every_slew

# Nothing over any limit gives an empty list
set_max_transition 1.5 [current_design]
set_max_fanout 100 [current_design]
set_load 0.01 [get_ports {y_near y_nearer y_under y_slow}]
set text [drv_violators -max_fanout]
if {[string trim $text] ne ""} {
    record FAIL empty "[regexp -all -line {\(VIOLATED\)} $text] misses listed on a clean netlist"
} else {
    record PASS empty "no miss listed on a clean netlist"
}

if {$failures} {
    puts "FAIL drv_list: $failures items failed"
    exit 1
}
puts "PASS drv_list: every pin over its limit listed"
exit 0
