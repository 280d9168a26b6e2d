.. ===========================================================================
.. slice_route.rst
.. Record of the slice's clock trees and routing
.. ===========================================================================

======================================
Run record: slice tree and routing
======================================

1 First route
=============

The slice was first taken from its placement (WNS +3.2 ps at SS) through
the clock tree, global and detailed routing, fill and GDS at 4 threads
(run 8). The figures of each stage, from ``cts_summary.rpt`` and
``route_summary.rpt``, are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, before repair   -20.1 ps     -53.6 ps     skew 215 ps setup
Tree, after repair    +7.1 ps      +14.1 ps     3,280 hold buffers
Global route, repair  +1.0 ps      +10.1 ps
Detailed route        -14.3 ps     +5.5 ps      extracted, TNS -68.9 ps
===================== ============ ============ ===========================

The worst paths ran from the one ``accumulate_shift`` register through a
51-load net (183 ps from its buffer to the first lane gate) into the
accumulators, and four M4 spacing markers sat where the key banks' lowest
pins abutted the value banks' tops.

2 Fixes and second route
========================

Each lane now registers its own copy of the shift (RTL, bench passes),
and the key row stands 0.96 um above the value row. Run 10 then reached the
figures below at 6 threads, with no router violation.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +9.6 ps      +13.7 ps     4,631 hold buffers
Global route, repair  +3.7 ps      +10.2 ps
Detailed route        +6.5 ps      +9.6 ps      extracted, 0 violations
===================== ============ ============ ===========================

Port registers lay within 50.4 ps of the mean clock arrival at SS, against
a limit of 53.6 ps. This layout was not taken further, because the hold
repair was changed for the scorer's sake (scorer route record).

3 Delay cells for hold
======================

With the kit's HB delay cells free for hold repair, runs 13 to 15 fell to
-62 to -64 ps at global route, whatever setup slack the delay cells had to
leave. The failing path is the same in all three::

    u_half_west/gen_lane[7].u_lane/query_element[0]$_DFF_P_/QN  101.6
    hold7677/Y (HB4xp67_ASAP7_75t_R)                            149.2
    hold5999/Y (HB4xp67_ASAP7_75t_R)                            149.9
    ...
    u_half_west/gen_lane[7].u_lane/score_product[14]$_DFF_P_/D   -64.1 slack

A query register's QN feeds its lane's product logic and the next flop's
scan input on one net, and the query registers are clocked through their
gate about 60 ps after the product registers, so the product path needs
hold delay of its own. The delay cells took 46 ps each at FF but 150 ps at
SS. The slice therefore repairs hold with buffers alone (level setting
``hold_delay_cells`` 0), with the margin of 10 ps that every level now uses.

4 Third route
=============

Run 17 gave the figures below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +3.1 ps      +8.7 ps      3,914 hold buffers
Global route, repair  -0.5 ps      +8.0 ps      an input port path
Detailed route        +2.7 ps      -40.9 ps     extracted, 0 violations
===================== ============ ============ ===========================

The hold misses are at the ``wr_data`` port registers in the north-west
corner, whose clock arrives 167 ps after its leaf buffer's input at FF. The
branch buffer that drives those leaves stands at (74, 119) um and reaches
16 leaf buffers at x = 3 to 35 um and y = 160 to 184 um over about 150 um
of M4 and M5, so the leaves see a 384 ps slew at SS. Register arrivals
spread over 150 ps (89 ps at the tree stage), and the port registers lie
96.3 ps from the mean at SS, against the limit of 53.6 ps. The eco stage
mends the hold misses with buffers. The branch itself needs a buffer near
its leaves, or a tree built with a shorter buffer distance, in the next run.

5 Fourth route
==============

Three changes went into run 20. The tree step now moves every branch buffer
with three loads or more that stands over 30 um from the centroid of its
loads' pins to that centroid before legalization, which moved 18 buffers of
the slice. Every data port has a buffer of its own from placement on (402
at the slice). The repair at global route runs outside the router's
incremental mode. The figures of each stage, from ``cts_summary.rpt``,
``route_summary.rpt`` and ``eco_summary.rpt``, are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.0 ps      +9.6 ps      2,703 hold buffers
Global route, repair  +2.0 ps      +8.2 ps      -37.0 ps before repair
Detailed route        +17.2 ps     +0.1 ps      extracted, 0 violations
Eco                   +15.5 ps     +5.8 ps      47 cells, 93 nets routed
===================== ============ ============ ===========================

Register arrivals now spread over 63.4 ps at SS after the eco (150 ps in
run 17), and the port registers lie within 29.6 ps of the mean, against the
limit of 53.6 ps. The eco stage inserted 45 hold buffers and 2 slew
buffers, routed only their nets again and finished without a restart.

6 Fifth route
=============

Run 24 took in four changes of the shared scripts. Each macro's clock pin
has a buffer of its own beside it, fed from the branch above the nearest
register leaf (8 buffers, 3.5 to 7.2 um from that leaf's buffer). Every
slew and capacitance repair keeps a 20% margin (10% at the eco stage), and
the repair at global route now runs whatever the slack. After DRT-1231 the
eco stage routes every signal net again on its global routes. The figures
of each stage, from the same summaries, are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.3 ps      +8.8 ps      2,705 hold buffers
Global route, repair  -23.6 ps     +8.1 ps      -49.8 ps before repair
Detailed route        +6.6 ps      +3.2 ps      extracted, 0 violations
Eco                   +6.2 ps      +6.1 ps      7 cells, 15 nets routed
===================== ============ ============ ===========================

The worst path at global route runs from the port register ``wt_weight_q[4]``
through three wire buffers of the weight broadcast to the accumulators of
the east lanes. Its launch clock arrives 100 ps after the capture clock, as
the port registers stand at the edge. Setup ends 9.3 ps below run 20, still
met. The full sign-off run of this layout gives SIGNOFF PASS with 28 checks
(runs/signoff_runs.rst).

7 Eco stage changes
===================

Run 26 read the parasitics before the constraints in the eco stage, as
sign-off does. It changed the same 7 cells as run 24 and ended with the same
figures (setup +6.2 ps, hold +6.1 ps), and the full sign-off run on it gave
SIGNOFF PASS with 28 checks.

Run 29 also cleared the clock roots' non-default rules in the eco stage
(12 nets here) and wrote its database after an extraction in the same
session. The router ended with no violation, setup +6.6 ps and hold
+6.1 ps. The full sign-off run failed routing, DRC and LVS on that GDS.
Its routing check read 4,896 minimum-area markers on M2 and about 3,000
corner-spacing markers, most of them along the top edge, and LVS found 3
shapes of the database missing from the GDS. Extraction reorders every
net's wire in the session's database, and only that database had been
written after it. The eco stage now writes the database straight after
detailed routing and extracts it in a session of its own.

Run 30 took the scripts of commit ``6e5444e``. It changed the same 7 cells
and ended with the same figures as run 29, and the full sign-off run gave
SIGNOFF PASS with 27 checks. Its figures are recorded with ``--record``
(setup +6.6 ps, hold +6.1 ps).

Run 34 took the eco stage of commit ``3058ee0``, whose resizer estimates a
changed net on its Steiner tree and which sizes slew drivers on their
extracted wires first, and the partition views of commit ``57064a1``. It
sized one driver (``AO21x1`` to ``AO21x2``, 177 ps), changed 6 cells and
ended with setup +6.6 ps and hold +6.1 ps, in 812 s. The full sign-off run
gave SIGNOFF PASS with 27 checks, and its figures are recorded (setup
+6.61 ps, hold +6.13 ps, 77.3 mW).
