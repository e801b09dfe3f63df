# =============================================================================
# eco.tcl: fae hold ECO on the routed layout
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
fae_read_libraries
read_db $fae_build/route/$::env(TOP).odb
source $::env(PLATFORM_DIR)/setRC.tcl
fae_tool_hooks

set_routing_layers -signal $fae(signal_layers) -clock $fae(clock_layers)
set_wire_rc -clock -layer $fae(clock_wire_layer)
set_dont_use $::env(FAE_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Parasitics, then constraints
# -----------------------------------------------------------------------------
# The SDC picks its reference register from the arrivals at read time, so
# the extracted wires go in first, as in sign-off.
set spef $fae_build/eco/$::env(TOP).route.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

fae_read_modes

# Capture and MBIST hold their test controls; hold only, at the fast corner
set ::fae_flow 0
foreach mode {capture mbist} {
    read_sdc -mode $mode [file join [file dirname $::env(FAE_SDC)] fae_$mode.sdc]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAE_LIBS_FF) $::env(FAE_MACRO_LIBS)]
}
set ::fae_flow 1
set_mode func
read_spef $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -slack_max $fae(hold_margin) -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 1 > $fae_build/reports/eco.hold_before.rpt

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------
set before {}
foreach inst [[fae_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Setup repair at placement may take out a port buffer, which leaves the port
# on logic. An input port whose loads are all logic (no buffer or inverter)
# gets a buffer back beside its pin.
set core [[fae_block] getCoreArea]
foreach bterm [[fae_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads [$net getITerms]
    set buffered 0
    foreach iterm $loads {
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {$buffered || ![llength $loads]} {
        continue
    }
    set name   [$bterm getName]
    set buffer [odb::dbInst_create [fae_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] port_buffer_$name]
    set output [odb::dbNet_create [fae_block] ${name}_port_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "fae: eco buffer put back on port $name"
}

# A level that names registers in eco_clock_delay hangs those of them that
# miss the setup margin behind one clock buffer a leaf, placed among them,
# so that they capture one buffer later (see settings_eco.tcl).
if {[info exists fae(eco_clock_delay)]} {
    set late_groups {}
    foreach cell [get_cells $fae(eco_clock_delay)] {
        set name  [get_full_name $cell]
        set slack [get_property [get_pins $name/D] slack_max]
        if {$slack eq "" || $slack >= $fae(setup_margin)} {
            continue
        }
        set leaf [get_full_name [get_nets -of_objects [get_pins $name/CLK]]]
        dict lappend late_groups $leaf $name
    }
    set index 0
    dict for {leaf names} $late_groups {
        set xs {}
        set ys {}
        foreach name $names {
            set box [[[fae_block] findInst $name] getBBox]
            lappend xs [fae_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            lappend ys [fae_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        insert_buffer -buffer_cell $fae(clock_buffer) -load_pins [get_pins [lmap name $names {string cat $name /CLK}]] \
            -location [list $x $y] -buffer_name eco_clock_delay_$index -net_name eco_clock_delay_${index}_net
        puts [format "fae: %d registers on %s behind a clock buffer at (%.1f, %.1f)" \
            [llength $names] $leaf $x $y]
        incr index
    }
}

# -----------------------------------------------------------------------------
# Port registers at the mean of the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival of core_clk, and the port
# registers must be clocked within 5% of the period of it at every corner.
# A port register further off than the margin below that moves to the clock
# net of its own gated branch whose registers are clocked nearest the mean:
# a sibling leaf, or the net one buffer up, which drives the leaf. So does
# one that launches an output path late, or captures an input path early, by
# more than the nudge below with that path under the slack given, since its
# port budget counts from the mean. The latencies are those the constraints
# count from, midway between early and late at each corner.
proc fae_port_registers {clock scene} {
    set names {}
    set ::fae_port_slack {}
    # The test controls are free in the flow's functional constraints and
    # held in the functional mode of sign-off, where the scan inputs and the
    # reset bypass reach no register. The scan outputs are port paths of the
    # chains' last registers in every mode.
    set inputs  [get_ports -filter "direction == input"]
    set inputs  [lsearch -all -inline -not -regexp [lmap port $inputs {get_full_name $port}] {^(scan_|test_mode)|_rst_n$}]
    foreach path [find_timing_paths -from [get_ports $inputs] -scenes [get_scenes $scene] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end_clock [get_property $path endpoint_clock]
        if {$end_clock ne "" && [get_full_name $end_clock] eq $clock} {
            set name [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
            dict set names $name 1
            dict set ::fae_port_slack $name in [get_property $path slack]
        }
    }
    foreach path [find_timing_paths -to [all_outputs] -scenes [get_scenes $scene] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set start_clock [get_property $path startpoint_clock]
        if {$start_clock ne "" && [get_full_name $start_clock] eq $clock} {
            set name [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
            dict set names $name 1
            if {![dict exists $::fae_port_slack $name out] || [get_property $path slack] < [dict get $::fae_port_slack $name out]} {
                dict set ::fae_port_slack $name out [get_property $path slack]
            }
        }
    }
    return [dict keys $names]
}

# Offset of each register's clock from the mean, in ps, at the slow and
# fast corners, as the constraints' helper measures it
proc fae_clock_offsets {clock} {
    set offsets {}
    if {[info commands ::clock_arrival::sinks] ne ""} {
        set found [::clock_arrival::sinks $clock]
        foreach corner {slow fast} {
            set pins [dict get $found $corner]
            set mean [::clock_arrival::mean $pins]
            dict for {pin time} $pins {
                dict set offsets [get_full_name [$pin instance]] $corner [expr {$time - $mean}]
            }
        }
    } else {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            foreach corner {slow fast} {
                dict set offsets [sta::get_full_name [$pin instance]] $corner \
                    [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
            }
        }
    }
    return $offsets
}

proc fae_worst_offset {offset} {
    set worst 0.0
    dict for {corner value} $offset {
        if {abs($value) > abs($worst)} {
            set worst $value
        }
    }
    return $worst
}

# The buffer that drives a net, or "" for a gate, a port or an inverter
proc fae_clock_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                return $inst
            }
            return ""
        }
    }
    return ""
}

proc fae_port_skew_repair {clock limit margin nudge slack_limit} {
    set block   [fae_block]
    set offsets [fae_clock_offsets $clock]
    set target  [expr {$limit - $margin}]
    set moved   {}
    set worst   0.0
    set count   0
    foreach name [fae_port_registers $clock slow] {
        if {![dict exists $offsets $name]} {
            continue
        }
        incr count
        set offset [dict get $offsets $name]
        set off    [fae_worst_offset $offset]
        if {abs($off) > abs($worst)} {
            set worst $off
        }
        set pressed 0
        if {abs($off) <= $target} {
            if {$off > $nudge && [dict exists $::fae_port_slack $name out]
                && [dict get $::fae_port_slack $name out] < $slack_limit} {
                set pressed 1
            } elseif {$off < -$nudge && [dict exists $::fae_port_slack $name in]
                && [dict get $::fae_port_slack $name in] < $slack_limit} {
                set pressed 1
            } else {
                continue
            }
        }
        set inst  [$block findInst $name]
        set pin   [$inst findITerm CLK]
        set leaf  [$pin getNet]
        set driver [fae_clock_buffer $leaf]
        if {$driver eq ""} {
            puts [format "fae: port register %s %.1f ps off the mean, its leaf has no buffer" $name $off]
            continue
        }
        set parent [[$driver findITerm A] getNet]

        # Candidates: each leaf that a buffer on the same parent net drives,
        # by the mean offset of its registers, and the parent net itself,
        # one buffer delay earlier than this leaf
        set candidates {}
        foreach iterm [$parent getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sibling [$iterm getInst]
            if {![string match BUF* [[$sibling getMaster] getName]] || [$sibling getName] eq [$driver getName]} {
                continue
            }
            set net [[$sibling findITerm Y] getNet]
            set estimate {}
            foreach corner [dict keys $offset] {
                set sum 0.0
                set n 0
                foreach load [$net getITerms] {
                    set load_name [string map {\\ {}} [[$load getInst] getName]]
                    if {[$load isInputSignal] && [dict exists $offsets $load_name]} {
                        set sum [expr {$sum + [dict get $offsets $load_name $corner]}]
                        incr n
                    }
                }
                if {$n} {
                    dict set estimate $corner [expr {$sum / $n}]
                }
            }
            if {[dict size $estimate] == [dict size $offset]} {
                lappend candidates [list $net $estimate]
            }
        }
        set a [get_pins [$driver getName]/A]
        set y [get_pins [$driver getName]/Y]
        set delay [expr {([get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]) / 1.05}]
        set estimate {}
        dict for {corner value} $offset {
            # The fast corner's buffer is about 0.55 of the slow one's
            set scale [expr {$corner eq "fast" ? 0.55 : 1.0}]
            dict set estimate $corner [expr {$value - $scale * $delay}]
        }
        lappend candidates [list $parent $estimate]

        set best ""
        set best_off $off
        foreach candidate $candidates {
            lassign $candidate net estimate
            set candidate_off [fae_worst_offset $estimate]
            if {abs($candidate_off) < abs($best_off)} {
                set best $net
                set best_off $candidate_off
            }
        }
        if {$pressed && $best ne "" && abs($best_off) > abs($off) - $nudge / 2} {
            set best ""
        }
        if {$best eq "" || abs($best_off) > $target} {
            puts [format "fae: port register %s %.1f ps off the mean, no net of its branch within %.1f ps" $name $off $target]
            continue
        }
        $pin disconnect
        $pin connect $best
        lappend moved [$leaf getName] [$best getName]
        puts [format "fae: port register %s %.1f ps off the mean, moved from %s to %s (about %.1f ps)" \
            $name $off [$leaf getName] [$best getName] $best_off]
    }
    puts [format "fae: %d port registers of %s, worst %.1f ps off the mean, %d moved" $count $clock $worst [expr {[llength $moved] / 2}]]
    return $moved
}

# Port registers more than the margin inside the limit off the mean move to
# a clock net of their branch nearer it (a level may set its own margin)
if {![info exists fae(eco_port_skew_margin)]} {
    set fae(eco_port_skew_margin) 7.0
}
set port_slack_limit [expr {[info exists fae(eco_setup_margin)] ? $fae(eco_setup_margin) : 0.0}]
set port_skew_nets [fae_port_skew_repair core_clk [expr {0.05 * $::env(FAE_CORE_PERIOD)}] $fae(eco_port_skew_margin) \
    8.0 $port_slack_limit]

# Hold buffers from the earlier stages were chosen on estimated wires. A level
# that sets eco_hold_buffer_review takes out those on paths under the shared
# setup margin where every path through the buffer keeps the hold margin
# without it. Hold repair below pads again any end that then falls short.
set review_nets {}
if {[info exists fae(eco_hold_buffer_review)]} {
    set surplus {}
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $fae(setup_margin) \
                      -group_path_count 1000 -endpoint_path_count 1] {
        set spent 0.0
        foreach point [get_property $path points] {
            set output [get_property $point pin]
            if {![regexp {^(hold\d+)/Y$} [get_full_name $output] -> buffer] || $buffer in $surplus} {
                continue
            }
            set input [get_pins $buffer/A]
            set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                                 [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
            if {[get_property $output slack_min] - $spent - $delay >= $fae(hold_margin)} {
                lappend surplus $buffer
                set spent [expr {$spent + $delay}]
            }
        }
    }
    foreach buffer $surplus {
        foreach pin {A Y} {
            lappend review_nets [get_full_name [get_nets -of_objects [get_pins $buffer/$pin]]]
        }
    }
    if {[llength $surplus]} {
        remove_buffers {*}$surplus
    }
    puts "fae: [llength $surplus] hold buffers taken off paths under the setup margin"
}

# A grade that closes setup only on extracted wires repairs setup here first
if {[info exists fae(eco_setup_margin)]} {
    repair_timing -setup -setup_margin $fae(eco_setup_margin) {*}[fae_options repair_timing_setup]
}
# A layout whose extracted wires put a few pins over the slew limit
# repairs slew and capacitance here, ahead of hold. The scan_en tree, kept
# from repair in the earlier stages, is open to it now, so that a leaf over
# the limit can be split.
if {[info exists fae(eco_repair_design)]} {
    foreach net [[fae_block] getNets] {
        if {[string match scan_en_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    repair_design
}
repair_timing -hold -hold_margin $fae(hold_margin) -setup_margin $fae(setup_margin) \
    {*}[fae_options repair_timing]

# New and resized cells move, the others stay where the router left them
set added   0
set resized 0
set locked  {}
foreach inst [[fae_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on new, resized or moved cells are routed again
set touched {}
foreach inst [[fae_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}

# Nets joined where a hold buffer came out, and the clock nets that a port
# register left or joined
foreach name [concat $review_nets $port_skew_nets] {
    set net [[fae_block] findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "fae: eco $added cells added, $resized resized, [dict size $touched] nets routed again"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Fill and detailed routing
# -----------------------------------------------------------------------------
filler_placement $fae(fill_cells)
global_connect

detailed_route -output_drc $fae_build/reports/eco.drc.rpt

check_antennas -report_file $fae_build/reports/eco.antenna.rpt
fae_save

# -----------------------------------------------------------------------------
# Timing on the new extraction
# -----------------------------------------------------------------------------
set spef $fae_build/eco/$::env(TOP).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
fae_report_timing
report_checks -path_delay min -slack_max $fae(hold_margin) -group_path_count 100 -endpoint_path_count 1 \
    -format end -digits 1 > $fae_build/reports/eco.hold_after.rpt

# Port registers against the mean on the new extraction
set offsets [fae_clock_offsets core_clk]
set worst   0.0
set worst_name ""
foreach name [fae_port_registers core_clk slow] {
    if {[dict exists $offsets $name]} {
        set off [fae_worst_offset [dict get $offsets $name]]
        if {abs($off) > abs($worst)} {
            set worst $off
            set worst_name $name
        }
    }
}
puts [format "fae: eco port registers of core_clk at most %.1f ps off the mean (%s), limit %.1f ps" \
    $worst $worst_name [expr {0.05 * $::env(FAE_CORE_PERIOD)}]]

# -----------------------------------------------------------------------------
# Slew on the routed wires
# -----------------------------------------------------------------------------
# Detailed routing can take a net of the slew repair above around the macro
# columns: in release 1.3 two of its buffers 105 um apart were joined by
# about 300 um of wire, 516 ps of slew at SS against 320 ps. A level that
# repairs slew in this stage gives the buffer that drives each net still
# over the limit on the new extraction a BUFx12f of its threshold flavour,
# and routes it again.
if {[info exists fae(eco_repair_design)]} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} [get_property [get_lib_cells -of_objects $cell] name] -> flavour]} {
                dict set drivers [get_full_name $cell] $flavour
            }
        }
    }
    puts "fae: eco [dict size $drivers] buffers drive nets over the slew limit on the routed wires"

    if {[dict size $drivers]} {
        set before {}
        foreach inst [[fae_block] getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        }
        remove_fillers
        global_route -start_incremental
        dict for {name flavour} $drivers {
            set inst [[fae_block] findInst $name]
            $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$flavour]
            puts "fae: eco $name now [[$inst getMaster] getName]"
        }

        set locked {}
        foreach inst [[fae_block] getInsts] {
            if {[dict exists $drivers [string map {\\ {}} [$inst getName]]]} {
                continue
            }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement -verbose

        set touched {}
        foreach inst [[fae_block] getInsts] {
            set name [$inst getName]
            if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] $net
                }
            }
        }
        dict for {name net} $touched {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "fae: eco [dict size $touched] nets routed again for slew"
        global_route -end_incremental

        filler_placement $fae(fill_cells)
        global_connect
        detailed_route -output_drc $fae_build/reports/eco.drc.rpt
        check_antennas -report_file $fae_build/reports/eco.antenna.rpt
        fae_save

        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
        fae_report_timing
        with_output_to_variable text {report_check_types -max_slew -violators}
        puts "fae: eco slew after the second routing: [llength [regexp -all -inline {\(VIOLATED\)} $text]] pins over"
    }
}
