.. ===========================================================================
.. recovery.rst
.. Release 1.1 power and area recovery
.. ===========================================================================

====================================
Run record: power and area recovery
====================================

1 Where the power and area go
=============================

Release 1.0's layouts were built again on this machine from commit
``a5eb8b3``, whose flow inputs are those of release 1.0, and the sign-off
command's power check was run alone on each (``signoff run --only power``).
Run 61 is the slice, run 62 the scorer and run 63 the top. The partitions'
cell areas, slacks and workload power equal those of runs 56 and 57
(4,882.24 um2, +3.0 ps and 77.325 mW for the slice, 8,543.97 um2, +3.3 ps
and 46.158 mW for the scorer), and the top's cell area and slack those of
run 59. The top's power check, run alone, counts its own cells without the
partitions' runs.

``make power-area-split`` classes each cell by the names that the flow
gives it (flow/checks/area_split.tcl on the final database,
flow/checks/power_split.py on the power check's table of instances). The
logic power is the workload's power less the macros', as the goal counts
it. The split of each partition's logic power, in mW, is listed below.

===================== ======= ======== ======= ======= ========
Class                 Slice   Share    Scorer  Share   Scorer
                      (mW)             (mW)            cells
===================== ======= ======== ======= ======= ========
Clock tree cells      2.508   30.8%    2.596   34.5%   1,013
Flops                 2.303   28.3%    2.623   34.8%   5,524
Logic                 1.773   21.8%    1.429   19.0%   50,177
Timing repair buffers 1.105   13.6%    0.680   9.0%    2,204
Hold cells            0.378   4.6%     0.128   1.7%    4,121
Port buffers          0.075   0.9%     0.071   0.9%    336
Clock gates           0.001   0.0%     0.007   0.1%    17
Total                 8.142            7.534
===================== ======= ======== ======= ======= ========

Of the slice's 8.142 mW, 4.674 mW is internal, 3.434 mW switching and
0.035 mW leakage, and of the scorer's 7.534 mW, 4.709, 2.780 and 0.045 mW.
The sign-off command's own groups give the slice 2.52 mW of clock, 2.30 mW
of sequential and 3.32 mW of combinational power, and the scorer 2.81,
2.62 and 2.11 mW. Leakage is under 1% at TT, so a threshold swap saves
little there. The clock tree and the flops take 59% of the slice's logic
power and 69% of the scorer's. A flop clocked every cycle draws 1.1 to
1.4 uW and one behind a closed gate 0.2 to 0.35 uW.

Within the tree, the leaf buffers, all BUFx12, draw 1.68 mW in the slice
(220 cells) and 1.79 mW in the scorer (237), and the tree builder's dummy
loads, 207 and 392 cells, 0.22 and 0.19 mW. The cell area of each
partition by class, in um2, is listed below.

===================== ========= ====== ========= ======
Class                 Slice     Cells  Scorer    Cells
===================== ========= ====== ========= ======
Logic                 3,555.55  33,818 5,567.17  50,177
Flops                 833.61    2,287  2,013.50  5,524
Hold cells            203.83    2,796  412.57    4,121
Timing repair buffers 156.69    1,579  322.25    2,204
Clock tree cells      90.43     500    183.05    1,013
Port buffers          41.61     410    34.06     336
Spare cells           0         0      6.91      72
Clock gates           0.52      2      4.46      17
Total                 4,882.24  41,392 8,543.97  63,464
===================== ========= ====== ========= ======

The top's own cells, in run 63's layout (equal to run 59's, 3,559.28
um2), draw 8.278 mW of the workload's power, the partitions counted apart.
They are listed below by class.

===================== ========= ====== =========
Class                 Area      Cells  Power
                      (um2)            (mW)
===================== ========= ====== =========
Flops                 1,470.09  4,033  1.762
Logic                 1,229.75  12,321 1.686
Timing repair buffers 403.15    3,200  2.290
Hold cells            215.96    2,218  0.142
Clock tree cells      166.84    921    2.123
Port buffers          62.74     615    0.261
Clock gates           10.76     41     0.014
Total                 3,559.28  23,349 8.278
===================== ========= ====== =========

The top's goal binds its area only, at 3,630 um2, so that hold repair
moved out of a partition is paid for there.

The work below was chosen from these splits. Hold cells and the tree
hold the area that can go without touching the function, and the tree's
leaves the power. The flops' clock power would fall only with more clock
gating, an RTL change, and the logic's only by slower cells on paths that
have slack. Neither was taken first, since the goals lie within what the
hold cells and the tree give.

2 Runs
======

The runs of the recovery are listed below. Runs 64 to 66 were stopped or
cut short once their figures were read, and runs 67 and 68 are the
partitions of commit ``e598af1`` on branch ``recovery``, built to their
hand-off views with ``make handoff``. Runs 70 to 74 are commit ``52fb130``
on ``main``, which adds the minimum delay budget, built with ``make
handoff`` at every level, ``make revision-b-scorer`` and ``make
revision-b-top``.

=== ============ ===================================== ========= ====================================
Run Level        Change                                Stage     Outcome
=== ============ ===================================== ========= ====================================
61  attn_slice   release 1.0 rebuilt                   hand-off  as run 56, power check alone
62  attn_scorer  release 1.0 rebuilt                   hand-off  as run 57, power check alone
63  bermejo_attn release 1.0 rebuilt                   hand-off  as run 59, flat timing at FF and SS
64  attn_slice   chains by clock net, delay cells      eco       kept, then the recovery trial below
65  attn_scorer  chains by clock net                   tree      kept
66  attn_scorer  run 65, macro clocks beside their     tree      kept
                 write gates, wide leaves split
67  attn_slice   run 64, BUFx8 leaves, no dummy loads  hand-off  4,745.80 um2, 7.309 mW
68  attn_scorer  run 66, BUFx8 leaves, no dummy loads  hand-off  8,251.83 um2, 6.984 mW
69  bermejo_attn on the views of runs 67 and 68        eco       3,549.09 um2, +26.6 ps, +5.0 ps FF
70  attn_slice   run 67 with the minimum delay budget  hand-off  4,717.68 um2, 7.264 mW, sign-off pass
71  attn_scorer  run 68 with the minimum delay budget  hand-off  8,228.46 um2, 6.975 mW, sign-off pass
72  bermejo_attn on the views of runs 70 and 71        hand-off  3,588.52 um2, +39.9 ps, +6.1 ps FF
73  attn_scorer  revision B's ECO on run 71            hand-off  64 instances added or moved
74  bermejo_attn revision B, run 72 with run 73        views     stream and views only
=== ============ ===================================== ========= ====================================

3 Hold cells by cause
=====================

The tree stage's hold cells and cell area, before routing, are listed
below for each run, with release 1.0's rebuild first.

=== ============ ========== ============ ========== =====================
Run Level        Hold cells Cell area    Setup, SS  Change
                            (um2)
=== ============ ========== ============ ========== =====================
61  attn_slice   2,686      4,868.29     +8.5 ps    release 1.0
64  attn_slice   1,051      4,771.52     +10.2 ps   chains, delay cells
67  attn_slice   1,054      4,742.00     +7.6 ps    and the tree's leaves
62  attn_scorer  4,044      8,516.34     +5.9 ps    release 1.0
65  attn_scorer  3,097      8,416.54     +2.9 ps    chains
66  attn_scorer  1,577      8,264.12     +5.0 ps    and the macro clocks
68  attn_scorer  1,764      8,230.85     +3.8 ps    and the tree's leaves
70  attn_slice   674        4,714.30     +11.5 ps   and the input budget
71  attn_scorer  1,499      8,211.09     +3.8 ps    and the input budget
=== ============ ========== ============ ========== =====================

Scan links. Stitched by location, most scan links that needed hold cells
ran between a clock gate's subtree and the register tree, which share only
the root. With each clock net's flops together in the chain, as the top's
chains are, ``make hold-classes`` on run 67's final layout at FF counts
173 cells on scan links, 5 of them crossing subtrees, against 853 and 683
in release 1.0. The chain count, the ports and the chain ends are as
before, and the slice takes HB4 delay cells first again, since a query
register's scan input now comes from another query register behind its
own gate.

Macro write data. The scorer's summary buffer writes each macro from
registers behind its beat gates, and each macro's clock buffer now takes
its clock from the net that feeds those gates
(flow/attn_scorer/clock_tree.tcl), so that the macro and its write
registers share their clock path up to the gates. Run 66 took 1,577 hold
cells at the tree stage against run 65's 3,097 with the same chains. In
run 68's final layout at FF the macros clock 1.6 ps after their write
registers, since the tree's latency buffers stand ahead of the gates, and
the clock term of the write data paths is -9.7 ps against 64.8 ps in
release 1.0. Its 798 cells on the write data (1,926 in release 1.0) would
not be needed at FF or SS, where the paths keep 11.9 and 84.7 ps of median
slack without them, but the tree stage's 10 ps hold margin on its
placement estimates took them. Feeding the macro buffers from above the
latency buffers would clock the macros earlier and is not yet run. The
macros' 218 ps clock-to-output keeps hold at the registers that read
them.

Partition inputs. Runs 67 and 68 kept the zero minimum delay on the
partitions' inputs, and run 67's final layout held 712 cells on input
ports, with a median path of 24.6 ps and a median need of 27.0 ps more at
FF. The specification, section 4.5, now gives each partition data input a
minimum delay budget of 30 ps, derived from run 63's flat timing at FF
(earliest arrival 14.3 ps over the 1,621 partition data inputs, 56 of them
under 30 ps). The design review's DR-20 to DR-28 read it against the
specification before its runs, and section 4.5 follows them. The budget
is applied as listed below.

* The partitions' constraints set a minimum input delay of 30 ps on every
  data input in both modes, and 0 on ``scan_in`` and ``scan_en``.
* The sign-off configurations of the slice and of both scorer revisions
  hold the data inputs to the 30 ps budget and the scan ports to 0.
* The views step raises each data input's hold arc to the mean register
  clock arrival from the clock pin, without derates, plus 20 ps
  (flow/scripts/views.tcl). On run 70 that is 193.33 ps at FF, 230.54 ps
  at TT and 294.34 ps at SS on all 332 data inputs, and on run 71 246.52,
  302.26 and 399.87 ps on all 293.
* Flat timing compares every partition data input's earliest rising and
  falling arrival with the budget in each session, and fails below it at
  FF and SS. On run 63's layouts it fails at FF on 56 pins (earliest
  14.0 ps, slice 2's ``wr_data[50]``) and passes in shift mode at SS
  (earliest 52.5 ps), and its fault run, at a budget of 60 ps on run 63,
  fails on 379 pins at FF.

With the budget, run 70's slice holds 332 cells on input ports, one on
each data input, as DR-28 estimated, against 712 in run 67, and run 71's
scorer 279 against 541 (estimate 295). The top pays for them with the
views' raised arcs. Run 72 took 2,297 hold cells at the tree stage against
1,694 in run 69, and 2,568 in its final layout against 1,859, for
3,588.52 um2 of cells against the goal of 3,630 um2 (release 1.0: 3,559.28
um2 and 2,218). Its sign-off times the partitions' inputs with the top's
own derates on both the data and the clock branch, so it pads well above
the 56 pins that flat timing found under 30 ps.

Runs 67 and 70's final hold cells at FF by class, from ``make
hold-classes``, are listed below against release 1.0's (runs/closure.rst,
section 10).

================================= ============ ======== ======== ===========
Class                             Release 1.0  Run 67   Run 70   Crossing,
                                                                 run 70
================================= ============ ======== ======== ===========
Input ports to registers          1,649        712      332      0
Scan shift links                  853          173      173      5
Registers to SRAM inputs          214          137      137      0
Register to register, functional  35           20       20       20
Scan enable                       11           15       15       0
Scan chain ports                  34           10       10       0
Total                             2,796        1,067    687
================================= ============ ======== ======== ===========

Of run 67's cells, 670 are HB4xp67 delay cells and 397 BUFx2, 97.3 um2 in
all against 203.8 um2, and of run 70's, 670 and 17, 69.6 um2. The scorer's
final hold cells at FF by class are listed below against release 1.0's.

================================= ============ ======== ======== ===========
Class                             Release 1.0  Run 68   Run 71   Crossing,
                                                                 run 71
================================= ============ ======== ======== ===========
Registers to SRAM inputs          1,926        798      796      796
Input ports to registers          550          541      279      0
Scan shift links                  1,610        387      390      30
Scan enable                       13           24       22       0
Scan chain ports                  11           11       11       0
Register to register, functional  11           10       10       9
Total                             4,121        1,771    1,508
================================= ============ ======== ======== ===========

Run 68's hold cells take 172.7 um2 against 412.6 um2, and run 71's 153.2
um2. None of run 71's 796 cells on the write data is needed at FF: with
them taken out, no path would fail, and the median slack is +11.9 ps. ``make scan-shift``
passes every chain of both partitions' final netlists, runs 67 and 68.

4 Sizing and clock power
========================

Clock leaves. The tree builder made every leaf a BUFx12 and added dummy
loads to balance it. Built again on runs 61 and 62's placements with
BUFx8 as the leaf buffer and no dummy loads, and nothing else changed, the
tree drew 0.52 mW less in the slice and 0.58 mW less in the scorer, with
25 and 55 um2 less tree area and the same mean insertion delay (SS 351.8
against 351.5 ps in the slice). Runs 67 and 68 build their trees so. Run
67's tree holds 359 cells, 64.6 um2, against 500 cells and 90.4 um2 in
release 1.0, and draws 1.907 mW of the workload's power against 2.508 mW.

Power recovery. Two ways of recovering power by sizing were tried on the
slice. On run 61's tree-stage database, ``repair_timing -recover_power 100
-setup_margin 60`` resized 1,647 cells for 25 um2 (0.5%) less area, moved
the power at the default activity by under 0.1%, and took the worst setup
slack from +8.5 to +4.3 ps, inside the margin. On run 64's routed and
repaired database, the same command with a margin of 20 ps resized 1,645
cells (0.2% of the area), the rerouted nets then read -11.6 ps at SS and
86 slew misses, and the following repair round added 192 buffers (0.1%)
and swapped 27 cells' threshold. The gain was gone, and the trial was
stopped in its third routing round. Neither is in the flow. The eco stage
keeps the round as an option (``recover_margin``), which no level sets.
Leakage is under 1% of the logic power at TT, so a threshold swap back to
RVT would gain little.

The workload power of runs 67 and 68 by class, against release 1.0's
(runs 61 and 62), is listed below in mW.

===================== ============ ======== ============ ========
Class                 Slice, 1.0   Run 67   Scorer, 1.0  Run 68
===================== ============ ======== ============ ========
Clock tree cells      2.508        1.907    2.596        2.129
Flops                 2.303        2.300    2.623        2.615
Logic                 1.773        1.818    1.429        1.449
Timing repair buffers 1.105        1.094    0.680        0.676
Hold cells            0.378        0.121    0.128        0.037
Port buffers          0.075        0.068    0.071        0.070
Clock gates           0.001        0.001    0.007        0.007
Total                 8.142        7.309    7.534        6.984
===================== ============ ======== ============ ========

Both partitions meet the specification's goals in these runs. The slice
holds 4,745.80 um2 of cells against 4,785 and draws 7.309 mW of logic
power against 7.90, and the scorer 8,251.83 um2 against 8,375 and
6.984 mW against 7.31. Revision B's ECO has not been run on run 68.

5 Outlines
==========

The outlines stay. The placed utilization, before the tree and hold
repair, is 55.5% in runs 67 and 70 and 49.7% in runs 68 and 71, as in
release 1.0,
against the specification's 56% and 48%, since the hold cells and the
tree's cells that the recovery removes come after placement. The final
utilization falls, the slice's from 58.2% to 56.5%.

6 Sign-off and the before-and-after table
=========================================

The sign-off command ran on the final layouts of runs 67 and 68 without
``--record``. Every check passed on both, the goals among them, except
``record``, which found release 1.0's figures in runs/signoff.csv.

On commit ``52fb130`` it ran with ``--record`` on every level of both
revisions, each in its own folder under ``build/signoff`` as ``make
signoff`` runs it (``signoff run signoff/LEVEL.toml -j 4 --record``), and
wrote runs/signoff.csv. The slice (run 70), the scorer (run 71) and
revision B's scorer (run 73) gave SIGNOFF PASS with the goals. Revision
B's first run failed its goals check only because signoff/pending still
held its two goal rows, which nothing failed under. With the rows removed
it passed. The top (run 72) and revision B's top (run 74) gave SIGNOFF PASS
with 29 checks each, +39.87 ps of setup and +6.06 ps of hold, and 3,588.52
um2 of cells against the goal of 3,630 um2. Every own check of ``make
signoff`` passed on these layouts, each run alone by ``make``, fault runs
included. ``make signoff`` as one target and the release run of a clean
checkout were not run.

Release 1.0 against release 1.1 is listed below for every level. The
cell areas, hold cells and tree cells come from ``make power-area-split``
(release 1.0 on runs 61 to 63), the power groups from the sign-off
command's power check (the top's own cells, with the partitions counted
apart), the sign-off slack from runs/signoff.csv, the slack at SS and FF
from the eco stage's extracted timing, and the clock slew from ``make
corner-figures``.

=========================== ========= ========= ========= ========= ========= =========
Figure                      Slice 1.0 Slice 1.1 Scorer    Scorer    Top 1.0   Top 1.1
                                                1.0       1.1
=========================== ========= ========= ========= ========= ========= =========
Run                         61        70        62        71        63        72
Cell area (um2)             4,882.24  4,717.68  8,543.97  8,228.46  3,559.28  3,588.52
Hold cells                  2,796     687       4,121     1,508     2,218     2,568
Clock tree cells            500       359       1,013     693       921       902
Logic power (mW)            8.142     7.264     7.534     6.975     8.278     8.107
Clock power (mW)            2.52      1.92      2.81      2.33      2.93      2.79
Sequential power (mW)       2.30      2.30      2.62      2.62      1.76      1.75
Combinational power (mW)    3.32      3.05      2.11      2.03      3.58      3.57
Setup slack, sign-off (ps)  +2.96     +11.76    +3.29     +3.72     +40.73    +39.87
Hold slack, sign-off (ps)   +6.11     +7.39     +4.53     +6.90     +2.00     +6.06
Setup slack, SS (ps)        +3.0      +11.8     +3.3      +3.7      +40.7     +39.9
Setup slack, FF (ps)        +226.7    +211.3    +157.7    +182.1    +205.5    +223.2
Hold slack, FF (ps)         +6.1      +7.4      +6.1      +6.9      +2.4      +6.1
Hold slack, SS (ps)         +12.6     +20.7     +24.5     +16.8     +6.5      +7.4
Clock slew, SS (ps)         33.7      39.1      65.8      55.5      38.2      45.2
Die area (um2)              19,688.2  19,688.2  22,465.7  22,465.7  123,861   123,861
=========================== ========= ========= ========= ========= ========= =========

Over the whole block, with four slices, release 1.1 holds 6,824 hold
cells against 17,523 and 30,687.70 um2 of cells against 31,632.21 um2.
The top's own cells grew by 29.24 um2 (0.8%), within the goal of 3,630
um2, since it now pads the partitions' inputs to their budget. Revision
B's scorer (run 73) holds 8,241.77 um2 against 8,558.46 um2 in release
1.0, with 7.007 mW of logic power, and its ECO added or moved 64
instances against 69.

Flat timing on runs 70 to 72 (``make flat-timing``) reads +7.8 ps of setup
at SS and +6.1 ps of hold at FF, and the earliest partition data input
arrival is 43.9 ps at FF (the scorer's ``sum_block[3]``) and 89.1 ps at SS,
so no input lies under the budget. On revision B's layouts (``make
revision-b-flat-timing``) the figures are +4.9 ps, +6.1 ps, 43.2 ps and
88.0 ps. The scorer's threshold loop is single-cycle with +8.2 ps at SS
in revision A and +7.3 ps in revision B (``make revision-b-loop-timing``).

The scorer's clock pins meet the 60 ps limit at SS as well, at 55.5 ps on
``u_read/code_min[138]``, a summary read register, where one leaf of 76.2
um was split in run 68 for one BUFx8. Run 71's tree has 320 cells fewer than
release 1.0's and draws 0.46 mW less (2.134 against 2.596 mW), since its leaves are BUFx8 and it
has no dummy loads. The sign-off command's clock power groups count the
clock nets' switching as well, so they read higher than the tree cells'
own figures of section 4.

The final layouts are runs/pictures/attn_slice_run70_final.png,
runs/pictures/attn_scorer_run71_final.png and
runs/pictures/bermejo_attn_run72_final.png, and those of runs 67 and 68
runs/pictures/attn_slice_run67_final.png and
runs/pictures/attn_scorer_run68_final.png.

7 Still open
============

The items below remain open after release 1.1.

* One ``make signoff RELEASE=1`` of a clean checkout of release 1.1 that
  passes at every level with every own check ended (the run record of
  release 1.1, section 5).
* The scorer's macro clock buffers fed from above the tree's latency
  buffers, which was not run. Run 71's 796 write data hold cells would not
  be needed at FF (none of their paths fails without them), and the tree
  stage's 10 ps margin on its placement estimates takes them. They hold
  81.2 um2 and draw 0.01 mW, and the goals are met without them.
* The top pads the partitions' inputs with its own derates on both the
  data and the clock branch, so flat timing finds the earliest input 13.9
  ps over the budget at FF. A top cell on a broadcast net serving four
  slices was not sought apart.
* The eco stage's later rounds route the first round's nets again.
