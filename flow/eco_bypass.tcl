# =============================================================================
# eco_bypass.tcl: functional ECO of the SRAM read bypass
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
fae_read_libraries
read_db $::env(FAE_ECO_START)/final/$::env(TOP).odb
source $::env(PLATFORM_DIR)/setRC.tcl
fae_tool_hooks

set_routing_layers -signal $fae(signal_layers) -clock $fae(clock_layers)
set_wire_rc -clock -layer $fae(clock_wire_layer)
set_dont_use $::env(FAE_DONT_USE)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [fae_block]

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------
# The release's wires are extracted before any cell is added. The new nets
# get global routes and are timed on them until detailed routing.
set spef $fae_build/eco/$::env(TOP).start.spef
file mkdir $fae_build/eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef

# Every cell of the release keeps its master and place: repair may add
# buffers and size new cells only
proc eco_state {} {
    set state {}
    foreach inst [[fae_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

set start [eco_state]

# Locked cells go back to their start status, new cells to PLACED
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

proc eco_restore_status {} {
    foreach inst [[fae_block] getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $::start_status [$inst getName]]
        } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# -----------------------------------------------------------------------------
# Cones of the changed registers
# -----------------------------------------------------------------------------
# Each cone comes from the new synthesis, with its inputs on the nets that
# the database already holds
set edits $fae_build/eco/$::env(TOP).cones.tsv
exec python3 scripts/eco_cones.py --netlist $fae_build/synth/$::env(TOP).v \
    --start-netlist $::env(FAE_ECO_START)/final/$::env(TOP).v --top $::env(TOP) \
    --registers $::env(FAE_ECO_REGISTERS) \
    --lef $::env(FAE_TECH_LEF) {*}$::env(FAE_CELL_LEFS) {*}$::env(FAE_MACRO_LEFS) \
    --liberty {*}$::env(FAE_LIBS_SS) --output $edits >@ stdout

# Hierarchical names hold escaped brackets in the database
proc eco_inst {name} {
    set inst [[fae_block] findInst $name]
    if {$inst eq "NULL"} {
        set inst [[fae_block] findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

# A macro input is taken ahead of its hold buffers: they are weak cells
# sized for the macro pin alone, and the bypass register needs no delay
proc eco_logic_net {net} {
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(HB\d+xp67|BUFx\d+f?)_ASAP7} [$master getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

proc eco_net {reference} {
    set block [fae_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        fnet {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        pin {
            set iterm [[eco_inst $name] findITerm $pin]
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                set net [eco_logic_net $net]
            }
        }
    }
    if {$net eq "NULL"} {
        error "eco: no net for $reference"
    }
    return $net
}

set channel [open $edits r]
set added {}
set moved_registers 0
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            lappend added $inst
        }
        connect {
            lassign $fields - name pin reference
            [[eco_inst $name] findITerm $pin] connect [eco_net $reference]
        }
        register {
            lassign $fields - name pin reference
            set iterm [[eco_inst $name] findITerm $pin]
            $iterm disconnect
            $iterm connect [eco_net $reference]
            incr moved_registers
        }
        near {
            # Each new cell starts at the mean place of the registers it feeds
            lassign $fields - name registers
            set x 0
            set y 0
            foreach register $registers {
                set location [[eco_inst $register] getLocation]
                set x [expr {$x + [lindex $location 0]}]
                set y [expr {$y + [lindex $location 1]}]
            }
            set count [llength $registers]
            set inst [eco_inst $name]
            $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
            $inst setPlacementStatus PLACED
        }
    }
}
close $channel
puts "fae: eco [llength $added] cells copied, $moved_registers registers reconnected"

# A net of the release that now also feeds new cells gets one buffer beside
# its driver for all of them, so that its own loads see a single pin
set isolated 0
set taps {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && ![string match eco_bypass_* [$net getName]]} {
            dict lappend taps [$net getName] $iterm
        }
    }
}
dict for {name iterms} $taps {
    set net [[lindex $iterms 0] getNet]
    set driver NULL
    set old_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match eco_bypass_* [[$iterm getInst] getName]] == 0} {
            incr old_loads
        }
    }
    if {$old_loads == 0 || ([llength [$net getBTerms]] == 0 && $driver eq "NULL")} {
        continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_bypass_tap$isolated]
    set tap [odb::dbNet_create $block eco_bypass_tap_net$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $tap
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $tap
    }
    if {$driver ne "NULL"} {
        set location [[$driver getInst] getLocation]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set location [list [$box xMin] [$box yMin]]
    }
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    incr isolated
}
puts "fae: eco $isolated nets of the release buffered at their driver"
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_bypass_*]

# The register inputs that the cones replace drive nothing now
set swept 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
        incr swept
    }
}
puts "fae: eco $swept empty nets removed"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
# Every mode with its test controls held, as sign-off times them: the
# bypass is timed in capture, the macro read in func and mbist
set ::fae_flow 0
read_sdc -mode func $::env(FAE_SDC)
foreach mode {shift capture mbist} {
    read_sdc -mode $mode [file join [file dirname $::env(FAE_SDC)] fae_$mode.sdc]
    define_scene ${mode}_slow -mode $mode -liberty [concat $::env(FAE_LIBS_SS) $::env(FAE_MACRO_LIBS)]
    define_scene ${mode}_fast -mode $mode -liberty [concat $::env(FAE_LIBS_FF) $::env(FAE_MACRO_LIBS)]
}
set ::fae_flow 1
set_mode func
read_spef $spef

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------
remove_fillers
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Repair of the new paths
# -----------------------------------------------------------------------------
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -setup_margin $fae(setup_margin) {*}[fae_options repair_timing]

repair_timing -hold -hold_margin $fae(hold_margin) -setup_margin $fae(setup_margin) \
    {*}[fae_options repair_timing]
detailed_placement
check_placement -verbose

eco_restore_status

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------
# Nets on new, resized or moved cells are routed again. A threshold swap
# keeps the footprint and the pins, so its nets keep their wires.
proc eco_reroute {before} {
    set touched {}
    foreach inst [[fae_block] getInsts] {
        set name [$inst getName]
        if {[string match "FILLER*" $name] || [string match "*DECAP*" [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location
            if {$location eq [$inst getLocation] && [regsub {_ASAP7_75t_\w+$} $master ""] eq \
                    [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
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
    return [dict size $touched]
}

set rerouted [eco_reroute $start]
global_route -end_incremental
filler_placement $fae(fill_cells)
global_connect
detailed_route -output_drc $fae_build/reports/eco.drc.rpt

# -----------------------------------------------------------------------------
# Second round on the extracted wires
# -----------------------------------------------------------------------------
# Global routes misjudge the long wires from the tap buffers to the new
# cells, so the new paths are repaired again on the routed layout
set spef $fae_build/eco/$::env(TOP).route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set routed [eco_state]
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -setup -setup_margin $fae(setup_margin) {*}[fae_options repair_timing]
repair_timing -hold -hold_margin $fae(hold_margin) -setup_margin $fae(setup_margin) \
    {*}[fae_options repair_timing]
detailed_placement
check_placement -verbose
eco_restore_status

incr rerouted [eco_reroute $routed]
global_route -end_incremental
filler_placement $fae(fill_cells)
global_connect
detailed_route -output_drc $fae_build/reports/eco.drc.rpt
check_antennas -report_file $fae_build/reports/eco.antenna.rpt

# Changes against the release, without fill
set new 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "FILLER*" $name] || [string match "*DECAP*" [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $start $name]} {
        incr new
        continue
    }
    lassign [dict get $start $name] master location
    if {$location ne [$inst getLocation]} {
        incr moved
    } elseif {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts "fae: eco $new cells added, $resized resized, $moved moved, $rerouted nets routed again in two rounds"
fae_save

# -----------------------------------------------------------------------------
# Timing on the new extraction
# -----------------------------------------------------------------------------
set spef $fae_build/eco/$::env(TOP).spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef
fae_report_timing
