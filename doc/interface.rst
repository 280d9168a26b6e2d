.. ===========================================================================
.. interface.rst
.. Ports, registers and conflict outcomes of every level
.. ===========================================================================

=====================================
Bermejo-ATTN interface datasheet
=====================================

1 Conventions
=============

Every port is synchronous to ``core_clk`` unless its table says otherwise.
A transfer on a valid/ready link takes place at a rising edge at which both
valid and ready are high. A valid signal, once high, stays high with its data
unchanged until the transfer. Bit 0 is the least significant bit. INT8 values
are two's complement. "Cycle n" is the clock period that follows rising edge
n, and a register written at edge n shows its new value in cycle n.

2 Top level ``bermejo_attn``
============================

2.1 Ports
---------

The top level has the ports below. Budgets are those of the specification's
timing section and count from the mean clock arrival at the port registers.

=================== ===== ===== ========= ================================================
Port                Dir   Width Edge      Function
=================== ===== ===== ========= ================================================
core_clk            in    1     west      Core clock, 933 MHz
core_rst_n          in    1     west      Core reset, asynchronous, active low
ring_clk            in    1     west      Configuration ring clock, 100 MHz, asynchronous
ring_rst_n          in    1     west      Ring reset, asynchronous, active low
query_valid         in    1     west      Query beat valid
query_ready         out   1     west      Query beat ready
query_data          in    128   west      Query beat
query_last          in    1     west      Last beat of a query
refill_tvalid       in    1     north     Refill beat valid (AXI4-Stream)
refill_tready       out   1     north     Refill beat ready
refill_tdata        in    256   north     Refill beat
refill_tlast        in    1     north     Last beat of a refill packet
refill_tdest        in    7     north     Block number of the packet
result_valid        out   1     east      Result beat valid
result_ready        in    1     east      Result beat ready
result_data         out   256   east      Result beat, 16 BF16 values
result_last         out   1     east      Last beat of a result
ring_in             in    1     west      Ring serial input, on ``ring_clk``
ring_shift          in    1     west      Ring shift enable, on ``ring_clk``
ring_update         in    1     west      Ring update strobe, on ``ring_clk``
ring_out            out   1     west      Ring serial output, on ``ring_clk``
scan_en             in    1     west      Scan shift enable
scan_in             in    9     west      Scan chain inputs, chain 8 on ``ring_clk``
scan_out            out   9     west      Scan chain outputs, chain 8 on ``ring_clk``
=================== ===== ===== ========= ================================================

2.2 Query link
--------------

A query is five beats. The beat layout is given below.

===== ============= ==========================================================
Beat  Bits          Contents
===== ============= ==========================================================
0..3  8j+7 : 8j     Query element 16 x beat + j, INT8, j = 0 to 15
4     15 : 0        Scale, BF16, sign bit 0 when skipping is enabled
4     26 : 16       Window length L in tokens, 1 to 1,024
4     33 : 27       Newest block N1
4     40 : 34       Second newest block N2
4     127 : 41      Ignored
===== ============= ==========================================================

N1 and N2 name the blocks that hold the newest and the second newest tokens
of the window. A window that has not wrapped has ``N1 = ceil(L/8) - 1`` and
``N2 = ceil(L/8) - 2``. Once the window has wrapped, or when software reloads
blocks out of order, they name whichever blocks were written last. The top
stages both numbers with the scale and length and forwards them to the
scorer in bits 40:27 of beat 4 (section 3). Revision A does not use them.
A number at or above ``ceil(L/8)`` lies outside the window and names no
block. In a window of one block N1 is 0 and N2 lies outside the window. The
loader checks neither number, so neither drops a query.

The scorer's bounds are those of the raw dot product s (the specification,
section 2.3). With skipping enabled the scale's sign bit must be 0, and a
negative scale is applied by negating the query elements.

``query_last`` must be high on beat 4 and low on beats 0 to 3. The loader
counts beats from the first beat after reset or after the last beat that
carried ``query_last``. A query is dropped whole, with no pass and no result,
when ``query_last`` arrives on a beat other than the fifth, when the fifth
beat lacks ``query_last`` (beats are then discarded up to and including the
next beat with ``query_last``), or when L is 0 or above 1,024. After the
fifth beat of a query that is dropped, ``query_ready`` is low for one cycle.

A well-formed query is held in the staging register. ``query_ready`` is low
from the cycle after its fifth beat is accepted until the staged query has
been sent to the partitions, and rises again 6 cycles after the pass start
decision (the specification, section 4.1). ``query_ready`` is low while the core is
in reset.

2.3 Refill link
---------------

A refill packet writes one block of 8 tokens. The beat layout is given below.

========= ================= ===================================================
Beat      Bits              Contents
========= ================= ===================================================
2t        8j+7 : 8j         Key of token t, dimension j, j = 0 to 31
2t+1      8j+7 : 8j         Key of token t, dimension 32 + j
16+2t     8j+7 : 8j         Value of token t, dimension j
16+2t+1   8j+7 : 8j         Value of token t, dimension 32 + j
========= ================= ===================================================

Token t of block b is window token 8b + t. ``refill_tdest`` is sampled on the
first beat. A packet is well formed when ``refill_tlast`` is high on beat 31
and on no earlier beat. A packet that ends early, at a beat with
``refill_tlast``, is malformed. A packet whose beat 31 lacks ``refill_tlast``
is malformed, and its later beats are accepted and discarded up to and
including the next beat with ``refill_tlast``. The block is invalid from the
acceptance of the first beat and becomes valid only when the summary of a
well-formed packet for it has been written in the scorer.

``refill_tready`` is a registered output. At a first beat it rises two
cycles after the beat is presented, but not before cycle s + 10 after a pass
start decision in cycle s, nor before the third cycle after the cycle at
whose end the bank's ``bnk_busy`` falls, nor before cycle 6 after
``core_rst_n`` rises (the specification, section 3.2). The two cycles let the top sample
``refill_tdest`` before it decides. Within a packet it stays high, except at
beat 31 while the top's summary slot is occupied. It is low while the core is
in reset.

2.4 Result link
---------------

A result is four beats. Beat i holds the 16 results of slice i, global
dimension 16i + j in bits 16j+15 : 16j as BF16, and ``result_last`` is high
on beat 3. ``result_data`` and ``result_last`` hold their values while
``result_valid`` is low or ``result_ready`` is low. A core reset may change
them. ``result_valid`` is low while the core is in reset.

2.5 Configuration ring
----------------------

The ring is a 17-bit shift register on ``ring_clk``. The configuration word
C is given below.

====== ============ ============================================= =========
Bit    Name         Function                                      Default
====== ============ ============================================= =========
15 : 0 margin       Threshold margin, unsigned, in bound units    0
16     skip_enable  1 enables skipping, 0 keeps every valid block 0
====== ============ ============================================= =========

At each rising edge of ``ring_clk`` with ``ring_shift`` high, the shift
register takes ``{shift[15:0], ring_in}``. ``ring_out`` is ``shift[16]``, so
a word is shifted in most significant bit first, and 17 shifts pass it on to
the next unit. At a rising edge with ``ring_update`` high, and
``ring_shift`` low, the update register takes the shift register. When
``ring_shift`` and ``ring_update`` are high together, the shift takes place
and the update is ignored. The update register alone feeds the crossing to
the core, so a shift never changes the configuration that the core holds.

2.6 Scan
--------

Chains 0 to 7 run on ``core_clk`` from ``scan_in[i]`` through the top's own
registers, the scorer and slices 0 to 3 in that order, to ``scan_out[i]``.
Chain 8 holds the registers on ``ring_clk``. Shift mode has ``scan_en`` high
and both clocks at 10 ns. In functional mode ``scan_en`` is low and the scan
ports carry no data. The top gates the scorer's ``scan_in`` with ``scan_en``,
so that in functional mode the last register of the top's segment does not
toggle the scorer's scan inputs. Their paths are still timed in that mode, against 30% of
the period outside the block on ``scan_in`` and ``scan_out``.

3 Partition ``attn_scorer``
===========================

Every input and output of a partition is registered inside the partition
next to its pin. Input latency below counts from the top's output register.

=================== ===== ===== ==========================================================
Port                Dir   Width Function
=================== ===== ===== ==========================================================
core_clk            in    1     Core clock
rst_n               in    1     Synchronous reset, registered in the top
scan_en             in    1     Scan shift enable
scan_in             in    8     Scan segment inputs, chains 0 to 7
scan_out            out   8     Scan segment outputs
qry_valid           in    1     Query beat valid, beats 0 to 4 of a pass
qry_last            in    1     High on beat 4
qry_data            in    128   Query beat, layout of section 2.2
cfg_margin          in    16    Threshold margin, static from pass start to ``iss_end``
cfg_skip_enable     in    1     Skip enable, static likewise
sum_valid           in    1     Summary beat valid
sum_last            in    1     High on the fourth summary beat
sum_block           in    7     Block number of the summary, equal on all four beats
sum_data            in    128   Summary beat
sum_credit          out   1     One-cycle pulse when the summary buffer is freed
blk_valid           in    1     A refill packet has opened
blk_block           in    7     Block number of the packet
bnk_busy            out   4     Bank b is still scanned or read by the current pass
iss_valid           out   1     Token issue valid
iss_token           out   10    Window token number
iss_first           out   1     First token of the pass
iss_end             out   1     End-of-pass marker, one cycle, carries no token
=================== ===== ===== ==========================================================

The summary beats are given below. Code d is dimension d's 4-bit two's
complement code.

==== ================ ====================================
Beat Bits             Contents
==== ================ ====================================
0    4j+3 : 4j        cmax of dimension j, j = 0 to 31
1    4j+3 : 4j        cmax of dimension 32 + j
2    4j+3 : 4j        cmin of dimension j
3    4j+3 : 4j        cmin of dimension 32 + j
==== ================ ====================================

The four summary macros are listed below. Word a holds block 2a in the even
macros and block 2a+1 in the odd ones, dimension d in bits 4d+3 : 4d.

============== ============ ===============================
Instance       Macro        Contents
============== ============ ===============================
u_cmax_even    sram_64x256  cmax of even blocks
u_cmin_even    sram_64x256  cmin of even blocks
u_cmax_odd     sram_64x256  cmax of odd blocks
u_cmin_odd     sram_64x256  cmin of odd blocks
============== ============ ===============================

4 Partition ``attn_slice``
==========================

Slice i holds global dimensions 16i to 16i+15 as its local dimensions 0 to
15. Its ports are listed below.

=================== ===== ===== ==========================================================
Port                Dir   Width Function
=================== ===== ===== ==========================================================
core_clk            in    1     Core clock
rst_n               in    1     Synchronous reset, registered in the top
scan_en             in    1     Scan shift enable
scan_in             in    8     Scan segment inputs
scan_out            out   8     Scan segment outputs
qry_valid           in    1     This slice's query beat, starts a pass
qry_data            in    128   Query elements of the local dimensions, 8 bits each
iss_valid           in    1     Token issue valid
iss_token           in    10    Window token number
wr_valid            in    1     Row write valid
wr_value            in    1     0 writes the key bank, 1 the value bank
wr_token            in    10    Window token number of the row
wr_data             in    128   Row, local dimension j in bits 8j+7 : 8j
ps_data             out   20    Partial score of the token, two's complement
wt_valid            in    1     Weight valid
wt_weight           in    16    Weight p, unsigned, 1.0 = 32,768
wt_shift            in    6     Right shift d of the accumulators
nrm_valid           in    1     Reciprocal valid, starts normalization
nrm_recip           in    27    Reciprocal R of the sum
res_valid           out   1     Result transfer valid
res_data            out   32    Two BF16 results
=================== ===== ===== ==========================================================

The top drives one 256-bit write bus. Slices 0 and 2 take bits 127 : 0 and
slices 1 and 3 take bits 255 : 128. Beat 2t of a packet goes to slices 0 and
1 and beat 2t+1 to slices 2 and 3, each with its own ``wr_valid``.

The eight banks are listed below. Bank k holds window tokens 256k to
256k+255 at word ``token[7:0]``.

============== ============ ==================
Instance       Macro        Contents
============== ============ ==================
u_key_bank0..3 sram_256x128 Key rows
u_val_bank0..3 sram_256x128 Value rows
============== ============ ==================

Timing at the slice ports is fixed. For a token whose ``iss_valid`` is in the
slice input register in cycle i, ``ps_data`` holds its partial score in cycle
i + 4 (the output register), and its ``wt_valid``, ``wt_weight`` and
``wt_shift`` must be in the slice input register in cycle i + 12. The value
row is read so that it is registered in the same cycle. ``res_valid`` pulses
8 times after ``nrm_valid``, transfer t holding local dimension 2t in bits
15 : 0 and 2t+1 in bits 31 : 16.

5 Conflict outcomes
===================

Requests that meet on one address or resource are resolved as the table
below gives. Each outcome is tested by the top-level or scorer testbench.

===================================================== =======================================================================
Conflict                                              Outcome
===================================================== =======================================================================
Query beat 4 while a refill packet is open or a       The pass starts only in a cycle with no packet open and no summary
summary is pending                                    pending, so the valid blocks are fixed at pass start.
A staged query waits while refill packets follow      Once a pass could start but for an open packet or pending summary,
one another                                           ``refill_tready`` stays low at the next first beat until the pass
                                                      has started.
Refill first beat while a staged query could start    A first beat whose ``refill_tready`` is already high is taken, and the
                                                      pass starts after its packet and summary. On an idle unit a first
                                                      beat presented no later than the cycle in which query beat 4 is
                                                      accepted is therefore written before that query's pass, and one
                                                      presented later waits for the pass start and the 10 cycles after
                                                      its decision.
Refill first beat in the cycles after a pass start    Every bank counts as busy for 10 cycles from the pass start
                                                      decision, until the scorer's flags for the pass are seen.
Refill packet into a bank that the pass still has to  The packet waits at its first beat until the bank's ``bnk_busy``
scan or read                                          falls (the specification, section 2.5).
Refill packet into a bank outside the window or       Accepted during the pass. Its block is invalid from the first beat.
already finished
Summary write while the scan reads the summary        The scan has priority. The summary waits in the scorer's buffer
macros                                                and is written in the next cycle without a scan read.
Summary pending for block b when a new packet for     The new packet's first beat cancels the older summary, in the top's
block b opens                                         slot, in transfer or in the scorer's buffer, so only the newest
                                                      packet can make the block valid.
Summary write and packet open for one block in one    The open wins and the block stays invalid.
cycle
Two survivors of one scan pair                        Both are queued, the even block first.
Query beats while a pass is running                   The staging register takes one query. ``query_ready`` is low while
                                                      it is full.
Ring update during a pass                             The running pass keeps its configuration. A pass whose start
                                                      decision comes 9 or more ``ring_clk`` periods after the update
                                                      takes the new one (the specification, section 3.3).
Ring shift and ring update in one ``ring_clk`` edge   The shift takes place and the update is ignored.
Result link held by ``result_ready`` low              The result beats hold and no new pass starts until the last beat
                                                      has been taken.
Row write and row read on one slice bank in one cycle Cannot occur, by the bank busy rule. The slice asserts it.
===================================================== =======================================================================
