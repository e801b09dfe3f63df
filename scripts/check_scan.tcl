# =============================================================================
# check_scan.tcl: scan chains traced in a placed fae layout
# =============================================================================
read_lef $::env(FAE_TECH_LEF)
foreach lef [concat $::env(FAE_CELL_LEFS) $::env(FAE_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(FAE_DEF)

set block       [ord::get_db_block]
set chain_count 32
set failures    0

# Flops left out of the chains: the TAP's asynchronously reset flops
set exceptions {
    {u_tap.* DFFASRHQN*}
}

# Only the first twenty failures are printed, all are counted
proc fail {message} {
    if {$::failures < 20} {
        puts "FAIL $message"
    }
    incr ::failures
}

proc pass {message} {
    puts "ok   $message"
}

proc scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc lockup_latch {inst} {
    return [regexp {^D[HL]Lx} [[$inst getMaster] getName]]
}

proc repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc sync_stage {inst} {
    return [regexp {(^|\.)stage_q\\?\[} [$inst getName]]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

# Port that drives a net, through repeaters and clock gates, and the number of
# inversions on the way
proc source_port {net} {
    if {[info exists ::source_cache($net)]} {
        return $::source_cache($net)
    }
    set start $net
    set inversions 0
    set result {}
    while {$result eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set result [list [$bterm getName] $inversions]
            }
        }
        if {$result ne ""} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set result [list "" $inversions]
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [pin_net $inst CLK]
        } elseif {[repeater $inst]} {
            set net [pin_net $inst A]
            incr inversions [string match *INV* $master]
        } else {
            set result [list "" $inversions]
        }
        if {$net eq ""} {
            set result [list "" $inversions]
        }
    }
    set ::source_cache($start) $result
    return $result
}

# Clock port and launching edge of a flop
proc domain {inst} {
    lassign [source_port [pin_net $inst CLK]] port inversions
    set falling [expr {[string match SDFL* [[$inst getMaster] getName]] ^ ($inversions % 2)}]
    return [list $port [expr {$falling ? "fall" : "rise"}]]
}

# Scan sinks reached from a net through repeaters: SI pins, lockup D pins and
# scan_out ports, each with the inversions on the way
proc scan_sinks {net} {
    set sinks {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend sinks [list port $bterm $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {[scan_flop $inst] && $pin eq "SI"} {
                lappend sinks [list flop $inst $inversions]
            } elseif {[lockup_latch $inst] && $pin eq "D"} {
                lappend sinks [list lockup $inst $inversions]
            } elseif {[repeater $inst]} {
                set next [pin_net $inst Y]
                if {$next ne ""} {
                    lappend queue [list $next [expr {$inversions + [string match *INV* [[$inst getMaster] getName]]}]]
                }
            }
        }
    }
    return $sinks
}

# -----------------------------------------------------------------------------
# Trace each chain from its scan_in
# -----------------------------------------------------------------------------
array set on_chain {}
set lengths {}
set ends_checked 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] missing or unconnected"
        continue
    }
    set net  [$port getNet]
    set elements {}
    set end  ""
    while {$end eq ""} {
        set sinks [scan_sinks $net]
        set where [expr {[llength $elements] ? "after [[lindex $elements end] getName]" : "at scan_in\[$chain\]"}]
        if {[llength $sinks] != 1} {
            set end "broken"
            fail "chain $chain reaches [llength $sinks] scan inputs $where"
            break
        }
        lassign [lindex $sinks 0] kind object inversions
        if {$inversions % 2} {
            fail "chain $chain inverts between cells $where"
        }
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[info exists on_chain($object)]} {
            set end "broken"
            fail "chain $chain meets [$object getName] a second time"
            break
        }
        set on_chain($object) $chain
        lappend elements $object
        set net [pin_net $object [expr {$kind eq "flop" ? "QN" : "Q"}]]
        if {$net eq ""} {
            set end "broken"
            fail "chain $chain ends open at [$object getName]"
        }
    }
    if {$end eq "broken"} {
        continue
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain runs from scan_in\[$chain\] to $end"
    }
    set chain_elements($chain) $elements

    # Clock and edge changes
    set flops 0
    set previous ""
    set latches {}
    foreach element $elements {
        if {[lockup_latch $element]} {
            lappend latches $element
            continue
        }
        incr flops
        if {$previous ne ""} {
            set launch [domain $previous]
            set capture [domain $element]
            if {$launch eq $capture && [llength $latches]} {
                fail "chain $chain has a lockup within [join $launch { }] at [$element getName]"
            } elseif {$launch ne $capture && [llength $latches] != 1} {
                fail "chain $chain goes from [join $launch { }] to [join $capture { }] with [llength $latches] lockups at [$element getName]"
            } elseif {$launch ne $capture} {
                # The latch must be opaque for the half period after the
                # launching edge
                set latch [lindex $latches 0]
                lassign [source_port [pin_net $latch CLK]] port inversions
                set low [expr {[string match DLL* [[$latch getMaster] getName]] ^ ($inversions % 2)}]
                if {$port ne [lindex $launch 0] || $low != ([lindex $launch 1] eq "rise")} {
                    fail "chain $chain lockup [$latch getName] is not clocked to hold [$previous getName]"
                }
                if {[sync_stage $previous]} {
                    fail "chain $chain synchronizer stage [$previous getName] drives a lockup"
                }
            }
        }
        set previous $element
        set latches {}
    }
    if {[llength $latches]} {
        fail "chain $chain ends on a lockup"
    }
    if {$previous ne "" && [sync_stage $previous]} {
        fail "chain $chain ends on synchronizer stage [$previous getName]"
    }

    # With FAE_SCAN_ENDS each chain starts and ends on a flop of that clock
    # and edge, such as "core_clk rise", so that no TAP or APB flop meets a
    # scan port
    if {[info exists ::env(FAE_SCAN_ENDS)] && $::env(FAE_SCAN_ENDS) ne "" && [llength $elements]} {
        foreach {which element} [list first [lindex $elements 0] last $previous] {
            if {[domain $element] ne $::env(FAE_SCAN_ENDS)} {
                fail "chain $chain $which flop [$element getName] is on [join [domain $element] { }], not $::env(FAE_SCAN_ENDS)"
            } else {
                incr ::ends_checked
            }
        }
    }
    lappend lengths $flops
}
if {[info exists ::env(FAE_SCAN_ENDS)] && $::env(FAE_SCAN_ENDS) ne ""} {
    if {$::ends_checked == 2 * $chain_count} {
        pass "every chain starts and ends on $::env(FAE_SCAN_ENDS)"
    } else {
        fail "[expr {$::ends_checked / 2.0}] of $chain_count chains start and end on $::env(FAE_SCAN_ENDS)"
    }
}

# -----------------------------------------------------------------------------
# Lengths
# -----------------------------------------------------------------------------
if {[llength $lengths] == $chain_count} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} {
        fail "chains hold $shortest to $longest flops, balance allows one"
    } else {
        pass "$chain_count chains of $shortest to $longest flops"
    }
} else {
    fail "[llength $lengths] of $chain_count chains traced"
}

# -----------------------------------------------------------------------------
# Every flop on a chain, scan_en on every scan flop
# -----------------------------------------------------------------------------
set scan_flops 0
set kept 0
set lockups 0
set failed_before $failures
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[scan_flop $inst]} {
        incr scan_flops
        if {![info exists on_chain($inst)]} {
            fail "scan flop [$inst getName] is on no chain"
        }
        set enable [pin_net $inst SE]
        if {$enable eq "" || [lindex [source_port $enable] 0] ne "scan_en" || [lindex [source_port $enable] 1] % 2} {
            fail "scan flop [$inst getName] has SE from [lindex [source_port $enable] 0], not scan_en"
        }
    } elseif {[lockup_latch $inst]} {
        incr lockups
        if {![info exists on_chain($inst)]} {
            fail "latch [$inst getName] is on no chain"
        }
    } elseif {[regexp {^DFF} $master]} {
        set listed 0
        foreach exception $exceptions {
            lassign $exception name_pattern master_pattern
            if {[string match $name_pattern [$inst getName]] && [string match $master_pattern $master]} {
                set listed 1
            }
        }
        if {$listed} {
            incr kept
        } else {
            fail "flop [$inst getName] ($master) is not scanned"
        }
    }
}
if {$failures == $failed_before} {
    pass "$scan_flops scan flops and $lockups lockup latches on chains, $kept flops kept out as listed"
}

# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------
# The shift simulation takes lengths and inversions from this file, so it
# must list the chains exactly as traced
if {[info exists ::env(FAE_CHAINS)]} {
    set channel [open $::env(FAE_CHAINS)]
    set listed {}
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign [split $line] chain position kind name
        if {$kind in {flop lockup}} {
            dict lappend listed $chain $name
        }
    }
    close $channel
    set matching 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        if {![info exists chain_elements($chain)]} {
            continue
        }
        set traced [lmap element $chain_elements($chain) {$element getName}]
        if {![dict exists $listed $chain] || $traced ne [dict get $listed $chain]} {
            fail "chain $chain differs from $::env(FAE_CHAINS)"
        } else {
            incr matching
        }
    }
    if {$matching == $chain_count} {
        pass "chain file matches the layout"
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------
if {$failures} {
    puts "check_scan: $failures failed"
    exit 1
}
puts "check_scan: passed"
