# =============================================================================
# check_targets.tcl: utilization, SLVT, hold buffer and chain targets
# =============================================================================
# Any Tcl error on the way ends the run as a failure
proc run_checks {} {
    read_lef $::env(FAE_TECH_LEF)
    foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(FAE_DEF)

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]

    # -------------------------------------------------------------------------
    # Areas and counts
    # -------------------------------------------------------------------------
    # Cells are row cells with a signal pin, so fill, decap and taps are left
    # out. Hold buffers carry the names that the hold repair gives them.
    set cell_area  0.0
    set tap_area   0.0
    set macro_area 0.0
    set hold_area  0.0
    set cells      0
    set slvt_cells 0
    set hold_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {![string match CORE* [$master getType]]} {
            continue
        }
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} {
            if {[$master getType] eq "CORE_WELLTAP"} {
                set tap_area [expr {$tap_area + $area}]
            }
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt_cells
        }
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
        }
    }

    # The core is the bounding box of the rows, as the sign-off figure
    # utilisation_pct reads it from the same DEF
    set core      [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    if {$cells == 0 || $core_area <= 0} {
        error "no cells or no core area in $::env(FAE_DEF)"
    }
    puts [format "core %.1f um2, cells %d (%.1f um2), taps %.1f um2, macros %.1f um2, hold buffers %d" \
        $core_area $cells $cell_area $tap_area $macro_area $hold_cells]

    # -------------------------------------------------------------------------
    # Chain lengths from the chain file
    # -------------------------------------------------------------------------
    set channel [open $::env(FAE_CHAINS)]
    set lengths [dict create]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        set fields [split $line]
        if {[llength $fields] != 7} {
            close $channel
            error "unparsed line in $::env(FAE_CHAINS): $line"
        }
        set chain [lindex $fields 0]
        set kind  [lindex $fields 2]
        if {![dict exists $lengths $chain]} {
            dict set lengths $chain 0
        }
        if {$kind eq "flop"} {
            dict incr lengths $chain
        }
    }
    close $channel
    if {[dict size $lengths] != 32} {
        error "$::env(FAE_CHAINS) lists [dict size $lengths] chains, not 32"
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set longest  [tcl::mathfunc::max {*}[dict values $lengths]]

    # -------------------------------------------------------------------------
    # Targets
    # -------------------------------------------------------------------------
    set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    set slvt_share  [expr {100.0 * $slvt_cells / $cells}]
    set hold_share  [expr {100 * $hold_area / $cell_area}]

    set failed 0
    foreach {name figure limit met} [list \
        utilization_pct  [format %.1f $utilization] "62 +/- 2"    [expr {abs($utilization - 62) <= 2}] \
        slvt_cells_pct   [format %.1f $slvt_share]  "<= 35"       [expr {$slvt_share <= 35}] \
        hold_buffer_pct  [format %.2f $hold_share]  "< 7"         [expr {$hold_share < 7}] \
        chain_flops      "$shortest to $longest"    "spread <= 1" [expr {$longest - $shortest <= 1}]] {
        puts [format "%-16s %-12s %-12s %s" $name $figure $limit [expr {$met ? "PASS" : "FAIL"}]]
        if {!$met} {
            incr failed
        }
    }
    return $failed
}

if {[catch {run_checks} failed]} {
    puts "check_targets: FAIL, could not run: $failed"
    exit 1
}
if {$failed} {
    puts "check_targets: $failed targets missed"
    exit 1
}
puts "check_targets: passed"
exit 0
