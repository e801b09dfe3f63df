# =============================================================================
# lib.tcl: shared procedures of the fae layout flow
# =============================================================================
source [file join [file dirname [info script]] settings.tcl]
# A speed grade's own settings follow and change the shared ones
if {[info exists ::env(FAE_GRADE_SETTINGS)] && $::env(FAE_GRADE_SETTINGS) ne ""} {
    source $::env(FAE_GRADE_SETTINGS)
}

set fae_build $::env(FAE_BUILD)
set fae_stage $::env(FAE_STAGE)
set fae_flow  1

# -----------------------------------------------------------------------------
# Libraries, database and constraints
# -----------------------------------------------------------------------------
proc fae_read_libraries {} {
    read_lef $::env(FAE_TECH_LEF)
    foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
        read_lef $lef
    }

    # The slow corner is the setup corner, the fast one is for hold only. The
    # SRAM views are typical and serve both.
    define_corners slow fast
    foreach lib [concat $::env(FAE_LIBS_SS) $::env(FAE_MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAE_LIBS_FF) $::env(FAE_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

proc fae_read_constraints {} {
    read_sdc $::env(FAE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Scan shift as a second mode, timed in scenes of its own at both corners.
# The flow's functional constraints leave the test controls free, which
# covers capture and MBIST too, but only shift times the resets as tester
# data, with a hold check against the late clock of their synchronizers.
# The first mode named replaces the default one and drops its constraints,
# so the functional constraints are read again under their own name.
proc fae_read_modes {} {
    read_sdc -mode func $::env(FAE_SDC)
    set ::fae_flow 0
    read_sdc -mode shift [file join [file dirname $::env(FAE_SDC)] fae_shift.sdc]
    set ::fae_flow 1
    define_scene shift_slow -mode shift -liberty [concat $::env(FAE_LIBS_SS) $::env(FAE_MACRO_LIBS)]
    define_scene shift_fast -mode shift -liberty [concat $::env(FAE_LIBS_FF) $::env(FAE_MACRO_LIBS)]
    set_mode func
}

proc fae_open {stage} {
    fae_read_libraries
    read_db $::fae_build/$stage/$::env(TOP).odb
    fae_read_constraints
    fae_tool_hooks
}

proc fae_save {} {
    write_db  $::fae_build/$::fae_stage/$::env(TOP).odb
    write_def $::fae_build/$::fae_stage/$::env(TOP).def
}

# -----------------------------------------------------------------------------
# Hooks
# -----------------------------------------------------------------------------
# Settings of the layout tool itself, when the build names a file of them
proc fae_tool_hooks {} {
    if {[info exists ::env(FAE_TOOL_HOOKS)] && [file exists $::env(FAE_TOOL_HOOKS)]} {
        uplevel #0 [list source $::env(FAE_TOOL_HOOKS)]
    }
}

# Extra options that the layout tool's settings give a flow command
proc fae_options {command} {
    if {[info exists ::fae_tool_options($command)]} {
        return $::fae_tool_options($command)
    }
    return {}
}

# Project steps that other scripts add, such as the scan flop swap
proc fae_hook {name} {
    set script [file join [file dirname [info script]] $name.tcl]
    if {[file exists $script]} {
        puts "fae: running $name"
        uplevel #0 [list source $script]
    } else {
        puts "fae: no $name step yet"
    }
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------
proc fae_block {} {
    return [ord::get_db_block]
}

proc fae_um {value} {
    return [expr {round($value * [[fae_block] getDbUnitsPerMicron])}]
}

proc fae_microns {value} {
    return [expr {double($value) / [[fae_block] getDbUnitsPerMicron]}]
}

# Lane and kind of a lane macro from its master and instance name, or ""
# for a macro that is none of the lane memories
proc fae_macro_role {inst} {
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

proc fae_macros {} {
    set found {}
    foreach inst [[fae_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# -----------------------------------------------------------------------------
# Bands and channels
# -----------------------------------------------------------------------------
# Core in microns, as the bounding box of the rows
proc fae_core {} {
    set box [[fae_block] getCoreArea]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {fae_microns $value}]
}

# Lane bands from lane 0 (north) to the south, each as {bottom top}
proc fae_bands {} {
    lassign [fae_core] left bottom right top
    set height [expr {($top - $bottom) / $::fae(lanes)}]
    set bands {}
    for {set lane 0} {$lane < $::fae(lanes)} {incr lane} {
        lappend bands [list [expr {$top - ($lane + 1) * $height}] [expr {$top - $lane * $height}]]
    }
    return $bands
}

# Macro pairs from west to east, each as {left right}. Macros closer than
# two keep-outs leave no channel between them and join one pair.
proc fae_macro_pairs {} {
    set spans {}
    foreach inst [fae_macros] {
        set box [$inst getBBox]
        lappend spans [list [fae_microns [$box xMin]] [fae_microns [$box xMax]]]
    }
    set pairs {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $pairs] && $low < [lindex $pairs end 1] + 2 * $::fae(pin_halo)} {
            lset pairs end 1 [expr {max([lindex $pairs end 1], $high)}]
        } else {
            lappend pairs $span
        }
    }
    return $pairs
}

# Logic channels from west to east, each as {left right}, without the pin
# keep-outs of the macros beside them
proc fae_channels {} {
    lassign [fae_core] left bottom right top
    set channels {}
    set edge $left
    foreach pair [fae_macro_pairs] {
        lassign $pair low high
        lappend channels [list $edge [expr {$low - $::fae(pin_halo)}]]
        set edge [expr {$high + $::fae(pin_halo)}]
    }
    lappend channels [list $edge $right]
    return $channels
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc fae_port_names {pattern} {
    set names {}
    foreach bterm [[fae_block] getBTerms] {
        if {[regexp -- $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

proc fae_lane_bits {bus width lane} {
    set names {}
    for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

proc fae_lane_results {lane} {
    return [concat [fae_lane_bits fail_rise 16 $lane] [fae_lane_bits fail_fall 16 $lane] \
        [fae_lane_bits verdict_errors 16 $lane] [list "verdict_fail\[$lane\]"]]
}

proc fae_pin_region {side low high names} {
    if {[llength $names]} {
        set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $low $high]
    }
}

# Channel nearest to the placed cells on a port's net, or -1 before they
# are placed. With driver_only an output port goes by its driver alone: a
# scan output's net also reaches its flop's functional loads, whose mean
# put six south scan outputs of the two-lane trial placement one macro pair
# away from their chains.
proc fae_port_channel {name channels {driver_only 0}} {
    set net [[[fae_block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
        return -1
    }
    set iterms [$net getITerms]
    if {$driver_only && [$net getFirstOutput] ne "NULL"} {
        set iterms [list [$net getFirstOutput]]
    }
    set xs {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        lappend xs [fae_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {![llength $xs]} {
        return -1
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set best -1
    set best_distance Inf
    foreach index [lsort -integer [dict keys $channels]] {
        lassign [dict get $channels $index] low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}

# West and east pins of each lane stand in its own band. The expected
# stream, which all lanes share, enters at the middle of the west edge, and
# the valid flags and the record stream leave at the middle of the east
# edge. North pins stand over the channels that the settings give them, and
# each scan port over the outer channel nearest its chain, or over any
# channel when the scan ports lie on the south edge. The constraints
# hold for one session only, so each stage that places pins sets them again,
# and a second call in one session replaces them.
proc fae_place_pins {} {
    global fae
    if {[info exists fae(pin_file)]} {
        fae_copy_pins $fae(pin_file)
        return
    }
    clear_io_pin_constraints
    lassign [fae_core] core_left core_bottom core_right core_top
    set middle [expr {($core_bottom + $core_top) / 2}]
    set shared 10.0
    set inset  1.0

    set lane 0
    foreach band [fae_bands] {
        lassign $band low high
        if {abs($low - $middle) < 0.01} {
            set low [expr {$middle + $shared}]
        }
        if {abs($high - $middle) < 0.01} {
            set high [expr {$middle - $shared}]
        }
        set low  [expr {$low + $inset}]
        set high [expr {$high - $inset}]
        fae_pin_region left  $low $high [fae_lane_bits site_data 16 $lane]
        fae_pin_region right $low $high [fae_lane_results $lane]
        incr lane
    }
    fae_pin_region left  [expr {$middle - $shared}] [expr {$middle + $shared}] [fae_port_names {^exp_}]
    fae_pin_region right [expr {$middle - $shared}] [expr {$middle + $shared}] \
        [fae_port_names {^((fail|verdict)_valid|rec_.*)$}]

    set channels {}
    set index 0
    foreach channel [fae_channels] {
        dict set channels $index $channel
        incr index
    }
    foreach {index pattern} $fae(north_pins) {
        lassign [dict get $channels $index] low high
        fae_pin_region top [expr {$low + $inset}] [expr {$high - $inset}] [fae_port_names $pattern]
    }

    set centre [expr {[dict size $channels] / 2}]
    set scan_channels [dict remove $channels $centre]
    if {$fae(scan_pin_side) eq "bottom"} {
        set scan_channels $channels
    }
    set outer [lsort -integer [dict keys $scan_channels]]
    set groups {}
    set chains [llength [fae_port_names {^scan_in\[}]]
    foreach name [fae_port_names {^scan_(in|out)\[}] {
        set index [fae_port_channel $name $scan_channels [expr {$fae(scan_pin_side) eq "bottom"}]]
        if {$index < 0} {
            regexp {\[(\d+)\]} $name -> chain
            set index [lindex $outer [expr {$chain * [llength $outer] / $chains}]]
        }
        dict lappend groups $index $name
    }
    dict for {index names} $groups {
        lassign [dict get $channels $index] low high
        fae_pin_region $fae(scan_pin_side) [expr {$low + $inset}] [expr {$high - $inset}] $names
    }

    place_pins -hor_layers $fae(pin_layer_horizontal) -ver_layers $fae(pin_layer_vertical) \
        -min_distance 0.144

    set unplaced {}
    foreach bterm [[fae_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                lappend unplaced [$bterm getName]
            }
        }
    }
    if {[llength $unplaced]} {
        error "fae: pins left unplaced: $unplaced"
    }
}

# A drop-in layout takes its signal pins from a pin file of the layout that
# it replaces: every pin keeps its layer, shape and place.
proc fae_copy_pins {file} {
    set block [fae_block]
    set scale [expr {[$block getDbUnitsPerMicron] / 1000.0}]
    set channel [open $file]
    set count 0
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line \t] name direction layer_name x1 y1 x2 y2
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "fae: pin file names $name, which the design has not"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set layer [[[ord::get_db] getTech] findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $scale)}}]
        $bpin setPlacementStatus PLACED
        incr count
    }
    close $channel

    set missing {}
    foreach bterm [$block getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {![llength [$bterm getBPins]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "fae: the pin file places no pin for $missing"
    }
    puts "fae: $count pins placed from $file"
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
proc fae_report_timing {} {
    set report $::fae_build/reports/$::fae_stage

    report_worst_slack -max -digits 1 > $report.wns.rpt
    report_tns -max -digits 1 >> $report.wns.rpt
    report_worst_slack -min -digits 1 >> $report.wns.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
        -format end -sort_by_slack -digits 1 > $report.ends.rpt
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $report.hold.rpt
    report_design_area > $report.area.rpt

    puts "fae: $::fae_stage [join [split [string trim [exec cat $report.wns.rpt]] \n] {, }]"
    puts "fae: $::fae_stage [string trim [exec cat $report.area.rpt]]"
}
