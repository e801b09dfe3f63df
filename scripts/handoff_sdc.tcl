# =============================================================================
# handoff_sdc.tcl: stand-alone hand-off constraints, one file per mode
# =============================================================================
# Run in a timer with FAE_CORNER set, the script measures one corner's
# reference clock arrivals. Run in tclsh without it, it writes the mode's file from the
# three corners.

set mode       $::env(FAE_MODE)
set top        [expr {[info exists ::env(TOP)] ? $::env(TOP) : "fae"}]
set build      [expr {[info exists ::env(FAE_BUILD)] ? $::env(FAE_BUILD) : "build/fae"}]
set output_dir [expr {[info exists ::env(FAE_HANDOFF_SDC)] ? $::env(FAE_HANDOFF_SDC) : "$build/handoff/sdc"}]
if {[info exists argv] && [llength $argv] == 1} {
    set output_dir [lindex $argv 0]
}
set arrival_dir [expr {[info exists ::env(FAE_ARRIVALS)] ? $::env(FAE_ARRIVALS) : "$build/reports/handoff_sdc"}]

set corners    {SS TT FF}
set clocks     {core_clk apb_clk tck}
set sram_cells {fakeram7_2048x39 fakeram_256x64 fakeram7_256x32}

if {$mode ni {func shift capture mbist}} {
    error "handoff_sdc: unknown mode '$mode'"
}

# -----------------------------------------------------------------------------
# Mode settings
# -----------------------------------------------------------------------------
if {$mode eq "shift"} {
    array set period {core_clk 10000 apb_clk 10000 tck 10000}
    set scan_in_budget  3000
    set scan_out_budget 3000
    set tdo_budget      2000
} else {
    # core_clk period of the speed grade in ps
    set core_period [expr {[info exists ::env(FAE_CORE_PERIOD)] ? $::env(FAE_CORE_PERIOD) : 666}]
    array set period [list core_clk $core_period apb_clk 5000 tck 20000]
    set scan_in_budget  240
    set scan_out_budget 330
    set tdo_budget      8000
}
set crossing_bound $period(core_clk)

array set mode_title {
    func    "functional mode"
    shift   "scan shift mode at 100 MHz"
    capture "at-speed scan capture mode"
    mbist   "MBIST mode at core speed"
}
array set case_values {
    func    {test_mode 0 scan_en 0}
    shift   {test_mode 1 scan_en 1}
    capture {test_mode 1 scan_en 0}
    mbist   {test_mode 0 scan_en 0}
}

proc ruled {title} {
    set rule "# [string repeat - 77]"
    return "$rule\n# $title\n$rule\n"
}

# -----------------------------------------------------------------------------
# Constraint text by section
# -----------------------------------------------------------------------------
proc clock_text {} {
    global mode clocks period
    set text [ruled "Clocks"]
    if {$mode eq "shift"} {
        append text "# The tester drives every clock port with the same 100 MHz clock.\n"
    } else {
        append text "# The three clocks are mutually asynchronous.\n"
    }
    foreach clock $clocks {
        append text [format "create_clock -name %-8s -period %-5s \[get_ports %s\]\n" $clock $period($clock) $clock]
    }
    append text "set_clock_uncertainty -setup 20 \[all_clocks\]\n"
    append text "set_clock_uncertainty -hold  8  \[all_clocks\]\n"
    append text "set_propagated_clock \[all_clocks\]\n"
    return $text
}

proc case_text {} {
    global mode case_values
    set text [ruled "Test controls"]
    switch $mode {
        shift   { append text "# The tester holds scan_en and test_mode high.\n" }
        capture { append text "# test_mode high, functional paths at speed\n" }
        default { append text "# Scan logic idle\n" }
    }
    foreach {port value} $case_values($mode) {
        append text "set_case_analysis $value \[get_ports $port\]\n"
    }
    return $text
}

proc drive_text {} {
    set text [ruled "Port drivers and loads"]
    append text "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \[get_ports {core_clk apb_clk tck}\]\n"
    append text "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \[get_ports {\n"
    append text "    site_data* exp_* rec_ready\n"
    append text "    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*\n"
    append text "    tap_tms tap_tdi core_rst_n apb_rst_n tap_rst_n test_mode scan_en scan_in*}\]\n"
    append text "set_load 3 \[all_outputs\]\n"
    return $text
}

proc derate_text {} {
    global sram_cells
    set text [ruled "Derates"]
    append text "set_timing_derate -early 0.95 -cell_delay\n"
    append text "set_timing_derate -late  1.05 -cell_delay\n"
    append text "set_timing_derate -early 0.95 -net_delay\n"
    append text "set_timing_derate -late  1.05 -net_delay\n"
    append text "\n"
    append text "# The SRAM macros have a typical view only, so they carry 10%.\n"
    set cells [join [lmap cell $sram_cells { string cat */ $cell }]]
    append text "set_timing_derate -early 0.90 -cell_delay \[get_lib_cells {$cells}\]\n"
    append text "set_timing_derate -late  1.10 -cell_delay \[get_lib_cells {$cells}\]\n"
    return $text
}

# Port budgets against the clock port. Setup counts from the late arrival
# of the reference register and hold from its early one, at inputs and
# outputs alike, as the block's own constraints do.
proc budget_lines {clock short direction max_budget min_budget ports} {
    set early "\$${short}_early"
    set late  "\$${short}_late"
    if {$direction eq "input"} {
        set max_value "\[expr {$late + $max_budget}\]"
        set min_value "\[expr {$early + $min_budget}\]"
        set command set_input_delay
    } else {
        set max_value "\[expr {$max_budget - $late}\]"
        set min_value "\[expr {$min_budget - $early}\]"
        set command set_output_delay
    }
    set text ""
    if {$max_budget ne ""} {
        append text [format "%-16s -clock %s -max %s \[get_ports {%s}\]\n" $command $clock $max_value $ports]
    }
    if {$min_budget ne ""} {
        append text [format "%-16s -clock %s -min %s \[get_ports {%s}\]\n" $command $clock $min_value $ports]
    }
    return $text
}

proc arrival_lines {clock short} {
    return [format "set %-11s \$arrival_early(\$fae_corner,%s)\nset %-11s \$arrival_late(\$fae_corner,%s)\n\n" \
        ${short}_early $clock ${short}_late $clock]
}

set west    "site_data* exp_*"
set east    "fail_* verdict_* rec_valid rec_data*"
set apb_in  "apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*"
set apb_out "apb_prdata* apb_pready apb_pslverr"
set output_groups [list core_clk core "$east scan_out*" apb_clk apb $apb_out tck tck tap_tdo]

proc port_text {} {
    global mode scan_in_budget scan_out_budget tdo_budget west east apb_in apb_out

    set text [ruled "core_clk: west data, east results, record stream"]
    append text [arrival_lines core_clk core]
    append text [budget_lines core_clk core input 240 0 $west]
    append text [budget_lines core_clk core input 300 0 rec_ready]
    append text [budget_lines core_clk core output 330 0 $east]

    append text "\n" [ruled "apb_clk: APB slave"]
    append text [arrival_lines apb_clk apb]
    append text [budget_lines apb_clk apb input 2000 0 $apb_in]
    append text [budget_lines apb_clk apb output 2000 0 $apb_out]

    append text "\n" [ruled "tck: TAP"]
    append text [arrival_lines tck tck]
    append text [budget_lines tck tck input 8000 0 "tap_tms tap_tdi"]
    if {$mode eq "shift"} {
        append text "# TDO is launched on the falling edge, so with tck at 10 ns in shift the\n"
        append text "# 8 ns budget would leave -3 ns. The tester does not strobe TDO during\n"
        append text "# shift, so the port keeps a 2 ns budget in this mode only.\n"
    }
    append text [budget_lines tck tck output $tdo_budget 0 tap_tdo]

    append text "\n" [ruled "Scan ports"]
    if {$mode eq "shift"} {
        append text "# Chains are timed against core_clk. The tester drives and strobes the\n"
        append text "# scan ports at 30% of its 10 ns clock.\n"
    } else {
        append text "# Chains are timed against core_clk. At speed the scan ports take the\n"
        append text "# budgets of the west and east ports.\n"
    }
    append text [budget_lines core_clk core input $scan_in_budget 0 scan_in*]
    append text [budget_lines core_clk core output $scan_out_budget 0 scan_out*]
    return $text
}

proc exception_text {} {
    global mode clocks crossing_bound scan_in_budget
    set resets "core_rst_n apb_rst_n tap_rst_n"
    set text [ruled "Resets and clock crossings"]
    if {$mode eq "shift"} {
        append text "# test_mode hands the resets to the tester, which drives them like the\n"
        append text "# scan inputs.\n"
        append text [budget_lines core_clk core input $scan_in_budget 0 $resets]
        append text "\n"
        append text "# scan_en selects SI, so no flop captures its D pin, and a hold check on D\n"
        append text "# from another clock's tree is false. Chain hops between clocks (SI pins\n"
        append text "# and lockup latches) stay timed.\n"
        foreach from $clocks {
            foreach to $clocks {
                if {$from eq $to} {
                    continue
                }
                append text [format "set_false_path -hold -from \[get_clocks %s\] -to \[get_pins -of_objects \[all_registers -clock %s -edge_triggered\] -filter \"lib_pin_name == D\"\]\n" \
                    $from $to]
            }
        }
        return $text
    }

    append text "# Reset inputs are asynchronous. Each is bounded by one core_clk period into\n"
    append text "# its synchronizer and the TAP's asynchronous clears, and hold is not timed.\n"
    append text "set_max_delay -ignore_clock_latency $crossing_bound -from \[get_ports {$resets}\]\n"
    append text "set_false_path -hold -from \[get_ports {$resets}\]\n"
    append text "\n"
    append text "# Every crossing between the asynchronous clocks is bounded by one core_clk\n"
    append text "# period, the shortest of any pair, so that a value held for two destination\n"
    append text "# cycles by its handshake is never sampled while it changes. Hold is not timed.\n"
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} {
                continue
            }
            append text [format "set_max_delay -ignore_clock_latency %s -from \[get_clocks %s\] -to \[get_clocks %s\]\n" \
                $crossing_bound $from $to]
        }
    }
    foreach from $clocks {
        foreach to $clocks {
            if {$from eq $to} {
                continue
            }
            append text [format "set_false_path -hold -from \[get_clocks %s\] -to \[get_clocks %s\]\n" $from $to]
        }
    }

    append text "\n"
    append text "# The output budgets above include the clock arrival, which a bound\n"
    append text "# with -ignore_clock_latency keeps. At the output ports the crossing bound\n"
    append text "# is reduced by the same arrival.\n"
    foreach {clock short ports} $::output_groups {
        set others [lsearch -all -inline -not -exact $clocks $clock]
        append text [format "set_max_delay -ignore_clock_latency \[expr {%s - \$%s_late}\] -from \[get_clocks {%s}\] -to \[get_ports {%s}\]\n" \
            $crossing_bound $short $others $ports]
    }
    return $text
}

# =============================================================================
# Measurement: one corner, in a timer session
# =============================================================================
proc read_design {} {
    global top
    if {[info commands read_lef] ne ""} {
        read_lef $::env(FAE_TECH_LEF)
        foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
            read_lef $lef
        }
    }
    foreach lib [concat $::env(FAE_CORNER_LIBS) $::env(FAE_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_verilog $::env(FAE_NETLIST)
    link_design $top
}

# Latency of each register's active clock edge, early and late, from the
# clock port edge. SRAM macros and clock gates are no sinks of the tree and
# are left out, as are the registers of another clock.
proc measure_clock {clock} {
    global period sram_cells
    set early_sum 0.0
    set late_sum  0.0
    set count     0
    foreach edge {rise fall} {
        set mark      [expr {$edge eq "rise" ? "^" : "v"}]
        set edge_time [expr {$edge eq "rise" ? 0.0 : $period($clock) / 2.0}]
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
            if {$cell in $sram_cells} {
                continue
            }
            with_output_to_variable text [list report_arrival -digits 6 $pin]
            set found {}
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name source rise_early rise_late fall_early fall_late]} {
                    if {$name ne $clock || $source ne $mark} {
                        continue
                    }
                    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                        if {[string is double -strict $early] && [string is double -strict $late]} {
                            lappend found [list $early $late]
                        }
                    }
                }
            }
            if {[llength $found] != 1} {
                error "handoff_sdc: no single arrival of $clock $edge at [get_full_name $pin]: $text"
            }
            lassign [lindex $found 0] early late
            set early_sum [expr {$early_sum + $early - $edge_time}]
            set late_sum  [expr {$late_sum + $late - $edge_time}]
            incr count
        }
    }
    if {$count == 0} {
        error "handoff_sdc: $clock reaches no register"
    }
    return [list [expr {$early_sum / $count}] [expr {$late_sum / $count}] $count]
}

# Arrival at the register that the block's own constraints count the port
# budgets from (the reference pin that at_mean_arrival names). Sign-off
# times the ports against it, and on a clock of few registers it can lie
# 2 ps off the mean (apb_clk of release 1.4), so the hand-off budgets count
# from the same register.
#
# at_mean_arrival picks one of several registers whose arrivals tie, and a
# session on the netlist alone picked another one than sign-off's session in
# releases 1.1 and 1.3 (2.2 ps apart at SS). Where sign-off's effective
# constraints of the mode and corner are given, their reference pin is
# taken.
proc signoff_reference {clock} {
    set channel [open $::env(FAE_EFFECTIVE_SDC)]
    set text [read $channel]
    close $channel
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name pin]
            && $name eq $clock} {
            dict set pins $pin 1
        }
    }
    if {[dict size $pins] != 1} {
        error "handoff_sdc: sign-off's constraints name [dict size $pins] reference registers of $clock"
    }
    return [get_pins [lindex [dict keys $pins] 0]]
}

proc reference_clock {clock} {
    if {[info exists ::env(FAE_EFFECTIVE_SDC)] && $::env(FAE_EFFECTIVE_SDC) ne ""} {
        set pin [signoff_reference $clock]
    } else {
        set options [at_mean_arrival $clock]
        set index [lsearch -exact $options -reference_pin]
        if {$index < 0} {
            error "handoff_sdc: no reference register of $clock in '$options'"
        }
        set pin [lindex $options [expr {$index + 1}]]
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> name early late] && $name eq $clock} {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                lappend found [list $early $late]
            }
        }
    }
    if {[llength $found] != 1} {
        error "handoff_sdc: no single arrival of $clock at its reference register: $text"
    }
    return [list {*}[lindex $found 0] [get_full_name $pin]]
}

proc measure {corner} {
    global mode clocks arrival_dir
    read_design

    # Clocks, controls, drivers and derates exactly as the file gives them
    foreach section [list [clock_text] [case_text] [drive_text] [derate_text]] {
        uplevel #0 $section
    }
    read_spef $::env(FAE_SPEF)

    file mkdir $arrival_dir
    set file [open $arrival_dir/arrival.$mode.$corner.tsv w]
    puts $file "netlist\t[file tail $::env(FAE_NETLIST)]"
    puts $file "parasitics\t[file tail $::env(FAE_SPEF)]"
    source /opt/signoff/sdc.tcl
    set ::clock_tree_built 1
    foreach clock $clocks {
        lassign [measure_clock $clock] mean_early mean_late count
        lassign [reference_clock $clock] early late reference
        puts $file [format "%s\t%.3f\t%.3f\t%d" $clock $early $late $count]
        puts [format "handoff_sdc: %s %s %-8s early %8.3f late %8.3f ps at %s, mean of %d registers %.3f and %.3f" \
            $mode $corner $clock $early $late $reference $count $mean_early $mean_late]
    }
    close $file
}

# =============================================================================
# Writing: the mode's file from the three corners
# =============================================================================
proc read_arrivals {} {
    global mode corners clocks arrival_dir arrival
    foreach corner $corners {
        set path $arrival_dir/arrival.$mode.$corner.tsv
        if {![file exists $path]} {
            error "handoff_sdc: $path is missing, measure $mode at $corner first"
        }
        set file [open $path]
        foreach line [split [string trim [read $file]] \n] {
            set fields [split $line \t]
            switch [llength $fields] {
                2 { set arrival($corner,[lindex $fields 0]) [lindex $fields 1] }
                4 {
                    lassign $fields clock early late count
                    set arrival($corner,$clock) [list $early $late $count]
                }
                default { error "handoff_sdc: unreadable line in $path: $line" }
            }
        }
        close $file
        foreach clock $clocks {
            if {![info exists arrival($corner,$clock)]} {
                error "handoff_sdc: $path has no arrival of $clock"
            }
        }
    }
}

proc header_text {name} {
    global mode mode_title corners arrival
    set netlist $arrival(SS,netlist)
    set spefs [join [lmap corner $corners { set arrival($corner,parasitics) }] ", "]
    set rule "# [string repeat = 77]"
    set text "$rule\n# $name: fae hand-off constraints, $mode_title($mode)\n$rule\n"
    append text [string map [list NETLIST $netlist SPEFS $spefs] \
{# Generated by scripts/handoff_sdc.tcl from the final netlist (NETLIST)
# and its parasitics (SPEFS). Do not edit.
#
# Every command is plain SDC and needs no other file. Units are those of the
# ASAP7 libraries (ps and fF).
#
# The port budgets count from the clock arrival at one register of each
# clock near its registers' mean, the reference of the block's own
# constraints, measured on the final layout with these constraints. Setup counts from the late arrival and hold from the
# early one, at inputs and outputs alike. The arrival differs by corner, so
# it is given as a table, and fae_corner (SS, TT or FF) must be set before
# this file is read. A virtual I/O clock was not used, because SDC holds one
# latency for all corners and some timers drop a virtual clock's latency once
# clocks are propagated.
}]
    return $text
}

proc corner_text {name} {
    global corners clocks arrival
    set text [ruled "Units, corner and clock arrival"]
    append text "set_units -time ps -capacitance fF\n\n"
    append text "if {!\[info exists fae_corner\] || \$fae_corner ni {$corners}} {\n"
    append text "    error \"$name: set fae_corner to [join [lrange $corners 0 end-1] {, }] or [lindex $corners end] before reading\"\n"
    append text "}\n\n"
    append text "# Arrival of each clock at its reference register, in ps from the clock port edge\n"
    foreach side {early late} index {0 1} {
        append text "array set arrival_$side {\n"
        foreach corner $corners {
            append text "   "
            foreach clock $clocks {
                append text [format " %-12s %8s" $corner,$clock [lindex $arrival($corner,$clock) $index]]
            }
            append text "\n"
        }
        append text "}\n"
    }
    return $text
}

proc write_mode {} {
    global mode output_dir corners clocks arrival
    read_arrivals
    set name fae_$mode.sdc
    set text [header_text $name]

    append text "#\n# Registers averaged:"
    foreach clock $clocks {
        set counts [lsort -unique [lmap corner $corners { lindex $arrival($corner,$clock) 2 }]]
        if {[llength $counts] != 1} {
            error "handoff_sdc: $clock reaches [join $counts { or }] registers depending on the corner"
        }
        append text " $clock $counts"
        append text [expr {$clock eq [lindex $clocks end] ? ".\n\n" : ","}]
    }
    append text [corner_text $name]
    foreach section [list [clock_text] [case_text] [drive_text] [derate_text] [port_text] [exception_text]] {
        append text "\n" $section
    }

    file mkdir $output_dir
    set file [open $output_dir/$name w]
    puts -nonewline $file $text
    close $file
    puts "handoff_sdc: wrote $output_dir/$name"
}

if {[info exists ::env(FAE_CORNER)] && $::env(FAE_CORNER) ne ""} {
    measure $::env(FAE_CORNER)
} else {
    write_mode
}
