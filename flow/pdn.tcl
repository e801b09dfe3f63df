# =============================================================================
# pdn.tcl: fae power grid from M1 rails to M9 straps
# =============================================================================
source [file join [file dirname [info script]] lib.tcl]

fae_open floorplan

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------
# M8 and M9 carry the supply from the bumps (50 um pitch) across the block,
# M7 spreads it over the macro rows, and M5/M6 feed the rails.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160  -offset 1.500
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320  -offset 1.504
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 10.000 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 10.000 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break cut spacing on V6 (45 nm needed, 34 nm drawn)
# and on V8, so both connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# Turned macros have their M4 supply stripes running north to south, parallel
# to M5, so M6 straps cross them at 3.84 um and join them by stacked vias.
# The halo spans the gaps between macros in a row, where slivers of the core
# grid would put M6-M7 via arrays too close together.
set sram_masters {}
foreach inst [fae_macros] {
    lappend sram_masters [[$inst getMaster] getName]
}
define_pdn_grid -macro -name sram -voltage_domains CORE -cells [lsort -unique $sram_masters] \
    -orient {R90 R270} -halo {1.0 0 1.0 0} -grid_over_boundary

add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 3.840 -offset 0.700
add_pdn_connect -grid sram -layers {M4 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# -----------------------------------------------------------------------------
# Checks and save
# -----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS
fae_save
