# ============================================================================
# pdn.tcl
# Top grid from M1 rails to M7 straps over the partitions
# ============================================================================

# Core grid
# M7 straps cross the whole die and are the top's supply pins, where a
# chip-level M8 mesh would feed them. Under them the top's own logic has
# the partitions' rail and M5 pitch, with M6 straps between the M5 straps
# and M7. Over a partition the M7 straps land on its M6 supply pins.
#
# The sign-off solver draws a partition's whole current from three points
# on each of its M6 pins, the two ends and the middle. At a pitch of
# 10.8 um the nearest strap stood 5.4 um from a slice's middle, and run 32
# read 8.7 mV (1.24%) at the slices. At 5.4 um, offset so that VDD and VSS
# straps stand within 1.8 um of every partition's middle, that lateral path
# is a third as long, and the chip mesh has twice the feed points.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 2.000
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 1.330
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock M6 to M7 via array puts its cuts closer than the deck's V6 spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Partitions, joined from M7 to their M6 pins
# The keep-out spans the channels beside and between the slices, which hold
# no rows, so that the grid leaves no strip there to repair. On the band's
# side it is half the rows' keep-out. At 1.0 um the via stack to the band's
# lowest VSS rail (y 185.49) reached into it, so no M5 strap met that rail
# and run 32 read 40.8 mV (5.83%) along it.
define_pdn_grid -name slices -voltage_domains CORE -macro \
  -cells attn_slice -halo {1.0 1.0 1.0 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
define_pdn_grid -name scorer -voltage_domains CORE -macro \
  -cells attn_scorer -halo {1.0 0.54 1.0 1.0}
add_pdn_connect -grid scorer -layers {M6 M7} -cut_pitch {0.078 0.078}
