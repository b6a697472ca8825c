# ----------------------------------------------------------------------------
# port_reference.tcl  Register clock arrivals of one mode and corner
# ----------------------------------------------------------------------------
# Run by flow/scripts/port_reference.py, which sets every PORTREF_* variable
set read   $::env(PORTREF_READ)
set output $::env(PORTREF_OUT)

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
# One corner a session. sta 3.1 left the parasitics of read_spef -corner
# unused after define_corners, and every arrival came out wireless.
foreach lib $::env(PORTREF_LIBS) {
    read_liberty $lib
}

# The partitions as their timing views, as the flow and sign-off read the
# top, or as their netlists, as flat timing reads both levels
if {$read eq "view"} {
    read_db $::env(PORTREF_ODB)
} else {
    read_verilog $::env(PORTREF_CHANNEL_NETLIST)
    read_verilog $::env(PORTREF_TOP_NETLIST)
    link_design sika_tg
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
# The SDC is read as before the tree, so its port delays name no reference
# pin, and the clocks are then propagated. The parasitics follow the SDC's
# loads, as in sign-off.
source /opt/signoff/sdc.tcl
foreach file $::env(PORTREF_SDC) {
    read_sdc $file
}
set_propagated_clock [all_clocks]

read_spef $::env(PORTREF_SPEF)
if {$read eq "flat"} {
    foreach partition [get_cells -filter "ref_name == tg_channel" *] {
        read_spef -path [get_full_name $partition] $::env(PORTREF_CHANNEL_SPEF)
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# The mean is the sign-off helper's own. Each register's figure is the
# rising edge midway between early and late, which a -reference_pin gives.
set handle [open $output w]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    dict for {_ time} $means {
        puts $handle [join [list mean $name [sta::time_sta_ui $time] [dict size $pins]] \t]
    }
    dict for {pin _} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        dict for {_ time} [dict get $rising $name] {
            puts $handle [join [list pin $name [sta::time_sta_ui $time] [get_full_name $pin]] \t]
        }
    }
}
puts $handle end
close $handle
puts "port_reference: $read session wrote $output"
