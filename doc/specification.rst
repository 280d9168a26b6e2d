.. ===========================================================================
.. specification.rst
.. Function, timing, clocking and floorplan of Bermejo-ATTN
.. ===========================================================================

===================================
Bermejo-ATTN specification
===================================

1 Design
========

Bermejo-ATTN computes one decode step of block-sparse attention for one KV
head. A query of 64 INT8 elements is scored against a window of up to 1,024
cached tokens, held as 128 blocks of 8 tokens. A block scorer bounds every
block from 4-bit per-dimension key summaries and skips the blocks whose upper
bound lies below the threshold. The surviving tokens are streamed, one per
cycle, through four KV slices that each hold 16 of the 64 dimensions. The top
level adds the four partial scores, runs the online softmax and returns 64
BF16 results.

The design has three levels, listed below. Each level's planned cells are
its synthesized cells in release 1.0, and the first estimates stand beside
them.

=============== ================== ===================== ================== ============= ==============
Level           Kind               Instances             Macros             Cells,        Cells, first
                                                                            planned       estimate
=============== ================== ===================== ================== ============= ==============
bermejo_attn    top                1                     none of its own    16,892 own    11,000 own
attn_slice      hardened partition u_slice0 to u_slice3  8 fakeram_256x128  37,421 each   21,000 each
attn_scorer     hardened partition u_scorer              4 fakeram7_64x256  56,861        22,000
=============== ================== ===================== ================== ============= ==============

The estimates came before synthesis, which put each of the slice's 16 lanes
at about 2,000 cells against 940 and the scorer's bound trees, four exact
64-term sums a cycle, at 43,350 cells against 16,000, so the design stays
off them (the first synthesis record, section 4).

Ports, registers and conflict outcomes are given in the interface datasheet
(Bermejo-ATTN interface datasheet). Figures measured on the design are in the
README's results table, each with the run that produced it.

2 Operation
===========

2.1 Pass
--------

A pass is one query against the window. It runs as follows.

1. The query loader takes the five beats of a query into the staging register
   and checks its framing and length.
2. The pass starts when a query is staged and the unit is free (section 4.1).
   The top sends the five beats to the partitions on one 128-bit bus. The
   scorer takes every beat and slice i takes beat i.
3. The scorer scans the window's blocks in order, two per cycle, bounds each
   from its summary, applies the threshold rule and queues the survivors.
4. The scorer's issue stage emits the tokens of each queued block, one per
   cycle, then one ``iss_end`` marker.
5. Each slice reads the key row of the token, forms its 16-term partial score
   and sends it to the top.
6. The top adds the four partial scores, scales the sum into the base-2
   domain, updates the running maximum and sum, and broadcasts the token's
   weight and shift.
7. Each slice reads the value row and accumulates the weighted value.
8. After the last token the top forms the reciprocal of the sum. Each slice
   normalizes its 16 accumulators to BF16 and sends them to the top, which
   returns them in four result beats.

Refill runs beside passes (section 2.6).

2.2 Block summary and bounds
----------------------------

For block b and dimension d the codes are ``cmax = max(k >> 4)`` and
``cmin = min(k >> 4)`` over the block's 8 keys, with an arithmetic shift, so
each code is a 4-bit two's complement value and every key lies in
``[16*cmin, 16*cmax + 15]``.

The upper bound UB sums ``q * (16*cmax + 15)`` over dimensions with
``q >= 0`` and ``q * 16*cmin`` over dimensions with ``q < 0``. The lower
bound LB sums ``q * 16*cmin`` where ``q >= 0`` and ``q * (16*cmax + 15)``
where ``q < 0``. Both are exact 22-bit two's complement integers.

2.3 Threshold rule
------------------

The threshold T is a 23-bit two's complement register that starts each pass
at -2^22. Margin m is the configuration's 16-bit unsigned margin, and
``L' = LB - m`` is formed in 23 bits. A block takes part when it is valid and
lies in the window (block number below ``ceil(L / 8)``). With skipping
enabled, for the pair (A, B) of one cycle::

    A survives  = A takes part and UB_A >= T
    T1          = A takes part ? max(T, L'_A) : T
    B survives  = B takes part and UB_B >= T1
    T'          = B takes part ? max(T1, L'_B) : T1

With skipping disabled every block that takes part survives and T is not
used. Survivors enter the queue in block order. The results depend on the
order of T updates, so the reference model follows this rule exactly.

The bounds are those of the raw dot product s (section 2.4). With skipping
enabled the scale's sign bit g must be 0, and a negative scale is applied by
negating the query elements. A skipped block's scores lie more than m below
those of an earlier block, so with a positive scale its weights lie below
``2^(-m * scale)`` of that block's largest, and m is chosen for the scale.

2.4 Softmax arithmetic
----------------------

Every step below is exact integer arithmetic, and the reference model
computes it the same way.

1. The score is ``s = ps0 + ps1 + ps2 + ps3``, 22 bits, where ``ps_i`` is the
   16-term INT8 dot product of slice i.
2. The scale is BF16 with sign bit g, exponent e and mantissa f. If e is 0
   the scaled score is 0. Otherwise ``P = (g ? -s : s) * (128 + f)`` and,
   with ``h = e - 126``, the scaled score is ``x = P << h`` for h >= 0 and
   ``x = P >>> -h`` for h < 0. x is saturated to 24-bit two's complement and
   is in units of 1/256 (Q.8). An exponent of 255 is taken as 254.
3. ``xi = (x + 255) >>> 8``, the ceiling of x as an integer.
4. The running maximum M is an integer. On the first token of a pass
   ``M = xi`` and ``d = 0``. Later, if ``xi > M`` then ``d = xi - M`` and
   ``M = xi``, otherwise d = 0. The shift sent to the slices is
   ``min(d, 63)``.
5. ``y = x - 256*M``, never positive, ``yi = y >>> 8`` and ``yf = y & 255``.
   ``E = 32768 + ((yf * (21524 + ((11244 * yf) >> 8))) >> 8)``, a 16-bit
   approximation of ``2^15 * 2^(yf/256)`` that is exact at both ends. The
   weight is ``p = E >> (-yi)``, 0 when ``-yi`` is 16 or more. p = 32,768 is
   1.0.
6. The sum is ``S = (S >> d) + p``, 26 bits, cleared at pass start.
7. Each slice accumulates ``acc = (acc >>> d) + p * v`` for each dimension,
   34-bit two's complement, cleared at pass start.
8. After the last token ``R = floor(2^40 / S)``, 27 bits, and R = 0 when S is
   0.
9. Each result approximates ``acc * R / 2^40`` from 12-bit mantissas. The
   BF16 value is 0x0000 when acc or R is 0. Otherwise, with ``a = |acc|``,
   ``wa`` the position of the leading one of a and ``wr`` that of R, the
   mantissas are ``ma = floor(a * 2^(11 - wa))`` and
   ``mr = floor(R * 2^(11 - wr))``, both from 2,048 to 4,095, and
   ``m = ma * mr``. If bit 23 of m is set, the exponent field is
   ``wa + wr + 88`` and the mantissa is ``m[22:16]``. Otherwise the exponent
   field is ``wa + wr + 87`` and the mantissa is ``m[21:15]``. The sign is
   that of acc. A pass with no token therefore returns 64 zeros. The 12-bit
   mantissas keep the error below one unit of the truncated BF16 mantissa,
   and let one 12 by 12 multiplier serve all 16 dimensions of a slice.

The token that sets M has ``y`` in (-256, 0], so p >= 16,384 and S never
falls below 16,384 once a token has been seen. R then fits in 27 bits.

2.5 Scorer cycle behaviour
--------------------------

The scorer's per-cycle issue trace at its ports (``iss_*``, ``bnk_busy`` and
``sum_credit``) is defined by the register transfer description below. The
reference model follows it cycle by cycle. All registers change at rising
edges. "In cycle n" means the value that a register holds in cycle n.

Input registers. Every input port is registered. The scorer acts on the
registered copy, so a beat driven by the top's output register in cycle c is
acted on in cycle c + 1.

Pass start. In the cycle in which the input register holds a query beat with
``qry_last``, the scorer takes L from it, latches the margin and skip enable
from the ``cfg_`` input registers and, at the end of that cycle, sets
``scan_active``, clears the scan pointer and sets T to -2^22. Beats 0 to 3
have been kept in the query register in earlier cycles. The block count is
``N = ceil(L/8)`` and the pair count ``ceil(N/2)``. ``bnk_busy[k]`` is set at
the same edge for each bank k below ``ceil(N/32)``.

Scan. Stage 0 is the register that drives the summary macros' pins. In a
cycle in which ``scan_active`` is high and the credit rule holds, the next
pair is loaded into stage 0 at the end of the cycle and the scan pointer
advances. ``scan_active`` falls when the last pair of the window is loaded.
The credit rule is ``free >= 2*inflight + 2``, where free is 16 less the
queue count in that cycle and inflight counts the pairs in stages 0 to 5 in
that cycle. A pair loaded into stage 0 in cycle r reaches the loop stage,
stage 5, in cycle r + 5. Its block valid flags are taken in cycle r + 1.

Loop. In the cycle in which stage 5 holds a pair, the threshold rule of
section 2.3 decides both blocks, and at the end of that cycle T takes T'
and the survivors are written into the queue, the even block first.

Queue. 16 entries of block numbers. A block written at the end of cycle n
can be taken by the issue stage in cycle n + 1.

Issue stage. It holds the current block and token. In each cycle:

* With a current block, it emits token ``8*block + t`` into the output
  register. If t is the block's last token (7, or ``(L-1) mod 8`` in the
  window's last block) it takes the queue's head as the next current block,
  if the queue holds one in this cycle, else it becomes empty. Otherwise t
  advances.
* With no current block and a non-empty queue, it takes the head as the
  current block with t = 0 and emits nothing in this cycle.
* With no current block, an empty queue, ``scan_active`` low, no pair in
  stages 0 to 5 and a pass in progress, it emits ``iss_end`` and the pass
  ends.

``iss_first`` is high with the first token of a pass. A token emitted in
cycle c is on ``iss_*`` in cycle c + 1. Blocks flow with no gap when the
queue is not empty. ``iss_token`` holds its last value while ``iss_valid``
is low.

Bank busy. The progress of a pass in a cycle is the block number of the
current block if there is one, else of the queue's head, else twice the pair
number in the oldest occupied stage, else twice the scan pointer while
``scan_active`` is high, else 128. Bank k is done in a cycle when the
progress is at least 32(k + 1). ``bnk_busy[k]`` falls at the end of the
16th consecutive cycle in which bank k is done.

Summary buffer. The buffer holds one summary. Beats are written into it as
they arrive and the summary is complete with the beat that has ``sum_last``.
In a cycle in which the scan does not load stage 0 and the buffer holds a
complete summary, the write is loaded into stage 0 instead, and in the next
cycle the macro pins carry it. At the end of that cycle the block's valid
flag is set, the buffer is freed and ``sum_credit`` is high in the following
cycle. A ``blk_valid`` input clears the block's valid flag at the end of the
cycle in which its register holds it, and wins over a write in the same
cycle. If the buffer holds a summary of the same block, complete or not yet
complete, or a beat of it is in the input register in that cycle, the
summary is cancelled. A complete one is freed at the end of that cycle, with
``sum_credit`` high in the next cycle, and a write that would have been
loaded into stage 0 in that cycle is not loaded. An incomplete one is freed
likewise after its last beat. A cancelled summary is never written. A
summary whose last beat is in the input register in cycle m is written from
stage 0 in cycle m + 2 at the earliest, with ``sum_credit`` high in cycle
m + 3. Summary beats need not be consecutive.

The ports are idle in the cycle in which the registered ``rst_n`` rises,
because the input registers are held clear while it is low. Every
``bnk_busy`` flag has fallen before the next pass can start, since a pass
starts only after the previous result has been taken.

With ``SCORE_LANES`` = 1 the scan takes one block per step, block 2a reading
the even macros and block 2a+1 the odd macros of word a, and the credit rule
is ``free >= inflight + 1``. The loop decides one block per cycle with the
same rule, and the progress of a pass counts the block number of the oldest
occupied stage or of the scan pointer.

2.6 Refill
----------

A packet's beats are written through the shared write bus into the key or
value bank of each slice. The top computes the block summary from the key
beats as they pass, and after a well-formed last beat moves it to the
summary slot. The slot sends it to the scorer in four beats when the
scorer's buffer is free. The top counts one credit for that buffer, which a
transfer takes and ``sum_credit`` returns.

A packet's first beat waits (``refill_tready`` low) while any of the
following holds: the bank ``tdest[6:5]`` is busy in the scorer's flags as the
top registers them; fewer than 10 cycles have passed since the pass start
decision; a staged query could start but for an open packet or pending
summary, and the open packet has ended. At the first beat the top sends
``blk_valid`` to the scorer and drops a summary of the same block that waits
in the slot. The last beat waits while the slot is occupied.

2.7 Newest blocks
-----------------

Query beat 4 carries the numbers of the newest block N1 and the second
newest block N2 besides the scale and length (the interface datasheet,
section 2.2). Software sets them from the order in which it wrote the
blocks, so they stay correct once the window has wrapped or when blocks are
reloaded out of order. A window that has not wrapped has
``N1 = ceil(L/8) - 1`` and ``N2 = ceil(L/8) - 2``, so that in a window of
one block N2 lies outside it. A number at or above ``ceil(L/8)`` names no
block.

The top stages both numbers with the scale and length and forwards them
unchanged in bits 40:27 of the scorer's beat 4. Revision A does not use
them, and its passes do not depend on them. Revision B uses them for the
keep rule of the late change, and latches them at pass start, since the
scorer's query register is overwritten by the beats that follow beat 4.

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

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below.

=========== ===================== ========================= ==========================
Clock       Period                Uncertainty               Domain
=========== ===================== ========================= ==========================
core_clk    1.071 ns (933.7 MHz)  30 ps setup, 10 ps hold   Everything except the ring
ring_clk    10 ns, asynchronous   300 ps setup, 10 ps hold  Configuration ring
=========== ===================== ========================= ==========================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
on-chip variation. In shift mode both clocks run at 10 ns.

``ring_clk`` may stop once a configuration has arrived. The core keeps it,
and after a core reset no pass starts until ``ring_clk`` runs again and the
reload of section 3.2 has arrived.

3.2 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
enters a reset synchronizer of two stages that asserts at once and releases
after two edges of its clock. All other registers are reset synchronously.
The core reset is registered once in the top and once more in each
partition's input register, and the top's own logic takes it after two
registers as well, so that every level leaves reset in the same cycle.
``query_ready``, ``refill_tready`` and ``result_valid`` are forced low by the
synchronizer's output, so that no port accepts or offers a transfer while the
logic behind it is in reset. Counting the rising edges of ``core_clk`` after
``core_rst_n`` rises, ``query_ready`` can first be high in cycle 5, and
``refill_tready``, at a first beat, in cycle 6.

A core reset alone aborts the pass, empties the queue, marks every block
invalid, drops the staged query, an open packet and a pending summary, and
raises a reload request. The ring side answers it with a transfer of the
update register, and no pass starts until that transfer has arrived. A ring
reset alone restores the shift and update registers to their defaults and
starts a transfer, which loads the shadow with the defaults. The core
applies them from the pass that section 3.3 names. The shadow itself has no reset, so that
a ring reset never changes it while the core may be capturing it.

The minimum lengths are 2 ``core_clk`` cycles for ``core_rst_n`` and 2
``ring_clk`` cycles for ``ring_rst_n``. Either length covers at least one
edge of the synchronizer, whose output then holds the domain in reset for two
more edges, and the handshake of section 3.3 recovers from either reset in
any of its phases.

3.3 Configuration crossing
--------------------------

Configuration crosses from ``ring_clk`` to ``core_clk`` by a four-phase
handshake. The ring side holds a shadow register that loads from the update
register only while the handshake is idle, and then raises its request. A
transfer starts after each ``ring_update``, after a ring reset, and when the
synchronized reload request is high. The core side synchronizes the request
in two stages, captures the shadow into its pending register when the
request is first seen high, raises its acknowledge and clears the reload
request. The ring side drops the request when it sees the acknowledge and
starts no new transfer until it sees the acknowledge low again. The request,
the acknowledge, the reload request and the held shadow are the only signals
that cross. The shadow is stable from one ``ring_clk`` edge before the
request rises until the acknowledge is seen, which bounds its crossing to one
core period.

The core applies the pending register at each pass start and sends the
applied copy to the scorer on ``cfg_``. A pass whose start decision comes 9
or more ``ring_clk`` periods after the ``ring_clk`` edge that takes a
``ring_update``, or after the ring reset synchronizer releases, applies that
configuration. An update during a transfer waits about seven ring edges,
until the acknowledge has been seen high and then low. The shadow load, the
request and the core's two synchronizer stages follow, at most about 8.4
periods in all.

3.4 Modes
---------

In functional mode ``scan_en`` is 0. In shift mode ``scan_en`` is 1, both
clocks run at 10 ns and the clock gates pass every edge.

3.5 Clock gates
---------------

Clock gates sit behind the ``clock_gate`` wrapper. They gate the query
registers of the scorer and the slices, the slices' accumulators, the
scorer's summary read registers and summary buffer data, the top's staging
register, its summary builder and slot, and its result buffer. Each gate's test enable is
``scan_en``.

4 Timing
========

4.1 Pass sequence in the top
----------------------------

The pass start decision is made in the first cycle s in which a query is
staged, no pass is running, no refill packet is open, the summary slot is
empty with the credit held, the configuration has arrived since the last core
reset, and ``refill_tready`` is not high at a first beat. The top applies
the pending configuration at the end of cycle s, sends query beats 0 to 4 in
cycles s + 1 to s + 5 from its output register, and frees the staging
register at the end of cycle s + 5, so that ``query_ready`` is high from
cycle s + 6. A pass runs until its last result beat has been taken.

A beat is accepted in cycle a when its valid and ready are high in cycle a.
A query whose fifth beat is accepted in cycle a is staged from cycle a + 2,
and a pass whose last result beat is accepted in cycle a has ended in cycle
a + 1. A well-formed packet whose last beat is accepted in cycle a leaves the
slot empty with the credit held from cycle a + 12 when the scorer writes its
summary at once.

4.2 Issue latency
-----------------

From a block's issue at the scorer's output register in cycle n, the token
is in the top's broadcast register in cycle n + 1 and in the slice input
register in cycle n + 2. The key macro takes the address at the end of cycle
n + 2, and the key row register holds the row in cycle n + 4. The issue
latency is 4 cycles, against a limit of 5.

4.3 Score-to-weight latency
---------------------------

A token in the slice input register in cycle i has its partial score in the
slice output register in cycle i + 4 and in the top's input register in cycle
i + 5. The top's six softmax stages put its weight in the top's output
register in cycle i + 11 and in the slice input register in cycle i + 12,
when its value row is registered too. The accumulators take it at the end of
cycle i + 13.

``result_valid`` rises 64 cycles after the cycle in which ``iss_end`` is on
the scorer's port. The interval does not depend on the sum, since the
reciprocal is a division of a fixed 27 steps.

4.4 Throughput
--------------

The scorer scans two blocks per cycle and a surviving block occupies the
slices for 8 cycles, so with one survivor in sixteen blocks the scan keeps
pace with the issue stage. The figure ``slice_feed_pct`` is the key rows read
over the cycles from the first to the last key read of each pass, in percent,
averaged over the passes of the workload run, with a goal of at least 98.
The goal holds for survivors spread evenly, every sixteenth block as in the
workload run. The scan has no rate to spare at one survivor in sixteen, so
survivors that cluster leave the slices waiting, and with survivors at random
places the feed averages about 89%.

4.5 Port timing between levels
-------------------------------

Each partition's input and output registers stand next to their pins. Of
the 1.071 ns period, the top owns 60% on each path that crosses a partition
pin, measured from the mean clock arrival of the partition's registers in
functional mode, midway between early and late, and every port register of
a level lies within 5% of the period of that mean.

Each data input of a partition has a minimum delay budget of 30 ps at every
corner and in both modes, counted from the same mean. The top's drivers
reach every partition data input no earlier than that, and flat timing
checks the earliest rising and falling arrival at every partition data
input against it at FF and SS in both modes, on every set of layouts that
ship together and again after any rebuild of a level. The partition closes
its hold timing with the budget as the inputs' minimum delay, which its
constraints apply at the early clock arrival of their reference register,
the register nearest the mean. A timing view takes no port delay, so the
views step raises each data input's hold arc to the budget, the mean
register clock arrival from the clock pin without derates plus 30 ps less
the 10 ps hold uncertainty, and the top's repair and sign-off pad to that
arc. ``scan_in`` and ``scan_en`` keep a minimum delay of 0 in both modes.
The budget binds the sign-off configurations of both revisions.

In the top's layout of release 1.0 (run 63), flat timing at FF put the
earliest arrival over the 1,621 partition data input pins at 14.3 ps, and
56 of them lay under 30 ps, most of them slice 2's ``wr_data`` and
``nrm_recip`` and the scorer's ``cfg_margin``. Each is driven from a top
register through one inverter, so the top meets the budget with a hold
cell of its own on the branch to that partition. At SS the earliest
arrival was 54.9 ps. Estimated on runs 61 and 62, the budget leaves about
717 of the slice's 1,649 and 295 of the scorer's 550 input hold cells,
against 473 and 190 at 40 ps, where the top would pad 108 pins.

The partitions' constraints set the budget as the data inputs' minimum
delay in both modes, and their sign-off configurations hold them to it.
Their views step raises the hold arcs, and flat timing compares every
partition data input's earliest rising and falling arrival with the
budget in each session, failing at FF and SS below it.

Each data input of a partition has a transition budget of 250 ps at every
corner. The partition closes its timing with that input transition, its
timing views carry it as the pin's ``max_transition``, and the top buffers
its nets so that no partition input exceeds it. The budget lies below the
kit's 320 ps limit on cell pins, so that a partition's port buffer sees no
slower edge than the top's own cells do.

5 Memories
==========

All macros sit behind the wrappers ``sram_256x128`` and ``sram_64x256``. The
macros are listed below. Their Liberty views are typical only, so figures
that rest on them are estimates.

================= =============== ===== =====================================
Macro             Size (um)       Count Contents
================= =============== ===== =====================================
fakeram_256x128   16.72 x 84.0    32    Key and value rows, 8 per slice
fakeram7_64x256   33.25 x 46.8    4     Block summaries, in the scorer
================= =============== ===== =====================================

Both are single port with a registered read: the word addressed at an edge
with ``ce_in`` high appears on ``rd_out`` after that edge, and ``rd_out`` is
undefined after an edge with ``ce_in`` low. A read in the same edge as a write
of the word returns the old word. The wrappers therefore capture read data in
the cycle after the read and never use ``rd_out`` otherwise.

6 Floorplan
===========

6.1 Outline
-----------

The floorplan follows the data flow. The four slices stand along the south
edge of the die, west to east, a top band runs the full width above them and
the scorer takes the north-west corner above the band. The region east of
the scorer holds the refill and summary logic under the north-edge refill
pins and the result link at the east edge. Each outline derives from the
macros and from the synthesized cell area, after the scan swap, at the
utilization target. Utilization is standard-cell area over core area less
macro area. The sizes are listed below.

============ ================ ==================================================
Item         Size (um)        Derivation
============ ================ ==================================================
Slice        106.92 x 184.14  2 x (2 x 16.72 + 20.0) wide, 2 x 84 + 1 + 15 high,
                              about 4,700 um2 of cells in 8,395 um2 at 56%
Scorer       341.01 x 65.88   4 x 33.25 + 2 x 93.5 + 21.1 wide, 46.8 + 18.5 high,
                              about 7,690 um2 of cells in 16,057 um2 at 48%
Top band     435.24 x 34.02   height set by the wires that cross it
East region  94.23 x 65.88    die width less scorer and channel
Die          435.24 x 284.58  184.14 + 34.02 + 65.88 high, ratio 1.53
============ ================ ==================================================

The slices stand at a pitch of 108.864 um, 1.94 um apart. Channels between
partitions, and between a partition and the die edge, are at most 10 um
wide. The first outlines were sized from the cell estimates (slice 96.1 x
184.1, scorer 272 x 54, die 392 x 272); the slice and the scorer came to 1.8
and 2.6 times their estimated cells, and the scorer's cells did not fit. The scorer was
then sized at 341.01 x 72.36 um from 8,780 um2 of cells. Once synthesis
propagated constants across its bound trees, its cells came to 7,690 um2,
12% less, and its foot band was made 6.48 um lower.

6.2 Slice
---------

The key banks form the north row and the value banks the south row. In each
row the macros are paired pin edge to pin edge (bank 0 MY, bank 1 R0, bank 2
MY, bank 3 R0) across a logic region 20 um wide, and the two pairs stand
back to back in the middle, flush with the slice's sides. The key row
stands 0.96 um above the value row, since abutting rows put the key banks'
lowest pins within M4 spacing of the value banks' tops. The west region
serves banks 0 and 1 and the score and accumulate lanes of local dimensions
0 to 7, the east region banks 2 and 3 and dimensions 8 to 15. A 15 um north
band holds the final score adder, normalization and the port registers, and
every slice pin is on the north edge on M5.

6.3 Scorer
----------

The four macros stand along the north edge in the order ``u_cmax_even``
(MY), region A, ``u_cmin_even`` (R0), the loop column, ``u_cmax_odd`` (MY),
region B, ``u_cmin_odd`` (R0). Regions A and B, 93.5 um wide, hold the bound
trees of the even and odd block, so that 512 read bits enter each region
from both sides. The loop column, 21 um wide between the backs of the two
inner macros, holds the threshold loop, the queue, the issue stage, the
spare cells and the narrow port registers. A foot band 18.5 um high runs below
the macros, with the ``sum_`` and ``qry_`` registers at the foot of regions A
and B next to the south-edge pins. Each lane holds its own copy of the query register and its pair sums,
and each macro parity its own copy of the summary write data, both loaded
from the 128-bit beats, so that only the beats cross the inner macros.

6.4 Layers and power
--------------------

Partitions route on M1 to M6 and the top on M1 to M7. Partition power pins
are their M6 straps, and the top's M7 straps drop onto them. The static drop
limit of 2% is split as 1.2% inside a partition and 0.8% in the top, with
6 mW for each 256x128 macro and 7 mW for each 64x256 macro.

The top is fed where the chip's M8 mesh crosses its M7 straps. The block
assumes one VDD and one VSS stripe on M8 every 21.6 um, with VSS 10.8 um
above VDD and the first VDD stripe 5.4 um above the core's lower edge. The
sign-off configuration names those crossings as the top's feed points, and
a chip with a sparser mesh sees more drop than the top's figure.

The top's M7 straps stand in VDD and VSS pairs every 5.4 um. A partition's
LEF view writes each M6 supply pin as one rectangle per via row of its own
grid under it, so that the top's drop analysis draws the partition's
current along its pins and not from their middles and ends alone.

6.5 Clock
---------

``core_clk`` enters on the west edge. The top drives one clock pin per
partition at the middle of its port edge, each from a buffer of its own
beside the pin, and each partition builds its own tree with the macros'
clock pins on the register tree. Each macro's clock pin has a buffer of its
own, fed from the branch above the nearest register leaf. In the scorer,
whose summary macros are written from registers behind their beat gates,
that buffer is fed from the net that feeds those gates instead, so that a
macro and its write registers share their clock path up to the gates. The
partitions' leaf buffers are BUFx8, their trees have no dummy loads, and the
scorer's leaves wider than 70 um are split in two.
Their scan chains keep each clock net's flops together, in the order of
their place along the chain. The top's tree delays
its own registers to the partitions' insertion delay, so that the port
registers of every level lie within 5% of the period of their mean arrival.
