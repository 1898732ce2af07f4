==================================
x8-1: first full pass of lfnst_x8
==================================

x8-1 takes the eight-lane derivative lfnst_x8 through every stage of the shared flow, from the
first synthesis at eight lanes to GDS and views, in the working checkout on 2026-12-23 at 8
threads (``make x8-gds x8-views``, build/x8), with the stage scripts of commit aa39ac4.
The first whole sign-off run ended SIGNOFF FAIL with two failing classes, both outside the
design, and the second, with the fault script fixed and ``--record``, is given below. The pass
asks for no RTL change, so the RTL of lfnst_x8 is frozen with it.

Sign-off
========

The first run, ``signoff run signoff/lfnst_x8.toml -j 8``, ended::

   ERROR faults       17 of 18 items passed, 505 s
           error slvt_over_limit: the fault's build failed, which is no catch (...): [ERROR ODB-0368]
           Attempt to change master of dont_touch instance spare_c2_r0_buf
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lfnst_x8: run once with --record, and commit it
   SIGNOFF FAIL lfnst_x8 (not signed off): 29 passed; failed: faults, record; not applicable: frozen, antenna, levels

=================  ======  ==================================================================
failing class      count   cause and fix
=================  ======  ==================================================================
faults             1       the Vt mix fault script swapped spare gates, which are
                           do-not-touch; it now leaves do-not-touch cells alone
record             1       the level had no recorded figures; the second run records them
=================  ======  ==================================================================

Every other check passed, among them bench (15 of 15), coverage, mutants, gatesim (24 of 24),
equiv and rtl (the final netlist holds the 847 spare cells, 154 of them flops), lvs, drc, routing,
slack, clocks, electrical, ir, power and goals (lanes 8, interval 192, latency 309).

The second run, ``signoff run signoff/lfnst_x8.toml -j 8 --record`` on the same build, ended::

   PASS  faults       18 of 18 items passed, 453 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfnst_x8: 30 passed; not applicable: frozen, antenna, levels, record

``frozen`` is not applicable since the configuration freezes nothing, ``antenna`` since the kit
has no antenna rules, ``levels`` since no macro is a hardened block, and ``record`` since the run
wrote the figures instead of comparing them. The drc check ran the kit deck on 59 of the die's
294 windows, as for lfnst.

Timing
======

Timing is sign-off's, on the extracted block with 5% OCV and 30 ps of setup uncertainty. Every
path met, so TNS is 0 in each mode and corner.

======  ======  =============  =============  ============  =============
mode    corner  setup WNS      setup TNS      hold WNS      hold TNS
======  ======  =============  =============  ============  =============
func    SS      +32.8 ps       0              +21.8 ps      0
func    FF      +302.0 ps      0              +5.7 ps       0
shift   SS      +446.4 ps      0              +21.8 ps      0
shift   FF      +471.1 ps      0              +5.7 ps       0
======  ======  =============  =============  ============  =============

The worst setup path at SS is a quantizer stage, as in lfnst::

   setup/func/SS  0.03283 ns (at least 0), core/quant/units[1].product_rows_s2_q[43]$_DFF_P_/QN
                  to core/quant/units[1].scaled_s3_q[16]$_SDFF_PP0_/D
   hold/func/FF   0.0057 ns (at least 0), core/sequencer/pending_qp_q[2]$_DFFE_PP_/QN
                  to core/sequencer/pending_qp_q[6]$_DFFE_PP_/SI

Placed timing (detail.odb, estimated wires, ideal clocks, the same OCV and uncertainty, scan
flops and clock gates in) was +57.1 ps setup and +17.5 ps hold, so it came within 5% of the
period and no long path asked for an RTL change. After the tree it was +15.5 ps, before the route
stage's repair -14.0 ps, and after the detailed route +32.8 ps on extracted wires, which the ECO
stage found nothing to repair on (0 cells, 0 nets).

Clocks: insertion 286 ps at SS, skew 48.1 ps, port-register skew 27.3 ps (limit 50), clock slew
32.1 ps (limit 60). Static IR drop 0.99% on VDD and 0.98% on VSS. Power on the workload at TT
63.3 mW, 36.4 mW of it the macros' stated power.

Size
====

Spare cells are counted apart from the function's cells in every figure.

================================  ================  ==========  ========  ===========
database                          function cells    spare       taps      macros
================================  ================  ==========  ========  ===========
synthesis                         74,507            --          --        6
placed (detail.odb)               74,664            847         3,580     6
routed (final.odb)                78,028            847         3,580     6
================================  ================  ==========  ========  ===========

Sign-off counts 67,528 cells in the synthesized netlist with buffers and ties aside, against the
level's ceiling of 100,000 and 1.5 times that. The 847 spare cells are 77 clusters of 11 on an 11 x
7 grid; every point of the rows lies within 19.7 um of a cluster. The placed cells and taps fill
54.4% of the core, and the die is 206.172 x 137.430 um (28,334 um2). The peak 10 um density is
58.9% placed, under the 60% that the floorplan check judges, and 63.7% routed (bin 5 13, judged on the placed database only, as for
lfnst, whose routed peak is 62.9%). The routed cells, taps and spare cells fill 56.4% of the core.

Congestion
==========

Global route left no overflow. Its final table::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              432399        231385           53.51%             0 /  0 /  0
   M3              770044        303421           39.40%             0 /  0 /  0
   M4              641015        177379           27.67%             0 /  0 /  0
   M5              743508         48901            6.58%             0 /  0 /  0
   M6              526288         58029           11.03%             0 /  0 /  0
   M7              534000           859            0.16%             0 /  0 /  0
   Total          3647254        819974           22.48%             0 /  0 /  0

The routing congestion map of the route stage (build/x8/flow/reports/route_congestion.csv) has
a mean of 63.5% over its gcells and 6.6% of them at 90% or more, against 61.9% and 7.3% for
lfnst's release build. The full gcells lie in the same places as lfnst's, at the west edge and
along the pin edge of kernel store A. The detailed route ended with 0 markers.

Placement
=========

The first placement put one 10 um bin at 60.0%, 1.7 points of it a whole spare cluster dropped on
the grid point (bin 8 4). The spare stage now places each cluster on the least crowded point
within 6 um of its grid point, and the peak fell to 58.9% with no other change. The first stitch
removed the unloaded spare buffers with the cut-off scan ties, and now leaves do-not-touch cells.

.. image:: x8-route.png
   :width: 600

The routed block (``make x8-route-image``), coloured by unit. runs/x8-place.png is the placed
picture (``make x8-image``).

Stages
======

Minutes at 8 threads, from the stage logs. The detailed route ran beside a CI run in a clean
clone.

=====================  =====  ========================================================
stage                  min    note
=====================  =====  ========================================================
synthesis              2      74,507 cells
floorplan, grid, scan  1
place                  3      847 spare cells
clone, stitch          2      277 registers, 890 copies; 8 chains of 1,330 and 1,331
detail                 1.5
clock tree             3.5    21 hold buffers
global route           4      67 hold buffers
detailed route         38     0 markers, 25.1 GB at the peak
ECO                    5      nothing to repair, no route change
fill and extraction    4
GDS, views             2.5
sign-off               26     the second run, beside release 1.0's detailed route
own checks             13
=====================  =====  ========================================================

Own checks
==========

Every own check passed on the routed block, in build/x8/checks and build/x8/verif::

   XPROP PASS
   CHECK ROUTED PASS
   VT MIX PASS
   STAGE BALANCE PASS
   CLONES PASS
   CLONE EQUIVALENCE PASS
   PORT CLOCKS PASS
   VIEWS PASS
   SCAN PASS

- Vt mix: SLVT is 20.19% of the logic cells (limit 35%), spare gates counted as LVT logic.
- Stage balance: all 22 stages of the arrays, quantizer, distortion and cost lie within 650.7 to
  898.1 ps (runs/x8-1-stage-balance.txt). The register paths stay core/..., so the check and its
  fault cost_stage_stretched find their stages (DR-23).
- Fanout and clones: 10,645 registers drive at most 24 sinks, 274 registers have 890 copies, all
  in a scan chain (runs/x8-1-clones.txt).
- Port clocks: at most 326.5 ps of insertion SS late and 173.3 ps FF early (limit 400).
- Scan shift through the final netlist: 8 chains, 10,647 of 10,647 flops, the 154 spare flops
  among them, 0 mismatches (DR-24).

What was not run
================

- No ``make signoff`` of all three levels was run, so the minutes of one call with lfnst_x8
  beside release 1.x (DR-21) are not measured yet. The route lock was seen to work: release
  1.0's detailed route waited for lfnst_x8's.
- The stages ran in the working checkout, not a clean clone, and the stamps of lfnst_x8 were
  renamed by hand three times when only the keyed settings file changed (the outline written as
  its fixed figures gives the same floorplan, compared as DEF).
