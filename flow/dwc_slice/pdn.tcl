# ==============================================================================
# pdn.tcl  Slice power grid with M7 supply pins
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cell grid
# ------------------------------------------------------------------------------

# The M7 straps are the slice's supply pins, and the top's M8 drops onto them.
define_pdn_grid -name slice -voltage_domains CORE -pins M7

add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.540 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
# Each memory draws its Liberty's clock energy (5.4 mW at 1 GHz) on top of the
# specification's 2 mW, so M6 and M7 are as wide as the deck allows (640 nm).
# Doubling both moved the drop only from 0.557% to 0.537%, and M7 at 1,088 nm
# broke that limit.
add_pdn_stripe -grid slice -layer M6 -width 0.576 -spacing 0.096 -pitch 4.320 -offset 2.160
# The top's M8 straps drop onto the M7 pins through vias at each crossing.
# M7 is at the deck's widest, so the pins are added, not widened: at half
# the first run's pitch, twice as many vias carry the top's current in.
add_pdn_stripe -grid slice -layer M7 -width 0.640 -spacing 0.352 -pitch 4.320 -offset 2.160

add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart, and the rule deck wants 45.
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# ------------------------------------------------------------------------------
# Memory grid
# ------------------------------------------------------------------------------

# M5 straps cross each memory's M4 supply pins and meet the M6 straps above.
set memory_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" && [lsearch $memory_masters [$master getName]] < 0 } {
    lappend memory_masters [$master getName]
  }
}

define_pdn_grid -name memory -voltage_domains CORE -macro -cells $memory_masters \
  -halo {0.540 0.750 0.540 0.750}

add_pdn_stripe -grid memory -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 0.800
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.078 0.078}
