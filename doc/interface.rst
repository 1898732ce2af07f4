======================
Sintra-LFNST interface
======================

The engine has one clock, one reset, a 72-bit candidate stream in, a 144-bit result stream out and
the scan ports. Candidates and configuration packets share the candidate stream, and there is no
other way to reach the engine's registers. This document gives what is visible at the ports. The
arithmetic behind the results is in the Sintra-LFNST specification, section Arithmetic.

Ports
=====

==========  ===  =====  ==========================================================
port        dir  width  use
==========  ===  =====  ==========================================================
clk         in   1      clock, 1.0 GHz in operation, 100 MHz in scan shift
rst_n       in   1      reset, active low, asynchronous to clk
cand_data   in   72     candidate stream beat
cand_valid  in   1      candidate stream valid
cand_ready  out  1      candidate stream ready
res_data    out  144    result stream beat
res_valid   out  1      result stream valid
res_ready   in   1      result stream ready
scan_en     in   1      scan shift enable, 0 in operation
scan_in     in   8      scan chain inputs
scan_out    out  8      scan chain outputs
==========  ===  =====  ==========================================================

Transfers
=========

A beat is transferred on a rising edge of clk at which valid and ready are both 1. Every output is
driven by a register, except that cand_ready and res_valid may pass through one AND gate with the
registered reset. No path leads from an input port to an output port in the same cycle.

cand_ready does not depend on cand_valid or cand_data. The engine takes only transferred beats,
so the core may change cand_valid and cand_data freely while cand_ready is 0. cand_ready is 0 only
for these reasons:

- the engine is in reset, or the reset ended in the previous cycle,
- a configuration packet waits for earlier candidates (state CFG_WAIT below),
- the last coefficient beat of a candidate is near and the engine cannot start that candidate's
  first forward pass within three cycles of the last beat's transfer,
- no coefficient slot would be free for the next candidate.

cand_ready is a register and the engine cannot see a beat before it is transferred, so each
reason may take effect one beat early. One beat after a configuration header can be transferred
before cand_ready falls, and it then waits in the port register until the packet's wait is over.

In operation, apart from configuration, cand_ready falls only before a last coefficient beat. It
holds that beat until the arrays are ready, which keeps the latency bound for every candidate.

Only the result slots can hold a beat for longer than the passes take, and they hold only a
candidate's last coefficient beat or the one before it. Whatever res_ready does, every other beat
waits at most four long passes for cand_ready (768 cycles at four lanes), except a beat offered in
place of a held coefficient beat, which is held with it. The longest such wait in the bench is 585
cycles, a configuration header behind a long candidate.

res_valid does not depend on res_ready. Once res_valid is 1, res_valid and res_data hold until the
beat is transferred, and only a reset ends a beat without a transfer. res_data has no meaning while
res_valid is 0. Beats of consecutive results may follow each other with no gap.

Candidate stream
================

=======  =========
bits     field
=======  =========
71:70    beat type
69:64    tag
63:0     payload
=======  =========

====  ========================  ========================================
type  beat                      payload
====  ========================  ========================================
0     candidate header          H0 when bit 63 is 1, H1 when it is 0
1     coefficients              four 16-bit coefficients
2     configuration header      target, start address, count
3     configuration data        four entries, or half a kernel word
====  ========================  ========================================

A candidate is H0, H1 and then 12 coefficient beats, or 4 for a short candidate. The tag of H0 is
the candidate's tag and comes back in its result. Tags of all other beats are ignored, and the
engine never compares tags.

=======  =====================================================
H0 bits  field
=======  =====================================================
47:0     C_off, unsigned, cost of LFNST off
54:48    qP, 0 to 75 (76 to 127 are computed as defined)
58:55    t, signed, -1 to 7 (-8 to -2 give undefined results)
60:59    transform set
61       rectangle flag r
62       short flag (4xN block, N = 16, four coefficient beats)
63       1, first-header marker
=======  =====================================================

=======  =====================================================
H1 bits  field
=======  =====================================================
39:0     E_zero, unsigned
57:40    lambda, unsigned, 6 fractional bits
61:58    lambda shift k
62       eight-output flag
63       0
=======  =====================================================

Coefficient beat b carries x_(4b+m) in payload bits 16m+15:16m, m = 0..3, as signed 16-bit values.

Configuration
=============

A configuration packet is one header beat and then ``count`` data beats. Header bits not listed
are sent as 0 and ignored.

===========  ==================================================
header bits  field
===========  ==================================================
1:0          target
17:8         start address (each target uses its low bits)
31:20        count of data beats, 0 to 4095
===========  ==================================================

======  ================  ==============  =============================================================
target  store             start bits      data beat k
======  ================  ==============  =============================================================
0       kernel store      16:8, mod 512   word start + k div 2. An even k carries word bits 63:0 and an
                                          odd k bits 127:64, and the word is written with its odd beat.
1       rate table        15:8, mod 256   entries start + 4k + m, m = 0..3, from payload bits 16m+11:16m
2       rounding offsets  11:8, mod 16    offsets start + 4k + m, m = 0..3, from payload bits 16m+8:16m
3       reserved                          taken and dropped
======  ================  ==============  =============================================================

Addresses wrap within each store. A kernel packet with an odd count leaves its last half word
unwritten. Bits of a rate or offset field above the entry width are ignored.

These stores are the engine's only registers. None of them is reset, so the core loads all of them
after power-up. A candidate that uses an entry never written gives an undefined result.

================  ==========================  ============================================
store             size                        address
================  ==========================  ============================================
kernel store      512 words of 128 bits       bit 8 selects store B (kernel 2) over A
                                              (kernel 1). Long kernel of set s, column j at
                                              s * 64 + j. Short kernel at s * 64 + 48 + j.
                                              Byte i (bits 8i+7:8i) is K[i][j].
rate table        256 entries of 12 bits      16 * position + class, class = min(abs(l), 15),
                                              in 1/16 bit
rounding offsets  16 entries of 9 bits        position i holds f_i
================  ==========================  ============================================

A configuration header waits in state CFG_WAIT, with cand_ready at 0, until every candidate handed
over before it has finished its inverse passes. The wait ends at most three cycles after those
passes end. Those candidates use the old contents, and every candidate whose H0 follows the packet
uses the new ones. The wait does not depend on res_ready, because every handed-over candidate
already holds a result slot.

Parser
======

The parser has five states. IDLE is also the state after reset. A candidate is handed over to the
engine when its last coefficient beat is transferred. Abandoning a candidate means that it gives
no result and its coefficient slot is used by the next H0. Ending a packet keeps the writes it has
made.

=========  ======================  ==================  ====================  ======================  =========================
state      H0                      H1                  coefficients          config header           config data
=========  ======================  ==================  ====================  ======================  =========================
IDLE       take a slot, HDR1       drop                drop                  CFG_WAIT                drop
HDR1       abandon, restart, HDR1  COEF                abandon, drop, IDLE   abandon, CFG_WAIT       abandon, drop, IDLE
COEF       abandon, restart, HDR1  abandon, drop,      store, last one       abandon, CFG_WAIT       abandon, drop, IDLE
                                   IDLE                hands over, IDLE
CFG_WAIT   held                    held                held                  held                    held
CFG_DATA   end packet, take a      end packet, drop,   end packet, drop,     end packet, CFG_WAIT    write, IDLE after count
           slot, HDR1              IDLE                IDLE                                          beats
=========  ======================  ==================  ====================  ======================  =========================

CFG_WAIT moves to CFG_DATA when the earlier candidates have finished, or to IDLE if the count is 0.
A beat held in CFG_WAIT is handled in the state that follows. Beats that IDLE drops are how the
parser finds the start of a packet after a reset or an error.

Result stream
=============

Every handed-over candidate gives exactly eight beats, and results leave in hand-over order.

====  ========================  ==================================
beat  payload value m (bits      content
      16m+15:16m, m = 0..7)
====  ========================  ==================================
0     l_m                       levels 0 to 7
1     l_(8+m)                   levels 8 to 15
2..7  z_(8(b-2)+m)              reconstruction 0 to 47
====  ========================  ==================================

All values are signed 16-bit. Levels lie in -32767 to 32767. For index 0 the payload bits 127:0
are 0 in all eight beats. For a short candidate the payload of beats 4 to 7 is 0 (z_16 to z_47).
With the eight-output flag the payload of beat 1 is 0.

=======  ==========  ===============================  ===============
bits     beat 0      beat 1                           beat b, 2 to 7
=======  ==========  ===============================  ===============
130:128  0           1                                b
136:131  cost 5:0    cost 11:6                        cost 6b+5:6b
142:137  tag         index in 138:137, 142:139 zero   0
143      0           0                                0
=======  ==========  ===============================  ===============

The cost is the chosen index's cost, C_off for index 0, and the index is 0 (off), 1 or 2.

DC-only rule (release 1.1)
--------------------------

Release 1.1 chooses a kernel only if at least one of its levels l_1 to l_15 is nonzero. The
result is the cheapest of off and the eligible kernels, ties to the lower index, and with neither
kernel eligible it is index 0 with C_off. This holds for long, short and eight-output candidates.
Ports, fields, beats, interval and latency are those of release 1.0.

H.266 codes lfnst_idx only when LfnstDcOnly is 0 (coding unit syntax), for a coding unit without
ISP. When every coded level of a block is at the DC position, or none is coded, the decoder infers
index 0 and reconstructs without the secondary transform. Release 1.0 could choose such a kernel,
and the encoder's reconstruction then differed from the decoder's.

The engine sees one luma block. It does not know whether the core uses ISP, or whether the chroma
levels of a single tree clear LfnstDcOnly. In those cases it may refuse a kernel that the
bitstream could carry. That costs coding gain but never gives a mismatch.

Timing at the ports
===================

================================  ==============  ===============
figure                            eight lanes     four lanes
================================  ==============  ===============
pass, long / short candidate      96 / 32         192 / 64
interval, long candidates         192             384
interval, short candidates        64              128
latency bound                     320             608
latency, short candidate          117             213
latency, short, read retried      118             214
================================  ==============  ===============

The interval is the mean number of cycles between accepted candidates of a sustained stream of
candidates of one length, with res_ready high and the core sending every beat as soon as cand_ready allows.
A stream that mixes both lengths is accepted at a mean interval no longer than the long one.
Latency runs from the edge that transfers a candidate's last coefficient beat to the edge that
transfers its first result beat, with res_ready high from that first edge on. It holds for every
candidate, long or short.

A short candidate's latency follows from the schedule. Its last beat is taken only when its forward
pass can start within four cycles, and its three passes of 16 * P cycles, the delay Q and the tail
to the first result beat follow. The tail is 8 cycles at eight lanes and 6 at four, the same as a
long candidate's. A short candidate alone therefore waits at most 4 + 96 + 9 + 8 = 117 cycles at
eight lanes and 4 + 192 + 11 + 6 = 213 at four, 116 or 212 when it starts on the third cycle.
Behind a long candidate the same figure holds, because the start promise holds back the last beat
until the long candidate's inverse pass has at most one short pass plus the look-ahead left. The
long candidate's passes then delay the acceptance of the short one, not its result. When a
result-buffer write of the next candidate meets the formatter's first read, the read retries in the
next cycle (section Where requests meet), and the short candidate takes one cycle more, 118 at
eight lanes and 214 at four. These figures serve verification. The requirement is the latency
bound.

Where requests meet
===================

Every resource that two requests can reach in one cycle is listed below with the outcome. Each
outcome is covered by the bench checks and runs named in the last column, which the section
Verification defines.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - resource
     - requests
     - outcome
     - covered by
   * - configuration stores
     - a configuration packet and candidates handed over before it
     - The packet waits in CFG_WAIT until those candidates have finished their inverse passes.
       They use the old contents, and every candidate whose H0 follows the packet uses the new.
       The wait does not depend on res_ready, because every handed-over candidate already holds
       a result slot.
     - result check and held-beat check in config and config,ready=stall,seed=4, kernel-store
       write assertion
   * - candidate being received
     - a configuration header in HDR1 or COEF
     - The candidate is abandoned and gives no result. The packet is taken.
     - result check in stray and stray,gaps=30,seed=6
   * - kernel store
     - forward pass of one candidate and inverse pass of another
     - Forward reads take even cycles and inverse reads odd ones, so no two reads fall in one
       cycle. Nothing shows at the ports.
     - kernel-store read assertion in every run
   * - kernel store
     - configuration write and pass reads
     - Writes come only while no handed-over candidate has reads left, so they never meet a read.
     - kernel-store write assertion in every run
   * - result buffer
     - core write and formatter read in one cycle
     - The write wins and the read retries the next cycle. The beat may come a cycle later,
       inside the latency bound.
     - result check and latency check in the five runs where it occurs: stray,
       backpressure,ready=stall, backpressure,gaps=40,seed=8, config,ready=stall,seed=4 and
       extremes,ready=random,gaps=20,seed=7
   * - result buffer
     - write and read of one slot
     - Never at once. A slot is read only after its decision and written again only after its
       last beat is transferred.
     - result check in backpressure,ready=stall and config,ready=stall,seed=4, where all eight
       slots stay held for 2,537 and 1,471 cycles while later candidates run
   * - result slots
     - eight results unread while res_ready is low
     - The formatter has read at most two beats ahead and reads no further. Candidates already
       handed over finish their passes and write their results. The next candidate's last
       coefficient beat, or the one before it, is held until the oldest result's last beat is
       transferred. Other beats and configuration packets are still taken, except in the place of
       the held beat.
     - slot-count check, stall checks and held-beat check in backpressure,ready=stall and
       config,ready=stall,seed=4
   * - result stream
     - res_ready low
     - The beat holds on the port, and the engine goes on until the result slots are used up.
       Nothing is lost.
     - hold check in every run with res_ready random or stalled
   * - coefficient buffer
     - parser write and core read in one cycle
     - The order is free. The two never touch one word at once, because a slot is written before
       its hand-over and written again only after its last read.
     - result check in every run (11 to 193 such cycles a run, none on one word)
   * - forward and inverse arrays
     - passes of two candidates
     - One pass at a time on each array, in hand-over order. A short candidate behind a long one
       waits for a dequantized-value bank. Results stay in order.
     - result check and latency check in workload, whose stream mixes long and short candidates
       in every pattern
   * - coefficient slots and descriptors
     - an H0 while all eight slots are held
     - cand_ready is 0 until a slot is freed. The start rule keeps at most two handed-over
       candidates in their passes, so this cannot happen. The engine keeps one descriptor per
       slot, so descriptors never run out first.
     - not reachable. No bench run holds more than two slots besides the one being received.

The counts in the last column come from an instrumented copy of the RTL run on the bench runs,
and they are not checked.

Reset
=====

rst_n is asynchronous. It passes a two-flop synchronizer, so the engine enters reset two or three
rising edges of clk after rst_n falls. From then on cand_ready and res_valid are 0. Beats
transferred after rst_n falls and before the engine enters reset are traffic in flight, which the
reset may drop. A configuration data beat transferred before rst_n falls is written, unless its
packet still waits in CFG_WAIT. cand_ready rises at the third or fourth rising edge after rst_n
rises, so the first beat can be transferred at the fourth or fifth, and it is parsed from IDLE like
any other. The clock must run while rst_n is low, and rst_n must stay low for at least four cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - state when reset lands
     - outcome
     - covered by
   * - IDLE
     - Nothing is lost.
     - result check in the reset runs, quiet reset while idle
   * - HDR1 or COEF
     - The candidate being received is dropped, and the core sends it again from H0.
     - result check in the reset runs, resets after H0, after H1 and among coefficients with
       the core resuming the packet
   * - CFG_WAIT
     - The packet is dropped before any write, and the core sends it again.
     - result check in the reset runs, rate packet waiting behind two candidates and no reload
   * - CFG_DATA
     - Writes already made stay. The rest of the packet is lost, and so is a kernel word whose
       odd beat had not been transferred, so the core sends the whole packet again.
     - result check in the reset runs, rate and kernel packets cut and no reload
   * - candidates handed over
     - Dropped without results, whether in passes or waiting for the result stream.
     - result and slot-count checks in the reset runs, quiet reset with candidates in flight and
       the shortest reset at every third cycle of a candidate's passes and result
   * - result in mid-transfer
     - The remaining beats are dropped and the next result starts at beat 0, so the core
       discards a result with fewer than 8 beats.
     - result check in the reset runs, reset after 1, 3 and 7 beats with res_ready low for 20
       cycles
   * - kernel store, rate table, rounding offsets
     - Kept.
     - result check in the reset runs, candidates after every reset without a reload

In every reset the reset check holds the ports quiet, and in the reset runs the first beat after
the reset ends is offered on the first cycle that cand_ready allows, with res_ready high where
the run allows it.

The engine has one clock domain, so these are all the effects of a reset. What the core does
when it resets the engine alone is in the Sintra-LFNST integration notes, section Reset.

Scan
====

Every flop is a scan flop in one of eight chains, from scan_in[n] to scan_out[n]. While scan_en is
1, each rising edge of clk moves every chain by one flop, and every clock gate passes the clock, so
gated registers shift too. In the RTL scan_out is tied to 0. In the netlist it is the last flop of
its chain, and the layout's chain file gives each chain's length and whether the chain inverts.
In operation scan_en must be 0.

A test loads the chains at the shift clock, captures at the functional clock with scan_en at 0, and
unloads while the next pattern loads. scan_en and scan_in change only between 0 and 4 ns after a
rising edge of clk, and scan_out is valid from 6 ns after an edge until the next one. A cycle in
which scan_en changes runs from the rising edge before the change to the one after it.

=========================  ===========================  =======
cycle                      rising edge to rising edge   scan_en
=========================  ===========================  =======
shift                      10 ns or more (100 MHz)      1
launch and capture         1.0 ns or more               0
change of scan_en          10 ns or more                changes
=========================  ===========================  =======

Only launch and capture run at the functional period, and scan_en stays at 0 through them. For
example, with the last shift edge at 0 ns:

================  =======  ==============================
edge              time     scan_en
================  =======  ==============================
last shift        0 ns     1, falls between 0 and 4 ns
launch            10 ns    0
capture           11 ns    0, rises between 11 and 15 ns
first shift       21 ns    1
================  =======  ==============================

Sign-off times the paths from scan_en to the scan-enable and clock-gate test pins in mode shift,
with scan_en free at the 10 ns period, and times capture in mode func with scan_en at 0. The scan
shift simulation drives scan_en in this order on the netlist and fails on any change of scan_en
that breaks these rules.

Verification
============

The testbench drives the ports only and compares every result beat with the reference model. Its
checks, and the assertions in the RTL, are these:

=======================  ====================================================================
check                    fails when
=======================  ====================================================================
result                   a result beat differs from the model's, comes out of hand-over
                         order or comes with no candidate outstanding
latency                  a candidate with res_ready high from 608 cycles before its last
                         beat waits longer than 608 cycles for its first result beat
slot count               more than eight candidates are outstanding
hold                     res_valid falls or res_data changes before the beat is transferred
reset                    cand_ready or res_valid is 1 from two edges after rst_n falls until
                         two cycles after it rises, or cand_ready is still 0 eight cycles
                         after it rises
held beat                a beat other than a candidate's last two coefficient beats waits
                         more than 768 cycles for cand_ready
stall                    in a run with res_ready stalled, fewer than eight candidates are ever
                         outstanding or cand_ready never stays 0 for 400 cycles
kernel-store read        forward and inverse reads meet on one kernel macro (an assertion in
                         lfnst_kernel_store)
kernel-store write       a configuration write meets a forward or inverse read (an assertion
                         in lfnst_kernel_store)
=======================  ====================================================================

The bench has twelve runs, each named by its arguments as the sign-off command names it.

=============================================  ==================================================
run                                            traffic
=============================================  ==================================================
workload                                       long and short candidates back to back, then a
                                               long steady state that gives the interval
backpressure with ready=stall, ready=random    56 candidates with random tags, res_ready
and gaps=40                                    stalled long enough to fill the slots, random,
                                               or high with gaps in the candidate stream
config and config,ready=stall,seed=4           packets of every target between candidates,
                                               wrapping addresses, the longest packets, empty
                                               and reserved packets
reset and reset,ready=random,seed=5            resets in every parser state, in mid-result, in
                                               mid-configuration with no reload and at every
                                               third cycle of a candidate's passes
stray and stray,gaps=30,seed=6                 beats out of sequence in every parser state
extremes and extremes,ready=random,gaps=20     arithmetic limits of every step
=============================================  ==================================================

Short candidates
----------------

The bench holds short candidates to the latency bound only. A directed test of its own
(tests/short) holds them to the short interval and to the short figure, the latency without a
retried read (117 cycles at eight lanes, 213 at four), on the RTL of each level: release 1.0 and
release 1.1 at four lanes and lfnst_x8 at eight. Its cases come from the level's own model, with
kernels, rate table and offsets that the case generator draws, and every result beat is compared
with the model's.

======================  ======================================================================
run                     traffic and checks
======================  ======================================================================
short_stream            32 short candidates back to back with res_ready high. The interval
                        over the last 29 must be at most 512 / LANES cycles, and every
                        latency at most the short figure.
short_mixed             short candidates alone, after ten patterns of long and short
                        candidates with a drain after each, and in 24 candidates back to
                        back. With res_ready high every short latency must be at most the
                        short figure, and candidates alone and behind a long one must both
                        occur.
short_mixed, random     the same stream with res_ready high in about 60% of cycles. Results only.
short_mixed, stall      res_ready closed for 1,200 to 2,223 cycles and open for 300 to 555,
                        so that all eight result slots fill. Results, and the latency of the
                        candidates with res_ready high from the bound before their last beat.
======================  ======================================================================

A test run fails on a result beat that differs from the model's, on a latency or interval above
its figure, on a result that never comes, or in the stalled run when the slots never fill. It
prints SHORT PASS or SHORT FAIL for each run and SHORT TEST PASS or SHORT TEST FAIL at the end.

Release 1.1's bench reads its cases with +cases from the patched copy. Its run dconly has 29
candidates sent back to back, chosen so that the rule decides: a DC-only or all-zero kernel that
is cheapest, winners with only l_1, only l_2 or only l_15 nonzero, eight-output candidates whose
only level is l_0, short candidates, and ties of an eligible kernel with off. It runs after
extremes (+then=dconly) and after backpressure with ready=random and seed=3.

lfnst_x8
========

lfnst_x8 is the engine built with eight lanes, as a block of its own. Its ports, fields, beats,
parser, configuration, reset, scan protocol and results are release 1.1's as given above, DC-only
rule included, and for the same candidate stream it returns the same results as release 1.1. Its
LEF macro and Liberty cell are named ``lfnst_x8``. Its outline, pins and views are given in the
Sintra-LFNST integration notes, section lfnst_x8.

Its timing is the eight-lane column of the table in section Timing at the ports. A long candidate
is accepted every 192 cycles (5.2 M candidates/s at 1.0 GHz), and the first result beat follows a
candidate's last coefficient beat within 320 cycles. The longest wait for cand_ready of a beat
other than a candidate's last two coefficient beats, or a beat offered in their place, is four
long passes, which is 384 cycles.

The bench built for lfnst_x8 uses these figures. Its latency check fails above 320 cycles and
its held-beat check above 384 cycles, and its workload run fails an interval above 192 cycles and
reports 8 lanes. In run x8-1 the workload run measured an interval of 192 cycles and a worst
latency of 309 cycles over its 76 candidates. Every other check and run is as above.

The scan chains of lfnst_x8 also hold its spare flops, which are kept unused for metal-only
changes, so the chain lengths are its own. The layout's chain file gives them.

Kernel enables (release 2.1)
============================

Release 2.1 is lfnst_x8 with two kernel enables, so that the core can turn either kernel off
without changing the schedule. Configuration target 3, which releases 1.x and 2.0 take and drop,
becomes the control register that holds them. The block keeps the name ``lfnst_x8``, and its
ports, beats, schedule, interval and latency are those of release 2.0 as given in section
lfnst_x8. With both enables at 1, as after reset, it returns release 2.0's results, so a core that
never sends target 3 sees no change.

Control register
----------------

A control packet is a configuration packet with target 3. Every data beat writes both enables
from its payload bits 1:0, so the last data beat of a packet stands. The start address is
ignored, and a packet with a count of 0 writes nothing.

=====  ================  =====  ==============================================
bits   field             reset  meaning
=====  ================  =====  ==============================================
0      kernel 1 enable   1      kernel 1 takes part in the decision when 1
1      kernel 2 enable   1      kernel 2 takes part in the decision when 1
63:2   none                     ignored
=====  ================  =====  ==============================================

The packet is parsed as in section Parser. A control packet cut short by a candidate header keeps
the beats already taken, and a data beat after its count is dropped in IDLE. Packets of the other
targets never change the enables, whatever their payload bits 1:0 hold.

Decision with the enables
-------------------------

A disabled kernel is refused exactly as a kernel that the DC-only rule refuses. The result is the
cheapest of off and the kernels that are both eligible and enabled, and ties go to the lower
index. When no kernel is both eligible and enabled, the result is index 0 with C_off, and payload
bits 127:0 of its eight beats are 0 as for any index 0.

============  =====================================================
bits 1:0      choice for every candidate
============  =====================================================
11            off, kernel 1 or kernel 2, as in release 2.0
01            off or kernel 1
10            off or kernel 2
00            off, so index 0 with C_off
============  =====================================================

Both kernels are still computed for every candidate. The enables therefore change the index, the
cost and the payload of the result beats, and never their number, the interval or the latency.

H.266 codes lfnst_idx only when the sequence parameter set has sps_lfnst_enabled_flag equal to 1
(ITU-T H.266, Versatile video coding, sequence parameter set RBSP semantics and coding unit
syntax). A core that codes a sequence with the flag at 0 writes 00, so that no result needs an
index that the bitstream cannot carry. A fast encoder preset that tries only one kernel of each
set writes 01 or 10, and the engine still chooses between off and that kernel.

Order against candidates
------------------------

A control packet is ordered like every configuration packet. Its header waits in CFG_WAIT until
every candidate handed over before it has finished its inverse passes. Those candidates are
decided with the old enables, even when their last decision comes after the write, and every
candidate whose H0 follows the packet is decided with the new ones. The core needs no drain of
its own around a change of the enables.

.. list-table::
   :header-rows: 1
   :widths: 14 22 40 24

   * - resource
     - requests
     - outcome
     - covered by
   * - control register
     - a control packet and candidates handed over before it
     - The packet waits in CFG_WAIT as above. Its write lands after the last of those candidates
       has taken its enables and before the next H0 is parsed.
     - result check in run enables, control packets right behind a candidate's last beat, whose
       write lands between that candidate's two decisions
   * - eligibility of each kernel
     - passes of kernel 1 and kernel 2 of successive candidates
     - Each pass takes the enable of its own kernel, whichever pass ran before it, also for the
       first candidate after a reset.
     - result check in run enables, 10 written in the first cycle after a reset and then 01,
       each with either kernel the cheaper
   * - control register
     - a control write and reset
     - Never at once. No beat is taken while the engine is in reset.
     - reset check in the reset runs and in run enables

Reset
-----

Unlike the stores, which keep their contents through a reset, the control register is reset to
11. A reset therefore undoes whatever was written to target 3, and the engine gives release 2.0's
results until target 3 is written again. A core that uses target 3 must send it again after every
reset, ahead of its first candidate. The control packet may be the first beat transferred after
the reset ends.

The table of section Reset holds for release 2.1, with these rows in addition:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - state when reset lands
     - outcome
     - covered by
   * - control register
     - Set to 11. What was written before the reset is lost.
     - result check in run enables, resets in mid-traffic with 00 and with 01 written, and the
       candidates after each reset sent with and without the rewrite
   * - control packet in CFG_WAIT
     - Dropped before its write, so the enables are 11 after the reset.
     - result check in run enables, reset while a 01 packet waits for the drain with 00
       written
   * - first beat after the reset
     - A control packet is taken like any other configuration packet, and the next candidates use
       its enables.
     - result check in run enables, the rewrite and a 10 packet offered in the first cycle that
       cand_ready allows

Verification of the enables
---------------------------

Release 2.1's bench reads the cases of the patched model with +cases from the patched copy. The
cases of releases 1.x and 2.0 send target 3 packets with random data, which would now disable
kernels at random, so every case of release 2.1 is generated again with each control write
deliberate, and each case ends with both kernels enabled. Run config sends a control packet
whose last beat enables both kernels, and run stray sends a control packet of two beats followed
by a stray data beat.

Run enables writes every value to long, short and eight-output candidates with either kernel the
cheaper. It covers these cases:

- a disabled kernel that is the cheapest while the enabled one costs more than C_off or is
  DC-only, which gives index 0, and an enabled kernel kept where the other one is DC-only,
- an enabled kernel that ties with C_off while the cheaper kernel is disabled,
- control packets in mid-traffic that turn the enable of kernel 2 on or off, with kernel 2 the
  cheaper kernel throughout,
- packets of several beats, payloads with every other bit set, a count of 0, a packet cut by a
  candidate, and packets of the other targets whose bits 1:0 differ from the enables,
- the resets and the first beats after a reset listed in section Reset above.

It follows backpressure with ready=stall, config, reset with ready=random and seed=5, and stray
with gaps=30 and seed=6 (+then=enables), since the bench keeps twelve runs.
