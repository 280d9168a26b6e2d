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
30 ps uncertainty, and hold at FF. Rows 1 to 9 are before the clock tree,
with ideal clocks; from row 10 on the tree is propagated, and "route (G)"
means after repair at global route, before detailed routing. Area is standard-cell area. The
records named in the last column give the cause and the fix.

== ============ ========================== ========= ======== ======== ======= === ======== ========== ============================
No Level        Change                     Stage     WNS (ps) TNS (ns) Hold    DRC Overflow Area (um2) Record
== ============ ========================== ========= ======== ======== ======= === ======== ========== ============================
1  attn_slice   planned outline, adder map placement -543     -140.4   not run --  0        4,273      synthesis_recipe
2  attn_scorer  planned outline 272 x 54   floorplan --       --       --      --  --       8,783      floorplan (GPL-0301, 111.7%)
3  bermejo_attn planned outline, adder map placement -664     -44.5    not run --  0        2,856      synthesis_recipe
4  attn_slice   106.9 x 184.1, repair      placement +3.2     0.0      not run --  0        4,615      floorplan
5  attn_scorer  341.0 x 72.4, repair       placement +11.3    0.0      not run --  52,342   8,477      floorplan
6  bermejo_attn 435.2 x 291.1, real views  placement +14.9    0.0      not run --  0        3,017      floorplan
7  attn_scorer  lanes guided to A, B, loop placement +11.5    0.0      not run --  31,850   8,466      scorer_congestion
8  attn_slice   tree, route, fill, GDS     route     -14.3    -0.069   +5.5 FF 4   0        4,615      slice_route
9  attn_scorer  query and summary copies   placement +11.9    0.0      not run --  0        8,821      scorer_congestion
10 attn_slice   lane shift copy, gap row   route     +6.5     0.0      +9.6 FF 0   0        --         slice_route
11 attn_scorer  spares, hold by buffers    tree      +6.0     0.0      +14.4   --  not met  --         scorer_route
12 attn_scorer  hold by delay cells        route (G) +3.7     0.0      +8.1    --  0        --         scorer_route
13 attn_slice   hold by delay cells        route (G) -63.9    -0.186   -11.3   --  0        --         slice_route
14 attn_slice   delay cells, 60 ps setup   route (G) -62.0    -0.162   +6.2    --  0        --         slice_route
15 attn_slice   delay cells, 150 ps setup  route (G) -64.1    -0.126   +8.1    --  0        --         slice_route
16 attn_scorer  delay cells, 60 ps setup   route     +4.3     0.0      -3.7 FF 0   0        --         scorer_route
17 attn_slice   hold by buffers, 10 ps     route     +2.7     0.0      -40.9   0   0        --         slice_route
18 attn_scorer  eco, nets routed again     eco       -8.5     -0.010   +7.0    0   --       --         scorer_route
19 bermejo_attn final partition views      route (G) -46.2    -1.124   -3.6    --  0        --         top_route
20 attn_slice   moved branches, port bufs  eco       +15.5    0.0      +5.8 FF 0   0        4,869      slice_route
21 attn_scorer  ties per load, port bufs   eco       +6.9     0.0      +6.3 FF 0   0        9,655      scorer_route
22 bermejo_attn scan budget 30%, old views route (G) +3.3     0.0      +7.3    --  0        --         top_route
23 bermejo_attn final views, eco           eco       +14.4    0.0      +4.7 FF --  0        3,882      top_route
24 attn_slice   macro clock bufs, margin   eco       +6.2     0.0      +6.1 FF 0   0        4,887      slice_route
25 attn_scorer  macro clock bufs, margin   eco       +1.9     0.0      +5.2 FF 318 0        --         scorer_route
26 attn_slice   parasitics before SDC      eco       +6.2     0.0      +6.1 FF 0   0        4,887      slice_route
27 attn_scorer  parasitics before SDC      eco       -0.4     -0.000   +6.0 FF 315 0        --         scorer_route
28 bermejo_attn interim views, probe       route     +12.5    0.0      -23.9   0   0        --         top_route
29 attn_slice   clock rules cleared at eco eco       +6.6     0.0      +6.1 FF 0   0        --         slice_route
30 attn_slice   eco database before RCX    eco       +6.6     0.0      +6.1 FF 0   0        4,887      slice_route
31 attn_scorer  eco database before RCX    eco       +0.3     0.0      +6.2 FF 45  0        --         scorer_route
32 bermejo_attn views of runs 30 and 31    eco       +38.6    0.0      +4.8 FF 0   0        --         top_route
33 bermejo_attn M7 at 5.4 um, slew sizing  eco       +30.9    0.0      +5.0 FF 0   0        --         top_route
34 attn_slice   eco on Steiner, cut pins   eco       +6.6     0.0      +6.1 FF 0   0        4,886      slice_route
35 attn_scorer  eco on Steiner, cut pins   eco       +6.4     0.0      +3.3 FF 58  0        9,777      scorer_route
36 bermejo_attn views of runs 34 and 35    eco       +18.4    0.0      +4.5 FF 0   0        3,943      top_route
37 bermejo_attn eco setup margin 40 ps     eco       +31.8    0.0      +4.5 FF 0   0        3,943      top_route
38 bermejo_attn scan-in gate, two rounds   eco       -81.8    -0.376   +5.8 FF 0   0        --         top_route
39 attn_slice   clean clone of b23c4a4     finish    --       --       --      --  --       --         rebuild (equals run 34)
40 attn_slice   clean clone of ef09ad5     finish    +6.6     0.0      +6.1 FF 0   0        --         rebuild (equals run 34)
41 attn_scorer  clean clone of ef09ad5     cts       --       --       --      --  --       --         rebuild (equals run 35)
42 bermejo_attn reset synchronizer guided  eco       +22.1    0.0      +3.3 FF 0   0        3,787      top_route
43 bermejo_attn register tree trimmed      eco       +14.5    0.0      +5.2 FF 0   0        3,699      top_route
44 bermejo_attn 320 ps limit, whole design eco       +22.9    0.0      +5.9 FF 309 --       --         top_route (not kept)
45 bermejo_attn clean clone of cc1f372     finish    +14.5    0.0      +5.2 FF 0   0        --         rebuild (equals run 43)
46 attn_slice   250 ps input budget        eco       +3.0     0.0      +6.1 FF 0   0        --         closure (as run 47)
47 attn_slice   budget, no root rules      eco       +3.0     0.0      +6.1 FF 0   0        4,882      closure
48 attn_scorer  constants, 341.0 x 65.9    eco       +3.3     0.0      +6.1 FF 0   0        8,544      closure
49 bermejo_attn budget views, chains by    eco       +36.5    0.0      +1.2 FF 0   0        --         closure
                clock, delay cells
50 bermejo_attn late port registers        eco       +40.7    0.0      +2.4 FF 0   0        3,559      closure
                trimmed
51 attn_slice   clean clone of b133115     finish    +3.0     0.0      +6.1 FF 0   0        4,882      rebuild (equals run 47)
52 attn_scorer  clean clone of b133115     finish    +3.3     0.0      +6.1 FF 0   0        8,544      rebuild (equals run 48)
53 bermejo_attn clean clone of b133115     finish    +40.7    0.0      +2.4 FF 0   0        3,559      rebuild (equals run 50)
54 attn_scorer  revision B ECO on run 52   eco       +2.7     0.0      +6.3 FF 0   --       8,558      revision_b
55 bermejo_attn revision B views, run 53   sign-off  +40.8    0.0      +2.0 FF 0   --       3,559      revision_b
56 attn_slice   clean clone of 2d2805f     finish    +3.0     0.0      +6.1 FF 0   0        4,882      rebuild (equals run 47)
57 attn_scorer  clean clone of 2d2805f     finish    +3.3     0.0      +6.1 FF 0   0        8,544      rebuild (equals run 48)
58 attn_scorer  clean clone, revision B    eco       +2.7     0.0      +6.3 FF 0   --       8,558      rebuild (equals run 54)
59 bermejo_attn clean clone of 2d2805f     finish    +40.7    0.0      +2.4 FF 0   0        3,559      rebuild (equals run 50)
60 bermejo_attn clean clone, revision B    sign-off  +40.8    0.0      +2.0 FF 0   --       3,559      rebuild (equals run 55)
61 attn_slice   release 1.0 rebuilt        finish    +3.0     0.0      +6.1 FF 0   0        4,882      recovery (as run 56)
62 attn_scorer  release 1.0 rebuilt        finish    +3.3     0.0      +6.1 FF 0   0        8,544      recovery (as run 57)
63 bermejo_attn release 1.0 rebuilt        finish    +40.7    0.0      +2.0 FF 0   0        3,559      recovery (as run 59)
64 attn_slice   chains by clock, delay     eco       +25.0    0.0      +6.3 FF 0   --       --         recovery
                cells
65 attn_scorer  chains by clock            cts       +2.9     0.0      +9.3 FF --  --       8,417      recovery
66 attn_scorer  macro clocks at gates,     cts       +5.0     0.0      +9.3 FF --  --       8,264      recovery
                wide leaves split
67 attn_slice   BUFx8 leaves, no dummy     finish    +15.3    0.0      +6.5 FF 0   0        4,746      recovery
                loads
68 attn_scorer  BUFx8 leaves, no dummy     finish    +3.0     0.0      +7.3 FF 0   0        8,252      recovery
                loads
69 bermejo_attn views of runs 67 and 68    eco       +26.6    0.0      +5.0 FF 0   0        3,549      recovery
70 attn_slice   minimum delay budget       sign-off  +11.8    0.0      +7.4 FF 0   0        4,718      recovery
71 attn_scorer  minimum delay budget       sign-off  +3.7     0.0      +6.9 FF 0   0        8,228      recovery
72 bermejo_attn views of runs 70 and 71    sign-off  +39.9    0.0      +6.1 FF 0   0        3,589      recovery
73 attn_scorer  revision B ECO on run 71   sign-off  +2.8     0.0      +6.4 FF 0   --       8,242      recovery
74 bermejo_attn revision B views, run 72   sign-off  +39.9    0.0      +6.1 FF 0   --       3,589      recovery
75 attn_slice   clean clone of b83626b     sign-off  +11.8    0.0      +7.4 FF 0   0        4,718      release_1_1 (as run 70)
76 attn_scorer  clean clone of b83626b     sign-off  +3.7     0.0      +6.9 FF 0   0        8,228      release_1_1 (as run 71)
77 attn_scorer  clean clone, revision B    sign-off  +2.8     0.0      +6.4 FF 0   --       8,242      release_1_1 (as run 73)
78 bermejo_attn clean clone of b83626b     sign-off  --       --       --      --  0        --         release_1_1 (stopped, 24
                                                                                                       checks passed)
79 bermejo_attn clean clone, revision B    sign-off  --       --       --      --  --       --         release_1_1 (stopped, 24
                                                                                                       checks passed)
80 bermejo_attn release run's build        sign-off  +39.9    0.0      +6.1 FF 0   0        3,589      release_1_1 (as run 72)
81 bermejo_attn the same, revision B       sign-off  +39.9    0.0      +6.1 FF 0   --       3,589      release_1_1 (as run 74)
== ============ ========================== ========= ======== ======== ======= === ======== ========== ============================
