# =============================================================================
# settings.tcl: fae layout settings by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Four lane bands of 163 rows (44.01 um), lane 0 at the north, each holding
# one 42 um macro of every short column. The core was sized from the frozen
# RTL's cell area at the target utilization and is fixed here at 6,300 sites
# by 652 rows (340.20 x 176.04 um). The floorplan still derives the width from
# the synthesized area, but only prints it for comparison. The die adds a
# 1.08 um margin for the pins.
set fae(site)          asap7sc7p5t
set fae(lanes)         4
set fae(band_rows)     163
set fae(core_sites)    6300
set fae(core_rows)     652
set fae(utilization)   0.62
set fae(area_growth)   0.15
set fae(core_margin)   1.08

# Lane macros: unit, memory wrapper and master of each kind
set fae(macro_kinds) {
    column_tally {u_column_tally u_sram       fakeram7_2048x39}
    retry_bank0  {u_retry_hist   u_sram_bank0 fakeram_256x64}
    retry_bank1  {u_retry_hist   u_sram_bank1 fakeram_256x64}
    error_hist   {u_error_hist   u_sram       fakeram7_256x32}
    fail_log     {u_fail_log     u_sram       fakeram_256x64}
}

# Macro columns from west to east in back-to-back pairs: kind, lanes and
# orientation. The kit's macros have their pins on the west edge, so R0
# faces them west and MY east. Turned macros have no legal pin access. Both
# retry banks face the centre channel, where the histogram's one-cycle
# accumulate loop reaches either bank without crossing a column.
set fae(macro_columns) {
    {column_tally 0         R0}
    {column_tally 1         MY}
    {error_hist   {0 1 2 3} R0}
    {retry_bank0  {0 1 2 3} MY}
    {retry_bank1  {0 1 2 3} R0}
    {fail_log     {0 1 2 3} MY}
    {column_tally 2         R0}
    {column_tally 3         MY}
}

# Shares of the free width taken by the five logic channels, west to east
set fae(channel_shares) {1.0 1.0 1.0 1.0 1.0}

# Gap between macros stacked in one band, enough for the shift onto tracks
set fae(stack_gap)      1.08

# Gap between the backs of a pair. Each macro's M4 obstruction covers its
# whole outline and counts as wide metal, which needs 72 nm to other metal.
set fae(pair_gap)       0.072

# Placement keep-out in front of the macro pins, and the tap cell rule
set fae(pin_halo)      2.16
set fae(tap_cell)      TAPCELL_ASAP7_75t_R
set fae(tap_distance)  25

# North pins by logic channel, numbered from 0 at the west edge. The TAP
# and the APB write registers are placed west of the error histogram pair,
# so their pins stand over channel 1. Over the centre channel stand the APB
# handshake and read data, whose registers are placed there, the clocks,
# the resets and the test controls. A pin over the other channel sends its
# wire along the die edge over the pair, where the rows end.
set fae(north_pins) {
    1 {^(tck|tap_.*|apb_paddr.*|apb_pwdata.*|apb_pstrb.*)$}
    2 {^(core_clk|apb_clk|core_rst_n|apb_rst_n|test_mode|scan_en|apb_(psel|penable|pwrite|prdata.*|pready|pslverr))$}
}

# Edge of the scan ports
set fae(scan_pin_side) top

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
# Timing repair
# -----------------------------------------------------------------------------
# Setup and hold slack that repair aims for after the tree and at global
# route, in ps. Without a setup margin the worst slack moved by tens of ps
# between the global-route estimate and the extracted layout.
set fae(setup_margin) 15
set fae(hold_margin)  5

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
set fae(clock_buffer)      BUFx12_ASAP7_75t_R
set fae(clock_root_buffer) BUFx24_ASAP7_75t_R
set fae(clock_wire_layer)  M5

# Widest leaf cluster. A leaf of five registers behind the register file's
# clock gate spanned the 25 um of the error histogram pair, and its far
# clock pins read 63.8 ps of slew at TT against sign-off's 60 (run 06).
set fae(clock_cluster_diameter) 20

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
