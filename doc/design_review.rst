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
after its freeze, in query beat 4 and the top's staging. Each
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
====== ========= ============================================== ============================================== ========================================
