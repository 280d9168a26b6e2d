.. ===========================================================================
.. scorer_route.rst
.. Record of the scorer's clock tree and routing
.. ===========================================================================

=====================================
Run record: scorer tree and routing
=====================================

1 First tree
============

The scorer was taken from its placement with the spare gates (WNS +11.9 ps
at SS before them) through ``make route LEVEL=attn_scorer`` at 8 threads.
The tree stage met setup (+6.0 ps) and hold (+14.4 ps at FF) with a hold
margin of 15 ps, but inserted 9,819 hold buffers for 5,676 flops. Following
each buffer's output to its last load gave the split below.

=================== =======
Last load           Buffers
=================== =======
Scan input (SI)     8,387
Data input (D)      1,261
Other logic         136
Scan enable (SE)    35
=================== =======

Global routing then kept disabling the non-default rule of one clock net
at a time and restarting its 30 overflow iterations::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_buffer\/u_data_even\/beat_clock[1]
    [INFO GRT-0102] Start extra iteration 1/30

The run was stopped after 45 minutes of such iterations.

2 Cause and fix
===============

A scan link runs from one flop's QN to its neighbour's SI with almost no
delay, so every link between two flops on leaves of different arrival
needs hold delay, and the tree's hold skew was 193 ps. The kit's HB delay
cells were barred along with every ``*xp*`` cell, so each link took two or
three BUFx2 cells. Hold repair now takes a first pass with the HB cells
free on paths with 60 ps of setup to spare, and a second pass with
buffers, and the hold margin fell from 15 to 10 ps, which still covers the
4 to 6 ps between a block alone and flat timing. The scorer's level
setting ``hold_delay_cells`` turns the first pass on. The figures before
and after are listed below.

===================== ============ ============ ============ ==========
Stage                 Setup SS     Hold FF      Hold cells   Overflow
===================== ============ ============ ============ ==========
Tree, buffers only    +6.0 ps      +14.4 ps     9,819        not reached
Tree, HB cells        +6.7 ps      +8.9 ps      2,120        --
Global route          -32.4 ps     -5.0 ps      --           0
Global route, repair  +3.3 ps      +8.3 ps      --           0
Detailed route        +4.3 ps      -3.7 ps      --           --
===================== ============ ============ ============ ==========

Global routing converged within its first extra iterations, at 52% of M2
and 35% of all resources. Detailed routing took 3,423 s at 8 threads and
ended with no violation. The port registers lie within 13.8 ps of their
mean clock arrival at SS and 12.2 ps at FF. The hold misses after
extraction, 3.7 ps at FF and 2.5 ps at SS, are left to the eco stage.

The run was made from the scripts before the scan stitch removed the tie
and eight buffers that held the scan outputs low, so this layout still
holds those nine dead cells.

3 Eco stage and sign-off
========================

The eco stage mended the hold misses (8 endpoints, 4 hold buffers) and 33
slew misses (39 buffers), then routed again 5,811 nets, those of the 52
changed cells and of every cell within 2 um of them. After extraction,
setup was 8.5 ps short at SS, and the full sign-off run found 2,780 pins
over the slew limit at SS, the worst at 1.021 ns in a compressor of
``g_lane[0]`` (0.32 ns allowed), against 33 before the stage. That run also
failed gate simulation, because the scorer bench compared ``scan_out``,
which carries the chains once scan is inserted, and found the supply pins
of the 66 spare gates and their 6 ties unconnected, since global_connect
passes over dont_touch cells.

The eco result was set aside, and the final database was built again from
the routed one (detailed route figures above). The bench now leaves
``scan_out`` unchecked, and the finish stage releases the spare gates for
global_connect. The eco stage's rerouting of neighbour nets is the next
fix.

4 Second route
==============

Run 21 gave every constant load its own tie cell (``repair_tie_fanout`` at
the floorplan, 6,472 ties), buffered every data port (328 buffers), moved
7 branch buffers of the tree to their loads, and repaired at global route
outside the router's incremental mode. The placed utilization rose from
48.3% to 49.8%. The figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.3 ps      +9.4 ps      2,199 hold buffers
Global route          -42.3 ps     -0.0 ps      overflow 0 on every layer
Global route, repair  +5.2 ps      +8.0 ps
Detailed route        -34.1 ps     -2.5 ps      extracted, 0 violations
Eco                   +6.9 ps      +6.3 ps      83 cells, 155 nets routed
===================== ============ ============ ===========================

The setup miss after detailed routing began at an ``INVx1`` in the query
copy of ``g_lane[1]`` that drove 22.3 fF with a slew of 356 ps, a net that
the detailed route made longer than its global route. The eco stage's
design repair buffered 52 such nets (60 buffers), its timing repair swapped
the threshold voltage of 4 cells, and 17 hold buffers followed. Only the
nets of the 83 changed cells were routed again, and the router finished
without a restart. Register arrivals spread over 65.1 ps at SS, and the
port registers lie within 34.8 ps of the mean.

6 Third route
=============

Run 25 took in the same script changes as slice run 24. Each macro's clock
pin has a buffer of its own beside it (4 buffers, fed 18 to 29 um from the
macros), every slew repair keeps a 20% margin, and the repair at global
route runs whatever the slack. The figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.9 ps      +9.2 ps      2,167 hold buffers
Global route          -73.2 ps     -4.1 ps      overflow 0 on every layer
Global route, repair  +4.6 ps      +8.2 ps
Detailed route        -18.2 ps     -1.8 ps      extracted, 0 violations
Eco                   +1.9 ps      +5.2 ps      33 cells, 318 violations
===================== ============ ============ ===========================

The eco stage's detailed route stopped on DRT-1231 at an ``XNOR2x1`` of the
level-1 compressor of ``g_lane[1]`` group 3. Every signal net was then
routed again on its global routes, which took 54 minutes and left 318
violations, 272 of them metal spacing on M1 and M2, most against the
supply rails and around the gated clock roots of the summary buffer. The
same stage on the same database with the level's routing layers set gave
the same 318, so the layers were not the cause. The route stage's own
detailed route of the same design ends with none. The cause lies in the
clock roots' non-default rules (section 7).

7 Eco stage causes
==================

Three causes in the eco stage were found after run 25, each by a run of
its own.

* **Hold at sign-off.** The eco stage read the constraints before the
  parasitics. The port budgets count from the register nearest the mean
  clock arrival, which the constraints pick as they are read, so the stage
  picked ``u_buffer/u_data_even/g_beat[1].beat_summary[106]`` where
  sign-off, reading the parasitics first, picked ``u_read/code_min[311]``.
  An OpenSTA session on run 25's layout and sign-off's SS parasitics read
  ``sum_data[43]`` at +11.0 ps of hold in the first order and -2.7 ps in the
  second, as sign-off did. With both corners loaded and the parasitics
  first it read -0.8 ps, so a second corner in the session costs about
  2 ps of agreement.
* **Router markers.** A detailed route started afresh on the route stage's
  database, with no cell changed, read 259 violations after its first
  pass, around the gated clock roots of the summary buffer. With the 48
  non-default rules of the clock roots cleared, the same run read none.
* **Broken GDS.** Extraction reorders every net's wire in the session's
  database. A database written after an in-session extraction gave a slice
  GDS that lost M2 shapes (section 7 of the slice route record). The eco
  stage now writes its database straight after detailed routing and
  extracts it in a session of its own.

Run 27 (parasitics first, rules kept) ended with 315 router violations,
setup 0.4 ps short at SS and hold +6.0 ps at FF. ``signoff run --only
timing`` on that layout read setup -0.415 ps and hold +5.97 ps, so the hold
miss of run 25 was gone. Its setup miss, from
``g_lane[0].u_bound/lower_sum[7]`` to ``u_threshold/stage5_lower_max[18]``
through an ``INVx1`` driving 15.9 fF at 250 ps of slew, led to the second
repair round that the eco stage now runs whenever the first leaves a miss.

Run 31 took the scripts of commit ``6e5444e``. The eco stage cleared the
48 non-default rules of the clock roots, changed 36 cells, met DRT-1231 on
the same ``XNOR2x1`` pin once and passed it after clearing that cell's
nets, and ended with 45 router violations after one repair round. The
figures of the stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Eco, before repair    -18.2 ps     -1.8 ps      hold -3.7 ps at SS
Eco, after one round  +0.3 ps      +6.2 ps      36 cells, 75 nets routed
===================== ============ ============ ===========================

The full sign-off run read setup +0.27 ps and hold +6.2 ps, and its routing
check read no violation. It gives SIGNOFF PASS with 27 checks
(runs/signoff_runs.rst, section 5).

Run 35 took the eco stage of commit ``3058ee0`` and the partition views of
commit ``57064a1``. The eco stage sized one driver on its extracted wire
(``_507_``, ``INVx3`` to ``INVx4``), met DRT-1231 on the same ``XNOR2x1`` pin
once, and ended its first round 2.4 ps short of setup at SS, so a second
round ran. The figures of the stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Eco, after one round  -2.4 ps      +3.0 ps      hold +13.1 ps at SS
Eco, after two rounds +6.4 ps      +3.3 ps      42 cells, 87 nets routed
===================== ============ ============ ===========================

The stage took 60 minutes and ended with 58 router violations. The full
sign-off run read setup +6.42 ps and hold +3.33 ps, and its routing check
read no violation. It gives SIGNOFF PASS with 27 checks, and its figures
are recorded (46.6 mW, IR drop 0.297%).
