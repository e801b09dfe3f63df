# =============================================================================
# compare_views.tcl: port timing and clock insertion of the views
# =============================================================================
# FAE_VIEW_STEP=flat times the layout in one mode and writes each port's
# slack, the clock insertion in func mode and the wrapper's constraints;
# FAE_VIEW_STEP=wrapper times a timing view in a wrapper and compares. Both
# steps need a timer that reads LEF.
set step      $::env(FAE_VIEW_STEP)
set mode      $::env(FAE_VIEW_MODE)
set corner    $::env(FAE_CORNER)
set top       $::env(TOP)
set out       $::env(FAE_VIEW_OUT)
set flat_tsv  $out/flat.$mode.$corner.tsv
set view_sdc  $out/wrapper.$mode.$corner.sdc
file mkdir $out

# Port groups, in report order: name, direction, port patterns
set port_groups {
    {west        input  {site_data* exp_*}}
    {rec_ready   input  {rec_ready}}
    {east        output {fail_* verdict_* rec_valid rec_data*}}
    {apb_in      input  {apb_p*}}
    {apb_out     output {apb_p*}}
    {tap_in      input  {tap_tms tap_tdi}}
    {tap_out     output {tap_tdo}}
    {scan_in     input  {scan_in*}}
    {scan_out    output {scan_out*}}
}

# In shift the chip's chains are timed through the scan ports only, with
# every clock port on one tester clock, so a port's paths count from and to
# any clock. In func mode only paths on the port's own clock are compared,
# because crossings are bounded by exceptions that the wrapper does not
# carry.
switch $mode {
    func    { set mode_groups {west rec_ready east apb_in apb_out tap_in tap_out scan_in scan_out} }
    shift   { set mode_groups {scan_in scan_out} }
    default { error "FAE_VIEW_MODE must be func or shift, not $mode" }
}
set compared {}
foreach group $port_groups {
    if {[lindex $group 0] in $mode_groups} {
        lappend compared $group
    }
}
set port_groups $compared

proc port_group {port} {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    foreach group $::port_groups {
        lassign $group label group_direction patterns
        if {$direction ne $group_direction} continue
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $label
            }
        }
    }
    return ""
}

# Worst slack of a port's compared paths, in ps
proc port_slack {port clock check} {
    set min_max [expr {$check in {setup max} ? "max" : "min"}]
    set clocks [expr {$::mode eq "shift" ? [all_clocks] : [get_clocks $clock]}]
    if {[get_property $port direction] eq "input"} {
        set path_end [find_timing_paths -from $port -to $clocks -path_delay $min_max]
    } else {
        set path_end [find_timing_paths -from $clocks -to $port -path_delay $min_max]
    }
    if {[llength $path_end] == 0} {
        return ""
    }
    return [get_property [lindex $path_end 0] slack]
}

proc checks_of {port} {
    if {[get_property $port direction] eq "input"} {
        return {setup hold}
    }
    return {max min}
}

# Clock insertion of one clock as the timer reports it, from the ideal
# source edge to the register clock pins: {source_edge register_edge} ->
# {min max liberty_min liberty_max}, in ps. The liberty figures are the
# clock tree arcs of a timing view, zero without one.
proc clock_latency {clock internal} {
    set command [list report_clock_latency -clocks $clock -digits 3]
    if {$internal} {
        lappend command -include_internal_latency
    }
    with_output_to_variable text $command
    set rows {}
    set pair ""
    set liberty {0.0 0.0}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set pair [list $from $to]
            set liberty {0.0 0.0}
        } elseif {$pair ne "" && [regexp {^(\S+)\s+(\S+)\s+(internal clock latency|liberty clock tree delay)$} $line -> early late]} {
            set liberty [list $early $late]
        } elseif {$pair ne "" && [regexp {^(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "unparsed clock latency of $clock: $line"
            }
            dict set rows $pair [list $early $late {*}$liberty]
            set pair ""
        }
    }
    if {![dict size $rows]} {
        error "no clock latency of $clock in the timer's report: [string range $text 0 200]"
    }
    return $rows
}

# =============================================================================
# Flat layout
# =============================================================================
if {$step eq "flat"} {
    read_lef $::env(FAE_TECH_LEF)
    foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(FAE_CORNER_LIBS) $::env(FAE_MACRO_LIBS)] {
        read_liberty $lib
    }
    read_def $::env(FAE_DEF)

    # Parasitics before and after the constraints, as in the final timing,
    # so that the port budgets take the reference register of the layout
    set ::fae_flow 0
    set ::clock_tree_built 1
    set spef $::env(FAE_SPEF_DIR)/$corner.spef
    read_spef $spef
    read_sdc $::env(FAE_SDC)
    read_spef $spef

    # -------------------------------------------------------------------------
    # Budgets as the layout holds them
    # -------------------------------------------------------------------------
    set effective $out/flat.$mode.$corner.sdc
    write_sdc -no_timestamp $effective
    set file [open $effective]
    set lines [split [read $file] "\n"]
    close $file

    set kept {}
    set delays {}
    foreach line $lines {
        if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_driving_cell|set_load|set_input_transition) } $line]} {
            lappend kept $line
            continue
        }
        # Whole-design derates stand in the chip's constraints too, and the
        # timing views leave them out of their delay arcs. Derates on the
        # block's own cells are inside the views already.
        if {[regexp {^set_timing_derate (-early|-late) (\S+)$} $line -> side factor]} {
            lappend kept "set_timing_derate -cell_delay $side $factor"
            continue
        }
        if {[regexp {^set_timing_derate (-cell_delay|-net_delay) (-early|-late) (\S+)$} $line]} {
            lappend kept $line
            continue
        }
        if {![string match "set_*put_delay *" $line]} {
            continue
        }
        if {![regexp {^set_(input|output)_delay (\S+) (.*)\[get_ports \{([^\}]+)\}\]$} $line -> kind value options port_name]
            || ![regexp {\-(min|max)} $options -> min_max]} {
            error "unparsed port delay: $line"
        }
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
        set reference ""
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference
        regsub {\s*\-reference_pin \[get_pins \{[^\}]+\}\]} $options "" options
        dict set delays $port_name $min_max [list $kind $value $clock $reference $options]
    }

    # The budgets count from the reference register's clock arrival, early
    # for minimum and late for maximum delays. The wrapper's clock stops at
    # the block's pin, so the same arrival is added to each delay there.
    set arrivals {}
    foreach clock [lsort -unique [lmap {name sides} $delays { lindex [dict get $sides max] 2 }]] {
        dict set arrivals $clock mean [format %.2f [mean_clock_arrival $clock]]
    }
    set reference_lines {}
    set view_delays {}
    dict for {port_name sides} $delays {
        dict for {min_max delay} $sides {
            lassign $delay kind value clock reference options
            set offset 0.0
            if {$reference ne ""} {
                set vertex [lindex [[get_pins $reference] vertices] 0]
                set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
                set offset [sta::time_sta_ui [$path arrival]]
                dict set arrivals $clock $min_max [format %.2f $offset]
                dict set arrivals $clock reference $reference
            }
            if {$kind eq "output"} {
                set offset [expr {-$offset}]
            }
            lappend view_delays [format "set_%s_delay %.3f %s\[get_ports {%s}\]" \
                $kind [expr {$value + $offset}] $options $port_name]
        }
    }

    set file [open $view_sdc w]
    puts $file "# Generated by scripts/compare_views.tcl from $::env(FAE_SDC) on the"
    puts $file "# flat layout at $corner in $mode mode: clocks, drivers, loads and port budgets only."
    puts $file [join $kept "\n"]
    puts $file [join $view_delays "\n"]
    close $file

    # -------------------------------------------------------------------------
    # Slack of every budgeted port
    # -------------------------------------------------------------------------
    set file [open $flat_tsv w]
    puts $file "# Generated by scripts/compare_views.tcl: flat port slack at $corner, ps"
    puts $file "# mode\t$mode"
    dict for {clock values} $arrivals {
        puts $file "# clock\t$clock\t[dict get $values mean]\t[dict get $values min]\t[dict get $values max]\t[dict get $values reference]"
    }

    # Clock insertion of the functional view, from each clock port's driver
    # to the earliest and the latest register clock pin
    if {$mode eq "func"} {
        foreach clock [lsort [lmap object [all_clocks] { get_property $object name }]] {
            dict for {pair values} [clock_latency $clock 0] {
                lassign $values early late
                puts $file [join [list "# insertion" $clock {*}$pair $early $late] "\t"]
            }
        }
    }
    set count 0
    set others 0
    dict for {port_name sides} $delays {
        set port [get_ports $port_name]
        set group [port_group $port]
        if {$group eq "" && $mode eq "func"} {
            error "$port_name has a budget but belongs to no port group"
        }
        if {$group eq ""} {
            incr others
            continue
        }
        set clock [lindex [dict get $sides max] 2]
        foreach check [checks_of $port] {
            puts $file [join [list $port_name $group $clock $check [port_slack $port $clock $check]] "\t"]
            incr count
        }
    }
    close $file
    puts "compare_views: flat $corner $mode, $count port checks in $flat_tsv, $others other budgeted ports not compared in this mode"
    exit 0
}

# =============================================================================
# Views in a wrapper
# =============================================================================
if {$step ne "wrapper"} {
    error "FAE_VIEW_STEP must be flat or wrapper, not $step"
}
set handoff   $::env(FAE_HANDOFF)
set view_lib  $::env(FAE_VIEW_LIB)
set report    $::env(FAE_VIEW_REPORT)
set margins   [expr {[info exists ::env(FAE_VIEW_MARGINS)] ? $::env(FAE_VIEW_MARGINS) : ""}]
set tolerance [expr {$margins eq "" ? $::env(FAE_VIEW_TOLERANCE) : ""}]
set pessimism_named 8.0

# The view's own cells are the drivers that the constraints name
read_lef $::env(FAE_TECH_LEF)
read_lef $handoff/$top.lef
read_liberty $view_lib
foreach lib $::env(FAE_CORNER_LIBS) {
    if {[string match *INVBUF_RVT* $lib]} {
        read_liberty $lib
    }
}

# -----------------------------------------------------------------------------
# Abstract and timing view agree on the pins
# -----------------------------------------------------------------------------
set cell [lindex [get_lib_cells */$top] 0]
set master [[ord::get_db] findMaster $top]
if {$cell eq "" || $master eq "NULL"} {
    error "$top is missing from $view_lib or $handoff/$top.lef"
}
set abstract_pins [lsort [lmap term [$master getMTerms] { $term getName }]]
set iterator [$cell liberty_port_iterator]
set view_pins {}
set declarations {}
set connections {}
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
        lappend view_pins [$port name]
        continue
    }
    set direction [sta::liberty_port_direction $port]
    set range ""
    if {[$port is_bus]} {
        regexp {(\[[0-9]+:[0-9]+\])$} [$port bus_name] -> range
        regexp {^\[([0-9]+):([0-9]+)\]$} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend view_pins "[$port name]\[$bit\]"
        }
    } else {
        lappend view_pins [$port name]
    }
    lappend declarations "    $direction $range [$port name];"
    lappend connections ".[$port name]([$port name])"
}
$iterator finish
if {$abstract_pins ne [lsort $view_pins]} {
    error "pins of the abstract and the timing view differ"
}

set wrapper [file rootname $report].v
set file [open $wrapper w]
puts $file "// Generated by scripts/compare_views.tcl from $view_lib"
puts $file "module ${top}_wrapper ([join [lmap c $connections { regsub {^\.(\S+)\(.*$} $c {\1} }] {, }]);"
puts $file [join $declarations "\n"]
puts $file "    $top u_$top ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${top}_wrapper
read_sdc $view_sdc

# -----------------------------------------------------------------------------
# Port by port against the flat layout
# -----------------------------------------------------------------------------
set file [open $flat_tsv]
set flat_lines [split [string trim [read $file]] "\n"]
close $file

set rows {}
set clock_lines {}
set insertion_lines {}
set flat_mode ""
foreach line $flat_lines {
    if {[string match "# clock*" $line]} {
        lappend clock_lines $line
        continue
    }
    if {[string match "# insertion*" $line]} {
        lappend insertion_lines $line
        continue
    }
    regexp {^# mode\t(\S+)$} $line -> flat_mode
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] port_name group clock check flat_slack
    set view_slack [port_slack [get_ports $port_name] $clock $check]
    dict lappend rows [list $group $check] [list $port_name $flat_slack $view_slack]
}
if {![dict size $rows]} {
    error "no port checks in $flat_tsv"
}
if {$flat_mode ne $mode} {
    error "$flat_tsv holds $flat_mode mode, not $mode"
}
if {$mode eq "func" && ![llength $insertion_lines]} {
    error "no clock insertion in $flat_tsv"
}

# -----------------------------------------------------------------------------
# Clock insertion against the flat layout
# -----------------------------------------------------------------------------
# Linear in the slew between a table's points and beyond its ends, as the
# timer reads it
proc table_value {table slew} {
    lassign $table index values
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set low 0
    while {$low < [llength $index] - 2 && $slew > [lindex $index $low+1]} {
        incr low
    }
    lassign [lrange $index $low $low+1] x0 x1
    lassign [lrange $values $low $low+1] y0 y1
    return [expr {$y0 + ($slew - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Clock tree tables of the view: {pin bound source_edge register_edge} ->
# {slew index, values}. A negative-unate table leads from the other source
# edge.
set tree_tables {}
if {$mode eq "func"} {
    set templates {}
    set template ""
    set pin ""
    set bound ""
    set sense ""
    set edge ""
    set file [open $view_lib]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            continue
        }
        if {$template ne ""} {
            regexp {^\s*variable_1\s*:\s*(\w+)} $line -> variable
            if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> points]} {
                dict set templates $template [list $variable [split $points ,]]
            }
            if {[regexp {^\s*\}} $line]} {
                set template ""
            }
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set bound ""
            set sense ""
            continue
        }
        regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense
        if {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> bound]} {
            continue
        }
        if {$bound ne "" && [regexp {^\s*cell_(rise|fall)\((\w+)\)} $line -> edge table_template]} {
            continue
        }
        if {$edge eq "" || ![string match "*values(*" $line]} {
            continue
        }
        if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> points]} {
            error "unparsed clock tree table of $pin in $view_lib: [string trim $line]"
        }
        switch $sense {
            positive_unate { set source $edge }
            negative_unate { set source [expr {$edge eq "rise" ? "fall" : "rise"}] }
            default        { error "clock tree table of $pin in $view_lib with timing sense '$sense'" }
        }
        set index {}
        if {$table_template ne "scalar"} {
            if {![dict exists $templates $table_template]} {
                error "template $table_template of $pin's clock tree table is missing from $view_lib"
            }
            lassign [dict get $templates $table_template] variable index
            if {$variable ne "input_net_transition"} {
                error "clock tree table of $pin in $view_lib is indexed by $variable"
            }
        }
        set values [split $points ,]
        if {[llength $values] != max(1, [llength $index])} {
            error "clock tree table of $pin in $view_lib has [llength $values] values for [llength $index] slews"
        }
        dict set tree_tables [list $pin $bound $source $edge] [list $index $values]
        set edge ""
    }
    close $file
    if {![dict size $tree_tables]} {
        error "$view_lib has no clock tree tables"
    }
}

# The timer adds the view's clock tree delay to the arrival at its clock pin
# as it stands, without the derates, and so does this comparison. The view's
# insertion is therefore checked as a chip timer reads it.
set insertion_rows {}
set compared_tables {}
set latencies {}
foreach line $insertion_lines {
    lassign [split $line "\t"] - clock from to flat_min flat_max
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set pin_name [get_full_name $port]
    set pin [get_pins u_$top/$pin_name]
    if {![dict exists $latencies $clock]} {
        dict set latencies $clock [clock_latency $clock 1]
    }
    set latency [dict get $latencies $clock]
    if {![dict exists $latency [list $from $from]]} {
        dict lappend insertion_rows $clock [list $pin_name $from $to $flat_min $flat_max "" "" "no clock at the view's pin"]
        continue
    }
    lassign [dict get $latency [list $from $from]] early late timer_min timer_max

    # The timer reads the upright table of each edge at the pin, which must
    # give the same value as here, and none of the inverted ones
    set view {}
    foreach bound {min max} total [list $early $late] timer [list $timer_min $timer_max] {
        set key [list $pin_name $bound $from $to]
        if {![dict exists $tree_tables $key]} {
            continue
        }
        lappend compared_tables $key
        set slew [get_property $pin slew_${bound}_$from]
        set tree [table_value [dict get $tree_tables $key] $slew]
        if {$from eq $to && abs($tree - $timer) > 0.01} {
            error [format "%s %s %s clock tree delay reads %.3f ps in the timer and %.3f ps in %s" \
                $pin_name $bound $from $timer $tree $view_lib]
        }
        dict set view $bound [expr {$total - $timer + $tree}]
    }
    if {[dict size $view] < 2} {
        dict lappend insertion_rows $clock [list $pin_name $from $to $flat_min $flat_max "" "" "no clock tree table in the view"]
        continue
    }
    dict lappend insertion_rows $clock [list $pin_name $from $to $flat_min $flat_max [dict get $view min] [dict get $view max] ""]
}
foreach key [dict keys $tree_tables] {
    if {$key ni $compared_tables} {
        lassign $key pin_name bound from to
        dict lappend insertion_rows $pin_name [list $pin_name $from $to "" "" "" "" "$bound table without a flat insertion"]
    }
}

set file [open $report w]
puts $file "# Generated by scripts/compare_views.tcl: $view_lib against the flat layout in $mode mode"
foreach line $clock_lines {
    lassign [split $line "\t"] - clock mean early late reference
    puts $file [format "clock %-9s mean %8s  reference early %8s  late %8s  (%s)" $clock $mean $early $late $reference]
}
puts $file [format "%-10s %-6s %6s %10s %10s %8s %8s  %s" group check ports flat view optimism pessimism "most optimistic port"]

set failures 0
foreach group $port_groups {
    set label [lindex $group 0]
    foreach check {setup hold max min} {
        if {![dict exists $rows [list $label $check]]} continue
        set flat_worst ""
        set view_worst ""
        set optimistic   ""
        set pessimistic  ""
        set optimistic_port  ""
        set pessimistic_port ""
        set missing 0
        foreach row [dict get $rows [list $label $check]] {
            lassign $row port_name flat_slack view_slack
            if {$flat_slack eq "" && $view_slack eq ""} continue
            if {$flat_slack eq "" || $view_slack eq ""} {
                incr missing
                set optimistic_port "$port_name untimed in [expr {$flat_slack eq {} ? {flat} : {view}}]"
                continue
            }
            if {$flat_worst eq "" || $flat_slack < $flat_worst} { set flat_worst $flat_slack }
            if {$view_worst eq "" || $view_slack < $view_worst} { set view_worst $view_slack }
            set delta [expr {$view_slack - $flat_slack}]
            if {$optimistic eq "" || $delta > $optimistic} {
                set optimistic $delta
                if {!$missing} { set optimistic_port $port_name }
            }
            if {$pessimistic eq "" || $delta < $pessimistic} {
                set pessimistic $delta
                set pessimistic_port $port_name
            }
        }
        set ports [llength [dict get $rows [list $label $check]]]
        if {$flat_worst eq ""} {
            puts $file [format "%-10s %-6s %6d %10s %10s %8s %8s  %s" $label $check $ports - - - - "untimed on both sides"]
            continue
        }
        # A view that reads worse than the layout costs the chip margin
        # only, so pessimism is named in the report and optimism fails
        set verdict ""
        if {$margins eq "" && ($missing || $optimistic > $tolerance)} {
            incr failures
            set verdict "  FAIL"
        } elseif {$pessimistic < -$pessimism_named} {
            set verdict "  pessimistic at $pessimistic_port"
        }
        puts $file [format "%-10s %-6s %6d %10.1f %10.1f %+8.1f %+8.1f  %s%s" $label $check $ports \
            $flat_worst $view_worst $optimistic $pessimistic $optimistic_port $verdict]
    }
}

# The chip balances its own registers against the view's insertion. An
# early figure that the view reads later than the flat layout hides setup
# into the block and hold out of it, and a late figure read earlier hides
# hold into the block and setup out of it, so either fails.
if {[dict size $insertion_rows]} {
    puts $file ""
    puts $file [format "%-10s %-11s %9s %9s %9s %9s %9s %9s" clock edges "flat min" "view min" optimism \
        "flat max" "view max" optimism]
}
dict for {clock clock_rows} $insertion_rows {
    foreach row $clock_rows {
        lassign $row pin_name from to flat_min flat_max view_min view_max missing
        set edges "$from>$to"
        if {$missing ne ""} {
            if {$margins eq ""} {
                incr failures
            }
            set flat_figures [lmap value [list $flat_min $flat_max] {
                if {$value eq ""} { string cat - } else { format %.2f $value }
            }]
            puts $file [format "%-10s %-11s %9s %9s %9s %9s %9s %9s  %s  FAIL" $clock $edges \
                [lindex $flat_figures 0] - - [lindex $flat_figures 1] - - $missing]
            continue
        }
        set early_optimism [expr {$view_min - $flat_min}]
        set late_optimism  [expr {$flat_max - $view_max}]
        set verdict ""
        if {$margins eq "" && ($early_optimism > $tolerance || $late_optimism > $tolerance)} {
            incr failures
            set verdict "  FAIL"
        }
        puts $file [format "%-10s %-11s %9.2f %9.2f %+9.2f %9.2f %9.2f %+9.2f%s" $clock $edges \
            $flat_min $view_min $early_optimism $flat_max $view_max $late_optimism $verdict]
    }
}
close $file

set file [open $report]
puts -nonewline [read $file]
close $file

# =============================================================================
# Margins of the model
# =============================================================================
# Each port and check that the model reads better than the flat layout gets
# the difference added to its arcs, rounded up to 0.01 ps. Input checks are
# constraints and take it as it is. Clock to output is a delay, which the
# chip derates like the wrapper, so it takes the difference over the
# derate.
if {$margins ne ""} {
    set file [open $view_sdc]
    set sdc_text [read $file]
    close $file
    if {![regexp -line {^set_timing_derate -cell_delay -early (\S+)$} $sdc_text -> early_derate]
        || ![regexp -line {^set_timing_derate -cell_delay -late (\S+)$} $sdc_text -> late_derate]} {
        error "no cell delay derates in $view_sdc"
    }

    set file [open $margins w]
    puts $file "# Generated by scripts/compare_views.tcl: arc margins of $view_lib, ps"
    puts $file "# port\tcheck\tmargin"
    set count 0
    dict for {key port_rows} $rows {
        set check [lindex $key 1]
        foreach row $port_rows {
            lassign $row port_name flat_slack view_slack
            if {$flat_slack eq "" || $view_slack eq ""} continue
            set delta [expr {$view_slack - $flat_slack}]
            if {$delta <= 0} continue
            switch $check {
                setup - hold { set margin $delta }
                max          { set margin [expr {$delta / $late_derate}] }
                min          { set margin [expr {-$delta / $early_derate}] }
            }
            set margin [expr {($margin < 0 ? -1 : 1) * ceil(abs($margin) * 100.0) / 100.0}]
            puts $file [format "%s\t%s\t%.2f" $port_name $check $margin]
            incr count
        }
    }

    # Clock tree tables are read without derates, so their margin is the
    # difference as it is
    set tables 0
    dict for {clock clock_rows} $insertion_rows {
        foreach row $clock_rows {
            lassign $row pin_name from to flat_min flat_max view_min view_max missing
            if {$missing ne ""} continue
            foreach bound {min max} delta [list [expr {$view_min - $flat_min}] [expr {$flat_max - $view_max}]] {
                if {$delta <= 0} continue
                set margin [expr {($bound eq "min" ? -1 : 1) * ceil($delta * 100.0) / 100.0}]
                puts $file [format "%s\t%s_insertion_%s_%s\t%.2f" $pin_name $bound $from $to $margin]
                incr tables
            }
        }
    }
    close $file
    puts "compare_views: $corner $mode, $count port checks and $tables clock tree tables margined in $margins"
    exit 0
}

if {$failures} {
    puts "compare_views: $corner $mode FAIL, $failures port groups or clock insertions read more than $tolerance ps better than the flat layout or are untimed on one side"
    exit 1
}
puts "compare_views: $corner $mode PASS, no port group or clock insertion reads more than $tolerance ps better than the flat layout"
exit 0
