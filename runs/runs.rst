.. ===========================================================================
.. runs.rst
.. Table of the flow runs that decided something
.. ===========================================================================

==============
Run table
==============

1 Runs
======

Each row below is one run of the flow, with the stage it reached and its
figures at that stage. Timing is setup at SS with the SDC's 5% derates and
30 ps uncertainty, before the clock tree. Area is standard-cell area. The
records named in the last column give the cause and the fix.

=== ============ ============================ ========= ========= ====== ========== ===== =========== ===========================
No  Level        Change                       Stage     WNS (ps)  TNS    Hold       DRC   Overflow    Record
                                                                  (ns)                                 Area (um2)
=== ============ ============================ ========= ========= ====== ========== ===== =========== ===========================
1   attn_slice   planned outline, adder map   placement -543      -140.4 not run    --    0           synthesis_recipe, 4,273
2   attn_scorer  planned outline 272 x 54     placement failed (GPL-0301, 111.7%)  --    --          floorplan, 8,783 to place
3   bermejo_attn planned outline, adder map   placement -664      -44.5  not run    --    0           synthesis_recipe, 2,856
4   attn_slice   106.9 x 184.1, no adder map, placement +3.2      0.0    not run    --    0           floorplan, 4,560
                 timing repair
5   attn_scorer  341.0 x 72.4, timing repair  placement +11.3     0.0    not run    --    52,342      floorplan, 8,477
6   bermejo_attn 435.2 x 291.1, real views    placement +14.9     0.0    not run    --    0           floorplan, 3,017
=== ============ ============================ ========= ========= ====== ========== ===== =========== ===========================
