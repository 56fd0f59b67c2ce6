# Power grid of rdoq

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place M7 straps clear of the reserved bands
# The bands take the first 16 of every 64 M7 tracks from the die's west edge. A
# VDD and VSS pair sits in the free 48 tracks of every second period, so the M6 to
# M8 vias land outside the bands. The pairs take about 17% of the M7 tracks. The stripe offset is to the centre of the first
# strap (VSS), with VDD one pitch of width and spacing east of it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_llx [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_track 0.064
set band_period [expr {64 * $m7_track}]
set m7_width 0.544
set m7_spacing 1.056
set m7_pitch [expr {2 * $band_period}]
set m7_first [expr {$band_period + 24 * $m7_track}]
set m7_offset [expr {$m7_first - $core_llx}]

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
# Spread the bump current on a dense M8 and M9 mesh
# With a pair every 21.6 um the spreading from the bumps took 42 mV of the 58 mV
# worst drop (run route-d3). These layers carry no signals.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

# Connect layers
# V6 and V8 arrays need a wider cut pitch than pdngen chooses, or the deck flags
# cut spacing.
# One V1 cut every 0.54 um along the rails
# At the minimum cut pitch the M1 to M2 rail vias came to 4.25 million cuts, half of
# the detailed router's fixed shapes, which every routing region copies: they
# held 21 of the 33 GB that the router's first regions kept (run drt-mem-base).
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the macros' M4 rails from M5 straps of their own
# A macro sat under a single core M5 strap of each net and drew its current
# through it. The offset keeps a via at each end of the macros' M4 pins.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_64x64} -halo {0.5 0.5 0.5 0.5} -orient {R0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
