# =============================================================================
# fae.sdc: fae timing constraints shared by all modes
# =============================================================================
# Units are those of the ASAP7 libraries: ps and fF. A mode file sets fae_mode
# (func, shift, capture or mbist) and sources this file.

if {![info exists fae_mode]} {
    set fae_mode func
}
if {![info exists ::fae_flow]} {
    set ::fae_flow 0
}
# core_clk period in ps: the 1.5 GHz grade's unless a speed grade's mode
# file sets it first
if {![info exists fae_core_period]} {
    set fae_core_period 666
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
set clock_ports {core_clk apb_clk tck}

if {$fae_mode eq "shift"} {
    array set period {core_clk 10000 apb_clk 10000 tck 10000}
} else {
    array set period [list core_clk $fae_core_period apb_clk 5000 tck 20000]
}

foreach clock $clock_ports {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
}
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Test controls
# -----------------------------------------------------------------------------
# The flow reads these constraints with scan_en and test_mode left free, so
# that scan paths are timed and get hold repair at the functional period.
if {!$::fae_flow} {
    switch $fae_mode {
        shift {
            # Shift mode: the tester holds scan_en and test_mode high
            set_case_analysis 1 [get_ports scan_en]
            set_case_analysis 1 [get_ports test_mode]
        }
        capture {
            # Capture mode: test_mode high, functional paths at speed
            set_case_analysis 1 [get_ports test_mode]
            set_case_analysis 0 [get_ports scan_en]
        }
        default {
            # Functional and MBIST modes: scan logic idle
            set_case_analysis 0 [get_ports test_mode]
            set_case_analysis 0 [get_ports scan_en]
        }
    }
}

# -----------------------------------------------------------------------------
# Port drivers and loads
# -----------------------------------------------------------------------------
set data_inputs [get_ports -filter "direction == input" \
    {site_data* exp_* rec_ready apb_p* tap_tms tap_tdi core_rst_n apb_rst_n tap_rst_n test_mode scan_en scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $clock_ports]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 3 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# core_clk: west data, east results, record stream
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_at [at_mean_arrival core_clk]

set west_inputs  [get_ports {site_data* exp_*}]
set east_outputs [get_ports {fail_* verdict_* rec_valid rec_data*}]

set_input_delay  {*}$core_at -max 240 $west_inputs
set_input_delay  {*}$core_at -min 0   $west_inputs
set_input_delay  {*}$core_at -max 300 [get_ports rec_ready]
set_input_delay  {*}$core_at -min 0   [get_ports rec_ready]
set_output_delay {*}$core_at -max 330 $east_outputs
set_output_delay {*}$core_at -min 0   $east_outputs

# -----------------------------------------------------------------------------
# apb_clk: APB slave
# -----------------------------------------------------------------------------
set apb_at [at_mean_arrival apb_clk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

set_input_delay  {*}$apb_at -max 2000 $apb_inputs
set_input_delay  {*}$apb_at -min 0    $apb_inputs
set_output_delay {*}$apb_at -max 2000 $apb_outputs
set_output_delay {*}$apb_at -min 0    $apb_outputs

# -----------------------------------------------------------------------------
# tck: TAP
# -----------------------------------------------------------------------------
set tck_at [at_mean_arrival tck]

set_input_delay  {*}$tck_at -max 8000 [get_ports {tap_tms tap_tdi}]
set_input_delay  {*}$tck_at -min 0    [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tck_at -min 0    [get_ports tap_tdo]

if {$fae_mode eq "shift"} {
    # TDO is launched on the falling edge, so with tck at 10 ns in shift the
    # 8 ns budget would leave -3 ns. The tester does not strobe TDO during
    # shift, so the port keeps a 2 ns budget in this mode only.
    set_output_delay {*}$tck_at -max 2000 [get_ports tap_tdo]
} else {
    set_output_delay {*}$tck_at -max 8000 [get_ports tap_tdo]
}

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chains are timed against core_clk. In shift all clock ports carry the same
# 10 ns tester clock, and the tester drives and strobes at 30% of it. At
# speed the scan ports take the budgets of the west and east ports.
if {$fae_mode eq "shift"} {
    set scan_in_budget  3000
    set scan_out_budget 3000
} else {
    set scan_in_budget  240
    set scan_out_budget 330
}
set_input_delay  {*}$core_at -max $scan_in_budget  [get_ports scan_in*]
set_input_delay  {*}$core_at -min 0                [get_ports scan_in*]
set_output_delay {*}$core_at -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core_at -min 0                [get_ports scan_out*]

# -----------------------------------------------------------------------------
# Resets and clock crossings
# -----------------------------------------------------------------------------
# In shift the three clocks are one tester clock, and test_mode hands the
# resets to the tester, which drives them like the scan inputs. Elsewhere the
# clocks are mutually asynchronous. Every crossing is bounded by one core_clk
# period, the shortest of any pair, so that a value held for two destination
# cycles by its handshake is never sampled while it changes.
set resets         {core_rst_n apb_rst_n tap_rst_n}
set crossing_bound $period(core_clk)

if {$fae_mode eq "shift"} {
    set_input_delay {*}$core_at -max $scan_in_budget [get_ports $resets]
    set_input_delay {*}$core_at -min 0               [get_ports $resets]

    foreach to $clock_ports {
        set data_pins($to) [get_pins -of_objects [all_registers -clock $to -edge_triggered] \
            -filter "lib_pin_name == D"]
    }
    foreach from $clock_ports {
        foreach to $clock_ports {
            if {$from eq $to} {
                continue
            }
            # Shift: scan_en selects SI, so no flop captures its D pin and a
            # hold check on D from another clock's tree is false. Chain hops
            # between clocks (SI pins and lockup latches) stay timed.
            set_false_path -hold -from [get_clocks $from] -to $data_pins($to)
        }
    }
} else {
    foreach reset $resets {
        # Asynchronous reset input: bounded into its synchronizers and the
        # TAP's asynchronous clears, hold is not timed
        set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports $reset]
        # Asynchronous reset input: no hold relation to any clock
        set_false_path -hold -from [get_ports $reset]
    }

    foreach from $clock_ports {
        foreach to $clock_ports {
            if {$from eq $to} {
                continue
            }
            # Asynchronous crossing: bounded for the synchronizer and handshake
            set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks $from] -to [get_clocks $to]
            # Asynchronous crossing: no hold relation between the clocks
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
