.. ===========================================================================
.. slice_route.rst
.. Record of the first clock tree and routing of the slice
.. ===========================================================================

======================================
Run record: slice tree and routing
======================================

1 Run
=====

The slice was taken from its placement (WNS +3.2 ps at SS) through the
clock tree, global and detailed routing, fill and GDS with ``make cts route
finish LEVEL=attn_slice THREADS=4``. The figures of each stage, from
``build/attn_slice/reports/cts_summary.rpt`` and ``route_summary.rpt``, are
given below.

===================== ============ ============ ===========================
Stage                 Setup SS     Hold FF      Note
===================== ============ ============ ===========================
Tree, before repair   -20.1 ps     -53.6 ps     skew 215 ps setup
Tree, after repair    +7.1 ps      +14.1 ps     3,280 hold buffers
Global route, repair  +1.0 ps      +10.1 ps
Detailed route        -14.3 ps     +5.5 ps      extracted, TNS -68.9 ps
===================== ============ ============ ===========================

The port registers lie within 23.4 ps of their mean clock arrival at SS and
21.2 ps at FF, against a limit of 53.6 ps. Detailed routing took 4,106 s
and ended with 4 violations that its last iterations did not clear.

2 Open
======

The 4 router violations, the 14 ps of setup after extraction, and the
3,280 hold buffers, most of them on the fakeram inputs, are the next work.
The sign-off run on this layout had not finished when this record was
written.
