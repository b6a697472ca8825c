# ----------------------------------------------------------------------------
# floorplan_sika_tg.tcl  Top-level die, macros, rows, taps and pins
# ----------------------------------------------------------------------------
source flow/scripts/common.tcl
source flow/scripts/scan.tcl

load_design $build/1_synth.v

scan_replace_flops

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Snap a value in microns to origin + n * pitch, rounding to nearest, up or down
proc snap {value origin pitch {mode round}} {
    set steps [expr {($value - $origin) / $pitch}]
    switch $mode {
        up      { set steps [expr {ceil($steps - 1e-6)}] }
        down    { set steps [expr {floor($steps + 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {round(($origin + $steps * $pitch) * 1000) / 1000.0}]
}

# Instances of a master whose names match a pattern, exactly as many as expected
proc find_macros {master_name pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != $count} {
        error "floorplan: $count instance(s) of $master_name matching $pattern expected, [llength $found] found"
    }
    return $found
}

# ----------------------------------------------------------------------------
# Die, core and tracks
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width  [expr {[$site getWidth] / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

set die_width   $::env(DIE_WIDTH)
set die_height  $::env(DIE_HEIGHT)
set core_margin $::env(CORE_MARGIN)

set core_x0 [snap $core_margin 0 $site_width up]
set core_y0 [snap $core_margin 0 $row_height up]
set core_x1 [snap [expr {$die_width  - $core_margin}] $core_x0 $site_width down]
set core_y1 [snap [expr {$die_height - $core_margin}] $core_y0 $row_height down]

initialize_floorplan -site unithd \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_tracks

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Stacked along the east edge, channel 0 at the south, all in R0, each on a
# row boundary so that its pins stay on the top's routing tracks.
set channel_master [[ord::get_db] findMaster tg_channel]
set channel_width  [expr {[$channel_master getWidth]  / double($dbu)}]
set channel_height [expr {[$channel_master getHeight] / double($dbu)}]
set channel_gap    $::env(CHANNEL_GAP)
set east_margin    $::env(EAST_MARGIN)

set channel_x [snap [expr {$die_width - $east_margin - $channel_width}] $core_x0 $site_width down]
set stack     [expr {4 * $channel_height + 3 * $channel_gap}]
set channel_y [snap [expr {($die_height - $stack) / 2.0}] $core_y0 $row_height]

set channel_ys {}
for {set index 0} {$index < 4} {incr index} {
    set inst [find_macros tg_channel *u_channel_$index 1]
    place_macro -macro_name [$inst getName] -location [list $channel_x $channel_y] \
        -orientation R0 -exact
    lappend channel_ys $channel_y
    set channel_y [snap [expr {$channel_y + $channel_height + $channel_gap}] $core_y0 $row_height up]
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# One column by the west edge. The central band is centred on the channel
# between partitions 1 and 2, with one set below it and one above. Port 1
# (dout1, clk1) lies on the top edge of the macro in R0, so the even bank
# stands in R0 under its read band and the odd bank in MX over it.
set sram_name    sky130_sram_2kbyte_1rw1r_32x512_8
set sram_master  [[ord::get_db] findMaster $sram_name]
set sram_width   [expr {[$sram_master getWidth]  / double($dbu)}]
set sram_height  [expr {[$sram_master getHeight] / double($dbu)}]
set sram_x       [snap $::env(SRAM_WEST_GAP) $core_x0 $site_width]
set read_band    $::env(READ_BAND)
set central_band $::env(CENTRAL_BAND)

set middle_y   [expr {[lindex $channel_ys 2] - $channel_gap / 2.0}]
set a_odd_y    [snap [expr {$middle_y - $central_band / 2.0 - $sram_height}] $core_y0 $row_height down]
set a_even_y   [snap [expr {$a_odd_y - $read_band - $sram_height}] $core_y0 $row_height down]
set b_even_y   [snap [expr {$middle_y + $central_band / 2.0}] $core_y0 $row_height up]
set b_odd_y    [snap [expr {$b_even_y + $sram_height + $read_band}] $core_y0 $row_height up]

foreach {bank y orient} [list \
        a_even $a_even_y R0 \
        a_odd  $a_odd_y  MX \
        b_even $b_even_y R0 \
        b_odd  $b_odd_y  MX] {
    set inst [find_macros $sram_name *u_ram_${bank}* 1]
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] \
        -orientation $orient -exact
}

if {$a_even_y < $core_y0 || $b_odd_y + $sram_height > $core_y1} {
    error "floorplan: the SRAM column does not fit the core"
}

# ----------------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------------
# The halo covers the whole channel between partitions, so those channels
# get no rows and stay free for routing.
set macro_halo $::env(MACRO_HALO)
set halo       [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
    }
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
tapcell -tapcell_master $tap_cell -distance $::env(TAP_DISTANCE) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------------
# The strip between the SRAMs and the west edge carries the port-0 wires, and
# logic placed there would block them. A soft blockage keeps the global
# placer out and still lets buffers be legalized into it.
create_blockage -soft -region [list $core_x0 [expr {$a_even_y - $macro_halo}] \
    [expr {$sram_x - $macro_halo}] [expr {$b_odd_y + $sram_height + $macro_halo}]]

# The read bands' east ends open onto the column, where the wires that
# cross the SRAMs meet the column's own. Kept free of logic, so that global
# routing has room at the mouth.
set mouth_x0 [expr {$sram_x + $sram_width - $::env(READ_MOUTH)}]
set mouth_x1 [expr {$sram_x + $sram_width + $macro_halo}]
foreach {low high} [list [expr {$a_even_y + $sram_height}] $a_odd_y \
                         [expr {$b_even_y + $sram_height}] $b_odd_y] {
    create_blockage -soft -region [list $mouth_x0 $low $mouth_x1 $high]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_depth 1.0

# Edge outputs leave each partition straight east, at the height of the
# partition pin that drives them.
foreach bterm [$block getBTerms] {
    if {![string match edge_* [$bterm getName]]} continue
    set source {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "tg_channel"} {
            set source $iterm
        }
    }
    if {$source eq ""} {
        error "floorplan: [$bterm getName] is not driven straight from a partition"
    }
    set box   [$source getBBox]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[lindex [[$source getMTerm] getMPins] 0] getGeometry]
    set layer [[[lindex $layer 0] getTechLayer] getName]
    place_pin -pin_name [$bterm getName] -layer $layer -location [list $die_width $y] \
        -pin_size [list $pin_depth [expr {([$box yMax] - [$box yMin]) / double($dbu)}]] \
        -force_to_die_boundary
}

# Fail bus in ascending bit order from west to east, centred on the column
# between the SRAMs and the partitions
set column_x0  [snap [expr {$sram_x + $sram_width + $macro_halo}] $core_x0 $site_width up]
set column_x1  [snap [expr {$channel_x - $macro_halo}] $core_x0 $site_width down]
set fail_width 97
set fail_track [expr {[[[ord::get_db_tech] findLayer met2] getPitch] / double($dbu)}]
set fail_pitch [expr {$fail_track * floor(($column_x1 - $column_x0) / $fail_width / $fail_track)}]
set fail_x     [expr {($column_x0 + $column_x1 - ($fail_width - 1) * $fail_pitch) / 2.0}]
set fail_x     [snap $fail_x [expr {$fail_track / 2.0}] $fail_track]
for {set bit 0} {$bit < $fail_width} {incr bit} {
    set x [expr {$fail_x + $bit * $fail_pitch}]
    place_pin -pin_name fail_in\[$bit\]  -layer met2 -location [list $x 0] \
        -pin_size [list 0.28 $pin_depth] -force_to_die_boundary
    place_pin -pin_name fail_out\[$bit\] -layer met2 -location [list $x $die_height] \
        -pin_size [list 0.28 $pin_depth] -force_to_die_boundary
}

# The clock enters at mid-height, the other control pins along the central band
place_pin -pin_name clk -layer met3 -location [list 0 $middle_y] \
    -pin_size [list $pin_depth 0.3] -force_to_die_boundary

set west_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" && $name ne "clk"} {
        lappend west_pins $name
    }
}
# The pins keep 10 um clear of the SRAMs' halos: a pin level with an
# SRAM's halo has no route into the band that stays clear of the SRAM. In
# runs 26 to 32 the scan pins at the band's ends (1076 to 1091 um, halo to
# 1083.5 um) had their repeaters strung across the SRAM stack.
set pin_inset [expr {$::env(MACRO_HALO) + 10.0}]
set band_y0 [expr {round($middle_y - $central_band / 2.0 + $pin_inset)}]
set band_y1 [expr {round($middle_y + $central_band / 2.0 - $pin_inset)}]
set_io_pin_constraint -pin_names $west_pins -region left:$band_y0-$band_y1
place_pins -hor_layers met3 -ver_layers met2

# ----------------------------------------------------------------------------
# Fail-bus banks
# ----------------------------------------------------------------------------
# Each bank is laid into the rows of the column next to the die edge that
# carries its pins, in the flops that take fail_in straight from the pins or
# drive fail_out straight to them. Bit b goes into row b mod n, so each row
# spans the whole pin range and every flop stands close under its own pin.
# Each flop is given the width of the largest cell of its family, so that
# the repair steps can resize it in place without an overlap.
set tap_master   [[ord::get_db] findMaster $tap_cell]
set column_left  [expr {round($column_x0 * $dbu)}]
set column_right [expr {round($column_x1 * $dbu)}]

# Lays flops {inst pin_x width} into rows, each flop under its pin and clear
# of the taps. A pass from the west keeps the flops apart, and a pass from
# the east pulls back those that run past the column. Returns 0 if a row
# does not fit.
proc lay_bank {flops rows} {
    global block tap_master site column_left column_right
    set step  [$site getWidth]
    set lanes [llength $rows]
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set row    [lindex $rows $lane]
        set row_x0 [[$row getBBox] xMin]
        set row_y0 [[$row getBBox] yMin]
        set taps {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[$inst getMaster] eq $tap_master && [$box yMin] == $row_y0} {
                lappend taps [list [$box xMin] [$box xMax]]
            }
        }
        set taps [lsort -integer -index 0 $taps]

        set members {}
        set cursor  $column_left
        for {set bit $lane} {$bit < [llength $flops]} {incr bit $lanes} {
            lassign [lindex $flops $bit] flop pin_x width
            set x [expr {max($cursor, $pin_x - $width / 2)}]
            set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $step)) * $step}]
            foreach tap $taps {
                lassign $tap tap_x0 tap_x1
                if {$x < $tap_x1 && $x + $width > $tap_x0} {
                    set x $tap_x1
                }
            }
            lappend members [list $flop $x $width]
            set cursor [expr {$x + $width}]
        }

        set limit $column_right
        for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
            lassign [lindex $members $index] flop x width
            if {$x + $width > $limit} {
                set x [expr {$limit - $width}]
                foreach tap [lreverse $taps] {
                    lassign $tap tap_x0 tap_x1
                    if {$x < $tap_x1 && $x + $width > $tap_x0} {
                        set x [expr {$tap_x0 - $width}]
                    }
                }
            }
            if {$x < $column_left} {
                return 0
            }
            lset members $index [list $flop $x $width]
            set limit $x
        }

        foreach member $members {
            lassign $member flop x width
            $flop setPlacementStatus PLACED
            $flop setOrient [$row getOrient]
            $flop setLocation $x $row_y0
        }
    }
    return 1
}

foreach {prefix flop_pin order} {fail_in D -increasing fail_out Q -decreasing} {
    set flops {}
    set width 0
    for {set bit 0} {$bit < $fail_width} {incr bit} {
        set bterm [$block findBTerm "$prefix\[$bit\]"]
        set flop  ""
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq $flop_pin} {
                set flop [$iterm getInst]
            }
        }
        if {$flop eq ""} {
            error "floorplan: $prefix\[$bit\] has no flop of its own"
        }
        set family [regsub {_[0-9]+$} [[$flop getMaster] getName] {}]
        set room   0
        foreach master [[[$flop getMaster] getLib] getMasters] {
            if {[regexp "^${family}_\[0-9\]+\$" [$master getName]]} {
                set room [expr {max($room, [$master getWidth])}]
            }
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend flops [list $flop [expr {([$box xMin] + [$box xMax]) / 2}] $room]
        set width [expr {max($width, $room)}]
    }

    # Rows that cross the whole column, nearest the edge first
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $column_left && [$box xMax] >= $column_right} {
            lappend rows [list $row [$box yMin]]
        }
    }
    set rows [lmap item [lsort -integer -index 1 $order $rows] {lindex $item 0}]

    # Rows are added until the taps leave room for every flop
    set lanes [expr {int(ceil(double($width) / round($fail_pitch * $dbu)))}]
    set most  [expr {min($lanes + 4, [llength $rows])}]
    while {![lay_bank $flops [lrange $rows 0 [expr {$lanes - 1}]]]} {
        if {[incr lanes] > $most} {
            error "floorplan: the $prefix bank does not fit the column"
        }
    }
    foreach item $flops {
        [lindex $item 0] setPlacementStatus FIRM
    }
    puts "floorplan: $prefix bank in $lanes rows"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
report_design_area
write_db $build/2_floorplan.odb
