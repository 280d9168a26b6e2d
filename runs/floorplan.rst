.. ===========================================================================
.. floorplan.rst
.. Record of the outlines derived from the synthesized area
.. ===========================================================================

================================
Run record: outlines from area
================================

1 Cause
=======

The planned outlines were sized from the cell estimates. On the first
synthesis the scorer's cells, after the scan swap, took 8,783 um2 against a
free area of 8,464 um2 in its 272 x 54 um outline, and global placement
stopped::

    [INFO GPL-0019] Utilization:                   111.722 %
    [ERROR GPL-0301] Utilization 111.722 % exceeds 100%.

The slice placed at 66.6% in its 96.1 x 184.1 um outline against its 56%
target.

2 Fix
=====

Each outline is derived from the measured cell area at the specification's
utilization, with the plan's structure kept. The derivations stand at the
top of each level's floorplan script and are summarized below.

============= ======================= ======================= ===================================
Level         Planned (um)            Now (um)                Derivation
============= ======================= ======================= ===================================
attn_slice    96.1 x 184.1            106.9 x 184.1           logic regions 14.6 to 20.0 um wide
attn_scorer   272.0 x 54.0            341.0 x 72.4            regions A and B 93.5 um, foot band
                                                              25 um below the macros
bermejo_attn  392.0 x 272.7           435.2 x 291.1           four slices, 34 um band, scorer
============= ======================= ======================= ===================================

3 Figures after
===============

All three levels then placed with setup met at SS, as rows 4 to 6 of the run
table give. The slice is at 54.3% (west region 53.6%, east 52.3%, north band
60.1%) and the scorer at 46.4% (region A 50.2%, loop column 42.9%, region B
46.6%, foot band 44.8%). The top's worst cut, at the scorer's east end,
carries 828 wires on 2,121 M2, M4 and M6 tracks (39%), from the global route
estimate after placement.

4 Open
======

The scorer's global route after placement overflows by 52,342 (M2 22,676,
M4 24,284, M6 5,195), 73% of it between x = 102 and 238 um in the macro
row, where only M6 runs across the macros. Only 33 to 36% of each lane's
bound tree lies in its own region, so traffic between regions A and B
crosses the inner macros. Fencing the trees alone failed legalization
(DPL-0036) on read registers and repair buffers inside the fences.


The slice's lanes are placed without fences, because fencing both logic
regions made global placement diverge (GPL-0305), so only about a third of
each half's cells lie in their own region. The scorer's loop logic does not
yet sit in its loop column. IR drop was estimated at the tool's default
activity only, and hold was not timed before the clock tree.
