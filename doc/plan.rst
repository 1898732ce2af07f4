==========================
Sintra-LFNST specification
==========================

The engine picks the LFNST index for each intra-mode candidate of our VVC encoder core. For every
candidate it runs both trained kernels of the candidate's transform set through the forward kernel,
scalar quantization, dequantization and the transposed inverse kernel. It prices each kernel as
distortion plus lambda times rate and returns the cheapest of LFNST off, kernel 1 and kernel 2,
together with that kernel's levels and reconstruction. There is one engine in each of the eight
encoder cores.

The engine is hardened as one flat ASAP7 block, ``lfnst``, at 1.0 GHz at SS (0.63 V, 100 C), with
about 74,000 placed standard cells and six SRAM macros. The first plan of about 50,000 cells was
corrected after the first synthesis, as the section Units explains. What the core sees at the ports is
specified in the Sintra-LFNST interface document, and what the core must provide is in the
Sintra-LFNST integration notes.

A second block, ``lfnst_x8``, is the same engine built with eight lanes, at twice the rate. It is
described in the section Release 2.0 below. Release 2.1 adds kernel enables to lfnst_x8 as a metal-only
ECO (section Release 2.1 below).

Arithmetic
==========

All values are two's complement integers and ``>>`` is an arithmetic shift (floor). ``clip16``
clamps to [-32768, 32767]. N is 48 for a long candidate (16x48 kernels) and 16 for a short one
(4xN blocks, 16x16 kernels). K is the 16 x N kernel with signed 8-bit entries K[i][j], where
i = 0..15 is the output row and j = 0..N-1 the input. The inputs x_j are signed 16-bit primary
coefficients. The model and the RTL follow these definitions bit for bit::

   y_i = clip16((sum_j K[i][j] * x_j + 64) >> 7)                            i = 0..15
   l_i = sign(y_i) * min(32767, (|y_i| * QS_r[q] + (f_i << (s + 5 - r))) >> (14 + s - r))
   v_i = l_i * IQS_r[q],  e = s - 6 - r
   d_i = clip16(v_i << e)                                                   e >= 0
   d_i = clip16((v_i + (1 << (-e - 1))) >> -e)                              e < 0
   z_j = clip16((sum_i K[i][j] * d_i + 64) >> 7)                            j = 0..N-1
   D   = sum_j (x_j - z_j)^2 + E_zero
   R   = sum_i T[i][min(|l_i|, 15)]
   C   = D + (((lambda * R) << k) >> 10)

The widths follow from the operand ranges. Every intermediate is computed exactly, and only the
clips and the level clamp limit a result.

============  ==============================================================
value         range
============  ==============================================================
y sum         at most 3 * 2^26 + 64 in magnitude, a 29-bit accumulator
level sum     below 2^34 before the shift (a * QS below 2^30, offset below 2^33)
v             23 bits signed, up to 36 bits after ``<< e`` and before the clip
z sum         at most 2^26 + 64 in magnitude, a 28-bit accumulator
D             below 48 * 2^32 + 2^40, so below 2^41
R             at most 16 * 4095, below 2^16
C             below 2^41 + 2^39, so below 2^42, sent in 48 bits
============  ==============================================================

The quantizer parameters come from the candidate's header. qP is the quantization parameter with
the bit-depth offset (0 to 75) and t is the signed transform shift of the block (-1 to 7), which
the core computes from block size and bit depth. From them we take q = qP mod 6, per = qP div 6
and s = per + t, so s runs from -1 to 19. The level magnitude is clamped to 32767, and sign(0) is
0. f_i is a 9-bit rounding offset per position from configuration (171 gives the usual intra
third).

========  =====  =====  =====  =====  =====  =====
q         0      1      2      3      4      5
========  =====  =====  =====  =====  =====  =====
QS_0      26214  23302  20560  18396  16384  14564
QS_1      18396  16384  14564  13107  11651  10280
IQS_0     40     45     51     57     64     72
IQS_1     57     64     72     80     90     102
========  =====  =====  =====  =====  =====  =====

Blocks whose log2 area is odd set the rectangle flag (r = 1) and use the second pair of scales,
as the scaling process for transform coefficients in ITU-T H.266 does. The dequantizer then
shifts one bit further right. The quantizer shifts one bit less, and its rounding offset moves
with it, so that the round trip keeps unit gain. QS_1[q] * IQS_1[q] is about 2^20, like the square
pair, and 2^20 / 2^(13 + s) * 2^(s - 7) = 1. As a check, r = 1, qP = 24, t = 2, f = 171 and
y = 10000 give s = 6, level 351 and d = 10004.

For 4x4 and 8x8 blocks VVC keeps only eight LFNST outputs. The eight-output flag forces l_8..l_15
and d_8..d_15 to zero and drops their terms from R. E_zero is the energy of the primary
coefficients that LFNST zeroes outside the 48 or 16 received ones. The engine never sees those
coefficients, so the core sends their energy (unsigned, 40 bits) in the header.

T is the rate table, 16 positions by 16 level classes of unsigned 12-bit entries in 1/16 bit.
lambda is unsigned 18-bit with 6 fractional bits, and k is the 4-bit lambda shift. The shift is
applied before the ``>> 10`` that removes the fractional bits of lambda and R, so the effective
lambda is lambda * 2^k / 64, at most about 1.3 * 10^8. lambda, D, E_zero and C_off are all in
coefficient-domain units. The integration notes say how the core chooses k.

The decision compares C_0 = C_off (unsigned 48-bit, from the header) with C_1 and C_2 of kernels 1
and 2. We start with index 0, move to 1 if C_1 < C_0, then to 2 if C_2 is below the cost held, so
ties go to the lower index. The result carries the chosen index and its cost.

Release 1.1 adds the DC-only rule to the decision. Kernel k is eligible when at least one of its
levels l_1 to l_15 is nonzero, and only off and the eligible kernels take part in the compare
above. With neither kernel eligible the result is index 0 with C_off. The reason is given in the
interface document, and where the flag is gathered is described under Release 1.1 below.

Release 2.1 adds an enable for each kernel, written by configuration target 3. A disabled kernel
is refused as an ineligible one, so only off and the kernels that are both eligible and enabled
take part in the compare, and with none of them the result is index 0 with C_off. Where the
enable enters is described under Release 2.1 below.

Units
=====

LANES sizes both arrays and the quantizer. It is 4 in lfnst, and 8 is the other legal value, since
each lane owns P = 16/LANES rows of the kernel. The trial synthesis gave 84,114 cells at eight
lanes and 66,506 at four, so four lanes is the nearer to the planned size and is the one lfnst is
built with. The planned size is corrected in the floorplan section. lfnst_x8 is built with eight
lanes (section Release 2.0).

================  =========================  ================================================
unit              modules                    contents
================  =========================  ================================================
packet parser     lfnst_parser               port registers, beat decode, coefficient-buffer
                                             writes, descriptor queue, configuration writes
forward array     lfnst_fwd_array,           LANES multiply-accumulate lanes, each with P
                  lfnst_fwd_lane             carry-save accumulators in two banks
quantizer         lfnst_quant                LANES quantize and dequantize units, rounding
                                             offsets, rate table read by level class, two
                                             dequantized-value banks
inverse array     lfnst_inv_array,           LANES multipliers into an adder tree and one
                  lfnst_dist                 accumulator, then the squared-error accumulator
rate and cost     lfnst_cost                 rate row select and sum, lambda product and
                                             shift, cost add, three-way compare
output formatter  lfnst_formatter            decision queue, result-buffer reads, beat
                                             packing, output registers
sequencer         lfnst_sequencer            pass scheduling, kernel-store slots, result-slot
                                             credits
memory wrappers   lfnst_kernel_store,        the six macros, with registered read data
                  lfnst_coef_buffer,
                  lfnst_result_buffer
cell wrappers     lfnst_clock_gate,          ICG cell, reset synchronizer
                  lfnst_reset_sync
================  =========================  ================================================

lfnst_core groups the arrays, quantizer, cost unit, sequencer and kernel store. The parser hands
it one descriptor per candidate after the last coefficient beat, and it hands the formatter one
decision per candidate, in the same order.

Pass schedule
=============

A matrix pass is one kernel applied to one candidate. It takes N * P cycles, which is 96 cycles
for a long candidate and 32 for a short one at eight lanes (192 and 64 at four lanes).

The forward array runs input-major. For each input j it reads kernel word j (column j, 16 bytes)
once and holds it for P cycles with x_j broadcast to every lane. Lane l adds K[r * LANES + l][j] *
x_j into accumulator r on cycle r of the word. The inverse array reads the same word j and keeps
the 16 dequantized values stationary. Lane l multiplies K[r * LANES + l][j] by d[r * LANES + l],
and the adder tree and one accumulator give z_j every P cycles.

Kernel 1 of every set is in kernel store A and kernel 2 in store B. A candidate runs forward
kernel 1, forward kernel 2, inverse kernel 1 and inverse kernel 2, so the forward pass of kernel
2 and the inverse pass of kernel 1 read different macros. The inverse pass of candidate c and the
forward pass of candidate c+1 still meet on one macro. We therefore give forward reads the even
cycles and inverse reads the odd ones, counted from reset. Every pass reads one word each P cycles
and P is even, so a pass keeps the parity of its start.

The delay Q from the end of a forward pass to the start of its inverse pass is 9 cycles at eight
lanes and 11 at four. It covers the final carry-propagate add, rounding and clip, quantization
and dequantization into a bank. The two extra cycles at four lanes are the longer drain of 16
values through four quantizer units. Both values are odd and every pass length is even, so an
inverse pass that follows its forward pass by Q lands on odd cycles with no arbitration.

The passes follow these rules.

- A pass that is ready follows the one before without a bubble. Its first read comes P cycles
  after the last read of the one before, the forward array switches accumulator banks, and the
  carry-propagate add of the finished pass runs while the next pass accumulates.
- A forward pass starts on an even cycle when the forward array is free, when a dequantized-value
  bank will be free at the time its values are written and, for a candidate's first pass, when a
  result slot is free.
- An inverse pass starts on an odd cycle, at the later of the end of its forward pass plus Q and
  the end of the inverse pass before it.
- The parser accepts the last coefficient beat of a candidate only when its first forward pass can
  start within three cycles of that transfer. Earlier beats fill the coefficient buffer as long
  as a slot is free.

The last rule holds the latency bound for every candidate, not only for one that finds the engine
idle. With a queue in front of the arrays, a candidate whose last beat arrived early would wait
for a whole candidate time, so the bound has to be enforced at acceptance.

Timing figures
--------------

The table counts edges from the one that transfers the last coefficient beat (edge 0) for a long
candidate at eight lanes, in steady state. Cycle n ends at edge n. The even and odd read cycles are
counted from reset, so the first read comes at cycle 2 or 3 depending on that parity.

=================================================================  ==========  ======
event                                                              cycle       length
=================================================================  ==========  ======
descriptor to the core                                             1
first kernel-store read of forward kernel 1, at the latest         3
forward kernel 1, then forward kernel 2                            3 to 195    192
inverse kernel 1                                                   108 to 204  96
inverse kernel 2                                                   204 to 300  96
tree, rounding, distortion, rate, cost and compare, to decision    313         13
formatter, including one read lost to a result-buffer write        318         5
=================================================================  ==========  ======

The first result beat is therefore transferred at edge 318 at the latest with res_ready high, two
cycles inside the bound of 3 * 96 + 32 = 320. At four lanes the start, the passes and Q take 3 +
384 + 11 + 192 = 590 cycles, and the same tail of 18 cycles meets the bound of 608 with nothing to
spare. The bench's workload run measured 597 cycles at four lanes in run route-10, and the same in
release 2.0's release run.

Each array is busy 2 * N * P cycles per candidate, so long candidates are accepted every 1,536 /
LANES cycles. That is 192 cycles at eight lanes, or 5.2 M candidates/s at 1.0 GHz, and 384 cycles
(2.6 M/s) at four. Short candidates take 512 / LANES cycles each. When a short candidate follows
a long one, its second forward pass finds one dequantized-value bank holding its own kernel 1
values and the other still in use by the long candidate's last inverse pass. It waits for that
bank, which costs the forward array up to one short pass. A long candidate's passes never wait
once its first pass has started.

Stage plan
==========

Every multiply, quantize and cost stage is designed for 630 to 860 ps from clock to D at SS after
placement, which is 560 to 790 ps of logic behind the flop's own delay. The upper end follows from
the period.

==============================================================  ==========
item at SS                                                      ps
==============================================================  ==========
period                                                          1000
setup uncertainty                                               -30
SDFHx1 setup time                                               about -25
allowance for clock skew and the clock-path share of 5% OCV     -40
left for the data path after the 5% late derate                 905
clock to D before derate (905 / 1.05)                           862
SDFHx1 clock to Q                                               about -70
logic per stage                                                 about 790
==============================================================  ==========

The lower end is the stage-balance target. A routed stage under 600 ps fails it, so we aim 30 ps
above that after placement to leave room for repair. Stages are balanced by moving carry-save
adder levels across the register rather than by merging whole steps, because the latency budget
above has no room for extra stages.

The accumulators loop on themselves every cycle. They stay in carry-save form through a pass, with
one carry-propagate add at its end, so the loop is one compressor level deep. The quantizer,
dequantizer and the cost chain sit between passes on the latency path and get no spare stages.
They must fit Q (9 at eight lanes, 11 at four) and the 13-cycle tail of the timing figures.

The carry row of a carry-save tree is shifted up by one place at each compressor level, so its low
bits are zero whenever those of the row fed back are. We store only the bits above them: bits 28 to 3
of the forward accumulators, 42 to 2 of the distortion sum and 15 to 2 of the rate sum. A SAT proof
on each unit (``make carry-proof``) shows that the tree's next carry row has these low bits zero for
every input and register value, and that one bit more is not.

The inverse array's error rows are stored whole. Bit 0 of its carry row is always zero (proved the
same way), and the distortion unit reads only bits 23 to 7 of the sum of the two rows, so bit 0 of
the sum row never reaches an output. Synthesis keeps that register, because the unit boundary
hides its only load, while sign-off's comparison with the RTL reads the design flat, drops it and
lists ``core.inv_array.error_sum_s2_q[0]`` as a point only in the final netlist.
Stage registers in these pipelines are named ``<name>_s<n>_q`` so that the stage-balance script can group them.
A stage is one stage number in one unit instance, with every lane, bit and clone of its registers,
and its figure is the worst clock-to-D path into any of them. Registers that only carry a sign,
flag, offset or level along beside the arithmetic have short paths of their own and are listed
under their stage without a verdict of their own. The forward lanes, the quantizer, the inverse
array, the distortion unit and the cost unit are judged.

The x_j broadcast register and the kernel word bytes feed every lane, so their fanout is far above
24. They stay single registers in the RTL, and the flow clones them from placed timing by location
and keeps the clones in scan and equivalence. A load that lies in the register's own sequential
loop (a hold mux, a counter, the sequencer's tick lines and handshakes) stays on the register, since
a clone inside that loop leaves the register and the clone each defined through the other, and the
comparison with the RTL cannot pair them.

The candidate port's ready register is such a case: the 72-bit beat register loads on it, and every
load lies in its loop. The RTL therefore holds six copies of it (``beat_part[n].load_register``, one module
instance each so that synthesis cannot merge them), and each loads 12 bits of the beat register.
With four copies of 18 bits, one copy had 24 loads in its loop after synthesis (run place-12). The original drives only ``cand_ready`` and the beat-valid flag.

Each forward lane's one-hot read select, which picks the accumulator bank that goes to the
quantizer, has 45 loads per bit. The comparison with the RTL paired none of the flow's clones of
it (run route-6), so every lane holds two copies in the RTL instead: one selects the sum rows and
the low carry bit, the other the carry rows.

Memories
========

==================  ==================  =====  ============  =====================================
store               macro               count  size (um)     contents
==================  ==================  =====  ============  =====================================
kernel store        fakeram_256x128     2      16.72 x 84.0  A holds kernel 1 and B kernel 2 of the
                                                             four sets, 4 x (48 + 16) = 256 words
coefficient buffer  fakeregfile_128x64  2      8.36 x 33.6   identical copies, 8 slots of 16 words
result buffer       fakeram7_128x64     2      16.72 x 21.6  A holds bits 63:0 and B bits 127:64 of
                                                             each beat, 8 slots of 2 kernels x 8
                                                             beats
==================  ==================  =====  ============  =====================================

A kernel word holds one column, byte i being K[i][j]. The long kernel of set s uses words s * 64
+ j (j = 0..47) and the short kernel words s * 64 + 48 + j (j = 0..15). Coefficient slot u uses
words u * 16 + b for beat b (0..11, or 0..3 for a short candidate). Result slot u uses words u *
16 + k * 8 + b for kernel k (0 for kernel 1, 1 for kernel 2) and result beat b.

==================  ===================================  ======================================
store               written                              read
==================  ===================================  ======================================
kernel store        by configuration packets, only       by forward passes on even cycles and
                    while no handed-over candidate has   inverse passes on odd cycles, one word
                    reads left                           each P cycles
coefficient buffer  both copies at every coefficient     A by the forward array, B by the
                    beat, before the hand-over           distortion accumulator, after it
result buffer       by the core, levels after            by the formatter, the chosen kernel's
                    quantization and reconstructions as  eight words after the decision, losing
                    z_j arrives, at most one word a      to a write in the same cycle and
                    cycle, never stalled                 retrying the next
==================  ===================================  ======================================

A candidate holds a coefficient slot from its first header beat to its last coefficient read, and
a result slot from its first forward pass to the transfer of its last result beat. At full rate
about three coefficient slots are in use (one receiving, one in forward passes, one in inverse
passes), and the start rule keeps the number small in every case, so the eight slots do not run
out. The result slots are what a stalled result stream uses up, and the start rule then holds the
next candidate's last beat.

The kit's macro views are typical only, so every figure that rests on them is an estimate. Every
wrapper registers the macro output next to the macro, so read data is valid two cycles after the
address cycle. The macro inputs need about 50 ps of hold, which the flow repairs near the macro
pins. The kit's simulation models do not serve, because the fakeram model ORs each write into the
old contents, the fakeregfile_128x64 model is single-port and does not match its LEF, and
fakeram7_128x64 ships an empty stub. We keep our own behavioural models with the macros' module
and pin names for simulation only.

Floorplan
=========

The outline is a 3:2 rectangle with the long edge south. It was sized so that the standard cells
after the scan swap, with taps, plus the macros fill 54% of the core, which sits 2.16 um (eight
rows) inside the die. The cell figures below are our first estimate. Up to RTL freeze the
floorplan script recomputed the outline from each synthesis, counting flops and taps itself. Since
then the outline is fixed, and the script reports the utilization that the netlist gives.

=======================================================================  =======
item                                                                     um2
=======================================================================  =======
synthesized standard cells (estimate)                                    7,900
scan swap, about 10,000 flops at +0.073 um2 (SDFHx1 against DFFHQNx1)    730
tap cells                                                                130
macros, 2 x (1,404.5 + 280.9 + 361.2)                                    4,093
total                                                                    12,853
core at 54% (12,853 / 0.54)                                              23,800
=======================================================================  =======

A core of 23,800 um2 with a 2.16 um margin in a 3:2 die gives a die of about 194 x 130 um and a
core of about 190 x 125 um. With the frozen four-lane RTL the script counts 8,929 um2 of
synthesized cells, 681 um2 of scan swap for 9,322 flops, 141 um2 of taps and 4,093 um2 of
macros, and sets a die of 201.690 x 134.460 um (27,119 um2) with a core of 197.370 x 130.140 um
(run route-4). That outline is now fixed. With the arithmetic helpers folded in synthesis, the
netlist of run route-10 gives 61,422 synthesized cells, 9,099 registers and 64,070 placed cells,
which fill 51.7% of the core with the macros (sign-off's placement figures). The cells then fill
about 42% of the area left beside the macros, which is the average that local density is judged
against.

========================  =============================================  ===========  ==========
macro                     place                                          orientation  pins face
========================  =============================================  ===========  ==========
kernel store A            north edge, west of the channel                MY           east
kernel store B            north edge, east of the channel                R0           west
coefficient buffers A, B  stacked on the west edge, just above the band  MY           east
result buffers A, B       stacked on the east edge, just above the band  R0           west
========================  =============================================  ===========  ==========

Every macro has its pins on one edge on M4, so only R0 and MY keep them facing the logic that uses
them. The kernel macros stand in the middle of the north edge with a channel of 18 um between
them, into which both sets of pins face. The channel holds the kernel word registers, the
lane-select muxes and the macro hold buffers. Each word leaves the channel at its south end
through one register stage per array. The small macros are stacked 4.32 um apart, starting 40 um
above the bottom of the core.

Rows stop 2.16 um from every macro. A band 6 um deep in front of each macro's pins is held at 50%
placement density, which leaves room for the hold buffers that the macro inputs need, and the rest
of the kernel channel is held at 55%.

The units are not fenced, and the placer arranges them around the macros and the pins. The plan
put the forward array in the west half beside kernel store A and the inverse array in the east
half beside B, with the port logic in the south band under the kernel macros. The routed block of
run route-9 (runs/route.png) has the rate table across the north on both sides of the kernel
macros, the inverse array in the west under it beside the coefficient buffers, the forward array
in the south-west, the quantizer across the middle and under the east half of the rate table,
and cost, distortion and the formatter in the south-east beside the result buffers and the result
pins. The kernel word registers sit in the channel as planned. Local placement density stays under
60% on the placed database (55.1% in run place-13), and reaches 62.9% in one bin once the tree and
its buffers are in (route-10).

All 220 data pins are on the south edge on M5, on the M5 tracks. The 74 candidate-stream pins
spread over 4% to 46% of the die width (about 1.1 um apart) and the 146 result-stream pins over
52% to 96% (about 0.59 um apart, twelve M5 tracks). The order is given in the integration notes.
The 19 clock, reset and scan pins are on the north edge, with rst_n and clk next to the middle
above the channel and the scan pins toward the corners.

The power grid keeps the kit's M1 and M2 rails and M5 and M6 straps, and adds M7 straps that are
the block's supply pins. Every macro is joined from its M4 pins to the M5 straps. Signals route on
M2 to M7. The static drop limit is 2% per rail, with 3 mW for each kernel macro and 2 mW for each
other macro (14 mW of macros in all).

Clocking, reset and test
========================

There is one clock, ``clk``, with no divided or generated clocks. Its tree is rooted at the north
pin and runs down the channel.

``rst_n`` is asynchronous and active low. It enters lfnst_reset_sync, two plain flops without
reset pins, whose registered output ``reset`` (active high) is the synchronous reset of all
control state. rst_n reaches only the first of those flops, and the constraints bound that path by
a maximum delay of 500 ps with no hold check, because its timing against clk is arbitrary. No flop
in the block has an asynchronous reset, and datapath registers have no reset. cand_ready and
res_valid are gated low while ``reset`` is high, so no transfer is taken on the edge where reset
lands. The kernel store, rate table and rounding offsets are not reset. The interface document,
section Reset, gives the behaviour at the ports.

Clock gates are ICGx1 cells behind lfnst_clock_gate, with scan_en on the test enable. There is one
per rate-table row (enabled by that row's write), per forward accumulator bank, per
dequantized-value bank and one for the formatter output registers. A gate whose registers have a
reset value is enabled while ``reset`` is high, so that reset reaches them.

=====  ======  =======  ==========================
mode   period  scan_en  use
=====  ======  =======  ==========================
func   1.0 ns  0        operation and scan capture
shift  10 ns   free     scan shift at 100 MHz
=====  ======  =======  ==========================

Setup is signed off at SS and hold at SS and FF, with 30 ps setup and 8 ps hold uncertainty and 5%
OCV. The clock reaches the port registers within 400 ps at SS (late) and FF (early). The port
budgets count from the mean arrival, so a port path can lose 5% of the insertion on each side to
the derates, and 400 ps holds that within the 40 ps that the stage plan keeps for skew and clock
OCV. The flow's own constraints leave scan_en free, so that hold repair sees the shift paths and
the gated registers are timed. Only mode func holds scan_en, at 0, by case analysis. Mode shift
leaves it free, so that the paths from scan_en to the scan-enable and test-enable pins are timed
at the shift period with the shift-mode port delays. The test protocol of the interface document,
section Scan, lets scan_en change only in a cycle of at least 10 ns, so the flow's constraints give
those paths ten functional periods for setup, with hold on the launching edge.

Every flop is in one of eight chains, about 1,250 flops each, so one load takes about 12.5 us at
100 MHz. The chains are stitched by location after global placement and balanced in length. Cloned
registers are included, and no chain ends on the first flop of the reset synchronizer. scan_out is
tied low in the RTL and driven by the chains after insertion. Once the clock tree is built, each
chain keeps its flops but is reordered so that it walks the flops of one tree net before it moves
to the next. A hop between two flops on one net sees almost no skew and nearly always meets the
hold target at FF without a buffer, while a hop between nets sees the skew between them.

The Vt plan is LVT for flops, clock buffers and most logic. SLVT is used only where timing repair
needs it, at most 35% of cells.

Release 1.1: DC-only flag
=========================

Release 1.1 is release 1.0's routed block with the DC-only rule added by an ECO. The RTL change is
a patch in eco/eco1, and the layout is edited in place (see the README and runs/eco1.rst).

The flag of a pass is gathered in lfnst_cost as the rate sum is, and then follows the rate term.
Levels 1 to UNITS-1 arrive with the first rate entries, so the first block is not skipped, only
unit 0 of it, which is l_0.

=================  ==================  ==================================================
register           loads on            value
=================  ==================  ==================================================
eligible_s1_q      rate_valid          cleared by rate_first, then set by any nonzero
                                       level of the block, unit 0 of block 0 aside
eligible_s2_q      product_load        eligible_s1_q, as the rate sum enters the product
eligible_s3_q      term_load           eligible_s2_q, as the rate term is registered
eligible_q         first output        eligible_s3_q, with the sequencer's output context
=================  ==================  ==================================================

The pass context moves on before the last levels leave the quantizer (DR-16), so the flag does not
travel with it. eligible_q holds from the pass's first output to its decision, and stage 4 uses
``lower = cheaper & eligible_q`` for both kernels. A refused kernel 1 leaves (C_off, 0) as the best
so far, and a refused kernel 2 leaves the best of off and kernel 1. The next pass's first rate
entries come before this pass's decision, and its first output after it, so eligible_q is needed
as a register of its own. eligible_s2_q and eligible_s3_q only copy the flag and could be dropped
with the current pass spacing (review finding RV-2). They are kept so that the flag moves exactly
with the rate term, whatever the spacing.

In the layout, synthesis has spread the compare over a carry tree, and no net carries ``lower``.
One net carries its complement first, and five buffered copies follow it. The ECO puts one OR2
of that net and the inverted flag between its driver and its loads.

Release 2.0: lfnst_x8 at eight lanes
====================================

lfnst_x8 is a second block with the engine built at LANES = 8. It accepts a long candidate every
192 cycles instead of 384, and its latency bound is the 320 cycles on which the core's
mode-decision schedule is built. Its function is release 1.1's, DC-only rule included, and it
matches release 1.1's model bit for bit. Results do not depend on the lane count, so the model,
the cases and the bench's checks are release 1.1's. lfnst stays released and is built from the
same commit.

Sources
-------

``make x8-src`` copies rtl/, model/, tb/, the cases and our test benches into build/x8/src,
applies release 1.1's patches from eco/eco1 and then the derivative's own patches from x8/:

- rtl.patch renames the top module to ``lfnst_x8`` and sets its LANES default to 8, so that the
  LEF macro and the Liberty cell cannot be taken for release 1.x's ``lfnst``.
- bench.patch sets the bench's LANES to 8 and instantiates lfnst_x8. Nothing else in the bench
  changes, and its latency and interval limits follow from LANES.
- Patches of their own give the four-state and scan benches the top's name and the carry proof
  the lane count.

No wrapper level is added. The register paths stay ``core/...``, so the stage-balance and clone
checks and their fault scripts find the same registers as in lfnst (DR-23). rtl/, tb/ and release
1.1's patches are locked and stay as they are. The flow stage scripts and our own checks are
lfnst's, configured for this level by x8/settings.mk through LFNST_TOP, LFNST_OUTLINE and
LFNST_SPARE_PITCH.

Schedule and latency
--------------------

The pass schedule above covers both lane counts, and its timing figures are counted at eight
lanes, so they hold for lfnst_x8 as they stand.

===========================================  ===================================
figure                                       lfnst_x8
===========================================  ===================================
rows per lane, P                             2
long pass, 48 * P                            96 cycles
short pass, 16 * P                           32 cycles
Q, forward pass end to inverse pass start    9 cycles
kernel-store reads                           forward on even cycles, inverse on
                                             odd cycles
first result beat, planned                   edge 318 at the latest
latency bound, 3 * 96 + 32                   320 cycles
interval, long candidates, 1,536 / 8         192 cycles, 5.2 M/s at 1.0 GHz
interval, short candidates, 512 / 8          64 cycles
short latency, 4 + 48 * P + Q + 8            117 cycles, or 118 when a result-buffer
                                             write of the next candidate meets the
                                             first read
===========================================  ===================================

That count leaves two cycles inside the bound. We therefore add no stage at eight lanes to the
latency path (final add, quantize, dequantize, inverse tree, distortion, rate, cost, compare and
formatter), and close timing by moving carry-save levels across registers, by cloning, by placement
and by Vt. The bench's workload run measures the interval and the worst latency, and sign-off
holds them to the goals of the level. At eight lanes it measures an interval of 192 cycles and a
worst latency of 309 cycles over its 76 candidates (run x8-1), so 11 cycles are left inside the
bound, and the first full pass needed no stage moved.

Eight lanes change the loads but not the flow of data.

- Each x_j reaches eight forward lanes instead of four, so its register has twice the loads and
  more clones. A kernel byte still feeds one lane of each array.
- The inverse tree sums eight products, so its first stage takes 40 rows instead of 20 and gains
  two carry-save levels. The distortion accumulator has no lane parameter and does not change.
- The quantizer has eight units, and the rate sum takes four rows a cycle.
- While passes overlap, every even cycle of a kernel macro carries a forward read and every odd
  cycle an inverse read, so the slots leave no spare cycle at P = 2. Configuration writes still
  come only while no handed-over candidate has reads left.
- The pass context moves on before any level of the pass has left the quantizer. The DC-only
  flag is gathered with the rate sum, not with the context, so it still sees every level (DR-16).
  Run dconly covers it on the eight-lane copy.

Size
----

The trial synthesis at eight lanes gave 84,114 cells before the arithmetic helpers were folded,
and we expected about 78,000 after. The first synthesis at eight lanes gives 74,507 synthesized
standard cells and 6 macros, with 9,603 flops and 13,390 um2 of Liberty area including the
macros. lfnst's netlist of run route-10 has 61,422 synthesized cells. The planned size of
lfnst_x8 is therefore 74,507 synthesized cells, about 3,500 fewer than we expected. The flow adds
hold buffers and clones to these, and the spare cells are counted apart. In run x8-1 the placed
block held 74,664 cells of the function, with 847 spare cells and 3,580 taps, and the routed block
78,028 cells of the function, with the same spare cells and taps. The cell ceiling of the level is
100,000.

Outline
-------

The outline is sized as lfnst's. The standard cells after the scan swap, with taps and spare
cells, plus the macros fill 54% of the core, which sits 2.16 um inside a 3:2 die with the long
edge south. Our estimate was about 216 x 144 um. From the first synthesis at eight lanes the
floorplan script counts these areas:

=======================================================================  =======
item                                                                     um2
=======================================================================  =======
synthesized standard cells                                               9,400.2
scan swap, 9,603 flops at +0.073 um2                                     701.0
tap cells                                                                158.1
spare cells, 847 cells in 77 clusters                                    129.1
macros                                                                   4,093.1
total                                                                    14,481.5
core at 54% (14,481.5 / 0.54)                                            26,818
=======================================================================  =======

A die of height H with the core 2.16 um inside needs (1.5 H - 4.32) (H - 4.32) = 26,818, which
gives H = 137.3 um. The taps and the spare clusters depend on the core size, so the script
iterates before it rounds. The core height is rounded to whole rows of 0.27 um (493 rows) and the
core width to sites of 0.054 um. The die is 206.172 x 137.430 um (28,334 um2), about 9% less
than our estimate, and its core of 201.852 x 133.110 um is 53.9% full.

Up to RTL freeze the floorplan script recomputed the outline from each synthesis
(LFNST_OUTLINE = 0.54). The RTL is now frozen, and x8/settings.mk fixes the core at 201.852 x
133.110 um, which gives the same floorplan. The die area joins the limits as a goal.

Floorplan and pins
------------------

The floorplan is lfnst's arrangement, resized to the new outline. The floorplan script finds the
macros and pins by query and places them as for lfnst.

- The kernel macros stand in the middle of the north edge, A mirrored and B not, with the 18 um
  channel between them.
- The units are not fenced. The plan puts the forward array in the west half and the inverse
  array in the east half, and the placer arranges them as in lfnst. In run x8-1
  (runs/x8-route.png) the inverse array lies in the north-west beside the coefficient buffers,
  the forward array in the south-west, the rate table across the north-east and the quantizer
  across the middle, with cost, distortion and the formatter in the south-east.
- The south band, 40 um tall, holds the ports, the parser, the descriptor queue and the
  formatter.
- The coefficient buffers stand on the west edge just above the band, and the result buffers on
  the east edge.
- Macro orientations, keep-outs and density bands are lfnst's.

Local placement density must stay under 60% on the placed database, where the floorplan check
judges it as for lfnst. The routed check reports the routed peak beside it (DR-22).

The pins are lfnst's ports, in lfnst's south-edge order on M5, with the candidate stream west of
the result stream. Clock, reset and scan are on the north edge, clk at its middle.
flow/pin_order.txt gives every group its span as a fraction of the die width, and lfnst_x8 uses
the same fractions. The pins therefore spread over the longer south edge of 206.172 um, and the x
of each pin differs from lfnst's.

Spare cells
-----------

lfnst_x8 carries spare cells for metal-only changes. They are placement cells added by the flow,
like taps, not logic of the RTL, and they add nothing to the function. Every cluster holds these
cells:

============  =======  ====================================================================
cell          count    connection
============  =======  ====================================================================
NAND2x1       1        inputs on the cluster's tie net, output open
NOR2x1        1        inputs on the tie net, output open
INVx2         1        input on the tie net, output open
BUFx2         1        input on the tie net, output open
AOI22x1       1        inputs on the tie net, output open
OAI22x1       1        inputs on the tie net, output open
XOR2x1        1        inputs on the tie net, output open
AO22x1        1        inputs on the tie net, output open
SDFHx1        2        D on the tie net, CLK on the ungated clock, SE on scan_en, in a chain
TIELOx1       1        drives the tie net
============  =======  ====================================================================

ASAP7 has no 2:1 mux, so AO22x1 with the cluster's inverter on one select stands in for it.

The clusters are created after global placement, one near the middle of each rectangle of a
grid over the core whose pitch is at most 20 um (LFNST_SPARE_PITCH). The outline above gives
11 x 7 clusters. A cluster takes the least crowded of the points within 6 um of the middle, judged
by the cell area in a 10 um window, because one cluster adds nearly two points of density to such
a window. Placed on the middle alone, a cluster put one bin of the first placement at 60.0%, and
the least crowded point brought the peak to 58.9%. A point on a macro or its halo moves to the
nearest free point. Gates and their tie nets are marked do-not-touch, so that repair leaves them alone. Flops stay free for the tree builder and the
stitch, and they take the clock of the reset synchronizer's first stage, which comes from clk
with no clock gate on the way. Each spare flop joins a scan chain like any other flop, so the
chain rules hold and a flop taken into use is already clocked and tested. Detailed placement
legalizes the clusters with the rest of the cells.

Every size figure reports the spare cells apart from the function's cells (DR-24). The floorplan
script prints their area on its own, and the floorplan check gives their count and area apart
from the other cells. The check also fails when a cluster is missing or incomplete, a spare pin
is on the wrong net, a gate is not do-not-touch, a flop is not on the ungated clock, or a point
of the rows lies more than the pitch from the nearest cluster.

Sign-off and build
------------------

- The level is ``lfnst_x8`` (signoff/lfnst_x8.toml, top module lfnst_x8), with clock ``clk``,
  modes ``func`` and ``shift``, and the port prefixes and figures of lfnst.
- Its locked limits hold lfnst's clocks, port budgets, IR limit, layers and macro power, the cell
  ceiling, and goals of 8 lanes, an interval of at most 192 cycles and a latency of at most 320
  cycles.
- Our own checks run on lfnst_x8 as on lfnst, with fault entries of their own in its sign-off
  configuration.
- ``make x8-<stage>`` runs a stage of the shared flow in build/x8/flow.
- ``make signoff`` builds and signs off all three levels from a clean checkout. lfnst_x8's stages
  run in the background from the start, beside release 1.0 and its ECO, and the detailed routes
  take turns by a lock to bound the memory in use (DR-21).
- CI runs lfnst_x8's bench check and its flow checks through placement beside lfnst's jobs, and
  keeps the aim of 20 minutes (DR-25).

Release 2.1: kernel enables on lfnst_x8
=======================================

Release 2.1 lets the core turn either kernel off without changing the schedule. With both kernels
off the engine returns index 0 for every candidate, and with one off it chooses between off and
the other kernel. The control register, the decision and the order against candidates are given
in the interface document, section Kernel enables (release 2.1). Release 2.0 is the hand-off and
its base layers are fixed, so the change is a metal-only ECO of the routed lfnst_x8. It is built
from the spare cells that release 2.0 carries, and it is their first use.

Sources
-------

Release 2.0's sources are locked: rtl/ with eco/eco1 and x8/rtl.patch, and tb/ with eco/eco1 and
x8/bench.patch. ``make eco2-src`` copies them into build/eco2/src and applies the patches of
eco/eco2 after those of eco/eco1 and x8/:

- rtl.patch adds the control register to lfnst_parser and the enable to the flag load in
  lfnst_cost, and carries the enables and the inverse pass's kernel through lfnst and lfnst_core.
- model.patch adds the enables to the model's parser and decision, the case enables to the
  generator, and the cases that the patched model generates.

The cases of releases 1.x and 2.0 send target 3 packets with random data, which would now disable
kernels at random for the rest of each stream. The cases of release 2.1 are therefore generated
again with every control write deliberate, and each case ends with both kernels on. Release 2.0's
own cases stay as they are for lfnst_x8. The patched RTL is synthesized with lfnst_x8's frozen
settings (``make eco2-synth``), for the equivalence proof only.

Enable in the eligibility flag
------------------------------

The two enable flops sit in lfnst_parser beside the configuration writes. They load payload bits
1:0 on every data beat of a target 3 packet (cfg_write with target_q equal to 3), and reset sets
them to 11. Unlike the stores, the enables are reset, so that the engine starts with release
2.0's results. A reset therefore loses what was written, and a core that uses target 3 writes it
again after every reset (DR-26).

The enable must not be read at the decision. A control packet waits in CFG_WAIT only until the
arrays stop reading the stores, and the last decision of the candidate ahead of it comes after
that. At eight lanes the drain ends 5 cycles before the decision of a candidate's last pass, so an
enable read at the decision would decide that pass with the new value.

We therefore take the enable into the eligibility flag as the flag is loaded for each inverse
pass, at the pass's first output (``context_load``, which is square_valid & square_first)::

   pass_enabled = inv_second ? kernel_enable[1] : kernel_enable[0]
   eligible_q  <= eligible_s3_q & pass_enabled                      on context_load

In the release 2.0 RTL that load comes at least 26 cycles before the drain ends (for a short
candidate's last pass, and 90 cycles for a long one's), so the packet is still held back when the
last candidate ahead of it takes its enable. The decision itself is release 1.1's stage 4 with
``lower = cheaper & eligible_q``, and it reads no enable.

One flag serves both passes, so the enable is selected by the kernel of the pass whose flag
loads. That kernel is the sequencer's ``inv_second_q``, set at ``inv_go`` 8 cycles before the load,
which reaches lfnst_cost as inv_second. ``final_second`` (``out_second_q``) does not serve. It loads on
the same edge as the flag, so at that edge it still shows the previous pass, and it has no reset,
so after a reset it can show either kernel (DR-27).

Spare cells used
----------------

The edit (eco/eco2/edit.tcl) runs on release 2.0's final database. It finds its nets by query:

- the configuration write as the input of the offset store's write-enable driver that is neither
  target bit,
- target_q, the payload bits of the beat register and inv_second_q by register name, each on the
  copy nearest the new logic whose sinks, counted through buffers and inverters, stay within the
  fanout limit of 24 with the new loads. beat_q[0] has no clone and already drives 24 sinks, so
  a spare flop becomes its copy: it loads beat_q[0]'s own next state on the same clock, so it
  always holds the same value, and the new logic reads it instead,
- the flag register's load term as the NAND2 into the OA21 that drives the D of eligible_q, which
  the script checks to be NAND(~eligible_s3_q, context_load).

Each group of gates then takes the cluster with the free roles that lies nearest to the pins that
the group joins. Run eco2-2 used 14 spare cells in 5 clusters. The place is that of the
cluster's tie cell in um, and the nets are named as in the database.

===========  ============  ========  =========================================  ====================================
cluster      place         cell      function                                   output net
===========  ============  ========  =========================================  ====================================
spare_c5_r4  102.1, 81.1   NOR2x1    NOR(~target_q[1], ~target_q[0])            parser/eco2_control_target
spare_c5_r4                NAND2x1   NAND(control_target, cfg_write)            parser/eco2_control_write_n
spare_c5_r1  103.1, 37.1   BUFx2     repeater of control_write_n                parser/eco2_control_write_n_eco2_far
spare_c4_r0  90.6, 5.8     INVx2     control_write                              parser/eco2_control_write
spare_c4_r0                NOR2x1    load = NOR(control_write_n, reset)         parser/eco2_enable_load
spare_c4_r0                AOI22x1   D of flop0 from payload bit 0              parser/eco2_enable_d[0]
spare_c4_r0                SDFHx1    flop0, enable of kernel 1                  spare_c4_r0_flop0_qn
spare_c4_r0                SDFHx1    flop1, enable of kernel 2                  spare_c4_r0_flop1_qn
spare_c5_r0  106.0, 5.3    NOR2x1    hold = NOR(control_write, reset)           parser/eco2_enable_hold
spare_c5_r0                AOI22x1   D of flop1 from payload bit 1              parser/eco2_enable_d[1]
spare_c5_r0                SDFHx1    flop0, copy of beat_q[0] (payload bit 0)   spare_c5_r0_flop0_qn
spare_c6_r0  115.1, 5.5    INVx2     ~inv_second_q                              core/cost/eco2_inv_first
spare_c6_r0                AO22x1    inv_second_q ? ~enable[1] : ~enable[0]     core/cost/eco2_pass_disabled
spare_c6_r0                OAI22x1   (eligible_s3_q & enabled) | ~context_load  core/cost/eco2_flag_term
===========  ============  ========  =========================================  ====================================

The spare flops have no reset pin, so reset is taken in front of D. Each AOI22 gives
D = ~(load & ~payload | hold & ~enable), with the payload bit taken inverted from the beat
register's QN (bit 0 from its copy) and the enable from the flop's own QN. D is 1 in reset, the payload bit on a
control write and the held value otherwise. The flops are already on the ungated clock and in
their chains, so each takes only D off the tie net, and the clock tree and the chain order stay.

The OAI22 takes the place of the NAND2 on the B input of the flag register's OA21. With the kernel
enabled it gives the NAND's value, eligible_s3_q | ~context_load. Its fourth input (B2) stays on
the tie net, and the old NAND is left without a load. The AO22 stands in for the mux, with the
cluster's INVx2 on one select.

A new load more than 80 um from its net's driver and from every start pin of its net is reached
through a spare buffer from the cluster nearest the middle of the span, so that no x1 gate drives
such a wire alone. In eco2-2 only control_write_n needed one. It runs 86.8 um (x plus y) from
the decode cluster north of the band to the enable cluster in the south band.

No cell was added, moved, resized or removed. 30 nets are routed: the 11 new gate outputs and 19
start nets whose pins change. These are the inverted outputs of the two target_q copies, a copy of
cfg_write, beat_q[0]'s next state, the inverted payload bit 1, two copies of reset, inv_second_q,
the inverted eligible_s3_q, context_load, the old NAND's output, the QN nets of the three flops
and the tie nets of the five clusters. They are routed as in release 1.1, in a scratch design in which every other
net is special wiring, and spliced back. A comparison of the DEFs of eco2-2 shows that every other
net keeps its wires. The goal nets_rerouted is at most 36, which allows 3 more held nets for pin
access in each of two route attempts.

Timing on extracted parasitics after the edit (run eco2-2):

============================  ===========  ==========
paths                         setup, SS    hold, FF
============================  ===========  ==========
whole block                   +32.8 ps     +5.7 ps
through the spare cells used  +147.5 ps    +25.1 ps
============================  ===========  ==========

The whole-block figures are release 2.0's, so the worst paths of the block are not on the new
logic.

Sign-off and build
------------------

- The level is ``lfnst_x8_eco2`` (signoff/lfnst_x8_eco2.toml, top module lfnst_x8). Its locked
  limits are lfnst_x8's, die area included.
- Its [frozen] table starts from release 2.0's final database and keeps ports, pins, pin order,
  outline, base layers and the clock tree. Its own goals hold cells added, removed, moved and
  resized at 0 and bound nets_rerouted at 36.
- files.synth is the synthesized patched netlist. Our own checks run on the ECO's database as on
  lfnst_x8, and the spare-cell check reads the list of cells that the edit took into use and holds
  the others to their ties.
- Two figures describe the revision for integration. ``make eco2-check-masks`` lists the GDS
  layers whose merged shapes differ from release 2.0's, which are the masks that the revision cuts,
  and fails on any base layer. ``make eco2-check-abstract`` fails when the LEF differs from
  views/x8.
- ``make signoff`` rebuilds and signs off four levels: release 1.0, release 1.1, lfnst_x8 and
  release 2.1. The ECO's stages run after lfnst_x8's, beside its sign-off, and the ECO route takes
  the route lock like the detailed routes. The four-level call has not run yet.

Verification
============

The reference model implements the arithmetic above and the parser outcomes of the interface
document, and generates the test cases. The self-checking testbench compares every result beat
with the model. It has runs for a sustained workload, result back-pressure, configuration between
candidates, reset in each state, stray beats and arithmetic extremes. The workload run prints the
mean interval between accepted candidates, the worst latency over all its candidates and the lane
count.

Mutation testing inserts 30 faults into the synthesized logic and needs 85% of them caught. The
bench catches 27 (19 of the 20 in control). We checked each survivor against the bench runs in an
instrumented copy of the RTL and found no difference that can reach the ports with legal inputs:

- ``down_shift > 8`` in the sequencer can be true only for t below -1, where results are undefined.
- A clock gate of a rate-table row or dequantized-value bank clocked on the wrong edge loads the
  same values half a cycle early, and no read of the row or entry falls in that half cycle.
- The top bit of the held t of a waiting descriptor matters only after a wait of two cycles, and
  the start rule lets a descriptor wait one cycle at most.
- The decision slot register loads on the cycle before the last column as well, and holds the
  same value then.

The instrumented check was made before the rate lookup moved into the last quantizer stage, and
the same four survivors remain after the move. These are weaknesses of the bench as a detector,
not faults of the design, and they stay listed. In run route-10 the bench caught 28 of 30 (19 of 20
in control), and the three survivors were the first, second and fourth above.

Release 1.1's bench runs the patched copy with the cases of the patched model. Its run dconly
follows extremes in one run and backpressure with random ready in another, since the bench keeps
twelve runs. On release 1.0's RTL the dconly cases fail 14 of 29 results, every one of them a
candidate whose cheapest kernel is refused by the rule. On the patched copy the mutants reach 27 of
30 (19 of 20 in control). The survivors are the first, second and fourth above, and one in the
flag logic: ``context_load`` reduced to ``square_first`` alone. square_first without square_valid is
high only in the first column of an inverse pass or after its final output, so the extra loads
come before the real one or after the decision. An instrumented copy compared such a flag with
eligible_q at all 2,398 decisions of the twelve runs and found no difference.

