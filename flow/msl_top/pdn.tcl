# -----------------------------------------------------------------------------
# pdn.tcl
# Top power grid, M1 to M9, joined to the lanes' M6
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the band, strips and channels; M7 crosses each lane
# at 10.8 um, inside the 14 um that the lanes' own drop allows for.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.896 -pitch 10.8 -offset 2.0
# M8 and M9 carry each bump's current across to the lanes' crossings. With
# 1.6 um straps at 21.6 and 12.5 um the top's own drop was near 10% even with
# the lanes' current spread over their crossings, so both layers are now
# about 60% covered, in straps of 2 um, the widest that M8 allows.
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.3   -pitch 6.6  -offset 1.0
# M9 straps of each rail every 6.25 um, so that every assumed 16 um bump
# (each rail on a 50 um grid) has two or three straps of its own rail under it.
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.125 -pitch 6.25 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Vias above M6 at the stock pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Lanes: their M6 pins meet the M7 straps
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells msl_lane -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAM rails on M4 meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x256 fakeram7_2048x39} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
