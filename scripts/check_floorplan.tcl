# =============================================================================
# check_floorplan.tcl: placed fae layout against floorplan and scan targets
# =============================================================================
set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings.tcl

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

# A DEF holds no core outline, and the bounding box of its rows stops short
# of the macro rows, so the core is taken from the die less the margin.
set die [$block getDieArea]
set core_left   [expr {[um [$die xMin]] + $fae(core_margin)}]
set core_right  [expr {[um [$die xMax]] - $fae(core_margin)}]
set core_bottom [expr {[um [$die yMin]] + $fae(core_margin)}]
set core_top    [expr {[um [$die yMax]] - $fae(core_margin)}]
set core_area   [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]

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
    set type   [$master getType]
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
if {$utilization > $target_pct || $utilization < $target_pct - $margin_pct} {
    fail [format "utilization %.1f%%, target %.0f%% (down to %.0f%% before the tree)" \
        $utilization $target_pct [expr {$target_pct - $margin_pct}]]
} else {
    pass [format "utilization %.1f%%" $utilization]
}

# -----------------------------------------------------------------------------
# Macro rows and orientation
# -----------------------------------------------------------------------------
proc macro_role {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        return ""
    }
    foreach {pattern kind} {
        *u_column_tally*     column_tally
        *u_retry_hist*bank0* retry_bank0
        *u_retry_hist*bank1* retry_bank1
        *u_error_hist*       error_hist
        *u_fail_log*         fail_log
    } {
        if {[string match $pattern $name]} {
            return [list $lane $kind]
        }
    }
    return ""
}

set rows {}
foreach row $fae(macro_rows) {
    dict set rows [lindex $row 0] [lrange $row 1 2]
}
set middle [expr {($core_bottom + $core_top) / 2}]

set keep_outs {}
set misplaced 0
foreach inst $macros {
    set role [macro_role $inst]
    set name [$inst getName]
    if {$role eq ""} {
        fail "macro $name has no role in the floorplan"
        incr misplaced
        continue
    }
    lassign $role lane kind
    lassign [dict get $rows $lane] side reversed
    set orient [$inst getOrient]
    set want   [expr {$side eq "south" ? "R90" : "R270"}]
    if {$orient ne $want} {
        fail "lane $lane $kind is $orient, its pins must face $side ($want)"
        incr misplaced
    }

    set box    [$inst getBBox]
    set x1 [um [$box xMin]]
    set y1 [um [$box yMin]]
    set x2 [um [$box xMax]]
    set y2 [um [$box yMax]]
    set in_west [expr {($x1 + $x2) / 2 < ($core_left + $core_right) / 2}]
    if {$kind eq "column_tally" && $in_west == $reversed} {
        fail "lane $lane column tally lies in the wrong half"
        incr misplaced
    }
    set in_north [expr {($y1 + $y2) / 2 > $middle}]
    if {$in_north != ($lane < 2)} {
        fail "lane $lane $kind lies in the wrong half of the die"
        incr misplaced
    }

    # Pin-side keep-out
    if {$side eq "south"} {
        lappend keep_outs [list $name $x1 [expr {$y1 - $fae(pin_halo)}] $x2 $y1]
    } else {
        lappend keep_outs [list $name $x1 $y2 $x2 [expr {$y2 + $fae(pin_halo)}]]
    }
}
if {[llength $macros] != 20} {
    fail "[llength $macros] macros placed, the floorplan holds 20"
} elseif {!$misplaced} {
    pass "20 macros in their rows and orientations"
}

# -----------------------------------------------------------------------------
# Keep-outs and pockets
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

set open_keep_outs 0
foreach keep_out $keep_outs {
    lassign $keep_out name x1 y1 x2 y2
    if {![covered $x1 $y1 $x2 $y2 $blockages]} {
        fail "no placement blockage in front of the pins of $name"
        incr open_keep_outs
    }
}

# No standard cell inside a blockage or a macro
set intruders 0
set obstacles [concat $blockages [lmap inst $macros {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}]]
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
    fail "$intruders cells inside keep-outs, pockets or macros"
} elseif {!$open_keep_outs} {
    pass "keep-outs blocked and clear of cells"
}

# Pockets behind macros shorter than the 2048x39 row
set pockets_open 0
foreach inst $macros {
    set role [macro_role $inst]
    if {$role eq ""} {
        continue
    }
    lassign $role lane kind
    lassign [dict get $rows $lane] side reversed
    set box [$inst getBBox]
    set x1 [um [$box xMin]]
    set x2 [um [$box xMax]]
    switch $lane {
        0 { set back $core_top }
        3 { set back $core_bottom }
        default { set back $middle }
    }
    if {$side eq "south"} {
        set y1 [um [$box yMax]]
        set y2 $back
    } else {
        set y1 $back
        set y2 [um [$box yMin]]
    }
    # Slivers left by snapping the macros to the tracks hold no row
    if {$y2 - $y1 > 0.27 && ![covered $x1 $y1 $x2 $y2 $obstacles]} {
        fail "pocket behind lane $lane $kind is open to placement"
        incr pockets_open
    }
}
if {!$pockets_open} {
    pass "pockets behind the short macros blocked"
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------
set pin_sides {
    {^(site_data|exp_)}                         left
    {^(fail_|verdict_|rec_)}                    right
    {^(apb_|tap_|core_|tck$|test_mode|scan_)}   top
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
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch -- $side {
                left   { set ok [expr {$x < [um [$die xMin]] + 1}] }
                right  { set ok [expr {$x > [um [$die xMax]] - 1}] }
                top    { set ok [expr {$y > [um [$die yMax]] - 1}] }
                default { set ok 0 }
            }
            if {!$ok} {
                if {$wrong_side < 5} {
                    puts "     $name at ([format %.2f $x], [format %.2f $y]), expected $side"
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
    fail "$wrong_side pins off their edge"
} else {
    pass "pins on their edges"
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
