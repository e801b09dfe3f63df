# =============================================================================
# lib.tcl: shared procedures of the fae layout flow
# =============================================================================
source [file join [file dirname [info script]] settings.tcl]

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

# The role of an SRAM macro from its master and instance name, or "" for a
# macro that is none of the lane memories
proc fae_macro_role {inst} {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
        return ""
    }
    switch -glob -- $master {
        fakeram7_2048x39 {
            if {[string match *u_column_tally* $name]} { return [list $lane column_tally] }
        }
        fakeram_256x64 {
            if {[string match *u_retry_hist*bank0* $name]} { return [list $lane retry_bank0] }
            if {[string match *u_retry_hist*bank1* $name]} { return [list $lane retry_bank1] }
            if {[string match *u_fail_log* $name]}         { return [list $lane fail_log] }
        }
        fakeram7_256x32 {
            if {[string match *u_error_hist* $name]} { return [list $lane error_hist] }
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

# West and east pins stand only beside the two logic rows, which lie between
# the pin edges of the macro rows. Each lane's pins face its own half of a
# logic row, and the expected stream enters at the middle of the die, next to
# the randomizer. The constraints hold for one session only, so each stage
# that places pins sets them again.
proc fae_place_pins {} {
    global fae
    foreach row $fae(macro_rows) {
        lassign $row lane side
        set edge($lane) [expr {$side eq "south" ? 1e9 : -1e9}]
    }
    foreach inst [fae_macros] {
        set role [fae_macro_role $inst]
        if {$role eq ""} {
            continue
        }
        set lane [lindex $role 0]
        set box  [$inst getBBox]
        if {$edge($lane) > 0} {
            set edge($lane) [expr {min($edge($lane), [fae_microns [$box yMin]])}]
        } else {
            set edge($lane) [expr {max($edge($lane), [fae_microns [$box yMax]])}]
        }
    }

    set upper_low  [expr {$edge(1) + $fae(pin_halo)}]
    set upper_high [expr {$edge(0) - $fae(pin_halo)}]
    set lower_low  [expr {$edge(3) + $fae(pin_halo)}]
    set lower_high [expr {$edge(2) - $fae(pin_halo)}]
    set upper_step [expr {($upper_high - $upper_low) / 3}]
    set lower_step [expr {($lower_high - $lower_low) / 3}]
    set upper_mid  [expr {($upper_low + $upper_high) / 2}]
    set lower_mid  [expr {($lower_low + $lower_high) / 2}]

    # West: site data by lane, expected stream at the middle
    fae_pin_region left [expr {$upper_high - $upper_step}] $upper_high [fae_lane_bits site_data 16 0]
    fae_pin_region left [expr {$upper_low + $upper_step}] [expr {$upper_high - $upper_step}] \
        [fae_lane_bits site_data 16 1]
    fae_pin_region left $upper_low [expr {$upper_low + $upper_step}] [fae_port_names {^exp_}]
    fae_pin_region left $lower_mid $lower_high [fae_lane_bits site_data 16 2]
    fae_pin_region left $lower_low $lower_mid  [fae_lane_bits site_data 16 3]

    # East: fail masks and verdicts by lane, record stream at the bottom
    fae_pin_region right $upper_mid $upper_high [fae_lane_results 0]
    fae_pin_region right $upper_low $upper_mid \
        [concat [fae_lane_results 1] [fae_port_names {^(fail|verdict)_valid$}]]
    fae_pin_region right [expr {$lower_high - $lower_step}] $lower_high [fae_lane_results 2]
    fae_pin_region right [expr {$lower_low + $lower_step}] [expr {$lower_high - $lower_step}] \
        [fae_lane_results 3]
    fae_pin_region right $lower_low [expr {$lower_low + $lower_step}] [fae_port_names {^rec_}]

    # North: clocks, resets, test controls, APB and TAP at the centre, scan
    # chains to either side
    set die    [[fae_block] getDieArea]
    set width  [fae_microns [$die xMax]]
    set centre [expr {$width / 2}]
    fae_pin_region top [expr {$centre - 60}] [expr {$centre + 60}] \
        [fae_port_names {^(core_clk|apb_clk|tck|core_rst_n|apb_rst_n|tap_rst_n|test_mode|scan_en|apb_.*|tap_.*)$}]
    fae_pin_region top 10 [expr {$centre - 60}] [fae_port_names {^scan_in}]
    fae_pin_region top [expr {$centre + 60}] [expr {$width - 10}] [fae_port_names {^scan_out}]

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
