==============================================
route-3: stage-balance RTL, routed and signed
==============================================

This run takes the RTL of commit 6a90669, the stage-balance RTL of place-10 merged, from synthesis
to GDS and hand-off views with the flow of commit cbb28aa, on 8 threads, and then runs the whole
sign-off with ``--record``. Its figures are the ones in the README.

Back end
========

Synthesis gives 69,868 cells with 9,361 flops, and the floorplan sizes the die at 201.690 x
134.460 um (27,119 um2) with a core of 197.370 x 130.140 um. After detailed placement the
functional WNS is +106.2 ps, the flow's own mode +0.6 ps and hold +17.5 ps. The clone stage
copies 219 registers into 609 clones, and the eight chains hold 1,246 or 1,247 flops each.

The clock tree stage inserts 899 hold buffers (route-2: 2,721, on the same margin of 10 ps). We
have not analysed why the count fell. One hold miss of -4.3 ps at FF was left by the repair, on the scan input of a
rate-table row register whose clock pin hangs on a 24 ps leaf wire::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ... rows[6].entries[5].entry_q[8]$_DFFE_PN_/CLK  24.0  177.6
                              -4.3   slack (VIOLATED)

It stays at -4.3 ps through the route stage on global-route wires and is +1.55 ps or better once
the block is extracted. Global route has no overflow (M2 50.5%, M3 37.3%, M4 26.6%). Detailed
route took 86 minutes with other jobs on the machine::

   [INFO DRT-0199]   Number of violations = 16280.
   [INFO DRT-0199]   Number of violations = 1675.
   [INFO DRT-0199]   Number of violations = 918.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.

==============================  ============  ============  ============  ============
figure (flow mode)              after CTS     after GRT     repaired      extracted
==============================  ============  ============  ============  ============
setup WNS                       -2.6 ps       -29.7 ps      +0.1 ps       +15.7 ps
hold WNS, SS and FF             -4.3 ps       -2.1 ps       -4.3 ps       +1.6 ps
slew or capacitance misses      0             68            0             6
area, share of core             --            --            14,536, 57%   --
==============================  ============  ============  ============  ============

At SS the registers see 248.3 to 300.5 ps of clock insertion (mean 281.7 ps), the port registers
260.0 to 295.6 ps and the macros 253.2 to 280.5 ps.

The ECO stage
=============

The extracted block had no hold miss but six slew or capacitance misses, so a new ECO stage
(commit 5288479) repaired them on the extracted parasitics with every placed cell locked. It
inserted one buffer, resized one cell, added five hold buffers to reach a 5 ps margin, took the
wires off the 15 nets that these cells touch and routed them again. The detailed route of that
step then reported 794,292 markers at 30% of its first pass, on a block that it had been given
with none, and was stopped after 12 minutes::

   Completing 30% with 794292 violations.

So the finish stage reads the detailed-route database directly again (commit cbb28aa), and the
six misses go to sign-off as they are. The likely cause is that the incremental global route of
a freshly read database makes new guides for every net, which the detailed router then treats
as unrouted. It was not looked into further.

Sign-off
========

``signoff run signoff/lfnst.toml -j 10 --record`` took 37 minutes and ended ``SIGNOFF FAIL``:
26 checks passed, and electrical, equiv and rtl failed. It wrote runs/signoff.csv. All 11 fault
entries failed as they should, among them the five of our new routed checks and
compare_bound_late.

=====================================  ======================================================
figure                                 route-3
=====================================  ======================================================
setup WNS, func, SS / TT / FF          +52.3 / +208.9 / +284.8 ps
hold WNS, func and shift, SS / FF      +14.8 / +1.5 ps
setup WNS, shift, SS                   +440.7 ps
clock skew, port skew, clock slew      51.3 ps, 29.7 ps (limit 50 ps), 55.2 ps (limit 60 ps)
DRC (kit deck) and router markers      0 (59 of 294 windows sampled) and 0
LVS (traced)                           0 opens, 0 shorts, 241 port labels in place
static IR drop, VDD and VSS            0.98% and 0.97% (limit 2%)
power, workload at TT                  57.9 mW, of which 36.3 mW in the macros
utilization                            56.6% (75,803 placed cells, 10,342 um2)
wire length                            425,276 um, nothing above M7
bench on netlists (gatesim)            24 of 24 runs, from three random starts and all ones
mutants, coverage                      27 of 30 (19 of 20 control), 99.6% lines, 99.4% branches
=====================================  ======================================================

The checks that failed:

- electrical. Six pins are over the slew limit at SS in both modes::

     fail slew/func/SS: 6 pins over; worst core/rate_table_registers/place11544/A 0.3501 ns
     (at most 0.32), core/rate_table_registers/_23064_/A 0.3471 ns (at most 0.32)

- equiv. Every register now has a partner, but 78 registers are undecided::

     error registers: 78 of 10266 registers' next states are undecided:
     core.cost.product_rows_s2_q[102], ...

  They hold the cost unit's lambda-by-rate product, whose multiplicand comes from the clones of
  ``rate_sum_s1_q`` and ``rate_carry_s1_q``. In route-2, 47 of them were reported as different
  behind the unpartnered clone of the constant bit 1 of the carry row.
- rtl. 6,553 of 9,736 registers and 204 macro inputs are reported as different::

     note: 35 registers of the RTL have no partner: core.fwd_array.lanes[0].multiply_accumulate.group[0],
     core.quant.block_select[6], ...
     note: 638 registers of the final netlist have no partner: coef_buffer.a_read_q$_DFF_P__clone1, ...
     note: every difference comes through those registers: rebuild if the RTL changed; if synthesis
     moved or recoded them, keep their names or list them in [[retimed]]

  The outputs are now proved equal to the RTL, and the bench passes on the final netlist. Trials
  of the check on route-2's netlist found the cause. The synthesized netlist passes, and so does
  the final one once every load that lies inside a register's own sequential loop is moved from
  its clones back onto the register (74 loads, with 15 inverters). The clone stage splits loads
  by location and gives such loop loads to the clones, for example::

     fwd_tick_line_q[3][0] reads fwd_tick_line_q[2][0]$_DFF_P__clone605
     serial_select_q[2] reads serial_select_q[1]$_SDFFE_PP0P__clone483

  and the check cannot pair a clone on its register's own loop.

Our own checks on the same database, each from ``make`` with its log in build/checks:

======================  ========  ==========================================================
check                   result    figures
======================  ========  ==========================================================
check-routed-floorplan  pass      utilization 56.6% without fill, pins, macros, 8 chains of
                                  1,246 or 1,247 flops, every wire on M1 to M7
check-vt-mix            pass      SLVT 26.63% of 70,282 logic cells (24.69% with 5,521 ties)
check-stage-balance     pass      18 stages from 675.7 ps (inverse s1) to 861.4 ps (quant s6)
check-clones            pass      no register over 24 sinks, all 609 clones in a chain
check-clone-equiv       fail      the equiv check ended with an error (the undecided points)
check-port-clocks       pass      port registers at most 295.6 ps SS late, 156.7 ps FF early
scan-sim-final          pass      8 chains shifted through, 0 mismatches
======================  ========  ==========================================================

The routed-floorplan check also reports that 15,013 of the 24,592 um of clock wire run on M2 and
M3, though the flow sets the clock's layers to M4 to M7, and that the peak 10 um density is 76.1%
once the tree, the repair buffers and the hold buffers are in. Neither is judged there.

Unchecked
=========

The DRC deck ran on 59 of the die's 294 windows, which sign-off draws at random, and 28,737
markers in 17 rules that stock blocks also break were not judged. ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins and extracted
no device. The macros have only typical timing views, so their paths are estimates at SS and FF.
