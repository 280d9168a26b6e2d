.. ===========================================================================
.. integration.rst
.. Placing and connecting Bermejo-ATTN in a chip
.. ===========================================================================

==================================
Bermejo-ATTN integration datasheet
==================================

1 Block
=======

Bermejo-ATTN is one hard block, ``bermejo_attn``, with its two partitions
``attn_slice`` (four instances) and ``attn_scorer`` inside its layout. Its
outline and layers are given below. Figures come from revision A, runs 51
to 53, whose layouts are those of runs 47, 48 and 50 (README, section 1).

==================== ==================================================
Item                 Value
==================== ==================================================
Outline              435.24 x 284.58 um, origin at the lower left corner
Routing layers       M1 to M7, M8 and M9 free for the chip
Power pins           VDD and VSS straps on M7, in pairs every 5.4 um
Clock ports          ``core_clk`` and ``ring_clk``, west edge
Signal pins          query, ring, resets and scan on the west edge (M4),
                     refill on the north edge (M5, x 343.0 to 434.5 um),
                     result on the east edge (M4, y 184.4 to 284.0 um)
==================== ==================================================

The ports and the links' protocols are those of the interface datasheet,
section 2.

2 Clocks and resets
===================

``core_clk`` runs at 1.071 ns (933 MHz) and ``ring_clk`` at 10 ns. The two
are asynchronous, and the block crosses between them by a handshake of its
own (the specification, section 3.3). The block builds its own trees. Its
mean clock arrival at the core registers, counted from the ``core_clk``
port, is given below for run 53. Revision B keeps the top's layout and
tree, so its figures are the same.

====== ========================= =============================
Corner Mean insertion delay      Spread of the port registers
====== ========================= =============================
SS     796.1 ps                  43.8 ps
TT     599.5 ps                  35.4 ps
FF     489.6 ps                  31.1 ps
====== ========================= =============================

A chip that balances the block against its own registers takes the mean
insertion delay as the block's clock latency. Both resets, ``core_rst_n``
and ``ring_rst_n``, are active low, assert at once and release through a
synchronizer in their own domain. Their minimum lengths are 2 cycles of
their clock (the specification, section 3.2).

3 Port budgets
==============

Every port is registered next to its pin. The time left outside the block
is counted from the mean clock arrival at the block's registers, so the
insertion delay cancels and only the spread counts. The budgets that the
block's constraints give the outside are listed below. The minimum delay
is 0 on every port.

================================= ========= =================================
Ports                             Outside   Counted against
================================= ========= =================================
``query_*``                       430 ps    ``core_clk``
``refill_*``                      535 ps    ``core_clk``
``result_*``                      480 ps    ``core_clk``
``scan_en``, scan chains 0 to 7   321 ps    ``core_clk``, 30% of the period
``ring_*``, scan chain 8          5,000 ps  ``ring_clk``
``core_rst_n``, ``ring_rst_n``    1,071 ps  a bound on the wire, no relation
================================= ========= =================================

The block was closed with the kit's BUFx2 driving each input and 10 fF on
each output. Inside the block, each partition input has a transition
budget of 250 ps, which the top meets (237.5 ps at worst at SS).

Each partition's data inputs also have a minimum delay budget of 30 ps,
counted from the partition's mean register clock arrival (specification,
section 4.5). The partitions close hold with it, and their timing views
carry it in their hold arcs. A chip that places a partition on its own
must meet that budget at the partition's data inputs. The block's own
ports keep a minimum delay of 0, since every hold path into a partition
data input starts at a top register.

4 Power
=======

The block has one supply, VDD and VSS at the kit's 0.7 V. It was analysed
as fed where a chip M8 mesh crosses its M7 straps, with one VDD and one VSS
stripe every 21.6 um, VSS 10.8 um above VDD and the first VDD stripe 5.4 um
above the core's lower edge. The chip's static drop limit of 2% is split
as 1.2% inside a partition and 0.8% in the top. The figures are listed
below.

========================== ======================================
Figure                     Value
========================== ======================================
Power, workload, TT        363.7 mW, partitions included
Static drop, top           0.31%
Static drop, partitions    slice 0.26%, scorer 0.31%
========================== ======================================

A sparser mesh than the one assumed gives more drop than these figures.

5 Views
=======

``make handoff LEVEL=<level>`` copies a level's views of revision A into
``build/<level>/handoff``, and ``make revision-b-handoff`` those of
revision B into ``build/revision_b/<level>/handoff``. Every level has the
files listed below.

============= ========================================================
Level         Files
============= ========================================================
bermejo_attn  GDS, netlist, SPEF, constraints of both modes, LEF and
              Liberty at SS, FF and TT
attn_slice    the same, revision A only, since revision B keeps the
              slice
attn_scorer   the same, for each revision
============= ========================================================

The top's Liberty views are timing models written from its routed
layout on its partitions' views, one corner a session, and its LEF is an
abstract with its pins and its routing as obstructions. The chip can time
the block on them, or flat on the netlists and SPEF of the top and its
partitions, as the project's flat timing does. Flat timing is the more
exact of the two, since a timing model holds one arc per output pin for
both setup and hold.

``make view-match LEVEL=<level>`` first compares a level's LEF with its
routed layout, each port's name, direction, use and pin rectangle and the
size, and then times every data port of the level on its Liberty view and
on its routed layout at SS, FF and TT, against an ideal clock edge at the
clock port, and fails where the view reads more than 1 ps of slack over
the layout. The timing model takes no derate into its arcs, so it is
compared with the layout timed without derates. Both timings take the
environment in which the views were written, with no driving cell and no
source latency on the clock, and at a partition the data inputs at their
transition budget of 250 ps on late paths and 10 ps on early ones. ``make
top-view-match`` runs the comparison for the top, and ``make
revision-b-top-view-match`` and ``make revision-b-scorer-view-match`` for
revision B's top and scorer. On the top layout of ``make handoff`` on
commit ``52fb130`` (run 72) with the views that it writes, the views match
the layout within 0.01 ps at setup on every port and at hold on every
input, and read 7 to 14 ps less setup slack than the layout on outputs.
Against the layout timed with the sign-off derates, the views read more
slack than the layout by the worst amounts listed below.

======= =========== =========== ============ ============
Corner  Input setup Input hold  Output setup Output hold
======= =========== =========== ============ ============
SS      56.2 ps     54.9 ps     52.8 ps      416.2 ps
FF      35.2 ps     34.9 ps     35.5 ps      252.5 ps
TT      42.1 ps     42.0 ps     41.9 ps      312.5 ps
======= =========== =========== ============ ============

Release 1.0's top layout (runs 59 and 60) read 57.8, 55.3, 51.5 and 398.0
ps at SS in the same comparison.

A chip that times the block on its views adds its own on-chip variation
margin at the ports. Each output's arc follows its latest path, so the
view's earliest clock-to-output stands up to 371 ps after the layout's at
SS in run 72, on ``query_ready``, whose earliest path is short. Hold at chip
registers fed by the block's outputs is therefore timed flat.

The partitions' views were compared with their layouts in the same way,
on the layouts of ``make handoff`` on commit ``52fb130`` (runs 70 and 71),
on this machine. Both pass at every corner. Without derates each view
matches its layout within 0.01 ps at setup on every input and at hold on
the scan inputs, and reads less setup slack than the layout on every
output. Its hold arcs on the data inputs carry the minimum delay budget
of section 3, so there it reads less hold slack than the layout timed
from a zero input delay. The sign-off derates are 5% on every cell and net
and 10% on the macros. Output hold is measured only, since each output's
arc follows its latest path. The worst gaps of each view over its layout
are listed below, where a negative gap is a view that reads less slack
than the layout.

============ ====== ======== =========== =========== ============ ============
Level        Corner Derates  Input setup Input hold  Output setup Output hold
============ ====== ======== =========== =========== ============ ============
attn_slice   SS     none     0.0 ps      0.0 ps      -13.8 ps     41.2 ps
attn_slice   FF     none     0.0 ps      0.0 ps      -7.0 ps      22.2 ps
attn_slice   TT     none     0.0 ps      0.0 ps      -9.6 ps      29.3 ps
attn_slice   SS     sign-off 27.0 ps     22.0 ps     11.4 ps      64.3 ps
attn_slice   FF     sign-off 16.4 ps     13.2 ps     7.9 ps       35.5 ps
attn_slice   TT     sign-off 20.6 ps     16.4 ps     9.1 ps       46.3 ps
attn_scorer  SS     none     0.0 ps      0.0 ps      -13.9 ps     36.8 ps
attn_scorer  FF     none     0.0 ps      0.0 ps      -7.1 ps      17.5 ps
attn_scorer  TT     none     0.0 ps      0.0 ps      -9.6 ps      24.5 ps
attn_scorer  SS     sign-off 32.5 ps     28.5 ps     21.7 ps      69.9 ps
attn_scorer  FF     sign-off 19.7 ps     17.0 ps     13.4 ps      36.3 ps
attn_scorer  TT     sign-off 24.7 ps     21.0 ps     16.4 ps      48.5 ps
============ ====== ======== =========== =========== ============ ============

The widest input hold gaps lie on the scan inputs, which keep a minimum
delay of 0 and whose arcs are not raised.

6 Scan
======

Nine chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 7 run on
``core_clk`` through the top, the scorer and the slices, and chain 8 holds
the registers on ``ring_clk``. Shift mode has ``scan_en`` high and both
clocks at 10 ns. The kit's scan flop has only an inverted output, so the
chains invert from flop to flop.

7 Revisions and estimates
=========================

The block ships in two revisions with the same pins, outline, clocks,
budgets and power pins. The differences are listed below.

========== ==================================== ==============================
Revision   Scorer                               Sign-off runs
========== ==================================== ==============================
A          skips by the threshold alone         slice 75, scorer 76, top 80
B          keeps block 0 and the two newest     scorer 77, top 81
           blocks N1 and N2 of query beat 4
           (the specification, section 2.8)
========== ==================================== ==============================

Revision B is revision A's layout with an ECO of 64 added or moved
instances in the scorer. The slices and the top are unchanged, and the
top's GDS holds the revision B scorer. Software that fills bits 40:27 of
query beat 4 as the interface datasheet states gets the keep rule in
revision B and no change in revision A.

The SRAM macros have a typical view only. Their timing carries twice the
derate (10%), and their power is what their Liberty and the sign-off
configuration state, so the power and drop figures are estimates.
