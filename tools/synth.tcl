# =============================================================================
# synth.tcl: fae synthesis with gatesyn at the slow corner
# =============================================================================
set top      $env(FAE_TOP)
set netlist  $env(FAE_NETLIST)
set reports  $env(FAE_REPORTS)

set_thread_count $env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# The cell libraries come first because the first one sets the units (ps, fF).
# The SRAM views are in ns and pF and follow them.
read_liberty {*}$env(FAE_CELL_LIBS)
read_liberty {*}$env(FAE_MACRO_LIBS)
read_lef {*}$env(FAE_LEFS)

# Flops only where a scan twin exists (DFFHQN to SDFH, DFFLQN to SDFL), so the
# scan swap is a like-for-like exchange. Scan cells themselves come later.
set_dont_use $env(FAE_DONT_USE)

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set includes {}
foreach dir $env(FAE_INCLUDES) {
    lappend includes -include $dir
}
read_rtl -top $top -unit_per_file {*}$includes {*}$env(FAE_RTL)

# Registers keep their names and polarity, and equal or constant ones stay, so
# that the sign-off register check can pair every one of them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Clock gates instantiated in the RTL stay as written, also where the enable
# is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates kept as instantiated"

# The reset bypass of each reset synchronizer stays as two cells, so that
# case analysis on test_mode cuts the port from the registers.
set bypass_cells [get_cells -hierarchical -filter "full_name =~ *u_bypass*"]
if {[llength $bypass_cells]} {
    set_dont_touch $bypass_cells
}
puts "synth: [llength $bypass_cells] reset bypass cells kept as instantiated"

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------
set fae_flow 1
# A speed grade's mode file reads the shared constraints from the folder
# above its own
read_sdc -read_dir /opt/signoff -read_dir constraints $env(FAE_SDC)

synthesize -stages $reports/stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
report_results                 > $reports/synth_results.rpt
report_cell_usage              > $reports/synth_cells.rpt
report_checks -path_count 20   > $reports/synth_paths.rpt
write_netlist $netlist
