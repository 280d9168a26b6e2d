.. ===========================================================================
.. specification_revision_b.rst
.. Keep rule of revision B, a draft specification section
.. ===========================================================================

2.8 Revision B
--------------

Revision B adds a keep rule to the scorer's threshold rule. Block 0 and the
two newest blocks of the window are never skipped, so that the first tokens
and the most recent ones always reach the softmax. Revision A has no keep
rule. Both revisions have the same ports, the same pass sequence and the same
cycle behaviour, and they differ only in which blocks survive.

A block is kept in a pass when its number is 0, N1 or N2, where N1 and N2 are
the newest block numbers of the pass's query beat 4 (section 2.7). With
skipping enabled the rule of section 2.3 becomes::

    A survives  = A takes part and (UB_A >= T or A is kept)
    T1          = A takes part ? max(T, L'_A) : T
    B survives  = B takes part and (UB_B >= T1 or B is kept)
    T'          = B takes part ? max(T1, L'_B) : T1

The threshold updates are those of revision A. A kept block raises T exactly
as any other block that takes part, whether its upper bound reached T or not,
and a block that is not kept sees the same T in both revisions. A kept block
can therefore survive with an upper bound below the threshold and still
raise the threshold for the blocks after it.

The cases that the rule leaves open are settled as follows.

======================================= ======================================================
Case                                    Outcome
======================================= ======================================================
Kept block that is invalid              It does not take part, so it neither survives nor
                                        raises T
Kept block outside the window           It does not take part. This covers N1 or N2 at or
                                        above ``ceil(L/8)``, which keeps no block
N1 or N2 equal to 0                     Block 0 is kept once, as without the number
N1 equal to N2                          The block that both name is kept, besides block 0
Skipping disabled                       Every block that takes part survives, as in
                                        revision A, so the rule changes nothing
Window of one block                     Block 0 survives whenever it is valid
Window of two or three blocks, with N1  Every block is kept, so every valid block survives
and N2 as for a window that has not
wrapped
======================================= ======================================================

At most three blocks are kept in a pass, and those that are valid and lie in
the window survive. The queue's credit rule of section 2.5 holds unchanged,
since a pair still writes at most two blocks into the queue.

The scorer latches N1 and N2 from bits 33:27 and 40:34 of its query input
register in the pass start cycle, together with L. The numbers that later
beats leave in that register have no effect on the pass. Each pair's kept
flags are formed from its block numbers and the latched N1 and N2 in the
cycle in which stage 4 holds the pair, and are registered with it into
stage 5. There the kept flag of a block that takes part joins the loop's
survive decision through one OR gate ahead of the queue, so the loop's
depth grows by one gate and its cycle behaviour is that of section 2.5.
Block 0 needs no flag in the scorer. It is decided against the starting
threshold of -2^22, and no upper bound lies below -918,464
(64 x 127 x -113), so block 0 survives whenever it takes part in both
revisions. The issue latency of section 4.2 is unchanged.

The reference model applies the keep rule when it is set to revision B, and
the scorer's per-cycle issue trace of revision B is checked against it.
