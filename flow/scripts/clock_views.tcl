# ----------------------------------------------------------------------------
# clock_views.tcl  Partition insertion delay from its timing view
# ----------------------------------------------------------------------------
# The midpoint of the shortest and longest clock-tree path at the clock
# pin of the partition's view at one corner, or empty without a view
proc view_insertion {corner} {
    foreach lib [dict get $::corner_libs $corner] {
        if {![string match *tg_channel* [file tail $lib]]} continue
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set start [string first {pin("clk")} $text]
        set found {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type" $text $start]
            if {$start < 0 || $at < 0 ||
                ![regexp -start $at {cell_rise\(scalar\)\s*\{\s*values\("([0-9.eE+-]+)"\)} $text -> value]} {
                error "no $type on the clock pin in $lib"
            }
            lappend found $value
        }
        return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
    }
    return {}
}
