=========================================
route-2: first routed block and sign-off
=========================================

This run takes the RTL of commit 6b53c9d (place-9 with bit 0 of the rate carry row dropped) from
synthesis to GDS and hand-off views with the flow of commit a62a416, on 8 threads, and then runs
the whole sign-off, ``signoff run signoff/lfnst.toml``, in both modes. It is the first pass of
the block through every stage.

Back end
========

The stage changes since route-1 are a hold margin of 10 ps in the clock-tree stage and a last
repair after the final global route. The tree stage now inserts 2,721 hold buffers (8,111 in
route-1 at 20 ps), and the route stage another 80. Global route has no overflow, with M2 at
49.5% and M3 at 36.4%. Detailed route took 55 minutes and ended with no marker::

   [INFO DRT-0199]   Number of violations = 15262.
   [INFO DRT-0199]   Number of violations = 1566.
   [INFO DRT-0199]   Number of violations = 616.
   ...
   [INFO DRT-0199]   Number of violations = 0.

==============================  ============  ============  ============  ============
figure (flow mode)              after CTS     after GRT     repaired      extracted
==============================  ============  ============  ============  ============
setup WNS                       -2.2 ps       -20.2 ps      +0.2 ps       +20.9 ps
hold WNS, SS and FF             +1.6 ps       -12.0 ps      +6.7 ps       +5.5 ps
slew or capacitance misses      0             85            0             1 (a)
area, share of core             --            --            14,395, 57%   --
==============================  ============  ============  ============  ============

(a) Seen by sign-off's electrical check, below.

At SS the registers see 263.1 to 307.4 ps of clock insertion (mean 284.2 ps), the port registers
264.8 to 292.3 ps and the macros 255.0 to 278.2 ps.

Sign-off
========

The whole run took 52 minutes at ``-j 6`` and ended ``SIGNOFF FAIL``: 26 checks passed, and
equiv, rtl, electrical and record failed. record failed only because runs/signoff.csv did not
exist yet.

=====================================  ======================================================
figure                                 route-2
=====================================  ======================================================
setup WNS, func, SS / TT / FF          +22.1 / +211.2 / +288.3 ps
hold WNS, func and shift, SS / FF      +10.9 / +5.5 ps
setup WNS, shift, SS                   +431.9 ps
clock skew, port skew                  43.3 ps, 16.9 ps (limit 50 ps)
DRC (kit deck) and router markers      0 and 0
LVS (traced, see below)                0 opens, 0 shorts
static IR drop, VDD and VSS            0.98% and 0.97% (limit 2%)
power, workload at TT                  57.5 mW, of which 36.3 mW in the macros
utilization                            56.5% (75,723 placed cells, 10,202 um2)
wire length                            418,390 um, nothing above M7
=====================================  ======================================================

The three checks that failed on the design:

- electrical. One pin is over the slew limit in both modes::

     fail slew/func/SS: 1 pins over; worst core/distortion/error_s1_q[2]$_DFF_P__clone58/D
     0.3334 ns (at most 0.32)

  The route stage met every limit on global-route wires, so the miss comes with extraction. The
  new ECO stage repairs slew, capacitance and hold on the extracted block.
- equiv. The clone ``rate_carry_s1_q[1]$_DFFE_PP__clone17`` has no partner, and 47
  ``product_rows_s2_q`` registers that it feeds are reported as different. Bit 1 of the rate carry
  row is constant, like bit 0 before it: the carry row of the last tree level has its bit 0 at zero,
  and its bit 1 is the majority of two zeros and one live bit. The RTL should store bits 15 to 2
  only.
- rtl. 7,040 of 9,360 registers, one output (cand_ready) and 190 macro inputs are reported as
  different from the RTL. The check pairs no clone with an RTL register, and leaves 20 RTL
  registers and 27 registers of the final netlist (besides 599 clones) without a partner, among them
  sequencer tick lines and hold enables, which synthesis merges. The bench passes on the
  synthesized and the final netlist (gatesim, 24 of 24 runs), and equiv pairs every register
  except the clone above, so we take this as a pairing failure, whose cause is not known yet.

The four fault entries of this commit each failed as they should. Our own checks ran on the same
database: Vt mix 28.4% SLVT of 70,507 logic cells, clones and port clocks passed, and stage
balance failed on the inverse accumulator (517.7 ps), which the stage-balance RTL of route-3
lengthens.

Unchecked
=========

The DRC deck ran on a sample of the die's windows that sign-off draws at random. ASAP7 has no
LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted no
device. The macros have only typical timing views, so their paths are estimates at SS and FF.
