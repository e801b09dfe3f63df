# =============================================================================
# floorplan.tcl: fae outline, macro columns, blockages and pins
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

fae_read_libraries
read_verilog $fae_build/synth/$::env(TOP).v
link_design $::env(TOP)
fae_read_constraints
fae_tool_hooks

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $fae(site)]] ne "NULL"} {
        break
    }
}
set site_width  [fae_microns [$site getWidth]]
set row_height  [fae_microns [$site getHeight]]
if {$fae(lanes) * $fae(band_rows) != $fae(core_rows)} {
    error "fae: $fae(lanes) bands of $fae(band_rows) rows do not fill the core's $fae(core_rows) rows"
}
set core_height [expr {$fae(core_rows) * $row_height}]

# Width that the synthesized cell area would need, grown for the clock tree,
# repair and hold buffers, at the target utilization with the macros. Flops
# count at the size of their scan twins, which replace them before placement.
# The core stays at its frozen size, so this is printed for comparison only.
set cell_area  0.0
set macro_area 0.0
foreach inst [[fae_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge rest]} {
        set twin [[ord::get_db] findMaster SDF$edge$rest]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {[fae_microns [$master getWidth]] * [fae_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area  [expr {($cell_area * (1 + $fae(area_growth)) + $macro_area) / $fae(utilization)}]
set derived_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_sites    $fae(core_sites)
puts [format "fae: cells %.0f um2, macros %.0f um2, derived core %d sites (%.2f um), frozen core %d sites (%.2f um)" \
    $cell_area $macro_area $derived_sites [expr {$derived_sites * $site_width}] \
    $core_sites [expr {$core_sites * $site_width}]]
set core_width [expr {$core_sites * $site_width}]
set margin     $fae(core_margin)

initialize_floorplan -site $fae(site) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]
set band_height [expr {$fae(band_rows) * $row_height}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set roles {}
foreach inst [fae_macros] {
    set role [fae_macro_role $inst]
    if {$role eq ""} {
        error "fae: macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
    if {[dict exists $roles $role]} {
        error "fae: two macros take the role $role"
    }
    dict set roles $role $inst
}

set planned 0
foreach column $fae(macro_columns) {
    incr planned [expr {[llength [lindex $column 0]] * [llength [lindex $column 1]]}]
}
if {[dict size $roles] != $planned} {
    error "fae: found [dict size $roles] lane macros, the floorplan holds $planned"
}

# Column widths, and the free width that the channels share
set column_widths {}
set macro_width 0.0
foreach column $fae(macro_columns) {
    lassign $column kinds lanes
    set width 0.0
    foreach kind $kinds {
        set master [[dict get $roles [list [lindex $lanes 0] $kind]] getMaster]
        set width [expr {max($width, [fae_microns [$master getWidth]])}]
    }
    lappend column_widths $width
    set macro_width [expr {$macro_width + $width}]
}
set free_width  [expr {$core_width - $macro_width - [llength $fae(macro_columns)] / 2 * $fae(pair_gap)}]
set share_total [tcl::mathop::+ {*}$fae(channel_shares)]
if {[llength $fae(channel_shares)] != [llength $fae(macro_columns)] / 2 + 1} {
    error "fae: [llength $fae(channel_shares)] channel shares for [llength $fae(macro_columns)] columns in pairs"
}

# Pin tracks: a macro is shifted by less than a pitch so that its M4 pins lie
# on M4 tracks and under M5 tracks, without which the router finds no access
proc track_grid {layer axis} {
    set grid [[fae_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

# Shift onto the grid, to the nearest track or forward only (east or north)
proc snap_shift {position grid forward} {
    lassign $grid origin step
    set offset [expr {($position - $origin) % $step}]
    if {$forward} {
        return [expr {$offset ? $step - $offset : 0}]
    }
    return [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
}

proc place_on_tracks {inst x y orient forward} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set dx [snap_shift $pin_x [track_grid M5 x] $forward]
    set dy [snap_shift $pin_y [track_grid M4 y] 1]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
    $inst setPlacementStatus FIRM
}

# Columns from west to east. Each pair stands back to back after its
# channel, and the short macros of a column are stacked north to south in
# the middle of their lane's band. The 2048x39 spans all bands from the
# south edge of the core. A macro narrower than its column stands at the
# column's pin side. A macro moves only north onto its tracks, and the
# second of a pair only east, so that none leaves the core or overlaps its
# partner.
set x          $core_left
set pair_boxes {}
set column     0
foreach entry $fae(macro_columns) width $column_widths {
    lassign $entry kinds lanes orient
    set second [expr {$column % 2}]
    if {$second} {
        set x [expr {$x + $fae(pair_gap)}]
    } else {
        set channel [expr {$free_width * [lindex $fae(channel_shares) [expr {$column / 2}]] / $share_total}]
        set x [expr {$x + $channel}]
        set pair_left Inf
    }

    set right $x
    foreach lane $lanes {
        set stack 0.0
        foreach kind $kinds {
            set stack [expr {$stack + [fae_microns [[[dict get $roles [list $lane $kind]] getMaster] getHeight]]}]
        }
        set stack [expr {$stack + ([llength $kinds] - 1) * $fae(stack_gap)}]
        set band_top [expr {$core_top - $lane * $band_height}]
        set top [expr {$band_top - ($band_height - $stack) / 2}]

        # A level that sets stack_margin puts the outer bands' stacks that
        # far from the core's edges, so all the spare height lies between
        # the bands
        if {[info exists fae(stack_margin)] && [llength $kinds] > 1} {
            if {$lane == 0} {
                set top [expr {$band_top - $fae(stack_margin)}]
            } elseif {$lane == $fae(lanes) - 1} {
                set top [expr {$band_top - $band_height + $fae(stack_margin) + $stack}]
            }
        }
        foreach kind $kinds {
            set inst   [dict get $roles [list $lane $kind]]
            set master [$inst getMaster]
            set height [fae_microns [$master getHeight]]
            if {$height > $band_height} {
                set y $core_bottom
            } elseif {[llength $kinds] == 1} {
                set y [expr {$band_top - ($band_height + $height) / 2}]
            } else {
                set y [expr {$top - $height}]
                set top [expr {$y - $fae(stack_gap)}]
            }
            set left $x
            if {$second && [fae_microns [$master getWidth]] < $width} {
                set left [expr {$x + $width - [fae_microns [$master getWidth]]}]
            }
            place_on_tracks $inst $left $y $orient $second
            set box [$inst getBBox]
            set right [expr {max($right, [fae_microns [$box xMax]])}]
            set pair_left [expr {min($pair_left, [fae_microns [$box xMin]])}]
            puts [format "fae: lane %d %-13s %-16s at (%7.3f, %7.3f) %s" $lane $kind \
                [$master getName] [fae_microns [$box xMin]] [fae_microns [$box yMin]] $orient]
        }
    }
    set x $right

    if {$second} {
        lappend pair_boxes [list [expr {$pair_left - $fae(pin_halo)}] $core_bottom \
            [expr {$x + $fae(pin_halo)}] $core_top]
    }
    incr column
}

# -----------------------------------------------------------------------------
# Placement blockages and rows
# -----------------------------------------------------------------------------
# Each pair of columns is blocked over the whole core height with the pin
# keep-outs on both sides. That also covers the gaps between stacked macros
# and the strip above the 2048x39, which are too narrow for logic that
# reaches the channels.
foreach box $pair_boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBlockage_create [fae_block] [fae_um $x1] [fae_um $y1] [fae_um $x2] [fae_um $y2]
}
puts "fae: [llength $pair_boxes] macro pairs blocked with their pin keep-outs"

# Rows under the blocked pairs are cut before the taps go in, so that no tap
# lands there. The channels keep their rows from edge to edge, so the rows
# still span the whole core, which is how a DEF gives the core outline.
proc cut_rows_under {boxes min_sites} {
    set block [fae_block]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set free [list [list [$row_box xMin] [$row_box xMax]]]
        foreach box $boxes {
            lassign [lmap value $box {fae_um $value}] x1 y1 x2 y2
            if {$y2 <= [$row_box yMin] || $y1 >= [$row_box yMax]} {
                continue
            }
            set next {}
            foreach span $free {
                lassign $span low high
                if {$x2 <= $low || $x1 >= $high} {
                    lappend next $span
                    continue
                }
                if {$x1 > $low}  { lappend next [list $low $x1] }
                if {$x2 < $high} { lappend next [list $x2 $high] }
            }
            set free $next
        }
        if {[llength $free] == 1 && [lindex $free 0] eq [list [$row_box xMin] [$row_box xMax]]} {
            continue
        }

        set site    [$row getSite]
        set step    [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        set origin  [$row getOrigin]
        set start   [lindex $origin 0]
        odb::dbRow_destroy $row
        set part 0
        foreach span $free {
            lassign $span low high
            set first [expr {($low - $start + $step - 1) / $step}]
            set last  [expr {($high - $start) / $step}]
            if {$last - $first >= $min_sites} {
                odb::dbRow_create $block ${name}_$part $site [expr {$start + $first * $step}] \
                    [lindex $origin 1] $orient HORIZONTAL [expr {$last - $first}] $step
                incr part
            }
        }
    }
}

cut_rows_under $pair_boxes 20
tapcell -distance $fae(tap_distance) -tapcell_master $fae(tap_cell) -endcap_master $fae(tap_cell)

set core [fae_core]
if {abs([lindex $core 0] - $core_left) > 0.06 || abs([lindex $core 2] - $core_right) > 0.06 ||
    abs([lindex $core 1] - $core_bottom) > 0.01 || abs([lindex $core 3] - $core_top) > 0.01} {
    error "fae: rows span [join $core { }], the core is $core_left $core_bottom $core_right $core_top"
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
fae_place_pins

# -----------------------------------------------------------------------------
# Scan flops and save
# -----------------------------------------------------------------------------
fae_hook scan_swap

report_design_area
fae_save
