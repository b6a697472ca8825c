# ----------------------------------------------------------------------------
# antenna_report.tcl  Gate pins over the antenna rules in a check_antennas report
# ----------------------------------------------------------------------------
# Read by flow/scripts/eco.tcl, and by tests/antenna/antenna_pins.tcl on
# the cases in tests/cases. The diode master comes from ANTENNA_DIODE.

# The gate pins over the rules in a check_antennas report, by net, with
# as many nets as it counted. A diode's own pin is never one: a diode
# takes no buffer.
proc antenna_pins {file count} {
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets {}
    set pins {}
    set net ""
    set pin ""
    foreach line $lines {
        if {[regexp {^Net:\s+(\S+)\s*$} $line -> net]} {
            if {$net ni $nets} { lappend nets $net }
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\((\S+)\)\s*$} $line -> pin master]} {
            if {$master eq $::env(ANTENNA_DIODE)} { set pin "" }
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
        }
    }
    if {[llength $nets] != $count} {
        error "eco: $file names [llength $nets] nets, check_antennas counted $count"
    }
    if {![llength $pins]} {
        error "eco: $file names $count nets over the antenna rules and no gate pin"
    }
    return $pins
}
