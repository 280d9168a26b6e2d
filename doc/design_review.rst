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
come from the first reading and DR-12 to DR-15 from a second one. Each
finding below has its failing case, its severity, the fix taken into the
specification or the reason for none, and the test or run that covers it.
Test names are runs of the top-level bench (``attn_tb``) or the scorer bench
(``attn_scorer_tb``) selected by ``+test``.

2 Findings
==========

The findings are listed in the table below.

===== ======== ==================================================== ====================================================== ===============================
Item  Severity Failing case                                         Fix                                                    Covered by
===== ======== ==================================================== ====================================================== ===============================
DR-1  high     A packet into bank 0 is open when query beat 4       The top arbitrates both links. A pass starts only with attn_tb +test=refill, packet
               arrives, the pass starts and block 0's key reads     no packet open and no summary pending, a block is      opened in each cycle of a
               meet the packet's writes on one single-port macro.   invalid from its first beat, and a packet into a busy  query load
                                                                    bank waits at its first beat.
DR-2  high     With no valid block, or with block 0 alone surviving  Invalid blocks never survive or raise T, the scorer    attn_tb +test=edges,
               a long window, no token carries an end flag and the  sends one token-less ``iss_end`` once the scan is done attn_scorer_tb +test=empty
               pass never ends.                                     and the queue is empty, and an empty pass returns
                                                                    four beats of BF16 zero.
DR-3  high     About 1,100 wires cross a 30 um top band at its      One shared 256-bit write bus, the summary in four      Global route of the top with
               worst cut, more than its tracks.                     128-bit beats, and a 34 um band.                       the wire count at the cut
DR-4  high     Summary writes take scan cycles and queries load     Summaries are buffered and written only in cycles      attn_tb +test=workload,
               only after the previous result, so the slices        without a scan read, and the next query is staged      ``slice_feed_pct``
               starve at one survivor in sixteen.                   during the pass.
DR-5  high     A toggle handshake makes no edge after an even       Four-phase handshake from a shadow register, a         attn_tb +test=config
               number of updates, so a reset of one domain leaves   transfer after each update, each ring reset and each
               a stale margin in the core.                          core reset's reload request.
DR-6  high     A core reset between query beats makes the loader    ``query_last`` framing, malformed queries dropped       attn_tb +test=query
               take later beats as the start of a query.            whole, ready low while in reset.
DR-7  high     With every block surviving, pairs already in the     The scan reads a pair only while the free entries are  attn_scorer_tb +test=full
               bound pipeline find the queue full.                  at least twice the pairs in flight plus two.
DR-8  none     Insertion delay at the top's output registers was    None. Port budgets count from the mean clock arrival,  Top sign-off timing, checks
               taken to add to the output budget.                   so only the spread of arrivals counts.                 sdc and clocks
DR-9  medium   A 236 um scorer cannot hold its logic at 48%.        The scorer is 272 um wide.                             Scorer cell area at synthesis,
                                                                                                                           placed utilization
DR-10 high     A 7 um band under the inner macros cannot hold the   A 20 um loop column between the inner macros, with     Placed utilization of the
               loop, queue, issue stage and the late change.        the wide port registers at the foot of regions A, B.   loop column
DR-11 high     A 15 um north band cannot hold the slice datapath.   Logic regions of 14.6 um between facing macros and a   Placed utilization by region,
                                                                    16 um north band.                                      global route overflow
DR-12 high     The busy flags of a new pass reach the refill logic  Every bank counts as busy for 10 cycles from the pass  attn_tb +test=refill, first
               about 7 cycles after the start decision, so a first  start decision.                                        beat in each cycle after a
               beat in between is accepted into a bank the pass                                                            pass start
               then reads.
DR-13 high     Back-to-back packets always leave a packet open or a When a staged query could start, ``refill_tready``      attn_tb +test=refill, query
               summary pending, so a staged query never starts.     stays low at the next first beat.                      behind streaming packets
DR-14 high     A reload raised by a core reset copies a half-       An update register loaded only on ``ring_update`` sits attn_tb +test=config, core
               shifted ring into the core.                          between the shift register and the shadow.             reset during a ring shift
DR-15 high     A summary still pending when a newer packet for the  The newer packet's first beat cancels the older        attn_tb +test=refill,
               same block opens makes the block valid, and a        summary in the top's slot, in transfer and in the      attn_scorer_tb +test=cancel
               malformed newer packet then leaves it valid.         scorer's buffer.
===== ======== ==================================================== ====================================================== ===============================
