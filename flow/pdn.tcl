# =============================================================================
# pdn.tcl
# Taps and power grid of salvia_pcl
# =============================================================================

source flow/setup.tcl
load_stage 2_3_pins.odb

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows are already cut around the macros with their halos, so tapcell gets no
# halo of its own.
tapcell \
    -distance        $::env(TAP_DISTANCE) \
    -tapcell_master  $::env(TAP_CELL) \
    -endcap_master   $::env(TAP_CELL) \
    -halo_width_x    0 \
    -halo_width_y    0

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
# M8 and M9 carry no signals, so their straps are as wide as the layers allow
# (2 um) and at 10.8 um, so that each 16 um bump pad lies over a strap of each
# rail. At 1.6 um and 21.6 um, 9 of the 24 VSS pads had none under them and
# the bank array's VSS dropped 4.96% (run 08).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.160 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing between M6 and M7 (V6) and
# the GDS check between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macro grids
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width; M5 straps join them
# to the core grid's M6.
define_pdn_grid -name tables -macro -cells {fakeram7_2048x39 fakeram7_256x34} \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid tables -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# The core grid's M8 and M9 straps run on over the bank array. Straps of the
# banks' own on these layers cut the core's at every halo and left each bank
# an island that reached the grid only through M7 (run 13).
define_pdn_grid -name banks -macro -cells {fakeram7_64x256} \
    -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch  2.7 -offset 0.300
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_floorplan.odb
