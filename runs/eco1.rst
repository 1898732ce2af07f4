=============================
Release 1.1 ECO: runs
=============================

Release 1.1 adds the DC-only rule to release 1.0 as an ECO (eco/eco1, README). This record covers
the runs of the ECO stages and of the sign-off of ``lfnst_eco1``, made from 2026-12-22 to 23. Runs
eco1-1 to eco1-9 and eco1-11 are development runs on a rebuild of release 1.0 (route-11) in the
working checkout. Run eco1-10 is the closing run of commit 6f4c868 from a clean checkout, with
``--record``.

The closing run ended SIGNOFF PASS for ``lfnst`` (30 passed) and SIGNOFF OPEN for ``lfnst_eco1``
(29 passed; open: routing and drc, on corner-to-corner spacing between new wires and held ones).
Run eco1-11 lengthens each routed wire end that stops diagonal to a held one past the held corner,
and sign-off of its layout found no router marker and no kit-deck marker. The release run
(runs/release-1.1.rst) signs off that method from a clean checkout.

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
route       hold every other net as special wiring, route the changed    15 to 18
            nets in the scratch design, splice their wires back, patch
            the ends diagonal to held ones, the router's check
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

eco1-10, the closing run
   A clean checkout (git clone of the repository) beside the specification's lock, with build/
   an empty folder. ``make gds views THREADS=8`` ran first at commit fc4144c, from 03:31 UTC:
   its first call stopped at the floorplan at 03:44 for want of FLOW_HOME in a bare environment,
   after synthesis, and the second, with the usual environment, took 03:45 to 05:30 (about two
   hours in all). It rebuilt release 1.0's views byte for byte (the checkout stayed clean). The
   checkout was then moved to commit 6f4c868 by fast-forward. That commit changes no input of
   release 1.0's stages, whose stamps are content keys, and ``make -n gds views`` had nothing to
   do. ``make signoff SIGNOFF_ARGS=--record THREADS=8`` then ran from 05:30 UTC. So release 1.0
   was rebuilt from a clean checkout, but in a make call of its own and at the previous commit.

   lfnst's sign-off beside the ECO stages took 26 minutes (edit 2, route 15 with the round's
   marker check, finish 4, GDS and views 3, on 4 threads) and ended::

      PASS  faults       15 of 15 items passed, 352 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF PASS lfnst: 30 passed; not applicable: frozen, antenna, levels, record

   lfnst_eco1's sign-off took 16 minutes and ended::

      PASS  frozen       7 of 7 items passed, 255 s
      OPEN  routing      4 of 6 items passed, 723 s
      OPEN  drc          3 of 5 items passed, 882 s
      PASS  goals        9 of 9 items passed, 0 s
      PASS  faults       2 of 2 items passed, 75 s
      N/A   record       18 figures were written to runs/signoff.csv, not compared
      SIGNOFF OPEN lfnst_eco1 (not signed off): 29 passed; open: routing, drc; not applicable: antenna, levels, record

   The layout is eco1-5's: the same 59 router markers (25 Corner_Spacing on M2, 34 on M3) and the
   same 20 deck markers (10 M2.S.6, 10 M3.S.6 in 59 of 294 windows), and views/eco1 was rebuilt
   byte for byte. The route stage's own marker check listed 67 new markers after the splice: 63
   corner spacing (25 on M2, 38 on M3; sign-off counts 59, and the check's 30 um tiles overlap by
   1 um, so some are listed twice) and 4 of one routed net alone (3 end-of-line keep-out, 1 metal
   spacing), of the kind that release 1.0 has about 270 of in the same area. The finish stage's
   wire comparison with release 1.0's DEF ended ``WIRES PASS: every net that the ECO did not
   route keeps its wires`` (158 nets routed: 124 start nets with new wires and 34 new nets).

   The own checks took 23 minutes and passed on release 1.0 (XPROP, CHECK ROUTED, VT MIX, STAGE
   BALANCE, CLONES, CLONE EQUIVALENCE, PORT CLOCKS, VIEWS, SCAN) and on the ECO'd block (the same,
   with SCAN on all eight chains of the final netlist, and LOWER). ``make signoff`` took 65
   minutes and ended with exit status 0, since SIGNOFF OPEN exits 0. runs/signoff.csv now has
   lfnst_eco1's 18 figures; lfnst's came out unchanged.

eco1-11
   The markers of eco1-10 stand between the ends of two wires on neighbouring tracks, a routed one
   and a held one, whose ends miss each other by a few nanometres. The router's check counts
   such a pair even with the ends flush, and in one case with the corners 26 nm apart along the
   track (core/quant/_06741_, whose landing pad on pin A2 of an AO32x1 moved to the track next to
   a held pad). The route stage now runs eco/eco1/patch.py after the splice. For each new corner
   marker with one routed net, it lengthens that net's wire and via ends that stop at most 20 nm
   short of the marker along their track, to 4 nm past the held corner, so that the two ends run
   side by side at the track spacing. Only the routed net's wiring changes. The router's check
   then runs again on the patched database.

   Around the 63 new markers (boxes of 2 um), ends made flush left 59 markers, 4 nm past the held
   corner left none, and 18 nm past it left 4 end-of-line markers. The stage, at 4 threads on
   route-11's build, added 94 patches to 40 routed nets for 60 markers and ended::

      KEEPOUTS: 4 new markers (3 Lef58EolKeepOut/M2, 1 Metal Spacing/M2), 0 keep-outs added, [...] 4 of one net alone
      ECO1 route: no new marker after round 1
      WIRES PASS: every net that the ECO did not route keeps its wires

   The four markers of one net alone are of the kind that the tiled check also gives on release
   1.0. The views equal views/eco1 byte for byte. ``signoff run signoff/lfnst_eco1.toml`` on the
   build found nothing under the pending rows of routing, M2.S.6 and M3.S.6, and passed lvs once
   the GDS was streamed again (the first sign-off read the GDS of eco1-9)::

      FAIL  routing      5 of 6 items passed, 500 s
              fail pending/rules/Corner_Spacing/*: nothing fails under the pending row [...]: remove the row
      PASS  record       20 of 20 items passed, 0 s
      PASS  lvs          7 of 7 items passed, 106 s
      FAIL  drc          3 of 5 items passed, 361 s
              fail pending/rule/M2.S.6: nothing fails under the pending row lfnst_eco1:drc:rule/M2.S.6: remove the row
              fail pending/rule/M3.S.6: nothing fails under the pending row lfnst_eco1:drc:rule/M3.S.6: remove the row

   Every other check passed, and record matched runs/signoff.csv. The three rows are removed
   from signoff/pending. nets_rerouted stays 158.

Figures
=======

Sign-off in the closing run eco1-10 (lfnst and lfnst_eco1 from the same build; eco1-3 and eco1-5
had the same layout and figures).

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

Own checks on the ECO'd block (eco1-10): XPROP, CHECK ROUTED, VT MIX, STAGE BALANCE, CLONES,
CLONE EQUIVALENCE (on eco1-10's sign-off report), PORT CLOCKS, VIEWS, SCAN (all eight chains,
1,224 flops in four and 1,223 in four) and LOWER passed.

ECO stage minutes at 4 threads in eco1-10: edit 2, route 15 (the scratch route of 158 nets 8, and
the marker check), finish 4, GDS and views 3; release 1.0's own repair stage took 57 minutes at 8
threads in route-11.

What was not run
================

- The release run of release 1.1 is recorded in runs/release-1.1.rst.
- DR-20 asks for about five hours of ``make signoff`` at 8 threads. The closing run eco1-10 took
  about two hours for release 1.0 and about one more for the rest, in two make calls; the
  release run gives the figure of one call.
- Sign-off of eco1-11's build ran on the working checkout, not from a clean one, and its own
  checks were not run there.
