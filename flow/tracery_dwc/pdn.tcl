# ==============================================================================
# pdn.tcl  Top power grid with M8 and M9 over the whole die
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Rails and the M5 to M7 straps serve the top's own cells and stop at the
# slices. M8 and M9 cross the whole die, M8 over the slices' M7 supply pins.
# They carry no signal, so both are at the deck's widest strap (2.0 um) with
# its spacing (1.0 um), a third of each layer for each net. The sign-off
# solver draws each slice pin's current at the pin's middle (y 90.585 um),
# so a VDD and a VSS strap on M8 stand 0.5 um either side of it. A VDD strap
# on M9 is centred under the first bump column, so each 16 um bump lies over
# two or three straps of its net.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 8.640 -offset 4.320
add_pdn_stripe -grid top -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 7.545
add_pdn_stripe -grid top -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.596

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen packs V6 cuts 34 nm apart where the deck wants 45, and its V8 arrays
# fail the layout's wire check, so both connections get a cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The slice's M7 straps are its supply pins, and the top's M8 lands on them.
# The halo is left, bottom, right, top. With 0.54 um on the north side the
# top's M5 straps began 1.06 um above the slices, past the VDD rail of the
# first row, which then had no via and dropped 3.37% (top run 6); 0.27 um
# lets the straps reach that rail.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dwc_slice \
  -halo {0.540 0.540 0.540 0.270}
add_pdn_connect -grid slices -layers {M7 M8}

# ------------------------------------------------------------------------------
# Reference memories
# ------------------------------------------------------------------------------

# M5 straps cross each memory's M4 supply pins and meet the top's M6 above.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {0.540 0.750 0.540 0.750}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.800
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
