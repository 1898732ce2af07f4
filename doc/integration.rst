===============================
Sintra-LFNST integration notes
===============================

``lfnst`` is a flat hard block, one in each encoder core, placed north of the transform block that
sends it candidates and takes its results. It runs on the core clock at 1.0 GHz and is handed over
as GDS, LEF, Liberty at SS and FF, a netlist, SPEF and SDC. The port behaviour is specified in the
Sintra-LFNST interface document. These notes cover what the core and the chip need around it.

Ports and pins
==============

All data pins are on the south edge on M5. The candidate stream takes the western part of the
edge and the result stream the eastern part, in the order below from west to east. The handshake
pins sit at the outer end of each stream, so that the transform block's pins line up with ours bit
for bit and no net crosses another between the two blocks. Clock, reset and scan pins are on the
north edge, also on M5. Pins are spread evenly over their span, which is given as a fraction of
the die width.

=====  ==================================  =====  ============  ==================
order  pins, west to east                  edge   span          outside delay (ps)
=====  ==================================  =====  ============  ==================
1      cand_ready                          south  0.04 to 0.46  450 out
2      cand_valid                          south                400 in
3      cand_data[71] to cand_data[0]       south                400 in
4      res_data[143] to res_data[0]        south  0.52 to 0.96  400 out
5      res_valid                           south                400 out
6      res_ready                           south                450 in
7      scan_in[0], scan_out[0] to          north  0.03 to 0.30
       scan_in[3], scan_out[3]
8      rst_n, clk                          north  0.47 to 0.50
9      scan_en, scan_in[4], scan_out[4]    north  0.70 to 0.97
       to scan_in[7], scan_out[7]
=====  ==================================  =====  ============  ==================

The outside delay is the part of each 1.0 ns path that lies outside the block. For an input it
is the time from the clock edge to the pin, and for an output the time that the receiver needs
after the pin. The transform block must therefore deliver cand_data and cand_valid within 400 ps
of the edge and res_ready within 450 ps, and it has 400 ps for res_data and res_valid and 450 ps
for cand_ready. Every port of the block is registered inside.

Clock
=====

There is one clock, clk. It runs at 1.0 GHz in operation and at 100 MHz for scan shift, and it
has no divided or generated clock inside the block. The Liberty views give the timing at the
pins, with the block's clock insertion delay included.

Reset
=====

rst_n is active low and asynchronous to clk, and the block synchronizes it. The interface
document, section Reset, gives how long rst_n must stay low and the outcome in every state.

When the core resets this block alone, the block drops every candidate it holds and every result
it has not finished sending, and keeps its kernels, rate table and offsets. The core must then
discard any result it has received with fewer than eight beats, send again every candidate whose
result has not arrived, and send again from its header any configuration packet that was cut
short. A candidate being sent when the reset landed is sent again from H0. The block has no state
that the core must restore beyond that.

Configuration after power-up
============================

The kernel store, rate table and rounding offsets are not reset and hold no defined contents after
power-up. Before the first candidate the core must:

1. reset the block with clk running and wait for cand_ready,
2. load the kernel store with one packet (target 0, start 0, count 1024), store A holding kernel 1
   of each set in words 0 to 255 and store B kernel 2 in words 256 to 511,
3. load the rate table (target 1, start 0, count 64),
4. load the rounding offsets (target 2, start 0, count 4).

The packets may come in any order, and any target may be reloaded later between candidates. A
packet waits until the candidates sent before it have finished with the old contents, so the core
needs no drain of its own.

Throughput and latency
======================

The block is built with four lanes. It accepts a long candidate every 384 cycles, which is 2.6 M
candidates/s at 1.0 GHz, and a short one every 128 cycles. To keep that rate the core sends the headers and all
but the last coefficient beat of the next candidate while the current one runs. The block takes
the last beat only when it can start the candidate's passes at once.

The first result beat is transferred at most 608 cycles after the candidate's last coefficient
beat, with res_ready high. The core's mode-decision schedule may rely on that figure for every
candidate. While res_ready is low the block goes on working until eight results wait, and then
holds the next candidate's last beat. An eight-lane build would double the rate and have a bound
of 320 cycles.

Units
=====

The block computes in coefficient-domain units. D is the squared error of the 48 (or 16) primary
coefficients plus E_zero, and E_zero is the sum of squares of the primary coefficients that LFNST
zeroes, all at the scale at which the coefficients are sent. lambda and C_off must be in the same
units. C_off is the core's own cost of the block without LFNST, so that the three costs compare
like for like.

The primary coefficients carry a gain of 2^t over the residual samples, so D is 4^t times the
sample-domain squared error. The core therefore scales its sample-domain lambda by 4^t. The 18-bit
lambda field (6 fractional bits) and the lambda shift k must satisfy lambda * 2^k = 64 * 4^t *
lambda_sample. Any k that keeps the field below 2^18 will do, and a smaller k keeps more low bits.
For t >= 0 and a sample-domain lambda below 4,096, the sample-domain lambda in the field with
k = 2t is exact to its sixth fractional bit. For t = -1 the field holds 16 * lambda_sample with
k = 0. The largest value the pair can express is about 1.3 * 10^8.

As an example, a 10-bit 8x8 block at QP 37 has qP = 49 and t = 2. A sample-domain lambda of about
2,940 (0.57 * 2^((37 - 12) / 3), times 16 for 10-bit samples) becomes about 47,000 in the
coefficient domain. It is sent as lambda = 188,160 (2,940 * 64) with k = 4. Without the shift the
field would stop at 4,096.

Power and test
==============

The static IR drop limit of 2% per rail applies from the block's M7 supply pins inward. The chip
grid's drop up to those pins adds to it, so the chip's own share must be budgeted separately. The
kernel macros are counted at 3 mW each and the other four macros at 2 mW each.

The block has eight scan chains between scan_in and scan_out, shifted at 100 MHz while scan_en is
high. scan_en is also the test enable of every clock gate, and it must be low in operation.
