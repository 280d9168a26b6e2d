.. ===========================================================================
.. rebuild.rst
.. Record of the partitions rebuilt from clean checkouts
.. ===========================================================================

======================================
Run record: rebuilds from a checkout
======================================

1 Purpose
=========

The partitions' signed-off layouts (slice run 34, scorer run 35) were built
stage by stage in the working folder with the scripts of commit
``57064a1``. Later commits change ``scan_insert.tcl`` and ``eco.tcl`` in
code that only the top reaches. The runs below rebuild the partitions from
a fresh clone in another folder with ``make finish LEVEL=<level>``, each
with its pinned thread count, and compare the outputs with the signed-off
ones byte for byte. Section 4 does the same for the top's signed-off
layout of run 43.

2 Slice from commit b23c4a4 (run 39)
====================================

Run 39 built the slice from synthesis to its views in a clone of commit
``b23c4a4``. The comparison with run 34 is given below.

======================== ===================================================
File                     Against run 34
======================== ===================================================
``1_synth.v``            differs only in the source paths of its attributes
``6_final.v``            identical
``6_eco.spef``           differs only in its ``*DATE`` line
``attn_slice.lef``       identical
Liberty views, 3 corners identical
======================== ===================================================

The make run was stopped after the views were written and before its
stamp, so its GDS was not compared.

3 Slice from commit ef09ad5 (run 40), scorer to the tree stage (run 41)
========================================================================

Run 40 rebuilt the slice from synthesis through ``make finish`` in a clone
of commit ``19ba5c4``, which was moved to commit ``ef09ad5`` after the clock
tree stage. Both commits hold the top's scan-in gate stitch in
``scan_insert.tcl``, and the ``eco.tcl`` of ``ef09ad5``, which ran here, has
the content of runs 34 to 37. Its
eco stage read setup +6.6 ps at SS and hold +6.1 ps at FF after one round,
with no router violation. The comparison with run 34 is given below.

======================== ===================================================
File                     Against run 34
======================== ===================================================
``5_cts.odb``            identical
``6_final.v``            identical
``6_eco.spef``           differs only in its ``*DATE`` line
``attn_slice.lef``       identical
Liberty views, 3 corners identical
======================== ===================================================

Run 41 rebuilt the scorer in the same clone through the clock tree
stage, before the move, and its ``5_cts.odb`` is identical to that of run 35. Its route, eco and
finish stages were stopped for lack of time (about two hours at 8
threads), so they were not compared. Their scripts are unchanged since
run 35.

4 Top from commit cc1f372 (run 45)
==================================

Run 45 built the top from synthesis through ``make handoff`` in a clone of
commit ``cc1f372`` in another folder, on the partitions' views of runs 34
and 35, with its pinned 8 threads. The comparison with run 43 is given
below.

======================== ===================================================
File                     Against run 43
======================== ===================================================
``1_synth.v``            differs only in the source paths of its attributes
``4_place.odb``          identical
``5_cts.odb``            identical
``6_route.odb``          identical
``6_eco.odb``            identical
``6_final.odb``          identical
``6_final.v``            identical
``6_final.def``          identical
``6_final.spef``         differs only in its ``*DATE`` line
``6_final.gds``          differs only in the dates of its library and
                         of its 238 structures
======================== ===================================================

5 Stage keys and the checkout folder
====================================

Each stage's key hashes the settings passed to the flow, and those hold
the checkout's folder (``PROJECT_DIR`` and ``WORK_HOME``). A clone in
another folder therefore runs every stage again, although its outputs
are the same.

6 Every level from commit b133115 (runs 51 to 53)
=================================================

Runs 51 (slice), 52 (scorer) and 53 (top) are the first ``make signoff``
from a clean checkout, a clone of commit ``b133115`` in a folder of its
own with an empty build folder, run once from end to end. The partitions
were built side by side, each with its pinned thread count, and the top
on their views. The outputs were compared byte for byte with those of the
signed-off runs 47, 48 and 50, as listed below.

======================== ===================================================
File                     Against runs 47, 48 and 50
======================== ===================================================
``1_synth.v``            differs only in the source paths of its attributes
``4_place.odb``          identical at the slice and the top, 3 bytes apart
                         at the scorer, whose ``5_cts.odb`` is identical
``5_cts.odb``            identical
``6_final.odb``          identical
``6_final.def``          identical
``6_final.v``            identical
``6_final.spef``         differs only in its ``*DATE`` line
``6_final.gds``          differs only in the dates of its library and of
                         its structures (160, 205 and 242)
LEF and Liberty views    identical at both partitions
======================== ===================================================

The layouts of runs 47, 48 and 50 are therefore those that a clean
checkout of commit ``b133115`` builds. The scorer's byte difference in
its placed database was not traced.

7 Both revisions from commit 2d2805f (runs 56 to 60)
====================================================

Runs 56 to 60 are the release run, one ``make signoff RELEASE=1`` from a
clean checkout of commit ``2d2805f`` in a folder of its own with an empty
build folder (runs/signoff_runs.rst, section 14). Its outputs were
compared byte for byte with those of runs 47, 48 and 50 for revision A and
of run 54 for revision B, as listed below.

======================== ===================================================
File                     Against runs 47, 48, 50 and 54
======================== ===================================================
``1_synth.v``            differs only in the source paths of its
                         attributes, at every level and in revision B
``4_place.odb``          identical at the top, 6 bytes apart at the slice
                         and 3 at the scorer, whose ``5_cts.odb`` are
                         identical
``5_cts.odb``            identical
``6_final.odb``          identical, revision B's scorer included
``6_final.def``          identical, revision B's scorer included
``6_final.v``            identical, revision B's scorer included
``6_final.spef``         differs only in its ``*DATE`` line
``6_final.gds``          differs only in the dates of its library and of
                         its structures, read record by record
LEF and Liberty views    identical at every level of both revisions
======================== ===================================================

The layouts of both revisions are therefore those that a clean checkout
builds. The byte differences in the placed databases were not traced.
