.. ===========================================================================
.. design_review.rst
.. Faults found in the plan and their coverage
.. ===========================================================================

=============================
Bermejo-ATTN design review
=============================

1 Scope
=======

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Findings DR-1 to DR-11
come from the first reading and DR-12 to DR-15 from a second one. DR-16
comes from the second reading's case of a wrapped window, and DR-17 to DR-19
from a reading of the late change against the RTL. They changed the RTL
after its freeze, in query beat 4 and the top's staging. DR-20 to DR-28
come from a reading of the minimum delay budget of the specification,
section 4.5, against the specification and the plan before any run with
it, with the top's fastest paths into each partition worked through it at
FF and SS on release 1.0's layouts rebuilt as runs 61 to 63. Their fixes
are stated in the table and are in the specification. Each
finding below has its failing case, its severity, the fix taken into the
specification or the reason for none, and the test or run that covers it.
Test names are runs of the top-level bench (``attn_tb``) or the scorer bench
(``attn_scorer_tb``) selected by ``+test``.

2 Findings
==========

The findings are listed in the table below.

====== ========= ============================================== ============================================== ========================================
Item   Severity  Failing case                                   Fix                                            Covered by
====== ========= ============================================== ============================================== ========================================
DR-1   high      A packet into bank 0 is open when query beat 4 The top arbitrates both links. A pass starts   attn_tb +test=dr1, a packet opened in
                 arrives, the pass starts and block 0's key     only with no packet open and no summary        each cycle of a query load
                 reads meet the packet's writes on one single-  pending, a block is invalid from its first
                 port macro.                                    beat, and a packet into a busy bank waits at
                                                                its first beat.
DR-2   high      With no valid block, or with block 0 alone     Invalid blocks never survive or raise T, the   attn_tb +test=corners, attn_scorer_tb
                 surviving a long window, no token carries an   scorer sends one token-less iss_end once the   +test=invalid
                 end flag and the pass never ends.              scan is done and the queue is empty, and an
                                                                empty pass returns four beats of BF16 zero.
DR-3   high      About 1,100 wires cross a 30 um top band at    One shared 256-bit write bus, the summary in   Top placement, 828 wires on 2,121 tracks
                 its worst cut, more than its tracks.           four 128-bit beats, and a 34 um band.          at the cut
DR-4   high      Summary writes take scan cycles and queries    Summaries are buffered and written only in     attn_tb +test=workload, slice_feed_pct
                 load only after the previous result, so the    cycles without a scan read, and the next query
                 slices starve at one survivor in sixteen.      is staged during the pass.
DR-5   high      A toggle handshake makes no edge after an even Four-phase handshake from a shadow register, a attn_tb +test=config and +test=reset_min
                 number of updates, so a reset of one domain    transfer after each update, each ring reset
                 leaves a stale margin in the core.             and each core reset's reload request.
DR-6   high      A core reset between query beats makes the     query_last framing, malformed queries dropped  attn_tb +test=framing
                 loader take later beats as the start of a      whole, ready low while in reset.
                 query.
DR-7   high      With every block surviving, pairs already in   The scan reads a pair only while the free      attn_scorer_tb +test=full
                 the bound pipeline find the queue full.        entries are at least twice the pairs in flight
                                                                plus two.
DR-8   none      Insertion delay at the top's output registers  None. Port budgets count from the mean clock   Top sign-off run 43, checks sdc and
                 was taken to add to the output budget.         arrival, so only the spread of arrivals        clocks pass, port registers within
                                                                counts.                                        32.2 ps of the mean at SS
DR-9   medium    A 236 um scorer cannot hold its logic at 48%.  The scorer outline is derived from its         Synthesis area, placed utilization 46.4%
                                                                synthesized area, 341 x 72 um.
DR-10  high      A 7 um band under the inner macros cannot hold A 21 um loop column between the inner macros,  Scorer placement, run 48: the column
                 the loop, queue, issue stage and the late      with the wide port registers at the foot of    41.7% utilized, 64.6% of the loop's
                 change.                                        regions A and B.                               cell area in it, 100% in its guide
                                                                                                               (the column and the foot band below)
DR-11  high      A 15 um north band cannot hold the slice       Logic regions between facing macros, now 20 um Placed utilization by region, global
                 datapath.                                      wide, and a 16 um north band.                  route overflow 0
DR-12  high      The busy flags of a new pass reach the refill  Every bank counts as busy for 10 cycles from   attn_tb +test=dr1 and the bench's start-
                 logic about 7 cycles after the start decision, the pass start decision.                       hold monitor in every run
                 so a first beat in between is accepted into a
                 bank the pass then reads.
DR-13  high      Back-to-back packets always leave a packet     When a staged query could start, refill_tready attn_tb +test=framing and the starvation
                 open or a summary pending, so a staged query   stays low at the next first beat.              monitor in every run
                 never starts.
DR-14  high      A reload raised by a core reset copies a half- An update register loaded only on ring_update  attn_tb +test=config, a core reset
                 shifted ring into the core.                    sits between the shift register and the        during a ring shift
                                                                shadow.
DR-15  high      A summary still pending when a newer packet    The newer packet's first beat cancels the      attn_tb +test=framing, attn_scorer_tb
                 for the same block opens makes the block       older summary in the top's slot, in transfer   +test=cancel
                 valid, and a malformed newer packet then       and in the scorer's buffer.
                 leaves it valid.
DR-16  high      Once the window has wrapped, the length no     Query beat 4 carries the newest block N1 and   attn_tb +test=corners with L = 1,024,
                 longer tells which blocks are newest, so a     the second newest N2, staged by the top and    N1 = 41 and N2 = 40, the beat 4 check of
                 keep rule derived from it keeps the wrong      forwarded to the scorer unchanged.             ``make latency``, and revision B's
                 blocks.                                                                                       wrapped-window test
DR-17  high      The top stages only bits 26:0 of beat 4, so a  Rejected for the current RTL, which stages     The beat 4 check of ``make latency`` on
                 scorer reading N there sees 0 and keeps the    and forwards bits 40:0. The finding held for   every pass, which fails with the
                 wrong blocks.                                  the netlist before this change.                sender's bits 40:27 dropped
DR-18  medium    The scorer's query register loads every beat,  Revision B latches N1 and N2 at pass start.    Revision B's scorer bench, with beats 0
                 so bits 33:27 hold query elements in the                                                      to 3 whose bits 40:27 name other blocks
                 cycles that the loop reads.
DR-19  medium    With blocks reloaded out of order, one number  Beat 4 carries both numbers, so the scorer     attn_tb +test=corners with N1 = 12 and
                 cannot name the second newest block.           only compares.                                 N2 = 90, and revision B's test of the
                                                                                                               same window
DR-20  high      Written with the port delays and derates set   The views step raises each data input's hold   The top's sign-off on views written so,
                 aside, a view carries no minimum delay. Views  arc to the budget, the partition's mean        and flat timing at FF and SS with the
                 of runs 61 and 62 written at 0 and at 30 ps    register clock arrival from its clock pin      arrival check of DR-23
                 have the same hold arcs. Once a slice drops    without derates plus 30 ps less the 10 ps hold
                 the hold cells that the budget frees, down to  uncertainty, so that the top's repair and
                 a 6 ps margin, the top on its views reads      sign-off pad to it. Section 4.5 says so, and
                 slice 2's ``wr_data[50]`` at about +10.6 ps,   flat timing stays the arbiter. Each of the 56
                 over the eco stage's 6 ps hold margin, so the  pins is driven by a top register through one
                 top adds no cell. The pin stays 15.7 ps under  inverter, and the same nets reach their other
                 the budget and flat hold at FF falls about 1.4 slices 37 to 149 ps later, so one hold cell on
                 ps short (run 63). On the 56 pins under 30 ps  the near branch meets the budget.
                 the views already read 3.6 to 18.1 ps more
                 hold slack than flat timing, and the eco
                 stage's 0.89 early derate on the partitions
                 changes none of the 1,621 input slacks.
DR-21  medium    Section 4.5 counts the budgets from the mean   Section 4.5 counts both budgets from the mean  Flat timing at FF and SS with the
                 clock arrival at the port registers. The       clock arrival of all the partition's           arrival check of DR-23, counting from
                 constraints and flat timing count from the     registers, midway between early and late, as   the constraints' mean
                 mean of all registers, and the slice's 332     the constraints and flat timing do, and says
                 port registers average 18.7 ps after it at FF  that the partition applies the minimum delay
                 (scorer 16.3 ps, runs 61 and 62). Counted as   at its reference register's early arrival. On
                 written, slice 2's ``wr_data[50]`` arrives 4.4 runs 61 to 63 flat hold slack at every data
                 ps before that mean and about 175 pins lie     input exceeds the partition's own slack at the
                 under 30 ps instead of 56 (run 63). OpenSTA    measured arrival by at least 7.9 ps at FF and
                 applies the minimum delay at the reference     26.8 ps at SS, so the budget so counted is
                 register's early arrival, 13.7 ps (slice) and  safe.
                 16.3 ps (scorer) before the mean at FF and
                 about 29 ps at SS.
DR-22  medium    The mean takes in the registers behind clock   Section 4.5 states that the budget binds every Flat timing with the arrival check of
                 gates, which clock earlier than the register   set of layouts that ship together. After any   DR-23 on each new set of layouts, before
                 tree (at FF, the slice's 672 at 203.3 ps       rebuild of a partition, flat timing with the   the top's hand-off
                 against 223.4 ps and the scorer's 3,648 at     arrival check runs on the new partitions in
                 238.8 ps against 253.8 ps, runs 61 and 62). A  the top, and the top is repaired again on the
                 rebuild that brings the gated subtrees up to   new views where the check fails.
                 the register tree, as Closure across the
                 hierarchy, section 10, proposes, moves the
                 means 5.9 and 9.9 ps later with no port
                 register moving. Then 32 pins that meet the
                 budget in run 63 fall under it with the top
                 unchanged, among them slice 0's ``rst_n`` at
                 31.7 ps, 1.7 ps over it.
DR-23  medium    Nothing compares the arrivals with the budget. Flat timing compares the earliest rising and   On run 63 the check fails at FF on the
                 Flat timing writes them only when asked and    falling arrival at every partition data input  56 pins and passes at SS, and a fault
                 never fails on them, ``make signoff`` does not with the budget, in both modes at FF and SS,   run with the budget at 60 ps fails on
                 ask, and nothing writes them in shift mode.    and fails below it. ``make signoff`` runs it.  376 pins at FF and 2 at SS
                 The arrival written is the least-slack path's,
                 up to 5.6 ps later than the earliest edge at
                 the same pin (slice 2's ``wt_valid``, 156.5 ps
                 written against 150.9 ps rising, run 63).
DR-24  low       Section 4.5 puts the earliest arrival at SS    The sentence gives 54.9 ps at SS.              Flat timing at SS with the arrival check
                 above 100 ps. Flat timing at SS put it at 54.9                                                of DR-23
                 ps, at the scorer's ``cfg_margin[15]``, with
                 79 pins under 100 ps (run 63). FF binds at
                 every pin, since each SS arrival lies above
                 the same pin's FF arrival.
DR-25  low       The budget binds in shift mode too, since the  Section 4.5 counts the budget from the         Flat timing in shift mode at FF and SS
                 scan flop's hold check on D has an entry       functional mode's mean in both modes. The      with the arrival check of DR-23
                 without condition, but no arrival was measured partitions' hold repair stays on their
                 in shift mode. Where OpenSTA reads a           functional constraints, and the arrival check
                 partition's shift constraints alone, the       runs in flat timing in shift mode, whose clock
                 registers behind clock gates have no clock     gates pass every edge.
                 (1,623 of the slice's 2,295 and 1,880 of the
                 scorer's 5,528 are clocked), so the reference
                 register moves 7.1 ps (slice) and 10.8 ps
                 (scorer) later than in functional mode at FF,
                 and every input reads that much more hold
                 slack (runs 61 and 62).
DR-26  medium    Revision B's scorer reads the same             Section 4.5 names both revisions' sign-off     Revision B's scorer and top sign-off on
                 constraints, but its sign-off configuration    configurations. Revision B's ECO is run again  the rebuilt database with its
                 keeps ``input_ns`` at 0.0 in both modes, so    on the rebuilt database and counted against    ``eco_instances`` goal, and flat timing
                 its sdc check fails on the 30 ps minimum. Its  the limit of 300 instances, and its views take of revision B's top with the arrival
                 ECO (66 added and 3 moved instances in release the hold arcs of DR-20.                        check
                 1.0) starts from revision A's final database,
                 which the budget rebuilds. The top, frozen for
                 revision B, serves both scorers, so its hold
                 cells for the scorer's 17 pins under the
                 budget (run 63) must be in place before
                 revision B is signed off on it.
DR-27  low       Every hold path into the 1,621 partition data  The integration datasheet, section 5, states   ``make view-match`` at every level on
                 inputs starts at a top register (run 63), so   the partitions' minimum delay budget and that  the budget's views
                 the block's own port budgets and their minimum the block's own ports keep 0, and gives the
                 delay of 0 stand. The partitions' hand-off     view figures measured again on the budget's
                 views and constraints will assume 30 ps at     views.
                 their data inputs, which the integration
                 datasheet, section 5, does not say, and its
                 view figures were measured without the budget.
DR-28  low       The figure of 30 ps follows the top's earliest Section 4.5 derives the figure from both       ``make hold-classes`` at FF on the first
                 driver, not the partitions' need. Estimated on sides, with the hold cells that the partitions partitions built with the budget,
                 runs 61 and 62 by taking whole hold cells off  drop and the pins that the top pads at the     against this estimate
                 each input's worst path down to the tree       value chosen.
                 stage's 10 ps repair margin, 30 ps leaves a
                 hold cell on every one of the slice's 332 data
                 inputs and about 717 of its 1,649 input hold
                 cells, and about 295 of the scorer's 550. At
                 40 ps about 473 and 190 stay, and the top pads
                 108 pins (run 63).
====== ========= ============================================== ============================================== ========================================
