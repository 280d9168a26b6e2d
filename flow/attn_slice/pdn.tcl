# ============================================================================
# pdn.tcl
# KV slice grid from M1 rails to M6 pins
# ============================================================================

# Core grid
# The drop is mostly along the M1 and M2 rails between M5 straps, so the
# straps stand at half the platform's pitch (2.7 um), offset so that none
# lies over a bank's pin edge. The banks draw 48 mW through their M4 pins,
# which every M5 strap crossing a bank meets. The M6 straps are the slice's
# supply pins, which the top's M7 straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 2.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks, supply pins on M4 under the M5 straps
# The keep-out of the core grid around a macro is no wider than the rows'
# keep-out, so that the rows next to a macro keep their vias to M5.
define_pdn_grid -name banks -voltage_domains CORE -macro \
  -cells fakeram_256x128 -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid banks -layers {M4 M5}
