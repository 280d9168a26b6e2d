.. ===========================================================================
.. release_1_1.rst
.. Record of release 1.1, runs 75 to 81
.. ===========================================================================

========================
Run record: release 1.1
========================

1 Release run
=============

Release 1.1 is commit ``b83626b``. Its release run is one ``make signoff
RELEASE=1 JOBS=4`` of a clean checkout of that commit, a clone in a folder
of its own with an empty build folder, on 15 cores with the levels' pinned
thread counts. It built both revisions of every level, the revision B ECO
of the scorer and revision B's top stream and views included, and started
``signoff run --release`` on all five configurations (runs 75 to 79) and
the own checks of the target beside them. It was stopped
5 h 37 min in, with the two tops' runs, revision B's scorer
view match and the area and power split, which waits for the tops' runs,
not ended. The verdicts are listed below.

=== ======================= =========== ========= ========= ========================
Run Configuration           Checks      Setup, SS Hold, FF  Not applicable
=== ======================= =========== ========= ========= ========================
75  attn_slice              28 passed   +11.76 ps +7.39 ps  lock, frozen, antenna,
                                                            rebuilt, levels, faults
76  attn_scorer             28 passed   +3.72 ps  +6.90 ps  the same
77  attn_scorer_revision_b  29 passed   +2.78 ps  +6.41 ps  lock, antenna, rebuilt,
                                                            levels, faults
78  bermejo_attn            24 passed,  not       not       design rules and
                            stopped     reported  reported  mutants still running
79  bermejo_attn_revision_b 24 passed,  not       not       the same
                            stopped     reported  reported
80  bermejo_attn            29 passed   +39.87 ps +6.06 ps  lock, frozen, antenna,
                                                            rebuilt, faults
81  bermejo_attn_revision_b 29 passed   +39.87 ps +6.06 ps  the same
=== ======================= =========== ========= ========= ========================

Runs 75 to 77 gave SIGNOFF PASS under the release bars. Runs 78 and 79
had passed 24 checks each, bench, coverage, equivalence, gate simulation,
IR drop, LVS, routing and timing among them, with none failed, when the
release run was stopped. Their design rule decks had ended 158 of 256
windows. The steps that had not ended were then run alone on the release
run's build folder, with no source file of the clone and no layout changed
(section 5). The tops' runs there, 80 and 81, gave SIGNOFF PASS under the
release bars. The release run therefore did not give SIGNOFF PASS at every
level by itself, and no single ``make signoff RELEASE=1`` of release 1.1
has passed at every level with every own check ended.

Under ``--release`` the record check compares each figure with
runs/signoff.csv, which ``--record`` wrote from runs 70 to 74 on commit
``52fb130``. It found every figure as recorded, in runs 80 and 81 as
well. The layouts of runs 70 to 74 were not kept on this machine, so no byte comparison with them was
made. The commits between ``52fb130`` and ``b83626b`` change no input of a
flow stage.

2 Steps and their times
=======================

``make signoff`` runs its steps side by side as their inputs allow. The
times below are read from the step logs of the release run.

=============================================== ============== ==============
Step                                            Start          End
=============================================== ============== ==============
Slice, synthesis to hand-off                    20:46          21:47
Scorer, synthesis to hand-off                   20:46          22:53
Slice sign-off run (75)                         21:47          23:06
Top, synthesis to hand-off                      22:53          00:15
Revision B scorer, synthesis, ECO and finish    22:53          00:05
Revision B top, stream and views                00:15          00:18
Scorer and revision B scorer sign-off (76, 77)  00:05          00:41
Revision B scan, reset and final checks         00:18          00:31
Top sign-off runs (78, 79)                      00:37          stopped
=============================================== ============== ==============

The longest chain is the scorer's build (2 h 7 min), the top's build
(1 h 22 min) and a top's sign-off run, whose design rule deck alone needs
about 100 minutes for 256 windows beside the other top's run (158 had
ended at 02:10). It comes to about 6 h 30 min from an empty build folder.

3 Revision B through the own checks
===================================

Revision B's scorer is revision A's routed database with the keep unit
added by the ECO, whose scan section puts the 16 new flops into one chain
ahead of an anchor flop on the register tree. Three own checks now follow
it, and ``make signoff`` runs them in its revision B steps. Their results
in the release run are listed below.

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
``revision-b-scan-shift``,      8 chains of 690 to 707 flops, each shifted from
scorer alone                    ``scan_in`` to ``scan_out`` in simulation (70.9 s). Chain
                                3 holds the 16 new flops, 707 against 691 in revision A.
``revision-b-scan-shift``,      9 chains of 58 to 2,347 flops through the top, the
under the top                   revision B scorer and the four slices, each shifted in
                                simulation (503.5 s).
``revision-b-xcheck-netlist``   No control output unknown after reset, on the top's, the
                                revision B scorer's and the slice's final netlists
                                (33.0 s), and the run without the core reset fails.
``revision-b-check-final``      Utilization 51.3% (band 38 to 54%), SLVT 363 of 60,575
                                cells (0.6%), 8 chains reaching ``scan_out`` with 690 to
                                707 steps, 5,540 scan flops and no plain flop. PLACED
                                CHECKS PASS.
=============================== ==========================================================

The same checks on revision A gave 8 chains of 690 or 691 flops at the
scorer, a final utilization of 51.2% and an SLVT share of 0.6%. In the
release run, ``scan-shift-fault`` cut a chain of revision A's slice, and
``check-faults``, which belongs to ``make test``, works on revision A's
databases. The fault run of revision B's final placed-design checks came
after the release (section 7). The reset check's run without the core reset is made on
revision B's netlists as well, and failed there as it must. The fault run
of revision B's scan splice came after the release (section 6).

4 Own checks
============

The own checks of the target and their results in the release run are
listed below, each with its fault run. ``power-area-split`` did not run
in the release run, since it reads the tops' sign-off power tables, and it
ran after the stop (section 5).

=============================== ================================ ==========================================
Target                          Fault run                        Result
=============================== ================================ ==========================================
``scan-shift``                  ``scan-shift-fault``             8, 8 and 9 chains pass at the slice,
                                                                 scorer and top. The cut slice chain 3
                                                                 fails alone.
``xcheck``,                     inside the targets               pass, and each fails without the core
``xcheck-netlist``                                               reset
``flat-timing``                 ``flat-timing-fault``            setup +7.8 ps at SS, hold +6.1 ps at FF
                                                                 and +7.4 ps at SS, both modes. Earliest
                                                                 partition input 43.9 ps at FF and 89.1 ps
                                                                 at SS. The fault run fails on the short
                                                                 period, the missing parasitics and on 268
                                                                 pins under a 60 ps budget.
``check-final``                 ``check-faults`` in make test    PLACED CHECKS PASS at every level,
                                                                 utilization 56.2% (slice) and 51.2%
                                                                 (scorer)
``corner-figures``              ``corner-figures-fault``         PASS at every level and corner. The 1 ps
                                                                 budget fails on all 1,666 inputs.
``latency``                     ``latency-fault``                4 cycles for every block, limit 5. A
                                                                 limit of 3 fails.
``softmax-equiv``               ``softmax-equiv-fault``          379 of 379 registers and 50 of 50 output
                                                                 bits proved. The inverted gate fails.
``view-match-levels``           ``view-match-faults``            VIEW MATCH PASS at every level and
                                                                 corner. The renamed pin and the fast
                                                                 view fail.
``hold-classes``                ``hold-classes-fault``           687 hold cells at the slice and 1,508
                                                                 at the scorer. A database without hold
                                                                 cells fails.
``revision-b-scan-shift``       ``revision-b-scan-shift-fault``, pass (section 3). The fault run came
                                after the release                after the release (section 6).
``revision-b-xcheck-netlist``   inside the target                pass, and fails without the core reset
``revision-b-check-final``      none on revision B               pass (section 3)
``revision-b-count``            ``revision-b-count-fault``       64 of 300 in the ECO step. A limit of 10
                                                                 fails.
``revision-b-loop-timing``      ``revision-b-loop-timing-fault`` +7.3 ps in revision B and +8.2 ps in
                                                                 revision A at SS. A period 300 ps short
                                                                 fails at -292.7 ps.
``revision-b-flat-timing``      none                             setup +4.9 ps at SS, hold +6.1 ps at FF
                                                                 and +7.4 ps at SS, both modes. Earliest
                                                                 partition input 43.2 ps at FF and 88.0 ps
                                                                 at SS.
``revision-b-handoff``          none                             written
``revision-b-top-view-match``   none                             LEF MATCH PASS, 685 pins and the size.
                                                                 VIEW MATCH PASS at SS, FF and TT.
Scorer view match, revision B   none                             still running when stopped
                                                                 (``revision-b-scorer-view-match``),
                                                                 and passed after the stop (section 5)
=============================== ================================ ==========================================

5 Steps ended after the stop
============================

The four steps that the release run had not ended were run in the clone of
``b83626b`` on its own build folder, with the layouts, views and
partitions' reports that the release run had written. Each command is the
one that ``make signoff RELEASE=1`` gives the step. The two tops' runs ran
side by side with 7 jobs each, alone on the machine. Their verdicts and
times are listed below.

=========================================== ========================================== ==========
Step                                        Result                                     Wall time
=========================================== ========================================== ==========
Run 80, ``bermejo_attn``, ``--release``     SIGNOFF PASS, 29 checks passed, setup      6,230 s
                                            +39.9 ps at SS, hold +6.1 ps at FF, static
                                            IR drop 1.82 mV on VDD (0.26%) and 1.36 mV
                                            on VSS (0.19%)
Run 81, ``bermejo_attn_revision_b``,        SIGNOFF PASS, 29 checks passed, setup      6,292 s
``--release``                               +39.9 ps at SS, hold +6.1 ps at FF, IR
                                            drop 1.82 mV on VDD
``revision-b-scorer-view-match``            LEF MATCH PASS, 331 pins and the size.     592 s
                                            VIEW MATCH PASS at SS, FF and TT.
``power-area-split``                        Written for every level. Top hold cells    12 s
                                            2,568 (250.16 um2, 7.0% of cell area)
=========================================== ========================================== ==========

In runs 80 and 81 the mutant check ended at 3,676 s and 3,816 s, and the
design rule deck took about 85 minutes for its 256 windows. A top's run
alone on the machine thus takes about 1 h 45 min, against more than 2 h 30
min beside the other steps of the release run. The longest chain of ``make
signoff`` from an empty build folder is then the scorer's build (2 h 7
min), the revision B ECO (1 h 11 min), the revision B scorer's run (about
35 min) and the revision B top's run, about 5 h 40 min with no step
slowed by another. In the release run the steps beside one another
oversubscribed the 15 cores, and the chain came to about 6 h 30 min.

6 Fault run of revision B's scan splice
=======================================

``make revision-b-scan-shift-fault`` was added to the revision B steps of
``make signoff`` after the release. It cuts chain 3 of the revision B
scorer's final netlist twice, each time in a copy. The entry cut feeds the
first new flop's scan input from ``scan_en``, and the anchor cut does the
same at the revision A flop that follows the last new flop. Each copy must
fail the scan shift at chain 3 alone, and the chain count must name the
flop ahead of the cut as the last one reached. Its run on the release
run's revision B netlist gave the results below.

========== ================================== ====================================== ==========
Cut        Flop cut                           Chain 3 breaks after                   Other
                                                                                     chains
========== ================================== ====================================== ==========
entry      ``u_keep/newest_block[4]``         ``u_queue/write_pointer[0]``, the       7 pass
                                              revision A flop ahead of the splice
anchor     ``u_queue/entry[4][1]``            ``u_keep/stage5_kept[0]``, the last     7 pass
                                              new flop
========== ================================== ====================================== ==========

Both copies failed as they must, and the target passed in 3 min 45 s. With
chain 2 named in place of chain 3, where no new flop lies, the target fails
with "no splice of new flops inside chain 2".

The cut script of the bench cuts the middle flop of the chain that its
order file lists. The target therefore writes, for each cut, an order file
of three entries with the flop to cut in the middle. Run again in this
form on the same netlist, the target passed in 3 min 14 s with the same
cuts and the same breaks.

7 Fault run of revision B's final placed-design checks
======================================================

``make revision-b-check-final-fault`` was added to the revision B steps of
``make signoff`` after the release. It makes on the revision B scorer's
final database the faults that ``check-faults`` makes on the slice's
placed database, with a new flop of the keep unit as the scan cut. A copy
of the database gets one macro turned, one port moved off its edge and one
scan input cut. The checks then read the uncut database with a false path
from a port that does not exist, with the output delays left out and with
an SLVT limit of 0%. Each run must miss its fault. Its run on the release
run's database gave the misses below.

========================================= ==================================================
Fault                                     Miss reported
========================================= ==================================================
``u_memory/u_cmax_even/u_macro`` turned   "is MX, planned MY" and "is PLACED, not fixed",
to MX                                     with the cells under its keep-out
``blk_block[0]`` moved off its edge       "is not on the south edge"
Scan input of ``u_keep/stage5_kept[0]``   "chain 3 does not reach scan_out[3]" and
cut                                       "scan flop ... has no scan input"
False path from ``no_such_port``          "port 'no_such_port' not found"
Output delays left out                    "26 output ports missing set_output_delay"
SLVT limit 0%                             "SLVT share 0.6% of cells over 0%"
========================================= ==================================================

The faulty copy gave 2,767 misses, most of them cells inside the turned
macro's keep-out, and the target passed in 120 s. With a name that matches
no scan flop the copy is not written and the target fails. ``check-faults``
makes its faults through the same target, and passed on the slice.
