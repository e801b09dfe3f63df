# =============================================================================
# scan_stitch.tcl: scan chains in placement order, scan_en tree
# =============================================================================
set block       [ord::get_db_block]
set chain_count 32

# Strip height for ordering inside a chain, about eight rows
set strip_height [fae_um 2.16]

# -----------------------------------------------------------------------------
# Procedures
# -----------------------------------------------------------------------------
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port and edge that reach a clock pin, through buffers, inverters and
# clock gates. A gated branch belongs to the clock that feeds its gate.
proc clock_source {net edge} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $edge]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "fae: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        switch -regexp -- [[$inst getMaster] getName] {
            {^ICG}      { set pin CLK }
            {^(BUF|HB)} { set pin A }
            {INV}       { set pin A; set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
            default     { error "fae: clock of [$net getName] passes [$inst getName], which is no buffer or gate" }
        }
        set net [[$inst findITerm $pin] getNet]
    }
}

# Items {object x y} in a serpentine: strips of equal count from north to
# south, run west to east and back
proc serpentine {items strips} {
    set items [lsort -integer -decreasing -index 2 $items]
    set count [llength $items]
    set strips [expr {max(1, min($strips, $count))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend order {*}[lsort -integer $direction -index 1 [lrange $items $first $last]]
    }
    return $order
}

# Serpentine in strips of about strip_height
proc local_order {items} {
    set ys [lmap item $items {lindex $item 2}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [serpentine $items [expr {int(round(double($height) / $::strip_height))}]]
}

# Items split into count clusters of near equal size, cut across the longer
# side each time
proc bisect {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set left_count [expr {$count / 2}]
    set split [expr {int(round(double([llength $items]) * $left_count / $count))}]
    return [concat [bisect [lrange $items 0 [expr {$split - 1}]] $left_count] \
        [bisect [lrange $items $split end] [expr {$count - $left_count}]]]
}

# Items {object x y} from the port edge and back: out along the west half
# and home along the east half, so that a chain starts and ends near its
# ports on the south or north edge
proc out_and_back {items side} {
    set items [lsort -integer -index 1 $items]
    set half  [expr {[llength $items] / 2}]
    set away  [expr {$side eq "bottom" ? "-increasing" : "-decreasing"}]
    set home  [expr {$side eq "bottom" ? "-decreasing" : "-increasing"}]
    return [concat [lsort -integer $away -index 2 [lrange $items 0 [expr {$half - 1}]]] \
        [lsort -integer $home -index 2 [lrange $items $half end]]]
}

proc sync_stage {inst} {
    return [regexp {(^|\.)stage_q\\?\[} [$inst getName]]
}

# A group ends on its last element that is no synchronizer stage, so that no
# first stage drives a port or a lockup latch
proc end_clear_of_sync {group} {
    for {set index [expr {[llength $group] - 1}]} {$index >= 0} {incr index -1} {
        if {![sync_stage [lindex $group $index 0]]} {
            return [concat [lreplace $group $index $index] [list [lindex $group $index]]]
        }
    }
    error "fae: a scan group of [llength $group] holds synchronizer stages only"
}

# Output net of an instance's pin, made when the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [fae_block] "scan_[$inst getName]_$pin"]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [fae_block] $master $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# -----------------------------------------------------------------------------
# Scan flops and their clocks
# -----------------------------------------------------------------------------
set flops   {}
set domains {}
set sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^SDF([HL])x} $master -> active]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $sources $clock_net]} {
        dict set sources $clock_net [clock_source $clock_net [expr {$active eq "H" ? "rise" : "fall"}]]
    }
    set domain [dict get $sources $clock_net]
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
    dict lappend domains $domain [list $inst $x $y]
    set domain_of($inst) $domain
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "fae: $flop_count scan flops for $chain_count chains"
}

# The largest domain fills the block. The few flops of the other clocks and
# edges share as few chains as they fit in, to keep lockups few.
set main_domain {}
dict for {domain members} $domains {
    if {$main_domain eq "" || [llength $members] > [llength [dict get $domains $main_domain]]} {
        set main_domain $domain
    }
}
set main_flops [dict get $domains $main_domain]
set other_flops {}
foreach domain [lsort [dict keys $domains]] {
    if {$domain ne $main_domain} {
        lappend other_flops {*}[local_order [dict get $domains $domain]]
    }
}

# -----------------------------------------------------------------------------
# Chain regions
# -----------------------------------------------------------------------------
# Chains take equal shares of the flops, one more in the first few. Regions
# follow a serpentine of four bands of equal flop count, which gives patches
# of about 40 by 20 um in the two logic rows. With the scan ports on the
# south edge the regions are strips of equal flop count from west to east
# instead, each run out and back from that edge.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
}
set strips [expr {$fae(scan_pin_side) eq "bottom"}]
if {$strips} {
    set main_order [lsort -integer -index 1 $main_flops]
} else {
    set main_order [serpentine $main_flops 4]
}

# The other flops go to the region nearest their centre, and on to the next
# regions when they fill it
set other_chains [list]
if {[llength $other_flops]} {
    set other_x [expr {[tcl::mathop::+ {*}[lmap item $other_flops {lindex $item 1}]] / [llength $other_flops]}]
    set other_y [expr {[tcl::mathop::+ {*}[lmap item $other_flops {lindex $item 2}]] / [llength $other_flops]}]
    set nearest 0
    set best    Inf
    set share   [expr {[llength $main_order] / $chain_count}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set region [lrange $main_order [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $region {lindex $item 1}]] / double($share)}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $region {lindex $item 2}]] / double($share)}]
        set distance [expr {hypot($x - $other_x, $y - $other_y)}]
        if {$distance < $best} {
            set best    $distance
            set nearest $chain
        }
    }
    set needed [expr {([llength $other_flops] + [lindex $lengths end] - 1) / [lindex $lengths end]}]
    set first  [expr {min($nearest, $chain_count - $needed)}]
    for {set chain $first} {$chain < $first + $needed} {incr chain} {
        lappend other_chains $chain
    }
}

set start 0
set other_start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set other_count 0
    if {$chain in $other_chains} {
        set other_count [expr {min([lindex $lengths $chain], [llength $other_flops] - $other_start)}]
    }
    set main_count [expr {[lindex $lengths $chain] - $other_count}]
    set members [concat [lrange $main_order $start [expr {$start + $main_count - 1}]] \
        [lrange $other_flops $other_start [expr {$other_start + $other_count - 1}]]]
    incr start $main_count
    incr other_start $other_count

    # One group a domain, main domain first, each in local order. With
    # fae(scan_main_ends) the other clocks' groups stand between two halves
    # of the main group, so that a chain starts and ends on core_clk flops:
    # a scan port timed to a TAP or APB flop takes the crossing bound of one
    # core_clk period, which a TAP flop at a chain's end missed by 47.5 ps
    # at 625 ps (run 10a).
    set groups {}
    foreach member $members {
        dict lappend groups $domain_of([lindex $member 0]) $member
    }
    set split_main 0
    if {[info exists fae(scan_main_ends)] && $fae(scan_main_ends) && [dict exists $groups $main_domain]
        && [dict size $groups] > 1} {
        set split_main 1
    }
    set order {}
    if {$strips && [dict exists $groups $main_domain]} {
        set groups [dict replace $groups $main_domain \
            [out_and_back [dict get $groups $main_domain] $fae(scan_pin_side)]]
    }
    if {$split_main} {
        set main_group [dict get $groups $main_domain]
        if {!$strips} {
            set main_group [local_order $main_group]
        }
        set half [expr {[llength $main_group] / 2}]
        lappend order [end_clear_of_sync [lrange $main_group 0 [expr {$half - 1}]]]
        dict for {domain group} [dict remove $groups $main_domain] {
            lappend order [end_clear_of_sync [local_order $group]]
        }
        lappend order [end_clear_of_sync [lrange $main_group $half end]]
    } else {
        dict for {domain group} $groups {
            if {!$strips || $domain ne $main_domain} {
                set group [local_order $group]
            }
            lappend order [end_clear_of_sync $group]
        }
    }
    set chain_groups($chain) $order
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set lockup_rise [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set lockup_fall [[ord::get_db] findMaster DHLx1_ASAP7_75t_R]
set chain_lines {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_inst ""
    set position 0
    lappend chain_lines "$chain $position scan_in scan_in\[$chain\] - - 0"

    foreach group $chain_groups($chain) {
        set first [lindex $group 0 0]

        # A lockup latch on the launching flop's clock pin holds its bit for
        # the half period after the launching edge. SDFL launches on the
        # falling edge, so its lockup is transparent while the clock is high.
        if {$previous_inst ne ""} {
            set launch_clock [[$previous_inst findITerm CLK] getNet]
            set falling [string match SDFL* [[$previous_inst getMaster] getName]]
            lassign [centre $previous_inst] x1 y1
            lassign [centre $first] x2 y2
            set lockup [new_cell [expr {$falling ? $lockup_fall : $lockup_rise}] \
                "scan_lockup_${chain}_$lockups" [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]]
            [$lockup findITerm CLK] connect $launch_clock
            [$lockup findITerm D] connect $previous_net
            set previous_net [output_net $lockup Q]
            lassign $domain_of($previous_inst) clock edge
            lappend chain_lines "$chain [incr position] lockup [$lockup getName] $clock $edge 0"
            incr lockups
        }

        foreach member $group {
            set inst [lindex $member 0]
            [$inst findITerm SI] connect $previous_net
            set previous_net [output_net $inst QN]
            set previous_inst $inst
            lassign $domain_of($inst) clock edge
            lappend chain_lines "$chain [incr position] flop [$inst getName] $clock $edge 1"
        }
    }

    # The netlist drives scan_out from a tie cell, through buffers. The
    # buffers are removed, and the port joins the chain's last QN.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net  [$port getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set driver_inst   [$driver getInst]
        set driver_master [[$driver_inst getMaster] getName]
        if {[string match TIE* $driver_master]} {
            break
        }
        if {![regexp {^(BUF|HB)} $driver_master] || [llength [$net getITerms]] > 1} {
            error "fae: scan_out\[$chain\] is driven by [$driver_inst getName] ($driver_master)"
        }
        set input [[$driver_inst findITerm A] getNet]
        odb::dbInst_destroy $driver_inst
        if {$net ne [$port getNet]} {
            odb::dbNet_destroy $net
        }
        set net $input
    }
    set old_net [$port getNet]
    $port connect $previous_net
    if {$old_net ne "NULL" && ![llength [$old_net getITerms]]} {
        odb::dbNet_destroy $old_net
    }
    lappend chain_lines "$chain [incr position] scan_out scan_out\[$chain\] - - 0"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $inst
                if {$net ne "NULL"} {
                    odb::dbNet_destroy $net
                }
            }
            break
        }
    }
}

# -----------------------------------------------------------------------------
# scan_en tree
# -----------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate. The loads are split into
# clusters by place, a leaf buffer for each at its centre, and the buffers
# again into branches, until the root net drives no more than one branch.
# The tree's nets are kept from repair, which would rebuild the tree as a
# chain of over a thousand buffers and inverters. The buffers may still be
# sized, and the root net gets its port buffer.
set leaf_fanout   32
set branch_fanout 8
set leaf_buffer   [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set branch_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

set root_net [[[lindex $flops 0 0] findITerm SE] getNet]
set loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list $iterm {*}[centre [$iterm getInst]]]
    }
}
set tree_buffers 0
set level  0
set fanout $leaf_fanout
set master $leaf_buffer
while {[llength $loads] > $fanout} {
    set next {}
    foreach cluster [bisect $loads [expr {([llength $loads] + $fanout - 1) / $fanout}]] {
        set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 2}]] / [llength $cluster]}]
        set buffer [new_cell $master "scan_en_buffer_${level}_$tree_buffers" [list $x $y]]
        set net [odb::dbNet_create $block "scan_en_${level}_$tree_buffers"]
        [$buffer findITerm Y] connect $net
        foreach item $cluster {
            [lindex $item 0] connect $net
        }
        [$buffer findITerm A] connect $root_net
        $net setDoNotTouch 1
        lappend next [list [$buffer findITerm A] $x $y]
        incr tree_buffers
    }
    set loads  $next
    set fanout $branch_fanout
    set master $branch_buffer
    incr level
}

# -----------------------------------------------------------------------------
# Pins again, chain file and summary
# -----------------------------------------------------------------------------
# The pins were placed before the chains had ends, so they are placed again
# to bring each scan port to its chain
fae_place_pins

set chain_file $::fae_build/$::fae_stage/$::env(TOP).chains
set channel [open $chain_file w]
puts $channel "# chain position kind name clock edge inverting"
puts $channel [join $chain_lines \n]
close $channel

puts [format "fae: scan_stitch %d chains of %d to %d flops, %d lockups, scan_en tree of %d buffers in %d levels" \
    $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $lockups $tree_buffers $level]
puts "fae: scan_stitch chain order in $chain_file"
