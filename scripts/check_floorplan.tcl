# =============================================================================
# check_floorplan.tcl: placed fae layout against floorplan and scan targets
# =============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl
# A layout with settings of its own reads them after the shared ones
if {[info exists ::env(FAE_GRADE_SETTINGS)] && $::env(FAE_GRADE_SETTINGS) ne ""} {
    source $::env(FAE_GRADE_SETTINGS)
}

read_lef $::env(FAE_TECH_LEF)
foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FAE_DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

proc um {value} {
    return [expr {double($value) / $::micron}]
}

# A DEF holds no core outline, and OpenROAD and sign-off take the core as
# the bounding box of the rows. The rows must therefore reach the die less
# its margin on every side, or the utilization reads high.
set die [$block getDieArea]
set core_left   [expr {[um [$die xMin]] + $fae(core_margin)}]
set core_right  [expr {[um [$die xMax]] - $fae(core_margin)}]
set core_bottom [expr {[um [$die yMin]] + $fae(core_margin)}]
set core_top    [expr {[um [$die yMax]] - $fae(core_margin)}]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

set rows_box [$block getCoreArea]
set rows_core [list [um [$rows_box xMin]] [um [$rows_box yMin]] [um [$rows_box xMax]] [um [$rows_box yMax]]]
set gaps [lmap have $rows_core want [list $core_left $core_bottom $core_right $core_top] {
    expr {abs($have - $want)}
}]
if {[tcl::mathfunc::max {*}$gaps] > 0.06} {
    fail [format "rows span (%.2f, %.2f) to (%.2f, %.2f), the core (%.2f, %.2f) to (%.2f, %.2f)" \
        {*}$rows_core $core_left $core_bottom $core_right $core_top]
} else {
    pass [format "rows span the core, %.2f x %.2f um" [expr {$core_right - $core_left}] \
        [expr {$core_top - $core_bottom}]]
}

# Frozen outline, counted in sites and in rows, which the macro columns cut
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set built_sites [expr {round(($core_right - $core_left) / [um [$site getWidth]])}]
set built_rows  [llength [lsort -unique [lmap row $rows { lindex [$row getOrigin] 1 }]]]
if {$built_sites != $fae(core_sites) || $built_rows != $fae(core_rows)} {
    fail "core is $built_sites sites by $built_rows rows, frozen at $fae(core_sites) by $fae(core_rows)"
} else {
    pass "core is $built_sites sites by $built_rows rows, as frozen"
}

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# Cells, taps and macros over the core, without fill and decap. The target
# is 62%, and the placed design may sit up to 4 points under it to leave room
# for the clock tree and hold repair.
set target_pct 62.0
set margin_pct 4.0

set cell_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$utilization > $target_pct + 2 || $utilization < $target_pct - $margin_pct} {
    fail [format "utilization %.1f%%, target %.0f%% (down to %.0f%% before the tree)" \
        $utilization $target_pct [expr {$target_pct - $margin_pct}]]
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# -----------------------------------------------------------------------------
# Macro columns, bands and orientation
# -----------------------------------------------------------------------------
proc macro_role {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane\.(\w+)\.(\w+)\.u_macro$} [$inst getName] -> lane unit memory]} {
        return ""
    }
    dict for {kind entry} $::fae(macro_kinds) {
        if {[lrange $entry 0 end] eq [list $unit $memory $master]} {
            return [list $lane $kind]
        }
    }
    return ""
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Column of each role, as the settings give it
set column_of {}
set index 0
foreach column $fae(macro_columns) {
    lassign $column kinds lanes orient
    foreach kind $kinds {
        foreach lane $lanes {
            dict set column_of [list $lane $kind] [list $index $orient]
        }
    }
    incr index
}
set column_count [llength $fae(macro_columns)]
set band_height  [expr {($core_top - $core_bottom) / $fae(lanes)}]
set tech [[ord::get_db] getTech]

proc on_grid {value pitch origin} {
    set offset [expr {fmod($value - $origin + 1e-6, $pitch)}]
    return [expr {$offset < 2e-6}]
}

set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set track_m4 [$block findTrackGrid [$tech findLayer M4]]
set track_m5 [$block findTrackGrid [$tech findLayer M5]]
lassign [$track_m4 getGridPatternY 0] m4_origin m4_count m4_step
lassign [$track_m5 getGridPatternX 0] m5_origin m5_count m5_step

set misplaced 0
set roles_seen {}
for {set index 0} {$index < $column_count} {incr index} {
    set column_span($index) {}
}
foreach inst $macros {
    set role [macro_role $inst]
    set name [$inst getName]
    if {$role eq "" || ![dict exists $column_of $role]} {
        fail "macro $name has no place in the floorplan"
        incr misplaced
        continue
    }
    if {$role in $roles_seen} {
        fail "two macros take the role $role"
        incr misplaced
    }
    lappend roles_seen $role
    lassign $role lane kind
    lassign [dict get $column_of $role] index want
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "lane $lane $kind is $orient: turned macros have no legal pin access"
        incr misplaced
    } elseif {$orient ne $want} {
        fail "lane $lane $kind is $orient, its column stands $want"
        incr misplaced
    }

    # Manufacturing grid, and pins on M4 tracks under M5 tracks
    lassign [$inst getLocation] origin_x origin_y
    if {$origin_x % $manufacturing_grid || $origin_y % $manufacturing_grid} {
        fail "lane $lane $kind is off the manufacturing grid"
        incr misplaced
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            break
        }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {![on_grid $pin_y $m4_step $m4_origin] || ![on_grid $pin_x $m5_step $m5_origin]} {
        fail "lane $lane $kind has its pins off the M4 and M5 tracks"
        incr misplaced
    }

    # Band: a short macro lies in its lane's band, a tall one spans them all
    lassign [box_of $inst] x1 y1 x2 y2
    set band_top    [expr {$core_top - $lane * $band_height}]
    set band_bottom [expr {$band_top - $band_height}]
    if {$y2 - $y1 < $band_height} {
        if {$y1 < $band_bottom || $y2 > $band_top} {
            fail [format "lane %d %s at y %.2f to %.2f leaves its band %.2f to %.2f" \
                $lane $kind $y1 $y2 $band_bottom $band_top]
            incr misplaced
        }
    } elseif {$y2 - $y1 < ($fae(lanes) - 1) * $band_height} {
        fail "lane $lane $kind spans fewer than all bands"
        incr misplaced
    }
    lappend column_span($index) [list $x1 $x2 $orient]
}
if {[llength $macros] != [dict size $column_of]} {
    fail "[llength $macros] macros placed, the floorplan holds [dict size $column_of]"
    incr misplaced
}

# Columns: in order from west to east, straight, back to back in pairs, and
# every pin edge facing a channel at least a keep-out wide
set spans {}
for {set index 0} {$index < $column_count} {incr index} {
    if {![llength $column_span($index)]} {
        fail "column $index holds no macro"
        incr misplaced
        continue
    }
    set lows  [lmap span $column_span($index) {lindex $span 0}]
    set highs [lmap span $column_span($index) {lindex $span 1}]
    set low   [tcl::mathfunc::min {*}$lows]
    set high  [tcl::mathfunc::max {*}$highs]
    if {$high - $low > [tcl::mathfunc::max {*}[lmap a $lows b $highs {expr {$b - $a}}]] + 0.05} {
        fail "column $index ([lindex $fae(macro_columns) $index 0]) is not straight"
        incr misplaced
    }
    lappend spans [list $low $high [lindex $fae(macro_columns) $index 2]]
}
if {[llength $spans] == $column_count} {
    set edges [list $core_left]
    for {set index 0} {$index < $column_count} {incr index 2} {
        lassign [lindex $spans $index] low1 high1 orient1
        lassign [lindex $spans [expr {$index + 1}]] low2 high2 orient2
        if {$low2 - $high1 < $fae(pair_gap) - 0.001 || $low2 - $high1 > $fae(pair_gap) + 0.05} {
            fail "columns $index and [expr {$index + 1}] are not back to back"
            incr misplaced
        }
        if {$orient1 ne "R0" || $orient2 ne "MY"} {
            fail "pair of columns $index and [expr {$index + 1}] does not face its pins outwards"
            incr misplaced
        }
        lappend edges $low1 $high2
    }
    lappend edges $core_right
    set narrowest Inf
    foreach {low high} $edges {
        set narrowest [expr {min($narrowest, $high - $low)}]
    }
    if {$narrowest < 2 * $fae(pin_halo)} {
        fail [format "a logic channel is %.2f um wide" $narrowest]
        incr misplaced
    }
}
if {!$misplaced} {
    pass [format "%d macros in %d columns, R0 and MY, in their bands, on tracks, channels of %.1f um or more" \
        [llength $macros] $column_count $narrowest]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc covered {x1 y1 x2 y2 boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box bx1 by1 bx2 by2
        set w [expr {min($x2, $bx2) - max($x1, $bx1)}]
        set h [expr {min($y2, $by2) - max($y1, $by1)}]
        if {$w > 0 && $h > 0} {
            set area [expr {$area + $w * $h}]
        }
    }
    return [expr {$area >= 0.999 * ($x2 - $x1) * ($y2 - $y1)}]
}

# In front of the pins of each macro, over its height
set open_keep_outs 0
foreach inst $macros {
    lassign [box_of $inst] x1 y1 x2 y2
    if {[$inst getOrient] eq "MY"} {
        set keep_out [list $x2 $y1 [expr {$x2 + $fae(pin_halo)}] $y2]
    } else {
        set keep_out [list [expr {$x1 - $fae(pin_halo)}] $y1 $x1 $y2]
    }
    if {![covered {*}$keep_out $blockages]} {
        fail "no placement blockage in front of the pins of [$inst getName]"
        incr open_keep_outs
    }
}

# No standard cell inside a blockage or a macro
set intruders 0
set obstacles [concat $blockages [lmap inst $macros {box_of $inst}]]
foreach inst $cells {
    set box [$inst getBBox]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach obstacle $obstacles {
        lassign $obstacle x1 y1 x2 y2
        if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
            if {$intruders < 5} {
                puts "     [$inst getName] at ([format %.2f $cx], [format %.2f $cy])"
            }
            incr intruders
            break
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside keep-outs or macros"
} elseif {!$open_keep_outs} {
    pass "pin keep-outs blocked, no cell in a keep-out or macro"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
# West and east pins of a lane stand in its band, the shared ones anywhere
# on their edge. North pins stand over the logic channels.
set pin_sides [list \
    {^(site_data|exp_)}                         left \
    {^(fail_|verdict_|rec_)}                    right \
    {^scan_(in|out)}                            $fae(scan_pin_side) \
    {^(apb_|tap_|core_|tck$|test_mode|scan_)}   top \
]
set lane_buses {site_data 16 fail_rise 16 fail_fall 16 verdict_errors 16 verdict_fail 1}

set channels {}
if {[info exists edges]} {
    foreach {low high} $edges {
        lappend channels [list $low $high]
    }
}

set wrong_side 0
set high_pins 0
set max_layer [lindex [split $fae(signal_layers) -] 1]
set max_level [[[[ord::get_db] getTech] findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $pin_sides {
        if {[regexp $pattern $name]} {
            set side $edge
            break
        }
    }
    set lane ""
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && [dict exists $lane_buses $bus]} {
        set lane [expr {$bit / [dict get $lane_buses $bus]}]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch -- $side {
                left   { set ok [expr {$x < [um [$die xMin]] + 1}] }
                right  { set ok [expr {$x > [um [$die xMax]] - 1}] }
                top    { set ok [expr {$y > [um [$die yMax]] - 1}] }
                bottom { set ok [expr {$y < [um [$die yMin]] + 1}] }
                default { set ok 0 }
            }
            if {$ok && $lane ne ""} {
                set band_top [expr {$core_top - $lane * $band_height}]
                set ok [expr {$y <= $band_top && $y >= $band_top - $band_height}]
            }
            if {$ok && $side in {top bottom} && [llength $channels]} {
                set ok 0
                foreach channel $channels {
                    lassign $channel low high
                    if {$x > $low && $x < $high} {
                        set ok 1
                    }
                }
            }
            if {!$ok} {
                if {$wrong_side < 5} {
                    puts "     $name at ([format %.2f $x], [format %.2f $y]), expected $side[expr {$lane ne "" ? " in band $lane" : ""}]"
                }
                incr wrong_side
            }
            if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
                incr high_pins
            }
        }
    }
}
if {$wrong_side} {
    fail "$wrong_side pins off their edge, band or channel"
} else {
    pass "pins on their edges, lane pins in their bands, north and south pins over the channels"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
foreach setting {signal_layers clock_layers} {
    if {[lindex [split $fae($setting) -] 1] ne "M7"} {
        fail "flow setting $setting is $fae($setting), signals end at M7"
    }
}
# Signal wiring is read from the DEF text, since odb gives no shape list of a
# routed wire to a script
set high_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $max_level} {
        lappend high_layers [$layer getName]
    }
}
set high_wires 0
set in_nets 0
set def [open $::env(FAE_DEF)]
while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach layer $high_layers {
            if {[regexp "\\m$layer\\M" $line]} {
                incr high_wires
                break
            }
        }
    }
}
close $def
if {$high_pins || $high_wires} {
    fail "$high_pins pins and $high_wires signal wire segments above $max_layer"
} else {
    pass "signal pins and wires on $max_layer and below"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Chains run from scan_in[N] through buffers and inverters (clock inverters
# too, which repair uses as buffers), scan flops (SI to QN or Q) and
# lockup latches (D to Q) to a scan_out port. They are required once the flow
# has a stitching step.
set chain_count 32

proc scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# A chain is followed by recursion, one level a cell, and the hold buffers on
# shift paths take a chain past Tcl's default depth of 1,000.
interp recursionlimit {} 20000

proc follow {net visited} {
    upvar $visited seen
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            return [list 0 [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[info exists seen([$inst getName])]} {
            continue
        }
        set counted 0
        if {[scan_flop $inst]} {
            if {$pin ne "SI"} {
                continue
            }
            set counted 1
        } elseif {[regexp {^(DLL|DHL)} $master]} {
            if {$pin ne "D"} {
                continue
            }
        } elseif {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            continue
        }
        set seen([$inst getName]) 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                set result [follow [$out getNet] seen]
                if {$result ne ""} {
                    return [list [expr {[lindex $result 0] + $counted}] [lindex $result 1]]
                }
            }
        }
    }
    return ""
}

set scan_flops 0
foreach inst $cells {
    if {[scan_flop $inst]} {
        incr scan_flops
    }
}
set stitched [file exists $root/flow/scan_stitch.tcl]
if {!$stitched && !$scan_flops} {
    puts "note no scan flops and no stitching step yet: chains not judged"
} else {
    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "scan_in\[$chain\] missing or unconnected"
            continue
        }
        array unset seen
        set result [follow [$bterm getNet] seen]
        if {$result eq ""} {
            fail "chain $chain from scan_in\[$chain\] reaches no scan_out"
            continue
        }
        lappend lengths [lindex $result 0]
    }
    if {[llength $lengths] == $chain_count} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        set total    [tcl::mathop::+ {*}$lengths]
        if {$longest - $shortest > 1} {
            fail "chains hold $shortest to $longest flops, balance allows one"
        } elseif {$total != $scan_flops} {
            fail "chains hold $total of $scan_flops scan flops"
        } else {
            pass "$chain_count chains of $shortest to $longest flops, $total in all"
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
