===============================
Sintra-LFNST integration notes
===============================

``lfnst`` is a flat hard block, one in each encoder core, placed north of the transform block that
sends it candidates and takes its results. It runs on the core clock at 1.0 GHz and is handed over
as GDS, LEF, Liberty at SS and FF, a netlist, SPEF and SDC. The port behaviour is specified in the
Sintra-LFNST interface document. These notes cover what the core and the chip need around it.

Unless a figure names another run, it comes from run route-10, the closing run, in which the
block passed sign-off (commit 852cf47). The views in views/ are route-10's, which equal those of
the earlier run route-9 byte for byte. These notes take their final figures from the release
run.

Views
=====

``make views`` writes every view from the final routed database into build/flow/views, and
``make gds`` writes build/flow/final.gds. The LEF and both Liberty files are also committed under
views/, and every sign-off run checks that they equal a fresh build.

===========  =============  ==========================================================================
view         file           content
===========  =============  ==========================================================================
GDS          final.gds      top cell ``lfnst``, 201.690 x 134.460 um. The six SRAMs are empty cells,
                            since the kit's SRAMs have no layout.
LEF          lfnst.lef      abstract of class BLOCK, pins and obstructions
Liberty      lfnst_ss.lib   cell ``lfnst`` at SS (0.63 V, 100 C)
             lfnst_ff.lib   cell ``lfnst`` at FF (0.77 V, 0 C)
netlist      lfnst.v        the routed netlist with scan chains, without fill and tap cells
SPEF         lfnst.spef     parasitics of the routed block
SDC          lfnst.sdc      the functional mode as the block was signed off
===========  =============  ==========================================================================

How to read them:

- The LEF has every signal pin as a 0.024 x 0.192 um rectangle on M5 at the die edge, and VDD and
  VSS as straps on M7. Its obstructions cover M1 to M7 over the whole core, so the chip routes
  over the block on M8 and M9 only.
- Each Liberty file has one cell and times every port against the clk pin, with the block's clock
  tree inside the arcs. Inputs therefore show negative setup and positive hold, and outputs a
  clock-to-output that includes the insertion delay. In route-10's SS view, for example, cand_data
  has setup -135 to -3 ps and hold 84 to 169 ps, and res_data has 350 to 452 ps clock-to-output
  at 5.76 fF. res_data[143] is always 0 and has no arc. The clk pin carries the tree's insertion
  delay as min_clock_tree_path and max_clock_tree_path.
- The Liberty files are written from constraints without a driving cell, a load, uncertainty or
  derates, and each corner in a session of its own. The chip applies its own environment.
- Each Liberty arc at an output gives the latest clock-to-output at its corner, since the model
  writer keeps only the latest arrival. For hold the top must take the earliest figures, which
  flat timing of route-10 gives at FF as 238.9 ps on res_valid and 196.1 ps on res_data[12], the
  earliest res_data bit, where the view gives 364.0 ps and 206.4 ps. ``make check-views`` prints
  the gap of every output at both corners.
- The SPEF is a single extraction. The kit has one set of RC rules, so the slow and fast corners
  carry the same wire parasitics and differ in their cells only.
- The SDC is the functional mode. The shift mode is flow/lfnst_shift.sdc, which runs clk at
  100 MHz and leaves scan_en free.

Ports and pins
==============

All data pins are on the south edge on M5. The candidate stream takes the western part of the
edge and the result stream the eastern part, in the order below from west to east. The handshake
pins sit at the outer end of each stream. Clock, reset and scan pins are on the north edge, also on
M5. Pins are spread evenly over their span, which is given as a fraction of the die width and
snapped to the M5 tracks.

=====  ==================================  =====  ============  =====================
order  pins, west to east                  edge   span          x in the LEF (um)
=====  ==================================  =====  ============  =====================
1      cand_ready                          south  0.04 to 0.46  8.064 to 92.784,
2      cand_valid                          south                about 1.16 apart
3      cand_data[71] to cand_data[0]       south
4      res_data[143] to res_data[0]        south  0.52 to 0.96  104.880 to 193.632,
5      res_valid                           south                about 0.61 apart
6      res_ready                           south
7      scan_in[0], scan_out[0] to          north  0.03 to 0.30  6.048 to 60.480
       scan_in[3], scan_out[3]
8      rst_n, clk                          north  0.47 to 0.50  94.800, 100.848
9      scan_en, scan_in[4], scan_out[4]    north  0.70 to 0.97  141.168 to 195.648
       to scan_in[7], scan_out[7]
=====  ==================================  =====  ============  =====================

The order is the transform block's. That block abuts our south edge, and its candidate outputs
and result inputs face ours in the same order at the same x, so each net between the two blocks
runs straight across the gap and no net crosses another. The order is kept in flow/pin_order.txt,
from which the floorplan places the pins, and the exact positions are in the LEF. A change on
either side must be made in both blocks.

Port budgets
============

The budgets are the specification's. Each is the part of a 1.0 ns path that lies outside the
block, counted from the mean clock arrival at the block's registers. For an input it is the time
from the clock edge to the pin, and for an output the time that the receiver needs after the pin.
Every port is registered inside the block, and the block was timed with a BUFx4 driving each
input and 5 fF on each output.

==================================  =========  ================  ================
ports                               direction  outside, setup    outside, hold
==================================  =========  ================  ================
cand_data, cand_valid               in         400 ps            0 ps
res_ready                           in         450 ps            0 ps
cand_ready                          out        450 ps            0 ps
res_data, res_valid                 out        400 ps            0 ps
scan_en, scan_in                    in         400 ps            0 ps
scan_out                            out        400 ps            0 ps
==================================  =========  ================  ================

In shift mode every port has 4.0 ns outside. rst_n has no budget, because it is asynchronous and
the block bounds its own path to the first synchronizer flop at 500 ps. In route-10 every port path
met these budgets at SS and FF. The tightest output paths were cand_ready with 124.9 ps of setup
margin at SS and res_data[12] with 30.6 ps of hold margin at FF.

Clock
=====

There is one clock, clk. It runs at 1.0 GHz in operation and at 100 MHz for scan shift, and it has
no divided or generated clock inside the block. Its tree is rooted at the clk pin in the middle of
the north edge.

The port budgets hold only if the transform block's registers are clocked when ours are. The
chip's tree must therefore reach our clk pin earlier than the transform block's registers by the
insertion delay inside our block, late at SS and early at FF:

=========  =====================  ======================  ===================
corner     mean of all registers  port registers          port skew to mean
=========  =====================  ======================  ===================
SS, late   299.6 ps               274.5 to 309.9 ps       at most 25.2 ps
FF, early  155.7 ps               139.6 to 162.9 ps       at most 16.0 ps
=========  =====================  ======================  ===================

The figures come from our port-clock check on route-10's extracted block, with the 5% derates.
Sign-off, which times the clock without them, gives 277.3 ps at SS and 168.2 ps at FF for the
mean and at most 25.8 ps of port skew. The
Liberty views give the same tree as max_clock_tree_path and min_clock_tree_path on clk (route-10:
293.4 ps rise late at SS, 138.2 ps rise early at FF), which a tree builder that balances macro
insertion delay can read. Each picosecond of mismatch moves from one side of every port budget to
the other, and the inputs have no hold margin to give beyond the 0 ps budget.

Reset
=====

rst_n is active low and asynchronous to clk, and the block synchronizes it. The clock must run
while rst_n is low, and rst_n must stay low for at least four cycles. The interface document,
section Reset, gives the outcome in every state.

When the core resets this block alone, the block drops every candidate it holds and every result
it has not finished sending, and keeps its kernels, rate table and offsets. The core must then
discard any result it has received with fewer than eight beats. It sends again, in their original
order, every candidate whose result has not arrived and every configuration packet sent after the
first of them, and it sends again from its header any packet that was cut short or had a beat
transferred after rst_n fell. A candidate being sent when the reset landed is sent again from H0.
The block has no state that the core must restore beyond that.

Scan
====

The block has eight scan chains between scan_in and scan_out, shifted at 100 MHz while scan_en is
high, and captured with scan_en low. scan_en is also the test enable of every clock gate, and it
must be low in operation. The interface document, section Scan, gives when scan_en may change and
the clock around a change. Sign-off times scan_en in the shift mode at the 10 ns shift clock.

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
candidates/s at 1.0 GHz, and a short one every 128 cycles. To keep that rate the core sends the
headers and all but the last coefficient beat of the next candidate while the current one runs.
The block takes the last beat only when it can start the candidate's passes at once.

The first result beat is transferred at most 608 cycles after the candidate's last coefficient
beat, with res_ready high. The core's mode-decision schedule may rely on that figure for every
candidate. While res_ready is low the block goes on working until eight results wait, and then
holds the next candidate's last beat. lfnst_x8, the eight-lane block (section lfnst_x8), doubles
the rate and has a bound of 320 cycles.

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

Supply and power
================

The supply pins are the block's M7 straps, which run north to south over the whole core height
(y from 2.15 to 132.4 um). There are 18 VDD and 19 VSS straps, each 0.544 um wide, with a pitch of
10.8 um for each net and 0.128 um between a VDD strap and its VSS neighbour. The chip's grid drops
onto them from M8.

The specification allows 2% static IR drop per rail. Our grid uses about half of it, measured from
ideal supplies at the M7 pins with the workload's power and the macros at 3 mW for each kernel
store macro and 2 mW for each other macro:

====  ==============  ========================================
rail  drop            worst place
====  ==============  ========================================
VDD   0.98% (6.9 mV)  coefficient buffer copy B, west edge
VSS   0.97% (6.8 mV)  coefficient buffer copy B, west edge
====  ==============  ========================================

The drops of the levels add, so the chip's grid down to our M7 pins must stay within the
remaining 1.0% per rail at our load if the 2% is to hold from the chip's supply to our cells.

The sustained workload of the bench (run workload, 25.8 us, the configuration load and 76
candidates) takes 56.9 mW at TT on route-10:

==============================  =========
part                            power
==============================  =========
six macros                      36.3 mW
clock tree                      7.2 mW
other registers                 7.4 mW
combinational logic             5.9 mW
leakage, included above         1.0 mW
total                           56.9 mW
==============================  =========

The activity comes from a simulation without cell delays, so glitch power is left out. Power was
not analysed at SS or FF.

Typical-only SRAM views
=======================

The kit gives its SRAM macros a typical timing and power view only, and no layout. These figures
rest on those views and are estimates:

- every timing path into or out of the six macros at SS and FF, which the constraints derate by
  10% instead of 5%,
- the macros' 36.3 mW of the workload power, and with it the total,
- the IR drop, whose macro currents come from the 3 mW and 2 mW figures of the specification.

The port arcs of the Liberty views do not rest on them, because every port is registered in
standard cells. The GDS holds the macros as empty cells, so the chip must merge the macro layouts
of its own memory kit before any check of the full layout. In simulation the macros use our own
behavioural models, since the kit's models do not serve.

Release 1.1
===========

Release 1.1 adds the DC-only rule of the interface document to the decision and changes nothing
else at the ports. Compared with release 1.0 the core will see:

- index 0 with C_off, or the other kernel, where release 1.0 chose a kernel with no nonzero level
  at positions 1 to 15,
- the same beats, interval, latency, pins, timing views and power within the figures of its own
  sign-off run.

The core can signal the chosen index as it is, with no LfnstDcOnly test of its own on luma. The
block is release 1.0's layout with 34 cells added, so its LEF and Liberty views are in views/eco1
beside release 1.0's in views/. The README says which release is the current hand-off.

lfnst_x8
========

lfnst_x8 is the engine built with eight lanes, a hard block of its own for a core that needs twice
the rate. The core sees release 1.1's ports, protocol, configuration, reset, scan protocol and
results, so these notes apply to it except in the points below.

===========================  ==================================  ==================================
item                         lfnst                               lfnst_x8
===========================  ==================================  ==================================
cell in GDS, LEF, Liberty    ``lfnst``                           ``lfnst_x8``
die                          201.690 x 134.460 um                206.172 x 137.430 um
core                         197.370 x 130.140 um                201.852 x 133.110 um
committed views              views/ (release 1.0), views/eco1    views/x8
long candidates              every 384 cycles, 2.6 M/s           every 192 cycles, 5.2 M/s
short candidates             every 128 cycles                    every 64 cycles
latency bound                608 cycles                          320 cycles
===========================  ==================================  ==================================

The views are views/x8/lfnst_x8.lef, views/x8/lfnst_x8_ss.lib and views/x8/lfnst_x8_ff.lib.
``make x8-views`` writes them into build/x8/flow/views and ``make x8-gds`` writes
build/x8/flow/final.gds. Every sign-off run of lfnst_x8 checks that the committed files equal a
fresh build.

The outline is fixed at the RTL freeze of lfnst_x8, from the frozen netlist. The chip takes it
from the committed LEF.

The timing arcs, port margins, clock insertion delays, supply straps, IR drop and power in the
sections above are lfnst's figures and do not carry over. lfnst_x8's figures are given below.
They come from the release run of release 2.0, whose views equal those that run x8-1, the first
full pass of lfnst_x8, wrote into views/x8, and the LEF figures are read from that committed LEF.

Die and pins
------------

The LEF macro is 206.172 x 137.430 um (28,334 um2), with the core 2.16 um inside each edge. Each
of the 239 signal pins is a 0.024 x 0.192 um rectangle on M5 that touches the die edge, as on
lfnst. The obstructions cover M1 to M7 from x = 2.160 to 204.012 um over the full die height, so
the chip routes over the block on M8 and M9 only.

The pins keep lfnst's order, edges and layer, and the same fractions of the die width as in the
table of section Ports and pins. Each group is spread evenly over its span and snapped to the M5
tracks, which are 0.048 um apart, so neighbouring pins are a whole number of tracks apart and
the spacing inside a group can differ by one track. The x figures are the west edges of the pin
rectangles in the LEF.

=====  ==================================  =====  ============  ====================  ==============
order  pins, west to east                  edge   span          x in the LEF (um)     spacing (um)
=====  ==================================  =====  ============  ====================  ==============
1      cand_ready                          south  0.04 to 0.46  8.256                 1.152 or 1.200
2      cand_valid                          south                9.408                 (mean 1.186)
3      cand_data[71] to cand_data[0]       south                10.608 to 94.848
4      res_data[143] to res_data[0]        south  0.52 to 0.96  107.184 to 196.656    0.624 or 0.672
5      res_valid                           south                197.280               (mean 0.626)
6      res_ready                           south                197.904
7      scan_in[0], scan_out[0] to          north  0.03 to 0.30  6.192 to 61.824       7.920 or 7.968
       scan_in[3], scan_out[3]
8      rst_n, clk                          north  0.47 to 0.50  96.912, 103.056       6.144
9      scan_en, scan_in[4], scan_out[4]    north  0.70 to 0.97  144.288 to 199.968    6.960
       to scan_in[7], scan_out[7]
=====  ==================================  =====  ============  ====================  ==============

Every pin therefore lies east of its place on lfnst, by 0.192 to 2.064 um in the candidate
stream, by 2.304 to 4.272 um in the result stream and by 0.144 to 4.320 um on the north edge.
The transform block that abuts lfnst_x8 must line up with the pins of lfnst_x8's LEF, not with
those of lfnst.

Supply and power
----------------

The supply pins are M7 straps that run north to south over the core height. The wider core holds
one VDD strap more than lfnst. The straps keep lfnst's x positions counted from the west die
edge, and the added VDD strap is the easternmost one.

====  ======  ========  =======  ========================  ================
net   straps  width     pitch    x of west edges (um)      y (um)
====  ======  ========  =======  ========================  ================
VDD   19      0.544 um  10.8 um  5.260 to 199.660          2.151 to 135.279
VSS   19      0.544 um  10.8 um  4.588 to 198.988          2.151 to 135.279
====  ======  ========  =======  ========================  ================

Each VSS strap stands 0.128 um west of a VDD strap. The chip's grid drops onto them from M8.

Sign-off's IR check in the release run of release 2.0 used the macro power of the
specification, 3 mW for each kernel store macro and 2 mW for each other macro, as for lfnst. The
grid uses about half of the 2% per rail:

====  ==============  ===============  ========================  ===================================
rail  drop            share of the 2%  left for the chip's grid  worst place
====  ==============  ===============  ========================  ===================================
VDD   0.99% (6.9 mV)  49%              1.01%                     coefficient buffer copy B, west edge
VSS   0.98% (6.8 mV)  49%              1.02%                     coefficient buffer copy B, west edge
====  ==============  ===============  ========================  ===================================

The sustained workload of the bench (run workload, the configuration load and 76 candidates,
13.7 us of it simulated for power) takes 63.3 mW at TT in the same run:

==============================  =========
part                            power
==============================  =========
six macros                      36.4 mW
clock tree                      8.4 mW
other registers                 9.2 mW
combinational logic             9.4 mW
leakage, included above         1.0 mW
total                           63.3 mW
==============================  =========

The macro figure rests on the typical-only SRAM views and is an estimate, and with it the total.
The figures equal run x8-1's, whose layout the release run repeats.

Port budgets and clock
----------------------

The port budgets are the specification's. The locked limits of lfnst_x8 hold the same clocks,
uncertainties, port budgets, input driver and output load as those of lfnst, and differ only in
the goals of lane count, interval, latency and die area. The table of section Port budgets
therefore holds for lfnst_x8 as it stands, and rst_n again has no budget.

In the release run every port path met these budgets at SS and FF. The tightest output paths
were cand_ready with 157.6 ps of setup margin at SS and res_data[32] with 31.1 ps of hold margin
at FF (lfnst: 124.9 ps and 30.6 ps).

As for lfnst (section Clock), the chip's tree must reach the clk pin of lfnst_x8 earlier than the
transform block's registers by the insertion delay inside lfnst_x8. Sign-off of the release run,
which times the clock without the 5% derates, gives:

=========  =====================  ====================  ===================
corner     mean of all registers  latest port register  port skew to mean
=========  =====================  ====================  ===================
SS, late   286.3 ps               313.6 ps              at most 27.3 ps
FF, early  174.0 ps               192.0 ps              at most 18.0 ps
=========  =====================  ====================  ===================

Our port-clock check, with the derates, gives at most 326.5 ps of insertion at a port register
at SS late and 173.3 ps at FF early (limit 400 ps). The Liberty views give the tree as
max_clock_tree_path and min_clock_tree_path on clk (300.7 ps rise late at SS, 143.8 ps rise early
at FF). Sign-off also gives 48.1 ps of skew over all registers and 32.1 ps of clock slew (limit
60 ps).

Reset and scan
--------------

Reset is that of lfnst, and section Reset applies unchanged. The spare flops have no reset pin.
Their outputs drive only the scan path to the next flop of their chain or to a scan_out pin, so
a reset has nothing to clear in them.

Scan keeps lfnst's ports, eight chains, shift clock and scan_en rules (section Scan). The chains
also hold the spare flops, so their lengths and order are those of lfnst_x8. In run x8-1 the
chains hold 10,647 flops, 154 of them spare flops. The stitch splits the flops by x into eight
strips of equal count, chain 0 westmost, so chains 0 to 6 hold 1,331 flops and chain 7 holds
1,330. The clock tree stage reorders the flops inside each chain, and its chain file
(build/x8/flow/scan_chains_cts.txt, one line per chain from scan_in to scan_out) describes the
routed netlist. The shift simulation of run x8-1 passed through all eight chains of the final
netlist with no mismatch. Test patterns must be generated from the netlist and chain file of
lfnst_x8, not from those of lfnst.

Spare cells
-----------

lfnst_x8 carries spare cells for metal-only changes. The place stage adds them after global
placement and electrical repair (flow/spare.tcl), and detailed placement legalizes them with the
other cells. In run x8-1 the block holds 847 spare cells in 77 clusters of 11, 154 of them flops.
Every size figure counts them apart from the function's cells.

Each cluster holds the cells below, all from the LVT library (suffix _ASAP7_75t_L). A cell is
named spare_c<column>_r<row>_<role>, and the cluster's tie net spare_c<column>_r<row>_low. The
pin layers are those of the kit's cell LEF.

============  =======  ==================================  ========================================
role          cell     signal pins                         connection
============  =======  ==================================  ========================================
tie           TIELOx1  L on M1                             drives the tie net
nand          NAND2x1  A, B, Y on M1                       inputs on the tie net, output open
nor           NOR2x1   A, B, Y on M1                       inputs on the tie net, output open
inv           INVx2    A, Y on M1                          input on the tie net, output open
buf           BUFx2    A, Y on M1                          input on the tie net, output open
aoi           AOI22x1  A1, A2, B1, B2, Y on M1             inputs on the tie net, output open
oai           OAI22x1  A1, A2, B1, B2, Y on M1             inputs on the tie net, output open
xor           XOR2x1   A, B on M1 and M2, Y on M1          inputs on the tie net, output open
mux           AO22x1   A1, A2, B1, B2, Y on M1             inputs on the tie net, output open
flop0, flop1  SDFHx1   D, SE, SI on M1 and M2, CLK and     D on the tie net, CLK on the ungated
                       QN on M1                            clock, SE on scan_en, SI and QN in a
                                                           scan chain
============  =======  ==================================  ========================================

ASAP7 has no 2:1 mux, so AO22x1 with the cluster's inverter on one select stands in for it. The
block routes its signals on M2 to M7, so a wire reaches an M1 pin through a V1 via from M2, and
the pins that have M2 shapes can also be met on M2.

x8/settings.mk sets the grid pitch to 20 um (LFNST_SPARE_PITCH). The script cuts the
201.852 x 133.110 um core into 11 columns and 7 rows, so each rectangle is 18.35 um wide and
19.02 um tall, with column 0 in the west and row 0 in the south. A cluster is placed near the
middle of each rectangle:

- It takes the least crowded of 25 points around the middle, 0, 3 or 6 um off in x and in y,
  judged by the placed cell area in a 10 um window, because one cluster adds nearly two points
  to the density of such a window.
- A point on a macro or within its 3 um halo, or too close to the edge of the core, moves to the
  nearest free point.
- The point is snapped to the sites and rows, and the cells are set in two rows from it, six in
  the first and five in the row above.

The floorplan check fails when a cluster is missing or incomplete, a spare pin is on the wrong
net, a gate is not do-not-touch, a spare flop is clocked through a clock gate, or a point of the
rows lies more than the pitch from the nearest cluster. In run x8-1 the farthest point lay
19.7 um from a cluster.

Every gate input is on the cluster's tie net, at logic 0, and every gate output has no net. The
gates, the tie cell and the tie net are marked do-not-touch, so that repair leaves them and the
stitch's clean-up of unloaded ties and buffers skips them. The flops are not marked, so that the
tree builder can drive their clocks and the stitch can chain them. Each spare flop takes the
clock of the reset synchronizer's first stage, which comes from clk with no clock gate on the
way, and joins a scan chain like any other flop, with SI from the previous flop's QN and its QN
to the next scan input. A spare flop is therefore clocked in every cycle of clk and tested by the
shift test, and needs no new clock or scan connection when it is taken into use.

A metal-only change keeps the base layers, so every cell keeps its master and its place. Its
wires lie on M2 to M7 and V1 to V6, the layers of the block's signal routing, and it leaves the
supply grid as it is. M1 changes only where a V1 via's bottom enclosure reaches past the M1 pin
that it lands on, so that a via added or removed at a pin adds or removes a sliver of M1 (18 by
11 nm in release 2.1, see section Release 2.1). Release 2.1 is the first such change
(eco/eco2/edit.tcl). To take a spare cell into use, a change must:

- clear do-not-touch on each gate that it uses and on that cluster's tie net, because OpenROAD
  refuses changes to a do-not-touch instance (in run x8-1 a fault script stopped with ODB-0368
  when it tried to change the master of a spare gate),
- take the inputs that it needs off the tie net, removing the tie net's wire to each of them
  (inputs that the new logic does not need can stay on the tie net at logic 0),
- connect the new nets to those inputs and to the output and route them on M2 to M7,
- for a spare flop, take only D off the tie net and leave CLK, SE, SI and the chain net on QN as
  they are (new loads can join the QN net).

The change leaves the pins, the supply straps and the die as they are, and its wires lie on
layers that the LEF already obstructs over the core, so the committed LEF stays valid. The chains
keep their flops and order, so the chain file stays valid too. The netlist, SPEF, Liberty views
and GDS change, so they are written again from the changed database and signed off again.

Release 2.1
===========

Release 2.1 (level lfnst_x8_eco2) is lfnst_x8 with the kernel enables, made as a metal-only change
of release 2.0's routed block from its spare cells. The register and its rules are in the
interface's section Kernel enables (release 2.1). The figures below are those of run eco2-2, the
ECO stages on release 2.0's final database in the development build. Run eco2-4, which rebuilt
release 2.0 and the ECO from a clean checkout and signed off lfnst_x8_eco2, gave the same views,
masks and spare cells (runs/x8-eco2.rst).

Control register and reset
--------------------------

Configuration target 3 writes the enables: payload bit 0 for kernel 1 and bit 1 for kernel 2. Both
are 1 after reset, so a core that never writes target 3 gets release 2.0's results. Unlike the
kernels, the rate table and the offsets, the control register does not keep its contents through a
reset. A core that uses target 3 must send it again after every reset of the engine, ahead of its
first candidate, or the candidates after the reset are searched with both kernels. A control packet
is ordered like every configuration packet: it waits for the drain, candidates handed over before
it keep the old enables, and every candidate whose first header follows it sees the new ones.

The boundary
------------

Ports, pins, die, supply straps, schedule, interval and latency are those of lfnst_x8. The LEF of
release 2.1 is byte for byte views/x8/lfnst_x8.lef, so the chip's floorplan, pin access and
straps stand. The Liberty views in views/x8_eco2 differ from release 2.0's in one port:

=================================  ===================  ===================
arc of cand_data[0] at SS          release 2.0          release 2.1
=================================  ===================  ===================
setup to clk, rise and fall        -131.5, -113.3 ps    -102.2, -92.9 ps
hold to clk, rise and fall         164.9, 155.0 ps      143.6, 138.8 ps
=================================  ===================  ===================

The setup requirement of cand_data[0] grows by 29.3 ps at SS (13.1 ps at FF), because the bit
now also reaches the copy flop of beat_q[0] in spare_c5_r0, 14 um east of the beat register. It
stays far inside the port's budget of 400 ps. Every other arc moved by at most 0.33 ps, through
the re-extraction. The chain file of lfnst_x8 (scan_chains_cts.txt) stays valid, since the three
flops in use were already spare flops in their chains. Test patterns must be generated from
release 2.1's netlist, because those flops now load their D from the new logic.

Masks
-----

The revision cuts the masks of M1 to M6 and V1 to V5. M7, V6 and every base layer are those of
release 2.0, as the own check of the GDS found in run eco2-2:

=====  ===============================  ===================================
layer  shapes that differ from 2.0      area of the difference
=====  ===============================  ===================================
M1     64                               0.012 um2 (vias' bottom enclosures)
M2     448                              3.409 um2
M3     525                              11.264 um2
M4     189                              7.199 um2
M5     56                               1.903 um2
M6     25                               6.606 um2
V1     181                              0.059 um2
V2     791                              0.256 um2
V3     329                              0.142 um2
V4     61                               0.035 um2
V5     51                               0.039 um2
=====  ===============================  ===================================

The M1 difference lies at the pins of the spare cells in use and of the cells whose nets were
routed again, between (63.2, 2.3) and (142.0, 91.8) um. Each piece is the 18 by 11 nm part of a
V1 via's bottom enclosure that lies outside the M1 pin, so a revision that must keep M1 would need
the router to land every V1 inside its pin.

Spare cells used and left
-------------------------

The change uses 14 of the 770 spare gates and flops, in 5 of the 77 clusters:

===========  ================  ===========================================  ====================
cluster      place (um)        cells in use                                 left in the cluster
===========  ================  ===========================================  ====================
spare_c5_r4  (102.1, 81.0)     NOR2 and NAND2 of the control write          INV, BUF, AOI22,
                                                                            OAI22, XOR2, AO22,
                                                                            2 flops
spare_c5_r1  (103.1, 37.0)     BUFx2, repeater of the control write         every other cell
spare_c4_r0  (90.6, 5.7)       2 flops (enables), INV, NOR2, AOI22          NAND2, BUF, OAI22,
                                                                            XOR2, AO22
spare_c5_r0  (105.9, 5.1)      NOR2 and AOI22 of the second enable, flop0   INV, BUF, NAND2,
                               as the copy of beat_q[0]                     OAI22, XOR2, AO22,
                                                                            flop1
spare_c6_r0  (115.0, 5.4)      INV, AO22 and OAI22 of the kernel select     NAND2, NOR2, BUF,
                                                                            AOI22, XOR2, 2 flops
===========  ================  ===========================================  ====================

runs/x8-eco2-route.png marks them on the routed block. The other 72 clusters are untouched, with
their inputs on their tie nets and do-not-touch set, and the floorplan check holds them to that.
The south band between x = 90 and 120 um has now used three of its six flops and most gates of
three clusters, so a later change near the parser's payload bits or the cost unit should draw from
spare_c3_r0, spare_c7_r0 or the clusters of row 1. beat_q[0] and other registers at 24 sinks can
take no new load, so such a change needs a copy flop as here. The longest new net is the control
write from spare_c5_r4 to the enable register, 50.1 um to the repeater and 45.1 um beyond it.
