.. ===========================================================================
.. synthesis_recipe.rst
.. Record of the first synthesis of every level
.. ===========================================================================

==================================
Run record: first synthesis
==================================

1 Purpose
=========

The first synthesis of every level at full size counts cells by level and
unit against the plan's estimates, chooses the ABC script and adder mapping
of each level, and sets ``SCORE_LANES``.

2 Runs
======

Every run is ORFS synthesis at the slow corner (``CORNER = WC``) with LVT
and RVT cells, hierarchy kept, ``DFFHQx4`` barred. Areas are standard-cell
areas from ``synth_stat.txt``, macros taken out. The runs are listed below.

============ ===================================== ======== =========== ==============
Level        Mapping                               Cells    Area (um2)  Note
============ ===================================== ======== =========== ==============
attn_slice   no ABC (``-noabc``)                   46,491   5,405       first run
attn_slice   ABC speed script, no adder map        46,580   5,383
attn_slice   ABC area script, no adder map         41,007   4,715
attn_slice   ABC area script, stock adder map      38,907   3,920       ripple adders
attn_scorer  no ABC                                56,851   7,700       first run
attn_scorer  ABC speed script, no adder map        56,457   7,652       chosen
attn_scorer  ABC area script, stock adder map      68,058   8,201
attn_scorer  ABC area script, no adder map         --       14,042
============ ===================================== ======== =========== ==============

3 Diagnosis
===========

The stock adder map gives the smallest slice, but it leaves every
carry-propagate adder as a chain of ``FAx1`` cells that ABC does not
restructure. At placement the slice's worst path ran from
``accumulate_shift[0]`` through the shifter and a 34-bit ripple of ``FAx1``
cells into ``accumulator[30]``, 1,548 ps against a period of 1,071 ps
(WNS -543 ps), and the top's softmax adder missed by 664 ps the same way.
The slice and the top were therefore resynthesized with ABC's area script
and no adder map. The scorer's bound trees are written as carry-save
compressors, which the speed script maps smallest, so the scorer keeps it.

The normalizer of the first slice netlist held one 34 by 27 bit multiplier
(6,228 cells). The specification's normalization was changed to 12-bit
mantissas with one 12 by 12 multiplier, and the unit came to about 2,000
cells.

4 Cells against the plan
========================

The current netlists give the counts below (``build/<level>/reports/
synth_cells.txt``, commit of this record).

============= ========= ========== =====================================================
Level         Cells     Estimate   Main units
============= ========= ========== =====================================================
attn_slice    37,305    21,000     16 lanes of about 2,000, normalize about 2,000
attn_scorer   56,457    22,000     two bound trees of 21,675, query 4,181, buffer 2,255
bermejo_attn  16,520    11,000     softmax 4,942, summary 4,667, result 3,187
============= ========= ========== =====================================================

A later change gave the scorer a query copy per lane and a summary data
copy per macro parity for routing (the scorer congestion record), which
took it to 58,702 cells, 5,676 flops and 8,076 um2.

The slice lanes are the excess there. Each holds an 8 by 8 score product,
a 17 by 8 weight product and a 34-bit shift and add, about 2,000 cells
against the plan's 940. The scorer's bound trees compute four exact 64-term
sums a cycle, about 2,000 partial-product bits each, which is near the
floor for exact bounds; the plan's 16,000 cells for them was low. Every
level lies below the locked limit's 1.5 times ``cells``.

5 SCORE_LANES
=============

The scorer was also synthesized with ``SCORE_LANES = 1`` (a copy of the
package in a scratch folder): 33,846 cells and 4,490 um2, against 56,457
and 7,652 at 2. One lane lies nearer the plan's 22,000 cells, but scans one
block a cycle, so at one surviving block in sixteen the slices would be
fed about half the time against the specification's goal of 98%.
``SCORE_LANES`` stays 2, and the outlines are derived from the measured
areas instead (the floorplan record).

6 Constants across the hierarchy
================================

With every unit kept as a module, the constant high bits of the bound rows
and the constant low carries of the carry-save compressors stopped at module
ports. The netlist held 305 tie cells with 6,472 loads, up to 227 on one
cell, and 152 registers of constant value. The compressors and the bound
groups hold no register and no name that the flow matches, so synthesis now
merges them into the bound trees and the query unit before the hierarchy is
kept (``flow/synth/flatten_units.tcl``). Every placement and guide pattern
matches the same units as before.

The cells and cell areas by unit are listed below, both lanes together,
with the macros left out.

============================== ======== ======== ============ ============
Unit                           Cells    Cells    Area (um2)   Area (um2)
                               before   after    before       after
============================== ======== ======== ============ ============
g_lane[*].u_bound, bound logic 43,350   41,620   5,952.1      4,972.0
g_lane[*].u_bound.u_query      3,972    3,972    634.6        634.6
u_query                        2,274    2,091    312.2        264.6
u_threshold                    1,976    2,048    237.1        247.0
u_buffer                       2,147    2,147    357.5        357.5
u_read                         2,049    2,049    343.7        343.7
u_flags                        1,013    1,013    124.3        124.3
u_queue                        788      788      99.0         99.0
u_scan                         338      338      44.7         44.8
u_issue                        143      143      19.4         19.4
u_memory, without macros       52       52       6.2          6.2
attn_scorer, own logic         600      600      99.5         99.5
Total                          58,702   56,861   8,230.2      7,212.5
============================== ======== ======== ============ ============

The tie cells and their loads by unit are listed below.

============================== ============ ============ ===============================
Unit                           Ties, loads  Ties, loads  Loads after
                               before       after
============================== ============ ============ ===============================
g_lane[*].u_bound              286, 6,204   2, 16        buffers to constant carry bits
u_query                        16, 245      2, 7         buffers to constant offset bits
u_scan                         1, 1         1, 1         one buffer
attn_scorer, own logic         2, 22        2, 22        scan_out buffers, u_queue inputs
Total                          305, 6,472   7, 46        largest fanout 227 before, 15 after
============================== ============ ============ ===============================

Flip-flops went from 5,676 to 5,524. The sign-off command's equivalence
check proved the new netlist equal to the previous one (every register of
the previous netlist) and to the RTL, and gate simulation passed, in
sessions of their own on the synthesized netlist. The u_threshold change
comes from ABC mapping the unchanged unit in another order, not from
constants. The LVT share fell from 84.4% to 38.3%, the rest RVT. Cell area
fell by 12.4%, more than 2%, so the scorer's outline was derived again at
48% (the specification, section 6.1). The slice's netlist has one tie cell,
on its scan outputs, and the top's three, on a scan output and the reset
synchronizers' asynchronous pins, so neither changed.
