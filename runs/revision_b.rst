.. ===========================================================================
.. revision_b.rst
.. Record of the revision B ECO and its sign-off
.. ===========================================================================

===============================
Run record: revision B by ECO
===============================

1 Runs
======

Revision B adds the keep rule of the specification, section 2.8, to the
scorer. Run 54 patched it into the scorer's final database of run 52, the
clean rebuild of commit ``b133115``, whose layout is identical to run 48's.
Run 55 judged the top again on run 54's views with its own layout of run
53 unchanged. Both ran with the make rules and scripts of commit
``b3caf8a`` in a clone of their own, on links to the layouts of runs 51 to
53, with the scorer's pinned 8 threads. The stages and their times are
listed below.

=========================== ======================================= ===========
Stage                       Script                                  Time
=========================== ======================================= ===========
Synthesis of the patched    revision A's recipe                     about 3 min
copy
Patch of the routed scorer  ``flow/scripts/eco_revision_b.tcl``     575 s
Repair, two rounds          ``flow/scripts/eco.tcl``                1,462 s
Fill, GDS and views         ``flow/scripts/finish.tcl``             139 s
Top stream and views        ``flow/scripts/merge_gds.tcl`` and      about 2 min
                            ``flow/scripts/top_views.tcl``
=========================== ======================================= ===========

The scorer's ECO took 39 minutes from the patched copy to its views.

Synthesis of the patched copy maps modules that the patch leaves alone
to other cells than revision A's netlist holds (``u_threshold`` 1,917
cells against 2,048, 56,653 in all against 56,861). The table below
holds run 52's netlist and four synthesis runs outside the build, each
with revision A's recipe in a clone of commit ``2d2805f``.

=============================================== ============= ===========
RTL and folder                                  u_threshold   All cells
=============================================== ============= ===========
Revision A, run 52                              2,048         56,861
Revision A, read from revision B's folder       2,048         56,861
Revision A with ``scorer_keep.sv`` added unused 2,048         56,861
Revision B, read from ``rtl/scorer``            1,917         56,653
Revision B, read from its own folder            1,917         56,653
=============================================== ============= ===========

Neither the folder nor the new file alone moves a cell. In the
canonicalized RTLIL of both revisions the threshold module is the same
text but for its source paths and its generated names, whose numbers stand
4 higher in revision B, where the keep unit's multiplexers take the
numbers ahead of them. The same logic under other generated names thus maps to
other cells. Which synthesis step turns the names into cells was not
traced.

2 Instances
===========

The patch copies the cones by which the patched netlist's module
connections differ from the frozen one's and places them in the loop
column. A copied gate takes the place of a free spare gate of the same
function within 40 um where there is one. Each new flop joins the nearest
leaf net of the existing register tree that has fewer than 18 sinks, the
new flops form one scan segment ahead of the nearest existing scan flop,
and the touched nets are routed again. The
repair stage then mends the timing that the new loads moved. The counts
are listed below, from the patch's report, the project's count
(``make revision-b-count``) and the frozen check of the sign-off run.

================================== ========= ==================================
Count                              Value     Source
================================== ========= ==================================
Cells added by the patch           53        patch report, 16 of them flops
Spare gates taken                  19        patch report
Inverters shared                   8         patch report
Nets routed again by the patch     112       patch report
Cells changed by repair            31        eco summary
Instances added                    66        own count, and ``cells_added``
Instances moved                    3         own count, and ``cells_moved``
Instances resized in place         14        own count (17 in ``cells_resized``)
Instances removed                  0         own count, and ``cells_removed``
Added and moved                    69        own count, and goal
                                             ``eco_instances`` (at most 300)
Nets rerouted                      321       ``nets_rerouted``
================================== ========= ==================================

The own count leaves out fill, decap and tap cells, which the finish stage
places afresh. It classes a cell that both moved and changed master as
moved, and the frozen check counts it as resized as well. The three
moved cells are such inverters (``_543_`` INVx3 to INVx6, ``_546_``
INVx3 to INVx4, ``_555_`` INVx3 to INVx13, read from run 54's databases
with odb), so the frozen check's 17 resized cells are the own count's 14
and these 3. The own count fails with a limit of 10 on the same
databases (``make revision-b-count-fault``).

The frozen check passes with the scorer's ports, pins, pin order, outline
and clock tree unchanged, the 16 flops of ``u_keep`` being the clock
tree's only new sinks.

3 The loop
==========

The keep flags join the loop's survive decision through one OR gate
ahead of the queue. The loop's worst path at SS with the constraints'
5% OCV, from the threshold stage's registers (``make
revision-b-loop-timing``), is listed below for both revisions.

========= ======================== =================================== =========
Revision  Worst loop path          Endpoint                            Slack
========= ======================== =================================== =========
A         threshold to threshold   ``u_threshold/threshold[22]``       +5.3 ps
B         stage 5 bound to queue   ``u_queue/entry[3][1]``             +2.7 ps
========= ======================== =================================== =========

The same queue entry reads +20.5 ps in revision A, so the OR gate and its
wires cost that path 17.8 ps. The loop stays single-cycle at 933 MHz, with
no multicycle or false path added. The loop check fails with the period
300 ps short (``make revision-b-loop-timing-fault``).

4 Sign-off of the scorer (run 54)
=================================

``signoff run signoff/attn_scorer_revision_b.toml --record`` gave SIGNOFF
PASS with 29 checks passed, the frozen check and the goals among them. Its
figures are listed below against revision A's run 52.

================== ================ ================
Figure             Revision A       Revision B
================== ================ ================
Setup slack, SS    +3.29 ps         +2.75 ps
Hold slack, FF     +4.53 ps         +4.62 ps
Hold slack, SS     +24.5 ps         +23.7 ps
Static IR drop     0.31%            0.31%
Power (workload)   46.2 mW          46.2 mW
Clock slew, TT     57.8 ps          57.8 ps
Clock skew         75.2 ps          74.1 ps
Port skew, SS      37.1 ps          37.1 ps
Cell area          8,544 um2        8,558 um2
Mutants caught     100%             100%
================== ================ ================

Its equivalence checks compare the final netlist with the synthesized
patched RTL and with the patched RTL itself. The bench runs the keep
tests of the revision B test plan (``+test=keep``) besides revision A's.

5 Sign-off of the top (run 55)
==============================

The top's layout, netlist and parasitics are those of run 53. Its GDS was
merged again with run 54's scorer (``flow/scripts/merge_gds.tcl``), and
``signoff run signoff/bermejo_attn_revision_b.toml --record`` judged it on
run 54's views, with the slice's run 51 and the scorer's run 54 as its
levels. It gave SIGNOFF PASS with 29 checks passed. Its figures are listed
below against revision A's run 53.

===================== ================ ================
Figure                Revision A       Revision B
===================== ================ ================
Setup slack, SS       +40.7 ps         +40.8 ps
Hold slack, FF        +2.00 ps         +2.00 ps
Hold slack, SS        +7.72 ps         +7.72 ps
Static IR drop        0.31%            0.31%
Power (workload)      363.7 mW         363.8 mW
Slice feed            100.0%           100.0%
Pass interval         166.9 cycles     187.7 cycles
Mutants caught        29 of 30,        29 of 30,
                      19 of 20         19 of 20
DRC, LVS              pass             pass
===================== ================ ================

The top bench of revision B runs revision A's tests with the model set
to revision B (``eco/top_tb_revision_b.patch``). The workload's survivors
are then its 1 in 16 blocks and the pass's N1 and N2, which the bench
draws at random inside the window, so a pass streams up to two more
blocks and the interval grows by 20.8 cycles. The check that only block
0 survives a full window expects block 0 and the two newest blocks.

6 Flat timing
=============

``make revision-b-flat-timing`` timed the top flat through the slice's
run 51 and the scorer's run 54 layouts, at SS, FF and TT in both modes. It
passed with setup +2.7 ps at SS and hold +2.0 ps at FF and +7.7 ps at SS,
against +3.0, +2.0 and +7.7 ps for revision A. Its worst setup path is
the scorer's loop path of section 3.

7 Hand-off
==========

``make revision-b-handoff`` copied the GDS, netlist, SPEF, constraints,
LEF and Liberty views of the revision B scorer and top into
``build/revision_b/<level>/handoff``, and ``make handoff LEVEL=bermejo_attn``
those of revision A's top, its LEF and Liberty written by
``flow/scripts/top_views.tcl``.
