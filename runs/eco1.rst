===========================================
Release 1.1 ECO: first runs, not signed off
===========================================

Release 1.1 adds the DC-only rule to release 1.0 as an ECO (eco/eco1, README). This record covers
the first runs of the ECO stages and of the sign-off of ``lfnst_eco1``, made on 2026-12-22 and 23
with the commits of this record. They are development runs: release 1.0's database was rebuilt
from a clean checkout of commit b827e05 (release 1.0's design and flow), and the ECO stages and
sign-off ran on a copy of that build in the working checkout. The closing run from a clean
checkout with ``--record`` and the release run have not been made.

The last run, eco1-5, ended SIGNOFF OPEN for ``lfnst_eco1`` with 29 checks passed. Only routing
and drc miss on the layout, on corner-to-corner spacing between new wires and held ones, and
record misses because runs/signoff.csv has no row for ``lfnst_eco1`` yet. The three are listed
in signoff/pending. Release 1.1 is not signed off.

Release 1.0, rebuilt
====================

``make final THREADS=8`` from the clean checkout took 112 minutes (synthesis 20:24, finish 22:15
UTC), 57 of them in release 1.0's own ECO stage, whose first route stopped on DRT-1231 again. Its
last slack was +47.3 ps setup and +6.8 ps hold, and ``make views`` rebuilt the committed LEF and
Liberty files byte for byte. ``signoff run signoff/lfnst.toml -j 6`` on that build ended::

   PASS  faults       15 of 15 items passed, 298 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lfnst: 31 passed; not applicable: frozen, antenna, levels

and every own check of release 1.0 passed (XPROP, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES,
CLONE EQUIVALENCE, PORT CLOCKS, VIEWS and SCAN).

The ECO stages
==============

==========  ===========================================================  =========
stage       work                                                         minutes
==========  ===========================================================  =========
edit        find the compare result's nets, add 34 cells, legalize with  2
            every start cell locked, join four chains, the own check
route       hold every other net as special wiring, route the changed    7 to 13
            nets in the scratch design, splice their wires back
finish      fillers, extraction, timing, wire comparison with release    4
            1.0's DEF
gds, views  as for release 1.0                                           3
==========  ===========================================================  =========

The edit and its route take about 13 minutes at 4 threads, where release 1.0's repair stage took
57 minutes in this rebuild to add one buffer.

The edit stage found one net that carries the compare result first (core/cost/_01061_, the
complement of ``lower``, driven by a NOR2) and five buffered copies after it, and put one OR2 of
it and the inverted flag between its driver and its loads. Its own check (make eco1-lower-check)
simulates release 1.0's netlist and the edited one on 256 random register states, with the
distortion below 2^41, and ended::

   LOWER PASS: every flop input and output port of the edit equals the gated compare, and the four flag registers follow their RTL, on 256 random states

With the gate's flag input taken from the true output instead, it fails with 95 differences
(fault lower_gate_inverted).

Runs
====

eco1-1
   The first edit read each register from its original flop. inv_first_line_q[6]'s original
   then drove 25 sinks, and ``make eco1-check-clones`` failed::

      FAIL core/sequencer/inv_first_line_q\[6\]$_DFF_P_ drives 25 sinks, over the specification's 24

   The edit now reads the copy of a register, original or clone, with the fewest loads, and
   stops if a changed net has more than 24 sinks. Its sign-off run was stopped.

eco1-2
   Sign-off ended with 28 checks passed and routing, drc, lvs and record failed: 14 shorts on M2
   and 24 corner-spacing markers between new wires and held ones, and 8 shorts in the traced LVS.
   The scratch router had reported no marker. Two causes were found. Held vias were special vias,
   whose metal the router did not keep clear of, and held M2 wires crossed the new scan flops,
   whose own M2 then shorted to them (``inst:core/cost/eligible_s2_q$_DFFE_PP_``). Held vias are
   now the boxes of their layers, and a net with M1 or M2 wiring over a new cell is routed again.

eco1-3
   The route took one attempt for 158 nets (95 of the edit and 63 over new cells) with no marker
   in the scratch design. The wire comparison with release 1.0's DEF ended ``WIRES PASS: every
   net that the ECO did not route keeps its wires`` (124 start nets with new wires, 34 new nets).
   Timing after extraction was +47.3 ps setup and +6.8 ps hold. Sign-off ended::

      FAIL  drc          3 of 5 items passed, 586 s
      FAIL  routing      4 of 6 items passed, 658 s
      PASS  goals        9 of 9 items passed, 0 s
      ERROR record       0 of 1 items passed, 0 s
      SIGNOFF FAIL lfnst_eco1 (not signed off): 29 passed; failed: routing, drc, record; not applicable: antenna, levels

   Every one of the 59 router markers (25 Corner_Spacing on M2, 34 on M3) lies between a routed
   net and a held one, and the kit deck counts 10 of M2.S.6 and 10 of M3.S.6 in the windows it
   samples. The scratch router checks spacing against special wiring but not corner-to-corner
   spacing. lvs, frozen (placement, clock tree but for the four listed flops, pins, outline),
   equiv, rtl, gatesim, slack, electrical and the ECO goals passed.

eco1-4
   Two trials to repair those markers, both stopped. A detailed route of the whole spliced
   design, with every net regular, found 96 markers and kept 96 after three iterations of 3.5
   minutes each. Keeping the 5,463 nets with M2 or M3 wiring within 2 um of a changed pin regular
   in the scratch design gave 1,171 markers, then 990, and the route stopped on DRT-1231 on a
   neighbour's scan input. The stages are back at eco1-3's method.

eco1-5
   eco1-3's method again, with the scripts of this record's commit, after the trials of eco1-4.
   It gave the same layout: the views equal eco1-3's byte for byte, and sign-off, with the
   misses now in signoff/pending, ended::

      OPEN  routing      4 of 6 items passed, 624 s
      OPEN  drc          3 of 5 items passed, 640 s
      OPEN  record       0 of 1 items passed, 0 s
      SIGNOFF OPEN lfnst_eco1 (not signed off): 29 passed; open: routing, drc, record; not applicable: antenna, levels

   with the same 59 router markers and 20 deck markers. Every own check on the ECO'd block
   passed: XPROP of the patched RTL, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES, CLONE
   EQUIVALENCE, PORT CLOCKS, VIEWS, SCAN (all eight chains) and LOWER.

eco1-6
   A third trial, in a folder of its own (build/eco1/trial), not committed: held M2 and M3 wires
   lengthened at both ends by the 20 nm corner spacing in the scratch design. The first route
   attempt kept 26 markers against the lengthened ends (20 Lef58EolKeepOut, 2
   Lef58SpacingEndOfLine, 4 Metal Spacing), released their 8 held nets, and the second routed
   clean, 166 nets in all, with +47.4 ps setup and +6.6 ps hold after extraction. Sign-off of that
   layout (-D flow=build/eco1/trial) counted 38 router
   markers (16 Corner_Spacing on M2, 22 on M3) and 12 deck markers (4 M2.S.6, 8 M3.S.6), fewer
   than eco1-5's 59 and 20 but not none, and nets_rerouted 166 over the bound of 164. Its size,
   equiv and gatesim errors come from the trial folder, which had no synthesized netlist. The
   stages stay at eco1-5's method.

eco1-7
   The route stage in rounds (eco/eco1/route.sh). After each splice the router's own check
   (``drt::check_drc``, eco/eco1/markers.tcl) lists its markers around the routed nets on the
   spliced database and on release 1.0's final database, and eco/eco1/keepouts.py takes those
   that the splice added. Round 1 is eco1-5's route and gave 64 new markers (25 Corner Spacing on
   M2, 35 on M3, 3 Lef58EolKeepOut and 1 Metal Spacing on M2, all between a routed and a held
   net, and 4 of them of one routed net alone, which the check also reports about 270 times
   for single nets of release 1.0 in the same area). In this first version each marker's gap
   became a box of the held net's special wiring (a keep-out) and every changed net was routed
   again. Round 2 left 21 shorts against keep-outs on M2, released their 10 held nets, and
   routed 168 nets clean in the scratch design, but the spliced database had 42 new markers (24
   on M2, 17 on M3): a full route again puts new wire ends beside other held ends. Stopped in
   round 3.

eco1-8
   Rounds that route again only the nets of the markers, from the previous round's spliced
   database, every other net held (the earlier rounds' routed nets with their new wires).
   Round 2 routed 49 nets (40, and 9 released after shorts against keep-outs) and gave 44 new
   markers (27 on M2, 12 on M3); round 3's first attempt, 20 nets, still had 33 markers after
   ten iterations. The M2 markers did not fall: they stand between the landing pads of two pins
   side by side, such as B and A1 of one OA211x2, on neighbouring tracks 8 nm apart in x, where
   the routed net's pin leaves no other track, so a keep-out only turns the marker into a
   short. Stopped.

ears
   Two trials in a folder of their own (build/eco1/ears), stopped in the first route: every held
   M2 and M3 box got four 1 nm boxes at its corners, 15 nm past its end, which keep a wire on a
   neighbouring track 21 nm from the held end. Over the whole routed area (2.2 million boxes)
   the router took 20 GB and 20 minutes for its first iteration (485 markers, against 320
   without); in the global-route cells of the routed nets only (394,000 boxes) it had 4,457
   markers after the first iteration. Both block pin access far more than the corners need.

eco1-9
   eco1-8's rounds, with the M2 markers' held nets routed again too, so that the router sees
   both nets of each pad pair; M3 markers keep their keep-outs. The check runs in tiles of 30 um,
   since one box of 11,000 um2 took 30 GB on release 1.0's database and was stopped by the
   kernel. Round 1 gave eco1-5's layout and markers (67 listed, 3 of them twice in tile
   overlaps). Round 2 routed 65 nets (40 of the markers and the 25 held nets of the M2 markers)
   clean in the scratch design, 183 nets in all, and the spliced database had 68 new markers (37
   on M2, 20 Corner Spacing on M3, 11 others): each held net routed again puts its own pads beside
   other held pads. The rounds do not converge, and the stage now runs one round by default
   (ECO1_ROUTE_ROUNDS), which is eco1-5's route with the markers that it leaves listed in
   reports/keepouts_1.txt of the ECO's folder.

Figures
=======

Sign-off of eco1-5 (equal to eco1-3's) against release 1.0's rebuild (route-11).

=====================================  ==================  ==================
figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
setup WNS, func, SS                    +47.3 ps            +47.3 ps
hold WNS at FF / at SS                 +6.8 / +24.3 ps     +6.8 / +24.3 ps
shift setup WNS at SS                  +441.3 ps           +441.3 ps
clock skew / clock slew                61.0 / 26.1 ps      61.0 / 26.1 ps
IR drop VDD                            0.98%               0.98%
placed cells / cell area               64,070 / 9,075.4    64,104 / 9,079.5
power, workload at TT                  56.9 mW             56.9 mW
router markers / kit deck markers      0 / 0               59 / 20
mutants, coverage of lines             93.3%, 99.6%        90.0%, 99.7%
interval x lanes / latency term        1,536 / 2,260       1,536 / 2,260
=====================================  ==================  ==================

[frozen] and the ECO's goals: cells_added 34 (at most 34), cells_removed 0, cells_resized 0,
cells_moved 0, nets_rerouted 158 (at most 164), and no change of ports, pins, pin order,
outline, placement or clock tree beyond the four new flops.

Own checks on the ECO'd block (eco1-5): XPROP, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES,
CLONE EQUIVALENCE (on eco1-5's sign-off report), PORT CLOCKS, VIEWS, SCAN (all eight chains,
1,224 flops in four and 1,223 in four) and LOWER passed.

What was not run
================

- The closing run: one ``make signoff`` from a clean checkout with SIGNOFF_ARGS=--record. Its
  stage minutes stand in for DR-20's check, and the figures above are not recorded in
  runs/signoff.csv, so record fails.
- The release run of release 1.1 and ``signoff run --release`` for both configurations.
- A route of the changed nets that keeps corner spacing to held wires. Three were tried (eco1-4
  and eco1-6). Next to try: hold the wiring of nets near the changed ones as regular wires with a
  halo of a few tracks, which the router then checks in full, with a guard for DRT-1231 as in
  release 1.0's ECO stage.
