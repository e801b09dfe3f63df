# =============================================================================
# floorplan.tcl: fae outline, macro rows, blockages and pins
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
set core_width  [expr {$fae(core_sites) * $site_width}]

# Height from the synthesized cell area, grown for the clock tree, repair and
# hold buffers, at the target utilization with the macros. Flops count at the
# size of their scan twins, which replace them before placement. A fixed row
# count in the settings (from RTL freeze on) wins over it.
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
    set area   [expr {[fae_microns [$master getWidth]] * [fae_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area * (1 + $fae(area_growth)) + $macro_area) / $fae(utilization)}]
set rows      [expr {2 * int(ceil($core_area / $core_width / $row_height / 2))}]
puts [format "fae: cells %.0f um2, macros %.0f um2, derived core %.1f x %.2f um (%d rows)" \
    $cell_area $macro_area $core_width [expr {$rows * $row_height}] $rows]
if {$fae(core_rows) ne ""} {
    set rows $fae(core_rows)
}
set core_height [expr {$rows * $row_height}]
set margin      $fae(core_margin)

initialize_floorplan -site $fae(site) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left   $margin
set core_right  [expr {$margin + $core_width}]
set core_bottom $margin
set core_top    [expr {$margin + $core_height}]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# Each lane's five macros form one row, turned so that their long sides run
# west to east. A macro's pins lie on its west edge, so R90 turns them to face
# south and R270 to face north. The tallest macro (2048x39) sits flush with
# the core edge or the middle line, and the shorter ones line up with its pin
# edge, which leaves a pocket behind each of them.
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

set lanes [llength $fae(macro_rows)]
if {[dict size $roles] != 5 * $lanes} {
    error "fae: found [dict size $roles] lane macros, the floorplan holds [expr {5 * $lanes}]"
}

# Turned sizes
proc turned_size {inst} {
    set master [$inst getMaster]
    return [list [fae_microns [$master getHeight]] [fae_microns [$master getWidth]]]
}

# A macro is shifted by less than a track pitch so that its M4 pins lie on
# M4 tracks and under M5 tracks, which the router needs to reach them
proc track_grid {layer axis} {
    set grid [[fae_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step]
}

proc snap_shift {position grid} {
    lassign $grid origin step
    set offset [expr {($position - $origin) % $step}]
    return [expr {$offset > $step / 2 ? $step - $offset : -$offset}]
}

proc place_turned {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set dx [snap_shift $pin_x [track_grid M5 x]]
    set dy [snap_shift $pin_y [track_grid M4 y]]
    lassign [$inst getLocation] origin_x origin_y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$origin_x + $dx}] [expr {$origin_y + $dy}]
    $inst setPlacementStatus FIRM
}

set tall [lindex [turned_size [dict get $roles [list 0 column_tally]]] 1]
set middle [expr {($core_bottom + $core_top) / 2}]

# Rows from north to south
set pockets {}
set halos {}
set ends {}
foreach row $fae(macro_rows) {
    lassign $row lane side reversed
    switch $lane {
        0 { set back $core_top }
        1 { set back $middle }
        2 { set back $middle }
        3 { set back $core_bottom }
    }
    if {$side eq "south"} {
        set pin_edge [expr {$back - $tall}]
        set orient R90
    } else {
        set pin_edge [expr {$back + $tall}]
        set orient R270
    }

    set x [expr {$reversed ? $core_right : $core_left}]
    foreach kind $fae(macro_order) {
        set inst [dict get $roles [list $lane $kind]]
        lassign [turned_size $inst] width height
        set left [expr {$reversed ? $x - $width : $x}]
        set x    [expr {$reversed ? $x - $width - $fae(macro_gap) : $x + $width + $fae(macro_gap)}]
        set y    [expr {$side eq "south" ? $pin_edge : $pin_edge - $height}]
        place_turned $inst $left $y $orient
        set box  [$inst getBBox]
        set left [fae_microns [$box xMin]]
        set y    [fae_microns [$box yMin]]
        puts [format "fae: lane %d %-13s %-16s at (%7.3f, %7.3f) %s" \
            $lane $kind [[$inst getMaster] getName] $left $y $orient]

        # Keep-out in front of the pins
        if {$side eq "south"} {
            lappend halos [list $left [expr {$y - $fae(pin_halo)}] [expr {$left + $width}] $y]
        } else {
            set top [expr {$y + $height}]
            lappend halos [list $left $top [expr {$left + $width}] [expr {$top + $fae(pin_halo)}]]
        }

        # Pocket behind a macro shorter than the row
        if {$height < $tall} {
            if {$side eq "south"} {
                lappend pockets [list $left [expr {$y + $height}] [expr {$left + $width}] $back]
            } else {
                lappend pockets [list $left $back [expr {$left + $width}] $y]
            }
        }
    }

    # The space left at the row's far end is too short for a tap
    set y_low  [expr {min($back, $pin_edge)}]
    set y_high [expr {max($back, $pin_edge)}]
    if {$reversed} {
        lappend ends [list $core_left $y_low $x $y_high]
    } else {
        lappend ends [list $x $y_low $core_right $y_high]
    }
}

# -----------------------------------------------------------------------------
# Placement blockages
# -----------------------------------------------------------------------------
foreach box [concat $halos $pockets $ends] {
    lassign $box x1 y1 x2 y2
    if {$x2 - $x1 > 0.001 && $y2 - $y1 > 0.001} {
        odb::dbBlockage_create [fae_block] [fae_um $x1] [fae_um $y1] [fae_um $x2] [fae_um $y2]
    }
}
puts "fae: [llength $halos] pin keep-outs, [llength $pockets] pockets, [llength $ends] row ends blocked"

# Rows under macros, keep-outs, pockets and row ends are cut before the taps
# go in, so that no tap or end cap lands in a blocked area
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

set macro_boxes {}
foreach inst [fae_macros] {
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {fae_microns $value}]
}
cut_rows_under [concat $macro_boxes $halos $pockets $ends] 20
tapcell -distance $fae(tap_distance) -tapcell_master $fae(tap_cell) -endcap_master $fae(tap_cell)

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
