# ----------------------------------------------------------------------------
# clock_views.tcl  Partition insertion delay from its timing view
# ----------------------------------------------------------------------------
# The mean clock arrival at the partition's registers behind its clock pin
# at one corner, as written beside its timing view by the abstract stage,
# or empty without a partition view. The view itself holds only the
# shortest and longest tree path, whose midpoint lay 0.10 ns short of the
# mean at ss in flat run 38 (2.141 against 2.244 ns).
proc view_insertion {corner} {
    foreach lib [dict get $::corner_libs $corner] {
        if {![string match *tg_channel* [file tail $lib]]} continue
        set file [file rootname $lib].insertion
        if {![file exists $file]} {
            error "no insertion delay beside $lib: $file is missing"
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach line [split $text \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {![regexp {^\S+\s+(\S+)\s+([0-9.eE+-]+)\s*$} $line -> named value] || $named ne $corner} {
                error "$file: unparsed line '$line' for corner $corner"
            }
            return $value
        }
        error "$file: no insertion delay"
    }
    return {}
}
