# =============================================================================
# cts.tcl: fae clock tree and hold repair
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

fae_open place

set_routing_layers -signal $fae(signal_layers) -clock $fae(clock_layers)
set_wire_rc -clock -layer $fae(clock_wire_layer)
set_dont_use $::env(FAE_DONT_USE)

# Hold repair may use the delay cells, which the general rule bars
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# -----------------------------------------------------------------------------
# Macro clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, and their 50 ps input hold would then take
# thousands of hold buffers. Their clock pins are taken off before the tree
# and hung on the nearest leaf of the register tree after it.
set macro_clocks {}
foreach inst [fae_macros] {
    set iterm [$inst findITerm clk]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend macro_clocks [list $inst [$net getName]]
    $iterm disconnect
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# core_clk enters on the north edge. Left to itself, the tree builder put
# its root at the port and took six to eight levels to reach the south rows
# (371 ps of insertion at SS). A buffer placed in the middle of the core
# before the tree moves the root there. The port then reaches the root over
# one wire, and the tree has five to seven levels.
lassign [fae_core] core_left core_bottom core_right core_top
insert_buffer -buffer_cell $fae(clock_root_buffer) -net core_clk \
    -location [list [expr {($core_left + $core_right) / 2}] [expr {($core_bottom + $core_top) / 2}]] \
    -buffer_name core_clk_root -net_name core_clk_root
clock_tree_synthesis -root_buf $fae(clock_root_buffer) -buf_list $fae(clock_buffer) \
    -sink_clustering_max_diameter $fae(clock_cluster_diameter) {*}[fae_options clock_tree_synthesis]

# -----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# -----------------------------------------------------------------------------
# Leaf nets below a root net: nets of the tree that reach register clock pins
# (clock gates aside), through buffers and pairs of inverters only
proc clock_leaves {root} {
    set leaves {}
    set queue [list [list $root 0]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inverted
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name   [$master getName]
            if {[regexp {^(BUF|CKINV|INV)} $name]} {
                set flip [expr {[string match *INV* $name] ? !$inverted : $inverted}]
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $flip]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
                incr registers
            }
        }
        if {$registers && !$inverted} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return {}
}

foreach entry $macro_clocks {
    lassign $entry inst root_name
    set root [[fae_block] findNet $root_name]
    set clock_pin [$inst findITerm clk]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [clock_leaves $root] {
        set xy [leaf_driver_xy $leaf]
        if {$xy eq ""} {
            continue
        }
        set distance [expr {abs([lindex $xy 0] - $pin_x) + abs([lindex $xy 1] - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "fae: no register leaf below $root_name, [$inst getName] stays on it"
        set best $root
    }
    $clock_pin connect $best
    puts [format "fae: %s clock on %s, %.1f um from its driver" [$inst getName] [$best getName] [fae_microns $best_distance]]

    # In the two-lane block both retry banks of lane 0 hung on one leaf, 60
    # and 17 um from its driver, and the two 25 fF clock pins with their wire
    # took the leaf's registers to 86 ps of slew at TT. A level that sets
    # macro_clock_reach gives a pin farther than that its own buffer beside
    # the leaf's driver.
    if {[info exists fae(macro_clock_reach)] && [fae_microns $best_distance] > $fae(macro_clock_reach)} {
        lassign [leaf_driver_xy $best] driver_x driver_y
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
        insert_buffer -buffer_cell $fae(clock_buffer) -load_pins [get_pins "[$inst getName]/clk"] \
            -location [list [fae_microns $driver_x] [fae_microns $driver_y]] \
            -buffer_name ${name}_clkbuf -net_name ${name}_clk
        puts "fae: [$inst getName] clock buffered beside the leaf's driver"
    }
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------
# Port budgets now count from the mean arrival of the tree. The SDC picks
# its reference register from the arrivals at read time, so the wires are
# estimated first: without them it picked one 11 ps late at the fast corner,
# and hold into the port registers read that much too good.
set ::clock_tree_built 1
estimate_parasitics -placement
fae_read_modes
estimate_parasitics -placement
report_clock_skew -setup > $fae_build/reports/cts.skew.rpt

# -----------------------------------------------------------------------------
# Timing repair at the slow and fast corners, functional and shift
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $fae(setup_margin)
repair_timing -hold -hold_margin $fae(hold_margin)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
fae_report_timing
fae_save
