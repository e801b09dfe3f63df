# =============================================================================
# path_classes.tcl: worst paths by class, one mode and corner
# =============================================================================
# Any Tcl error on the way ends the run as a failure

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {path} {
    if {![file readable $path]} {
        error "missing input $path"
    }
    return $path
}

set mode     [setting FAE_MODE func]
set corner   [setting FAE_CORNER SS]
set def      [setting FAE_DEF build/fae/final/fae.def]
set spef_dir [setting FAE_SPEF_DIR build/fae/signoff/parasitics]
# FAE_SPEF_DIR=placement estimates the wires of a placed layout instead,
# and FAE_IDEAL_CLOCKS=1 times one that has no clock tree yet
set estimate [expr {$spef_dir eq "placement"}]
set ideal    [setting FAE_IDEAL_CLOCKS 0]
set spef     [expr {$estimate ? "placement" : [file join $spef_dir $corner.spef]}]
set out_dir  [setting FAE_PATHS build/fae/reports/paths]
set sram_pct [setting FAE_SRAM_LATE_PERCENT ""]
set sdc_dir  [setting FAE_SDC_DIR [file join [file dirname [info script]] .. constraints]]
set sdc      [file join $sdc_dir fae_$mode.sdc]

# Setup only at the slow corner, hold at every corner timed
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set session $mode.$corner[expr {$sram_pct eq "" ? "" : ".sram$sram_pct"}]

# -----------------------------------------------------------------------------
# Design, parasitics and constraints
# -----------------------------------------------------------------------------
# The kit's ICG views give the clock arc of each gate two conditions, one
# for a gate that passes the clock (ENA or SE high) and one for a closed
# gate. With the test controls held by case analysis, OpenROAD's timer
# drops the arc in shift, and 9,442 hold endpoints of the run 04 layout went
# untimed. The session reads a copy of such a view in which the passing arc
# has no condition, so it is timed in every state.
proc unconditional_gates {lib} {
    set channel [open $lib rb]
    set text [read $channel]
    close $channel
    if {[string match *.gz $lib]} {
        set text [zlib gunzip $text]
    }
    if {![regexp {cell\s*\(\s*ICG} $text]} {
        return $lib
    }

    set passing {when : "(ENA) + (!ENA * SE)";}
    set kept {}
    set cell ""
    set group ""
    set type ""
    set dropped 0
    foreach line [split $text \n] {
        regexp {^\s*cell\s*\(\s*"?([^)" ]+)} $line -> cell
        if {[regexp {^\s*(\w+)\s*\(} $line -> group]} {
            set type ""
        }
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[string match ICG* $cell] && [string match combinational* $type] && [string trim $line] eq $passing} {
            incr dropped
            continue
        }
        lappend kept $line
    }
    if {!$dropped} {
        error "no passing clock arc condition found in the ICG cells of $lib"
    }

    file mkdir [file join $::out_dir liberty]
    set copy [file join $::out_dir liberty [file rootname [file tail [string map {.gz {}} $lib]]].lib]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    file rename -force $copy.[pid] $copy
    puts "path_classes: $dropped ICG clock arc conditions left out of [file tail $copy]"
    return $copy
}

# The parasitics come before the constraints, because the port budgets take
# their reference register from the clock arrivals that the constraints find,
# and once more after them for the loads that the constraints set.
proc load_design {} {
    foreach lib [concat $::env(FAE_CORNER_LIBS) $::env(FAE_MACRO_LIBS)] {
        read_liberty [unconditional_gates [input_file $lib]]
    }
    read_lef [input_file $::env(FAE_TECH_LEF)]
    foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
        read_lef [input_file $lef]
    }
    read_def [input_file $::def]

    set ::clock_tree_built [expr {!$::ideal}]
    if {$::estimate} {
        # A layout before routing: wires estimated from placement, with the
        # clock wires on the layer that the flow's tree builder assumes
        read_sdc [input_file $::sdc]
        source [input_file $::env(PLATFORM_DIR)/setRC.tcl]
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef [input_file $::spef]
        read_sdc [input_file $::sdc]
        read_spef $::spef
    }

    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1

    # Analysis only: the SRAM late derate raised from the constraints' 10%,
    # to see which paths a slower macro would break. Nothing is written back.
    if {$::sram_pct ne ""} {
        set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x32}]
        set_timing_derate -late [expr {1.0 + $::sram_pct / 100.0}] -cell_delay $sram_cells
    }
}

# -----------------------------------------------------------------------------
# Class rules
# -----------------------------------------------------------------------------
# Each set is a netlist query, and a query that finds nothing fails the run.
proc member_set {set_name objects} {
    if {![llength $objects]} {
        error "rule set $set_name matches nothing in the netlist"
    }
    foreach object $objects {
        set ::member($set_name,[get_full_name $object]) 1
    }
    lappend ::rule_sets [list $set_name [llength $objects]]
}

proc is_in {set_name name} {
    return [info exists ::member($set_name,$name)]
}

# Cells of one unit, which must be there
proc unit_cells {pattern args} {
    set cells [get_cells -quiet {*}$args $pattern]
    if {![llength $cells]} {
        error "no cell matches $pattern"
    }
    return $cells
}

proc build_rule_sets {} {
    set ::rule_sets {}

    # Update loops: macro, macro output register, accumulate, write and
    # forwarding registers of the three read-modify-write units
    set macros {}
    set registers {}
    foreach {unit stages} {
        u_column_tally {u_sram.rdata* a_* w_* p1_* p2_*}
        u_retry_hist   {u_sram_bank*.rdata* a_* w_* p_*}
        u_error_hist   {u_sram.rdata* a_* w_* p_*}
    } {
        lappend macros {*}[unit_cells *.$unit.* -filter "ref_name =~ fakeram*"]
        foreach stage $stages {
            lappend registers {*}[unit_cells *.$unit.$stage]
        }
    }
    member_set macro         [get_cells -filter "ref_name =~ fakeram*"]
    member_set loop_macro    $macros
    member_set loop_register $registers

    # Compare and popcount: fail masks, codeword error count, flip tallies
    member_set compare_register [concat [unit_cells *.u_compare.*] [unit_cells *.u_flip_tally.*]]

    # Ports
    member_set west_port  [get_ports {site_data* exp_*}]
    member_set east_port  [get_ports -filter "direction == output" {fail_* verdict_* rec_*}]
    member_set reset_port [get_ports {core_rst_n apb_rst_n tap_rst_n}]

    # Scan chain hops and lockup latches
    member_set scan_in [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "lib_pin_name == SI"]
    member_set lockup  [all_registers -level_sensitive -cells]

    # The wrappers' read-data registers, which in test mode take the bypass
    # word of the macro inputs instead of the macro's read data
    member_set read_data [unit_cells *.u_sram*.rdata* -filter "ref_name =~ *DF*"]

    # Clock gate enables
    member_set gate_enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
}

# Classes that may legally take no path, by mode and side. Crossings carry a
# maximum delay but no hold check, and shift bounds none. Chain hops and
# lockups belong to shift. The at-speed modes still time them, because the
# SI checks of the scan flops and the lockup latches' data pins do not
# depend on scan_en.
array set may_be_empty {
    crossing,min  {func shift capture mbist}
    crossing,max  {shift}
    chain,max     {func capture mbist}
    chain,min     {func capture mbist}
    bypass,max    {func mbist}
    bypass,min    {func mbist}
}

set classes {loop compare west east crossing chain gate bypass other}

proc owner {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin]]
    }
    return [list instance [get_full_name [$pin instance]]]
}

# Unit of a startpoint or endpoint, to name what falls into no class
proc unit_of {name} {
    if {[regexp {^g_lane\[\d+\]\.u_lane\.(u_\w+)} $name -> unit]} {
        return lane.$unit
    }
    if {[regexp {^g_lane\[\d+\]\.u_lane\.} $name]} {
        return lane
    }
    if {[regexp {^(u_\w+)} $name -> unit]} {
        return $unit
    }
    if {[regexp {^scan_lockup} $name]} {
        return scan
    }
    regsub {\[.*$} $name {} name
    return $name
}

# First rule that holds names the class
proc classify {path_end start_pin end_pin} {
    lassign [owner $start_pin] start_kind start
    lassign [owner $end_pin] end_kind end

    if {[$path_end is_path_delay]} {
        return crossing
    }
    if {$start_kind eq "port" && [is_in reset_port $start] && $::mode ne "shift"} {
        return crossing
    }
    if {[is_in scan_in [get_full_name $end_pin]] || [is_in lockup $start] || [is_in lockup $end]} {
        return chain
    }
    if {[is_in gate_enable [get_full_name $end_pin]] || [$path_end is_gated_clock]} {
        return gate
    }
    if {[is_in read_data $end] && ![is_in macro $start]} {
        return bypass
    }
    if {$start_kind eq "port" && [is_in west_port $start]} {
        return west
    }
    if {$end_kind eq "port" && [is_in east_port $end]} {
        return east
    }
    if {([is_in loop_macro $start] || [is_in loop_register $start])
        && ([is_in loop_macro $end] || [is_in loop_register $end])} {
        return loop
    }
    if {[is_in compare_register $end]} {
        return compare
    }
    return other
}

# -----------------------------------------------------------------------------
# Path details
# -----------------------------------------------------------------------------
proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# Placement of a pin's instance or port, in microns
proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
    } else {
        set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}

# Macro columns as x spans, joined where two macros stand back to back
proc macro_columns {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set spans {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend spans [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
        }
    }
    set columns {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $columns] && $low <= [lindex $columns end 1] + 0.5} {
            lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
        } else {
            lappend columns $span
        }
    }
    return $columns
}

proc columns_between {x1 x2} {
    set low  [expr {min($x1, $x2)}]
    set high [expr {max($x1, $x2)}]
    set count 0
    foreach column $::columns {
        lassign $column left right
        if {$left >= $low && $right <= $high} {
            incr count
        }
    }
    return $count
}

# Depth, the longest wire, adder cells and the clock terms of one path. A
# point on a cell input or an output port ends a wire, and any other point
# after the first ends a cell.
proc path_details {path_end} {
    set points [get_property $path_end points]
    set depth 0
    set adders 0
    set adder_delay 0.0
    set cell_total 0.0
    set wire_total 0.0
    set wire_delay 0.0
    set wire_um 0.0
    set wire_columns 0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [$point arrival]
        if {$previous ne ""} {
            set delay [expr {$arrival - $previous_arrival}]
            set direction [get_property $pin direction]
            if {[$pin is_top_level_port] ? $direction eq "output" : $direction eq "input"} {
                set wire_total [expr {$wire_total + $delay}]
                if {$delay > $wire_delay} {
                    lassign [location $previous] x1 y1
                    lassign [location $pin] x2 y2
                    set wire_delay $delay
                    set wire_um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                    set wire_columns [columns_between $x1 $x2]
                }
            } else {
                incr depth
                set cell_total [expr {$cell_total + $delay}]
                if {[regexp {^(FA|HA|MAJ|XOR|XNOR)} [[[$pin instance] liberty_cell] name]]} {
                    incr adders
                    set adder_delay [expr {$adder_delay + $delay}]
                }
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }

    set start_pin [get_property $path_end startpoint]
    set end_pin   [get_property $path_end endpoint]
    lassign [owner $start_pin] start_kind start
    return [list depth $depth cell_ps [ps $cell_total] wire_total_ps [ps $wire_total] \
        adders $adders adder_ps [ps $adder_delay] \
        wire_ps [ps $wire_delay] wire_um [format %.1f $wire_um] wire_columns $wire_columns \
        start_kind $start_kind end_kind [lindex [owner $end_pin] 0] \
        start_macro [is_in macro $start] start_arrival_ps [ps [[lindex $points 0] arrival]] \
        capture_latency_ps [ps [$path_end target_clk_delay]] \
        margin_ps [ps [$path_end margin]] \
        arrival_ps [ps [$path_end data_arrival_time]] required_ps [ps [$path_end data_required_time]] \
        start_clock [clock_name [get_property $path_end startpoint_clock]] \
        end_clock [clock_name [get_property $path_end endpoint_clock]] \
        path_delay [$path_end is_path_delay]]
}

# A path from an unclocked input, such as a reset port under its bound,
# has no start clock
proc clock_name {clock} {
    if {$clock eq "NULL" || $clock eq ""} {
        return none
    }
    return [get_full_name $clock]
}

# Clock arrival at the launching register or macro, in ps
proc clock_arrival {start_pin side} {
    # An ideal clock arrives at 0, whatever the unbuffered clock net's pins read
    if {[$start_pin is_top_level_port] || $::ideal} {
        return 0.0
    }
    foreach pin [get_pins -of_objects [$start_pin instance]] {
        if {[get_property $pin is_register_clock]} {
            return [get_property $pin arrival_${side}_rise]
        }
    }
    return 0.0
}

# -----------------------------------------------------------------------------
# Session
# -----------------------------------------------------------------------------
proc time_side {out side} {
    set timer_worst [sta::worst_slack_cmd $side]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start_pin [get_property $path_end startpoint]
        set end_pin   [get_property $path_end endpoint]
        set class     [classify $path_end $start_pin $end_pin]
        set slack     [$path_end slack]
        set group     [expr {$class eq "other" ? [unit_of [lindex [owner $end_pin] 1]] : ""}]
        set launcher  [expr {[is_in macro [lindex [owner $start_pin] 1]] ? "macro" : "cell"}]
        puts $out [join [list path $side $class [ps $slack] [get_full_name $start_pin] [get_full_name $end_pin] \
            $launcher $group] \t]
        incr count($class)
        if {![info exists worst($class)] || $slack < [lindex $worst($class) 0]} {
            set worst($class) [list $slack $path_end $group]
        }
    }

    # Path details come before any other query, because a new search frees
    # the path ends
    set rows {}
    set class_worst Inf
    foreach class $::classes {
        if {![info exists worst($class)]} {
            set allowed [expr {[info exists ::may_be_empty($class,$side)] && $::mode in $::may_be_empty($class,$side)}]
            lappend rows [list class $side $class 0 [expr {$allowed ? "empty_allowed" : "empty"}]]
            continue
        }
        lassign $worst($class) slack path_end group
        set class_worst [expr {min($class_worst, $slack)}]
        set start_pin [get_property $path_end startpoint]
        lappend rows [list class $side $class $count($class) worst [ps $slack] [get_full_name $start_pin] \
            [get_full_name [get_property $path_end endpoint]] group $group {*}[path_details $path_end]]
        set launch($class) $start_pin
    }

    foreach row $rows {
        set class [lindex $row 2]
        if {[info exists launch($class)]} {
            lappend row clock_arrival_ps [format %.2f [clock_arrival $launch($class) $side]]
        }
        puts $out [join $row \t]
    }

    # The classes share out every endpoint, so their worst is the timer's
    if {abs($class_worst - $timer_worst) > 1e-13} {
        error "$side: worst over the classes [ps $class_worst] ps, timer [ps $timer_worst] ps"
    }
    puts $out [join [list worst $side [ps $timer_worst]] \t]
}

proc run_session {} {
    if {$::mode ni {func shift capture mbist} || $::corner ni {SS TT FF}} {
        error "unknown mode $::mode or corner $::corner"
    }
    if {$::sram_pct ne "" && ![string is integer -strict $::sram_pct]} {
        error "FAE_SRAM_LATE_PERCENT must be a whole percentage, not $::sram_pct"
    }

    set file [file join $::out_dir $::session.tsv]
    file delete -force $file
    load_design
    build_rule_sets
    set ::columns [macro_columns]

    file mkdir $::out_dir
    set out [open $file.new w]
    puts $out "# generated by path_classes.tcl: worst path of every endpoint by class"
    puts $out [join [list session $::session $::mode $::corner [expr {$::sram_pct eq "" ? 10 : $::sram_pct}] \
        [file normalize $::def] [file normalize $::spef]] \t]
    foreach entry $::rule_sets {
        puts $out [join [concat rule_set $entry] \t]
    }
    foreach side $::sides {
        time_side $out $side
    }
    puts $out "end"
    close $out
    file rename -force $file.new $file
    puts "path_classes: $::session written to $file"
}

if {[catch {run_session} message]} {
    puts "path_classes: FAIL, $::session could not run: $message"
    puts stderr $::errorInfo
    exit 1
}
exit 0
