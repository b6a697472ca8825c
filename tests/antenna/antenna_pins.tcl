# ----------------------------------------------------------------------------
# antenna_pins.tcl  Gate pins read from check_antennas reports
# ----------------------------------------------------------------------------
# The ECO stage buffers the gate pins that flow/scripts/antenna_report.tcl
# reads from a report. Each case names its report in tests/cases, the net
# count that check_antennas would give, and the pins expected, or an
# error. Seen to fail once on a parser that kept diode pins
# (ANTENNA_DIODE set to a master that no report names):
#   ANTENNA_PINS_DIODE=none openroad -no_init -no_splash -threads 1 -exit tests/antenna/antenna_pins.tcl
#   FAIL  diode_only        returned ANTENNA_917/DIODE, expected an error
set ::env(ANTENNA_DIODE) sky130_fd_sc_hd__diode_2
if {[info exists ::env(ANTENNA_PINS_DIODE)]} {
    set ::env(ANTENNA_DIODE) $::env(ANTENNA_PINS_DIODE)
}
source flow/scripts/antenna_report.tcl

set failures 0
proc record {status name detail} {
    if {$status ne "PASS"} {
        incr ::failures
    }
    puts [format "%-4s  %-16s  %s" $status $name $detail]
}

# Two lists of the same strings in the same order
proc same_list {a b} {
    if {[llength $a] != [llength $b]} { return 0 }
    foreach x $a y $b {
        if {$x ne $y} { return 0 }
    }
    return 1
}

# name, report, count, expected pins or "error". A pin keeps the
# database's escapes, as the report prints them.
set cases {
    gate          antenna_gate.rpt        1  {u_ram_a_even.u_cg_access.u_cell/SCE}
    count_short   antenna_gate.rpt        2  error
    count_over    antenna_two_nets.rpt    1  error
    diode_only    antenna_diode_only.rpt  1  error
    two_nets      antenna_two_nets.rpt    2  {u_a.gate_reg/D {u_b.hold\[3\]_reg/SCE}}
}
foreach {name file count expected} $cases {
    set failed [catch {antenna_pins tests/cases/$file $count} result]
    if {$expected eq "error"} {
        if {$failed} {
            record PASS $name "error: $result"
        } else {
            record FAIL $name "returned [join $result { }], expected an error"
        }
    } elseif {$failed} {
        record FAIL $name "error: $result"
    } elseif {![same_list $result $expected]} {
        record FAIL $name "returned [join $result { }], expected [join $expected { }]"
    } else {
        record PASS $name "[join $result { }]"
    }
}

if {$failures} {
    puts "FAIL antenna_pins: $failures cases failed"
    exit 1
}
puts "PASS antenna_pins: every case as expected"
