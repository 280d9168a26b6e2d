.. ===========================================================================
.. top_route.rst
.. Record of the top's first clock tree and global route
.. ===========================================================================

=====================================
Run record: top tree and global route
=====================================

1 Run
=====

The top was placed on the partitions' final views (slice run 17, scorer
run 16) and taken through ``make route LEVEL=bermejo_attn`` at 8 threads.
The views give the partitions' clock insertion as 381 to 411 ps at SS for
the slice. The figures of each stage, from ``place_summary.rpt``,
``cts_summary.rpt`` and ``route_summary.rpt``, are listed below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Placement             -47.5 ps     --           ideal clocks
Tree, before repair   -59.9 ps     -109.9 ps    skew 537 ps setup
Tree, after repair    -13.2 ps     +6.5 ps      8,639 hold buffers
Global route          -46.2 ps     -3.6 ps      overflow 0 on every layer
===================== ============ ============ ===========================

The top's registers are clocked at a mean of 828 ps at SS, to meet the
partitions' insertion, and lie within 87.8 ps of each other. The port
registers lie within 39.1 ps of the mean at SS, against 53.6 ps. Global
routing used 28% of M2, 33% of M4 and 25% of M6 without overflow, so DR-3
holds at global route. At placement the worst cut of the band carried 840
wires on 2,121 tracks (40%, between slices 1 and 2).

2 Failure
=========

The repair at global route stopped in its first setup iteration::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (603, 480) usage=65535 limit=3300

A usage of 65,535 is a counter that ran below zero in the incremental
router, not congestion, since the full route had no overflow. The worst
setup path at global route ends at ``u_softmax/level[1]``. The 8,639 hold
buffers, half the top's own cell count, follow from the 537 ps of skew
between the top's registers and the partitions' clock pins as the views
give them, and need a look at the views' clock arcs first. Detailed
routing, the eco stage and the top's sign-off were not run.

3 Second tree and global route
==============================

Run 22 took the top through the same flow as run 20, with the repair at
global route outside the router's incremental mode, port buffers, the
moved branch buffers and a functional scan budget of 30% of the period
outside the block. It read the partition views of runs 16 and 17, in a
copy of the checkout. The figures are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Placement             -87.2 ps     --           ideal clocks, scan_out ports
Tree, after repair    +4.8 ps      +7.2 ps      9,122 hold buffers
Global route          -47.3 ps     -11.4 ps     overflow 0 on every layer
Global route, repair  +3.3 ps      +7.3 ps      no GRT-0228
===================== ============ ============ ===========================

The worst placement paths ran from slice 3's ``scan_out`` to the top's
``scan_out`` ports on the west edge, about 400 um, against the partitions'
budget of 60% outside, and from ``scan_in[6]`` to a result register in the
east region, where the top's stripe 6 begins. The budget of 30% outside the
top covers both. The port registers lay within 44.3 ps of the mean clock
arrival at SS after the tree (59.0 ps before the tree step stopped moving
buffers with one or two loads and the delay buffers of latency balancing).
Its detailed route was stopped twice at 40% of the first iteration, when
free memory fell below 5 GB beside the partitions' routes (12 and 24 GB),
so run 22 has no routed figures.

4 Route on the final views
==========================

Run 23 took the top from synthesis through ``make finish`` on the views of
slice run 20 and scorer run 21, at 8 threads. The figures of each stage,
from the stage summaries, are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Placement             +12.7 ps     --           ideal clocks
Tree, after repair    +7.9 ps      +6.1 ps      8,449 hold buffers
Global route          -58.8 ps     -9.9 ps      overflow 0 on every layer
Global route, repair  +5.3 ps      +7.5 ps
Detailed route        +15.9 ps     -14.8 ps     extracted, 0 violations
Eco                   +14.4 ps     +4.7 ps      1,744 router violations
===================== ============ ============ ===========================

Global routing used 28% of M2, 33% of M4 and 25% of M6 without overflow,
so DR-3 holds, and at placement the worst cut of the band carried 904
wires on 2,121 tracks (43%, under the scorer's east end). After detailed
routing the top's registers were clocked at a mean of 711.5 ps at SS, and
the port registers lay within 34.7 ps of it (76.1 ps in the tree stage's
placement estimate, where the refill write-data registers hang on two slow
tree stages of 84 and 82 ps).

The eco stage mended 134 hold endpoints (136 buffers) and 109 slew nets,
and routed the nets of its 216 changed cells again. The router stopped
twice with DRT-1231, on ``u_summary/slot[31]`` (SE) and on a result chunk
register (SI), each beside a new hold buffer, and started again after the
nets within 2 um lost their wires. The third start stalled at 1,744
violations (914 metal spacing, 471 shorts, mostly on M1, M2 and M4) spread
over the band and the east region, and the stage wrote that database. The
routed database before the eco had none, with hold 14.8 ps short at FF.

5 Probe on interim views
========================

Run 28 took the top from floorplan through detailed routing on the slice
views of run 26 and the scorer views of run 25, with the partition clock
pin buffers, the ring clock's far-sink buffers and the 20% slew margin. The
figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +4.4 ps      +7.6 ps      7,700 hold buffers
Global route          -61.3 ps     -5.2 ps
Global route, repair  +5.8 ps      +7.7 ps
Detailed route        +12.5 ps     -23.9 ps     extracted, 0 violations
===================== ============ ============ ===========================

Floorplan, power grid, placement and the tree took 7 minutes together, and
the route stage 25 minutes. After detailed routing the mean clock arrival
at SS fell from 739.9 to 692.0 ps, and the worst hold paths are scan links
between result registers whose clocks arrive 88 ps apart at FF. The eco
stage, then still with the clock roots' non-default rules, stopped twice on
DRT-1231 (``u_query_loader/g_beat[2].beat_register[67]`` and
``u_summary/slot[196]``) and stalled at 970 violations, and the run was
stopped there.

6 Route on the views of runs 30 and 31
======================================

Run 32 took the top from floorplan through ``make handoff`` on the views of
slice run 30 and scorer run 31, with the scripts of commit ``6e5444e``, at
8 threads. The figures of each stage, from the stage summaries, are given
below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +5.3 ps      +6.6 ps      8,153 hold buffers
Global route          -59.0 ps     -11.1 ps     overflow 0 on every layer
Global route, repair  +6.1 ps      +8.0 ps
Detailed route        +25.6 ps     -14.3 ps     extracted, 0 violations
Eco                   +38.6 ps     +4.8 ps      398 cells, 0 violations
===================== ============ ============ ===========================

Global routing used 28.6% of M2, 32.9% of M4 and 25.3% of M6 without
overflow, so DR-3 holds. The eco stage read setup +38.6 ps before its
repair, where the route stage had read +25.6 ps on the same database, since
the route stage reads the constraints before the parasitics and so counts
the port budgets from another register. The eco stage cleared 119
non-default rules, inserted 367 hold buffers, and its router finished
without a restart and without a violation in 11 minutes. After it the
top's registers are clocked at a mean of 693.2 ps at SS, and the port
registers lie within 42.7 ps of it, against 53.6 ps.

7 Probe of the new grid and eco stage
=====================================

Run 33 took the top from floorplan through the route stage on the views of
runs 30 and 31, with the M7 straps at 5.4 um and the band-side keep-out of
0.54 um (commit ``201b46a``). Its eco and finish stages ran in a folder of
their own with the eco stage of commit ``3058ee0``, and the sign-off
command judged that layout with ``--only ir,electrical,slack,clocks``. The
figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Global route          -58.7 ps     -14.0 ps     overflow 0, M7 unused
Global route, repair  +6.5 ps      +7.8 ps
Detailed route        +31.8 ps     -17.5 ps     extracted, 0 violations
Eco                   +30.9 ps     +5.0 ps      468 cells, 0 violations
===================== ============ ============ ===========================

The eco stage sized 44 band and refill drivers on their extracted wires,
and inserted 422 hold buffers against the partitions' derated views. The
sign-off run found no slew miss (worst 0.3198 ns at SS), setup +27.1 ps,
hold +5.0 ps and clock slew 57.1 ps at TT. Flat timing at FF on this
layout read hold +5.0 ps, where run 32 read -3.2 ps. The drop on the
band's lowest VSS rail was gone, and the scorer read 1.10% on VDD and
1.24% on VSS. The slices read no drop, since the solver's script gave them
0.0 W while a slice sign-off run had emptied the slice's folder. The
scorer carried its 46.6 mW of run 31.
Of the scorer's 7.7 mV on VDD, 4.0 mV lay on the 1.0 um of its M6 pins
between the nearest strap and the pins' middles, where the solver draws a
partition's current. The partitions' supply pins were therefore cut at
their via rows (commit ``57064a1``).

8 Route on the views of runs 34 and 35
======================================

Run 36 took the top from floorplan through ``make finish`` on the views of
slice run 34 and scorer run 35, whose supply pins are cut at their via
rows, with the scripts of commit ``57064a1`` at 8 threads. Run 37 repeated
its eco and finish stages with the top's 40 ps setup margin (commit
``1aa3cb9``). The figures of each stage, from the stage summaries, are given
below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +7.5 ps      +7.5 ps      9,241 hold buffers
Global route          -50.9 ps     -9.3 ps      overflow 0 on every layer
Global route, repair  +5.3 ps      +8.0 ps
Detailed route        +29.2 ps     -14.0 ps     extracted, 0 violations
Eco, run 36           +18.4 ps     +4.5 ps      170 cells, two rounds
Eco, run 37           +31.8 ps     +4.5 ps      173 cells, two rounds
===================== ============ ============ ===========================

Global routing used 28.8% of M2, 32.7% of M4 and 25.6% of M6, and none
of M7, without overflow. In run 36 the eco stage sized 57 drivers on their
extracted wires and inserted 13 hold buffers against the derated views.
Its first round left one driver over the slew limit, so a second round
sized it and ended with no slew miss and no router violation. The full
sign-off run on run 36 passed every check but the three ``tool:`` rows,
with IR drop 0.28% on VDD and 0.24% on VSS. Flat timing on it read hold
+3.3 ps at FF, and setup 8.1 ps short at SS on ``result_valid``, whose
budget counts from a register 26.7 ps earlier in the flat netlist than in
the top's own, which led to the top's setup margin of run 37.

9 Scan-in gate and the core reset synchronizer
==============================================

The sign-off equivalence checks compared the scorer's ``scan_in`` pins,
which the RTL drove from the top's ``scan_in`` ports and scan insertion
from the top segment's last flops (8 of 1,681 macro inputs). The top now
gates the scorer's ``scan_in`` with ``scan_en`` (commit ``8ad9223``), and
the stitch ends the top segment at that gate. On the tree-stage database
of run 38 the sign-off command's ``equiv`` and ``rtl`` checks passed all
six items each, the 35 softmax registers that ``rtl`` had left undecided
among them.

Run 38 took the top from synthesis through the eco stage with the scripts
of commit ``8ad9223``. The figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +5.8 ps      +4.3 ps      8,453 hold buffers
Global route          -65.7 ps     -0.7 ps      overflow 0 on every layer
Global route, repair  -28.5 ps     +8.0 ps
Detailed route        -9.0 ps      -15.4 ps     extracted, 0 violations
Eco, one round        -2.2 ps      -2.5 ps
Eco, two rounds       -81.8 ps     +5.8 ps      167 cells, 0 violations
===================== ============ ============ ===========================

The second round's hold repair put a ``BUFx2`` on the ``refill_tvalid``
net before ``u_refill_control/_670_``, and legalization placed it 54 um
from that load, so its extracted wire took 122 ps at SS and the paths into
``u_refill_control/ready`` and ``beat_index`` missed setup by 81.8 and
60.5 ps. A third round, while a miss remains, stopped in the same session
on RSZ-0074 at ``u_softmax/_3028_`` (commit ``19ba5c4``). With setup repair
barred from pin swaps (commit ``997bbea``) the second round ended at
-2.0 ps and +4.1 ps, and the third round stopped on the same net again. A
fresh session on that database repaired clean, so the stop lies in the
session's state after two incremental routes. The eco stage was set back
to two rounds.

The remaining miss was the ``refill_tready`` port. STA on the second
round's database read it at +0.7 ps at SS, ``result_valid`` at +55.8 ps
and ``query_ready`` at +398.8 ps. All three ports are gated by the core
reset synchronizer's output, which the placer had put at x 33 um beside
``core_rst_n``, while ``refill_tready`` and ``result_valid`` leave at
x 434 um. That path held 175 ps of wire and buffers, and the resizer could
not buffer the synchronizer's output further (RSZ-0075). The top now
guides the synchronizer to the east end of the band (x 396 to 406 um), and
``query_ready`` takes the long wire instead. A fence there stopped
``check_placement`` with a range error, so a guide region holds it.

Run 42 took the top from floorplan through ``make finish`` with the guide
region and the two-round eco stage (commit ``cd05d76``). The figures of
each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.2 ps      +8.8 ps      7,402 hold buffers
Global route          -53.6 ps     -14.1 ps     overflow 0 on every layer
Global route, repair  +5.6 ps      +7.8 ps
Detailed route        -10.6 ps     -20.6 ps     extracted, 0 violations
Eco, one round        +42.5 ps     +2.7 ps
Eco, two rounds       +22.1 ps     +3.3 ps      427 cells, 0 violations
===================== ============ ============ ===========================

Global routing used 29.9% of M2, 33.5% of M4 and 26.4% of M6 without
overflow. The full sign-off run read setup +23.6 ps and hold +3.3 ps. Its
port register skew at SS was 67.2 ps against 53.6 ps. The late port
registers are 57 ``refill_tdata`` input registers of ``u_refill_control``
and the two flops of the core reset synchronizer, all on leaves at the east
edge, up to 67 ps after the mean arrival of 712.8 ps. The tree stage had
read 55.1 ps already. Flat timing read hold 4.3 ps short at SS from
``refill_tdata[55]`` into ``u_refill_control/write_data[55]``, whose input
budget counts from a register that flat timing clocks at 644 ps.

10 Register tree trimmed to the gated subtrees
==============================================

The port registers of run 42 spread from -37.4 to +67.2 ps about the mean
arrival at SS. A probe on its routed database grouped the top's 3,959
registers by the branch of the tree that clocks them. The 1,116 registers
of the ungated register tree came 16 to 63 ps after the mean, and the
registers behind the clock gates came 0 to 37 ps before it. The late
refill input registers hang on the register tree's level-3 branches 3_4
and 3_5, whose buffers drive 14 leaves each over up to 105 um of the band.
The tree builder had put a chain of delay buffers of about 23 ps each
before the register tree, to balance it with the partitions' insertion
delay, and had balanced the gated subtrees by its own model. The
level's tree script now removes delay buffers from the end of that chain,
one at a time, while each removal brings the mean latencies at SS of the
two groups closer (commit ``73714bb``). It removed two on the placement of
run 42, and the placement estimate of the port registers' spread went from
-15.9/+55.1 ps to -11.0/+25.2 ps.

Run 43 took the top from floorplan through ``make handoff`` with that
script. Its first eco round stopped on RSZ-0074, where rebuffering built
the tree of ``u_softmax/_0024_`` from global routes that reached one of its
two loads. The top's setup repair in the eco stage now inserts no buffer
(commit ``fd182e2``), and the eco stage ran again from the routed database.
The figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.8 ps      +8.7 ps      6,473 hold buffers, port
                                                registers within 23.6 ps
Global route          -54.1 ps     -24.0 ps     overflow 0 on every layer
Global route, repair  +5.2 ps      +8.0 ps
Detailed route        -0.3 ps      -14.8 ps     extracted, 0 violations
Eco, one round        +14.5 ps     +5.2 ps      231 cells, 0 violations
===================== ============ ============ ===========================

The register arrivals at SS spread over 57.3 ps at the eco stage (110 ps
in run 42), and the port registers lay within 32.2 ps of the mean. The
full sign-off run read port skew 32.2 ps at SS, clock skew 63.8 ps and
setup +14.5 ps. Flat timing read setup 14.9 ps short at SS, from
``u_summary/send_beat[0]`` into the scorer's ``sum_data_q[106]``, where an
``AO221x1`` drove the scorer's input with 177 ps of slew into two of the
scorer's hold delay cells. The scorer's view sees that input with 78.4 ps to
spare. Flat hold at SS was 6.8 ps short from ``refill_tdata[41]``.

A probe of the partitions' input pins in run 43 found 700 of them over
320 ps at SS, up to 913 ps on the query and write buses, since a partition's
view sets no slew limit on its inputs. Run 42 had 719, up to 879 ps.

11 Slew limit at the partitions' inputs
=======================================

Run 44 set the kit's cell limit of 320 ps for the whole design in the top's
constraints (``set_max_transition 320 [current_design]``), which adds it to
the partitions' pins. It was built in a clone of the scripts of run 43 with
that line added, from synthesis on. Placement repair inserted 2,784
buffers on slew, and the tree stage removed two delay buffers again. The
figures of each stage are given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, after repair    +8.5 ps      +8.5 ps      6,523 hold buffers, port
                                                registers within 23.9 ps
Detailed route        +18.4 ps     -10.2 ps     extracted, 0 violations
Eco, one round        +22.9 ps     +5.9 ps      157 cells, 309 violations
===================== ============ ============ ===========================

In the eco round the router stopped on DRT-1231 at
``u_summary/slot[323]``, and after that cell's nets lost their wires it
started again and stayed at 309 violations for more than 15 iterations,
225 of them M2 shorts spread along the band. A second eco run that routed
every signal net again at that stop came to 310 violations after five
iterations and was stopped. Since a full route of the same nets also ends
there, the cause lies in the eco round's cells and placement, not in the
incremental route, and it was not found. The line was not kept, and the
top's hand-off layout is run 43's.

12 Cause of run 44's router violations
======================================

Section 11 put the cause in the eco round's cells and placement. A later
reading of run 44's databases found it in the router session instead. Run
44's ``6_final.odb`` and the full reroute's ``6_eco.odb`` hold the same 309
markers box for box, 285 of them within 0.15 um of a line of the router's
window grid, where about 45 would fall by chance. The first
``detailed_route`` of the eco round stopped on DRT-1231 at 40% of its first
pass with 309 violations. The restart in the same session read no design,
began at 309 and ended on the same boxes, since the router only updates
the design it holds in memory. A fresh ``drt::check_drc`` of the band on
the written wires found no short. It found 136 end-of-line, spacing and
width markers, against 126 in run 43's signed-off layout. The band's
density did not differ between the runs.

==================================== ============ ============
Figure                               Run 43       Run 44
==================================== ============ ============
Band utilization, placed             16.3%        16.7%
Densest 10 x 8.5 um bin, placed      24.1%        25.1%
Repair buffers in the band, routed   7,427        7,853
Fresh check of the band, shorts      0            0
Fresh check of the band, all         126          136
==================================== ============ ============

The DRT-1231 pin was the scan enable of ``u_summary/slot[323]``. The route
stage had split a kept M2 wire of its net exactly on the window edge at
x = 323.19 um and ended it on the pin's M2 strip, whose access points lie
in the next window. The eco's incremental pass took the pin into the west
window through that wire and found no access point there.

The eco stage now routes in a session of its own each time
(``eco_route.tcl`` on a written database), and clears the nets of a
DRT-1231 pin's cell there before it starts again. On a copy of run 44's
route database with run 44's scripts, that eco ended with 0 violations,
setup +23.0 ps at SS and hold +5.9 ps at FF, in 1,536 s at 4 threads.
