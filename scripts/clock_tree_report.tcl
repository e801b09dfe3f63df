# =============================================================================
# clock_tree_report.tcl: clock tree latency, skew and slew, one corner
# =============================================================================
# Any Tcl error on the way ends the run as a failure. Times are in the unit
# of the ASAP7 libraries, ps.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "$name is not set"
    }
    return $default
}

# -----------------------------------------------------------------------------
# Tree walk
# -----------------------------------------------------------------------------
# Net on a pin. Some timers give no net for the pin of a top-level port, so
# the net of the port's own name is taken there.
proc pin_net {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        set net [get_nets -quiet [get_full_name $pin]]
    }
    return $net
}

# Walks the net of a clock port down to the clock pins of registers and
# macros, through every cell whose output carries the clock. Each leaf keeps
# the number of cells above it and whether an odd number of them invert.
proc walk_tree {clock} {
    global tree
    set tree($clock,pins)    {}
    set tree($clock,leaves)  {}
    set tree($clock,ends)    {}
    set tree($clock,cells)   [dict create buffer 0 inverter 0 gate 0 other 0]
    set tree($clock,drivers) [dict create]

    set port  [lindex [get_property [get_clocks $clock] sources] 0]
    set queue [list [list $port 0 0]]
    lappend tree($clock,pins) $port
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry driver level inverted
        set net [pin_net $driver]
        if {$net eq ""} {
            error "no net on [get_full_name $driver]"
        }
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            dict set tree($clock,drivers) [get_full_name $load] [get_full_name $driver]
            lappend tree($clock,pins) $load
            set inst   [get_cells -of_objects $load]
            set master [get_lib_cells -of_objects $inst]
            if {[get_property $load is_register_clock]} {
                set kind [expr {[get_property $master is_memory] ? "macro" : "register"}]
                lappend tree($clock,leaves) [list $load $kind $level $inverted]
                continue
            }
            if {[get_property $master is_buffer]} {
                set role buffer
            } elseif {[get_property $master is_inverter]} {
                set role inverter
            } elseif {[string match ICG* [get_property $master name]]} {
                set role gate
            } else {
                set role other
            }
            set outputs {}
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set carried [lmap found [get_property $output clocks] {get_property $found name}]
                if {$clock in $carried} {
                    lappend outputs $output
                }
            }
            if {![llength $outputs]} {
                lappend tree($clock,ends) $load
                continue
            }
            dict incr tree($clock,cells) $role
            set flip [expr {$role eq "inverter" ? !$inverted : $inverted}]
            foreach output $outputs {
                lappend tree($clock,pins) $output
                lappend queue [list $output [expr {$level + 1}] $flip]
            }
        }
    }
}

# Active edge at a clock pin: the one that launches the register or macro
# output, which for a latch is its opening edge
proc active_edge {pin} {
    foreach edge [get_timing_edges -from $pin] {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
                return [$arc from_edge_name]
            }
        }
    }
    error "no clock-to-output arc at [get_full_name $pin]"
}

# Insertion delay of a leaf: the mean of the early and the late arrival of
# its active edge, with the derates of the constraints, less the time of the
# source edge that it comes from. Behind an odd number of inverters that is
# the other edge.
proc insertion_delay {clock pin inverted} {
    set edge [active_edge $pin]
    set source [expr {($edge eq "rise") != $inverted ? 0 : 1}]
    set object [get_clocks $clock]
    set edge_time [expr {[lindex [$object waveform] $source] / [$object period] * [get_property $object period]}]
    set late  [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {$late eq "" || $early eq ""} {
        error "no arrival at [get_full_name $pin]"
    }
    return [expr {($late + $early) / 2.0 - $edge_time}]
}

proc pin_slew {pin} {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        error "no slew at [get_full_name $pin]"
    }
    return $slew
}

proc spread {values} {
    set least [tcl::mathfunc::min {*}$values]
    set most  [tcl::mathfunc::max {*}$values]
    set mean  [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $least $mean $most]
}

# Clock-pin slew limits that the constraints set, from the constraints as the
# timer holds them: a design-wide limit and any clock's own clock-path limit
proc constraint_slew_limits {file} {
    write_sdc -no_timestamp $file
    set limits [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match set_max_transition* $line] || [string match *-data_path* $line]} {
            continue
        }
        if {![regexp {\s([0-9.]+)\s+\[(current_design|get_clocks)\s*\{?([^\]\}]*)\}?\]} $line -> value kind names]} {
            close $channel
            error "unparsed line in $file: $line"
        }
        if {$kind eq "current_design"} {
            set names *
        }
        foreach name $names {
            if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
                dict set limits $name [format %.1f $value]
            }
        }
    }
    close $channel
    file delete $file
    return $limits
}

proc run_report {} {
    global tree

    set build   [setting FAE_BUILD build/fae]
    set corner  [setting FAE_CORNER ""]
    set netlist [setting FAE_NETLIST $build/final/fae.v]
    set spef    [file join [setting FAE_SPEF_DIR $build/signoff/parasitics] $corner.spef]
    set sdc     [setting FAE_SDC constraints/fae_func.sdc]
    set reports [setting FAE_REPORTS $build/reports]
    set top     [setting TOP fae]
    foreach file [list $netlist $spef $sdc] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }
    file mkdir $reports

    # -------------------------------------------------------------------------
    # Design, parasitics and constraints
    # -------------------------------------------------------------------------
    foreach lib [concat [setting FAE_CORNER_LIBS ""] [setting FAE_MACRO_LIBS ""]] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top

    # Parasitics come before the constraints, because the port budgets take
    # their reference register from the clock arrivals, and once more after
    # them for the loads that the constraints set
    set ::clock_tree_built 1
    read_spef $spef
    read_sdc $sdc
    read_spef $spef

    # -------------------------------------------------------------------------
    # Limits
    # -------------------------------------------------------------------------
    # The constraints' clock-path limits hold at every corner, and a limit
    # given for a trial run lowers them. Sign-off's own bar on register
    # clock pins is judged by sign-off, so it is not repeated here.
    set limits  [constraint_slew_limits $reports/clock_tree.$corner.constraints.sdc]
    set sources [expr {[dict size $limits] ? "constraints" : ""}]
    set extra   {}
    if {[info exists ::env(FAE_CLOCK_SLEW_LIMIT)] && $::env(FAE_CLOCK_SLEW_LIMIT) ne ""} {
        lappend extra "given" $::env(FAE_CLOCK_SLEW_LIMIT)
    }
    foreach {source value} $extra {
        if {![dict exists $limits *] || $value < [dict get $limits *]} {
            dict set limits * [format %.1f $value]
        }
        lappend sources $source
    }

    # -------------------------------------------------------------------------
    # Clocks
    # -------------------------------------------------------------------------
    set clocks [lmap clock [all_clocks] {get_property $clock name}]
    if {![llength $clocks]} {
        error "the constraints define no clock"
    }
    set register_pins [all_registers -clock_pins]

    set rows     {}
    set failures {}
    foreach clock $clocks {
        walk_tree $clock

        # Every register clock pin that carries the clock is a leaf of the walk
        set carried 0
        foreach pin $register_pins {
            if {$clock in [lmap found [get_property $pin clocks] {get_property $found name}]} {
                incr carried
            }
        }

        set registers {}
        set macros    {}
        set depth     0
        foreach leaf $tree($clock,leaves) {
            lassign $leaf pin kind level inverted
            set name  [get_full_name $pin]
            set entry [list $name [insertion_delay $clock $pin $inverted] [pin_slew $pin] \
                [dict get $tree($clock,drivers) $name]]
            if {$kind eq "macro"} {
                lappend macros $entry
            } else {
                lappend registers $entry
            }
            set depth [expr {max($depth, $level)}]
        }
        if {![llength $registers]} {
            lappend failures "$clock: no register clock pin on the tree"
            continue
        }
        if {[llength $tree($clock,leaves)] != $carried} {
            lappend failures "$clock: the walk reached [llength $tree($clock,leaves)] of $carried clock pins"
        }

        set row [dict create corner $corner clock $clock registers [llength $registers]]
        lassign [spread [lmap entry $registers {lindex $entry 1}]] least mean most
        dict set row register_least_ps $least
        dict set row register_mean_ps  $mean
        dict set row register_most_ps  $most
        dict set row register_skew_ps  [expr {$most - $least}]
        dict set row macros [llength $macros]
        lassign {- - -} least mean most
        if {[llength $macros]} {
            lassign [spread [lmap entry $macros {lindex $entry 1}]] least mean most
        }
        dict set row macro_least_ps $least
        dict set row macro_mean_ps  $mean
        dict set row macro_most_ps  $most

        # Slew at every pin of the tree, the port aside, and at the leaves alone
        set slews {}
        foreach pin [lrange $tree($clock,pins) 1 end] {
            lappend slews [list [get_full_name $pin] [pin_slew $pin]]
        }
        set slews [lsort -real -decreasing -index 1 $slews]
        lassign [lindex $slews 0] worst_pin worst_slew
        # An output pin of the tree, such as a clock gate's, drives its own net
        if {[dict exists $tree($clock,drivers) $worst_pin]} {
            set worst_driver [dict get $tree($clock,drivers) $worst_pin]
        } else {
            set worst_driver $worst_pin
        }
        # The worst pin can hang on the clock port's own net
        set driver_object [get_pins -quiet $worst_driver]
        if {$driver_object eq ""} {
            set driver_object [get_ports $worst_driver]
        }
        set worst_loads  [llength [get_pins -of_objects [pin_net $driver_object] \
            -filter "direction == input"]]
        dict set row leaf_slew_ps [tcl::mathfunc::max {*}[lmap entry [concat $registers $macros] {lindex $entry 2}]]
        dict set row worst_slew_ps  $worst_slew
        dict set row worst_slew_pin $worst_pin

        set limit "-"
        foreach name [list $clock *] {
            if {[dict exists $limits $name] && ($limit eq "-" || [dict get $limits $name] < $limit)} {
                set limit [dict get $limits $name]
            }
        }
        set over {}
        if {$limit ne "-"} {
            foreach entry $slews {
                if {[lindex $entry 1] > $limit} {
                    lappend over $entry
                }
            }
        }
        if {[llength $over]} {
            lappend failures [format "%s: %d tree pins over %.1f ps, worst %.1f ps at %s" \
                $clock [llength $over] $limit $worst_slew $worst_pin]
        }
        dict set row slew_limit_ps $limit

        set cells [dict get $tree($clock,cells)]
        dict set row depth       $depth
        dict set row buffers     [expr {[dict get $cells buffer] + [dict get $cells inverter]}]
        dict set row clock_gates [dict get $cells gate]
        dict set row other_cells [dict get $cells other]
        dict set row slew        [expr {[llength $over] ? "FAIL" : "PASS"}]

        dict set row detail [dict create registers $registers macros $macros over $over cells $cells \
            ends $tree($clock,ends) worst_driver $worst_driver worst_loads $worst_loads]
        lappend rows $row
    }

    # -------------------------------------------------------------------------
    # CSV
    # -------------------------------------------------------------------------
    set columns {corner clock registers register_least_ps register_mean_ps register_most_ps register_skew_ps
        macros macro_least_ps macro_mean_ps macro_most_ps leaf_slew_ps worst_slew_ps worst_slew_pin
        slew_limit_ps depth buffers clock_gates other_cells slew}
    set csv [open $reports/clock_tree.$corner.csv w]
    puts $csv "# Generated by scripts/clock_tree_report.tcl, func mode, corner $corner"
    puts $csv [join $columns ,]
    foreach row $rows {
        puts $csv [join [lmap column $columns {
            set value [dict get $row $column]
            if {[string match *_ps $column] && $value ne "-"} {
                format %.2f $value
            } else {
                set value
            }
        }] ,]
    }
    close $csv

    set sinks [open $reports/clock_tree.$corner.sinks.csv w]
    puts $sinks "# Generated by scripts/clock_tree_report.tcl, func mode, corner $corner"
    puts $sinks "clock,kind,pin,insertion_delay_ps,slew_ps,driver"
    foreach row $rows {
        foreach kind {register macro} {
            foreach entry [dict get $row detail ${kind}s] {
                lassign $entry pin delay slew driver
                puts $sinks [format "%s,%s,%s,%.2f,%.2f,%s" [dict get $row clock] $kind $pin $delay $slew $driver]
            }
        }
    }
    close $sinks

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    set report [open $reports/clock_tree.$corner.rpt w]
    puts $report "Clock trees, func mode, corner $corner"
    puts $report "Generated by scripts/clock_tree_report.tcl"
    puts $report ""
    puts $report "netlist     $netlist"
    puts $report "parasitics  $spef"
    puts $report "constraints $sdc"
    set limit_text "none"
    if {[dict size $limits]} {
        set limit_text [join [lmap {name value} $limits {
            expr {$name eq "*" ? "$value ps on every clock" : "$value ps on $name"}
        }] ", "]
    }
    puts $report "slew limit  $limit_text"
    puts $report "            from [expr {[llength $sources] ? [join $sources ", "] : "no source"}]"
    puts $report ""
    puts $report "Insertion delay is the mean of the early and late arrival of each pin's"
    puts $report "active edge, with the derates of the constraints, from its source edge."
    puts $report "Skew is the spread of the register figures. Slew is the worse of rise"
    puts $report "and fall, late, at the leaves (register and macro clock pins) and at"
    puts $report "every pin of the tree."
    puts $report ""
    puts $report [format "%-9s %6s %7s %7s %7s %6s %6s %7s %7s %7s %6s %6s %6s %5s %5s %5s" \
        clock regs least mean most skew macros least mean most leaf tree limit depth bufs gates]
    foreach row $rows {
        puts $report [format "%-9s %6d %7.1f %7.1f %7.1f %6.1f %6d %7s %7s %7s %6.1f %6.1f %6s %5d %5d %5d" \
            {*}[lmap column {clock registers register_least_ps register_mean_ps register_most_ps register_skew_ps
                macros macro_least_ps macro_mean_ps macro_most_ps leaf_slew_ps worst_slew_ps slew_limit_ps
                depth buffers clock_gates} {
                set value [dict get $row $column]
                if {[string match macro_*_ps $column] && $value ne "-"} {
                    format %.1f $value
                } else {
                    set value
                }
            }]]
    }

    foreach row $rows {
        set detail [dict get $row detail]
        puts $report ""
        puts $report "-- [dict get $row clock]"
        puts $report "cells: [dict get $detail cells]"
        puts $report [format "worst slew %.1f ps at %s, on the net of %s with %d loads" \
            [dict get $row worst_slew_ps] [dict get $row worst_slew_pin] \
            [dict get $detail worst_driver] [dict get $detail worst_loads]]
        foreach pin [dict get $detail ends] {
            puts $report "clock ends at [get_full_name $pin], which is no clock pin"
        }
        set by_delay [lsort -real -index 1 [dict get $detail registers]]
        foreach {title entries} [list "earliest registers" [lrange $by_delay 0 4] \
            "latest registers" [lreverse [lrange $by_delay end-4 end]] \
            "macro clock pins" [lsort -real -index 1 [dict get $detail macros]]] {
            if {![llength $entries]} {
                continue
            }
            puts $report "$title (insertion delay, slew, pin, driver):"
            foreach entry $entries {
                lassign $entry pin delay slew driver
                puts $report [format "  %7.1f %6.1f  %s  %s" $delay $slew $pin $driver]
            }
        }
        if {[llength [dict get $detail over]]} {
            puts $report "pins over the slew limit:"
            foreach entry [dict get $detail over] {
                puts $report [format "  %6.1f  %s" [lindex $entry 1] [lindex $entry 0]]
            }
        }
    }
    puts $report ""
    foreach failure $failures {
        puts $report "FAIL $failure"
    }
    if {![llength $failures]} {
        puts $report "PASS"
    }
    close $report

    foreach row $rows {
        set limit [dict get $row slew_limit_ps]
        puts [format "clock_tree_report: %s %s: %d registers %.1f to %.1f ps, skew %.1f ps, %d macros, slew %.1f ps at leaves, %.1f ps in the tree (%s), depth %d" \
            {*}[lmap column {corner clock registers register_least_ps register_most_ps register_skew_ps macros
                leaf_slew_ps worst_slew_ps} {dict get $row $column}] \
            [expr {$limit eq "-" ? "no limit" : "limit $limit ps"}] [dict get $row depth]]
    }
    return $failures
}

if {[catch {run_report} failures]} {
    puts "clock_tree_report: FAIL, could not run: $failures"
    exit 1
}
if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_tree_report: FAIL $failure"
    }
    exit 1
}
puts "clock_tree_report: passed"
exit 0
