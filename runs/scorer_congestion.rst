.. ===========================================================================
.. scorer_congestion.rst
.. Record of the scorer's global-route congestion after placement
.. ===========================================================================

=====================================
Run record: scorer congestion
=====================================

1 Cause
=======

The scorer placed with setup met, but the global route estimate at the end
of the place stage overflowed by 52,342, almost all on the horizontal layers
over the two inner macros (x = 120 to 160 and 180 to 220 um), where only M6
runs across a macro. Only a third of each lane's bound tree lay in its own
region, and the loop logic lay in the foot band.

Of the 1,660 nets that cross the middle of ``u_cmin_even`` (run 2 below),
514 are summary write data, since every summary bit goes to an even and an
odd macro, and about 870 are query bits and pair sums with their repair
buffers, since all 800 of them feed both lanes. About 100 are lane sums to
the loop.

2 Fix tried
===========

Each lane's tree, with the 512 read-register bits that feed it, and the loop
logic are given guide groups before global placement: region A or B with
the foot band below it, and the loop column with the foot band below it.
The groups are removed again before detailed placement, because kept groups
stopped legalization (DPL-0036, DPL-0017). The runs are listed below.

=== ==================================================== ======= ======= ===== ====== ========
Run Change                                               M2      M4      M6    Total  WNS (ps)
=== ==================================================== ======= ======= ===== ====== ========
0   no regions                                           22,676  24,284  5,195 52,342 +11.3
1   lanes in regions and upper foot band, margin 0.10    18,416  24,172  7,118 50,376 +8.1
2   lanes in regions and the full foot band, margin 0.10 10,173  15,611  7,289 33,365 +9.6
3   run 2 with a density margin of 0.05 (kept)           8,460   15,598  7,469 31,850 +11.5
6   run 3 with a density margin of 0.02                  9,211   14,729  7,971 32,257 +9.0
=== ==================================================== ======= ======= ===== ====== ========

Run 4 judged run 2 with the route stage's layer adjustments (25,155), and
run 5, with lane regions reaching under the inner macros, diverged in global
placement (GPL-0305). With run 3 every guide member lies in its guide (the
trees and the loop at 100%), 62% of the loop logic's area lies in the loop
column itself, and the cut through ``u_cmin_even`` carries 762 wires on 1,861
M2 tracks, 637 on 1,496 M4 tracks and 779 on 1,123 M6 tracks.

3 RTL change
============

The cut was over capacity even with a perfect placement, so the RTL gave
each lane its own copy of the query register and pair sums, and each macro
parity its own copy of the summary write data, all loaded from the 128-bit
beats (about 1,316 flops more). With those copies in the lanes' guides the
scorer placed at WNS +11.9 ps, 48.3% utilization (region A 56.8%, loop
column 36.3%, region B 57.2%, foot band 40.8%), and the global route
estimate showed no overflow on any layer. The cut through ``u_cmin_even``
now carries 762 wires on 4,480 tracks (17%), against 2,178 wires before.

4 Not checked
=============

The scorer has not been taken through the clock tree or routing yet.
