# =============================================================================
# settings.tcl: fae layout settings by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Core of 6,297 sites (340.038 um), which holds a row of five turned macros.
# The row count follows from the synthesized cell area until RTL freeze,
# when it is fixed here. The die adds a 1.08 um margin for the pins.
set fae(site)         asap7sc7p5t
set fae(core_sites)   6297
set fae(core_rows)    {}
set fae(utilization)  0.62
set fae(area_growth)  0.15
set fae(core_margin)  1.08

# Placement keep-out in front of the macro pins, the space between macros in
# a row (room for snapping them to the tracks), and the tap cell rule
set fae(pin_halo)     2.16
set fae(macro_gap)    0.5
set fae(tap_cell)     TAPCELL_ASAP7_75t_R
set fae(tap_distance) 25

# Macro rows from north to south: lane, pin side, and whether the row runs
# east to west (2048x39 in the east half)
set fae(macro_rows) {
    {0 south 0}
    {1 north 0}
    {2 south 1}
    {3 north 1}
}

# Order of each lane's macros from the 2048x39 outwards
set fae(macro_order) {column_tally retry_bank0 retry_bank1 error_hist fail_log}

# Pin layers
set fae(pin_layer_horizontal) M4
set fae(pin_layer_vertical)   M5

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
set fae(signal_layers)    M2-M7
set fae(clock_layers)     M4-M7
set fae(route_adjustment) 0.25

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set fae(place_density) 0.55

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set fae(clock_buffer)      BUFx12_ASAP7_75t_R
set fae(clock_root_buffer) BUFx24_ASAP7_75t_R
set fae(clock_wire_layer)  M5

# -----------------------------------------------------------------------------
# Routing fill
# -----------------------------------------------------------------------------
# Fill and decap come in every threshold flavour, because each filler must
# match the implant of its neighbours
set fae(fill_cells) {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fae(fill_cells) ${cell}_ASAP7_75t_$flavour
    }
}
