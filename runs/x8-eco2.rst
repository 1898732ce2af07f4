=======================================
Release 2.1 ECO: runs eco2-1 to eco2-4
=======================================

Release 2.1 (level lfnst_x8_eco2) adds the kernel enables to release 2.0's routed lfnst_x8 as a
metal-only change. The function is the patch set in eco/eco2 (RTL, model and cases), and the
layout change is the stage set of eco/eco2/layout.mk on lfnst_x8's final database: edit, route of
the changed nets, finish with extraction, GDS and views.

- eco2-1 ran the stages of commit a6666a6 in the development checkout on 8 threads, on its build of
  release 2.0, with one sign-off of lfnst_x8_eco2. Its own clone check failed on beat_q[0].
- eco2-2 ran the fixed stages of commit a9af38a the same way, and every own check of
  lfnst_x8_eco2.
- eco2-3 is the fifth attempt at the closing run: one ``make signoff THREADS=8
  SIGNOFF_ARGS=--record`` of commit 49b67f1 from a clean checkout beside the specification's lock,
  with build/ empty, meant to rebuild and sign off all four levels. It did not finish (section
  Closing run attempts), so release 2.1 has no closing run yet.
- eco2-4 rebuilt release 2.0 and the ECO stages from a clean checkout with ``make eco2-signoff
  THREADS=8 SIGNOFF_ARGS=--record`` and signed off lfnst_x8_eco2 alone (SIGNOFF PASS, 31 groups),
  then ran every own check of lfnst_x8_eco2 (section Sign-off of eco2-4).

Closing run attempts
====================

No attempt has reached the end of the call:

==========  ==========  =================================================================
commit      stopped     reason
==========  ==========  =================================================================
a6666a6     19 min      stopped by hand once eco2-1's clone check had failed
a9af38a     27 min      stopped by hand: the commit still held eco2-1's Liberty views,
                        which its rebuilt check would have failed
09dd659     not noted   ended with its session at about 06:15 UTC, 2026-12-23
49b67f1     about 350   eco2-3, stopped at the end of its session's landing window, in
            min         lfnst_x8_eco2's sign-off
49b67f1     about 130   the session ended; lfnst_x8's detailed route had ended and release
            min         1.0's was running
==========  ==========  =================================================================

The fourth row ran first (2026-12-23, started 06:21 UTC, killed by the session's end at about
08:30), eco2-3 second (2026-12-24, started 08:43 UTC). eco2-3 gave these lines (build/x8_stages.log and the call's log)::

   SIGNOFF release 1.0 stages: 313 min
   SIGNOFF lfnst_x8 stages: 259 min, exit 0
   SIGNOFF PASS lfnst_x8: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF lfnst_x8 beside the release 2.1 stages: 45 min
   SIGNOFF release 2.1 stages: 75 min, exit 0
   SIGNOFF PASS lfnst: 30 passed; not applicable: frozen, antenna, levels, record

The ECO stage minutes of eco2-3 (build/eco2/flow/reports/minutes.txt): edit 3, route 60 (of which
most waited for the route lock, which release 1.0's ECO route held until about 13:45 UTC), final 6,
GDS 1, views 6.

lfnst_x8 and lfnst passed every group that applies, faults included; with --record, the record
group writes rows rather than comparing them. lfnst_x8_eco2's sign-off was running and lfnst_eco1's
stages had not started when the call was stopped, so those two verdicts are not known from this
run, and it wrote no row of lfnst_x8_eco2 to runs/signoff.csv (eco2-4 did).

The call ran slower than release 2.0's release run on the same thread count: release 1.0's stages
313 minutes against 143, lfnst_x8's 259 against 119. Each routing step took about twice as long:

==========================================  ==============  ====================================
step (eco2-3)                               elapsed         release 2.0's release run
==========================================  ==============  ====================================
release 1.0 detailed route                  72 min (8 h 54  --
                                            CPU)
lfnst_x8 detailed route, routing alone      82 min (10 h 9  39 min (71 with 32 waiting for the
                                            CPU)            route lock)
release 1.0 ECO route, two attempts         40 and 60 min   19 and 25 min
==========================================  ==============  ====================================

The CPU time grew with the elapsed time, so a slower core or contention for memory bandwidth is
the likely cause; the run does not show which, and the work per step was not compared with
release 2.0's logs, which were not kept. The peak memory of the call was 42.7 GB at 13:16 UTC,
with release 1.0's second ECO route, lfnst_x8's sign-off and release 2.1's stages side by side,
against 47 GB on the machine.

eco2-4 built the same stage inputs, since the commits after 49b67f1 changed documents only, with
no other flow run beside it. Its detailed route of lfnst_x8 took 36 minutes and 4 h 26 of CPU,
against eco2-3's 82 minutes and 10 h 9, and lfnst_x8's stages 72 minutes. The same work thus took
less than half the CPU time in a later session, so the host's speed varies between sessions, and
the flow is not the cause.

What this means for release 2.1: at eco2-3's speed the whole call runs well over the five hours
that the release asks for, and longer than a session's six-hour landing window, so a closing run
started at a session's first minute cannot land. At eco2-4's speed it would fit, as release 2.0's
release run did in 240 minutes. This stays open. The remedy (more of the sign-offs and own checks
beside the stages, and a check of the host's speed at the start of the call) is not built.

The edit
========

The edit finds its nets by query: the target register's outputs, the copy of cfg_write that
feeds the offset store's write enable, the payload bits of the beat register, the reset tree, the
sequencer's inv_second_q, and the flag register's load term (an OA21 whose B input is
NAND(~eligible_s3_q, context_load)). It takes each gate from the spare cluster nearest the pins
that it joins, clears do-not-touch on the cell and its cluster's tie net, and moves only the pins
that it uses off the tie. A new load more than 80 um from its net's driver or start pins is
reached through a spare buffer, which the control write needed (86.8 um).

Two causes were found and fixed while the edit was written:

- The first placement estimate put the reset input on a copy of reset whose pins span 120 um, and
  that net then broke the 320 ps slew limit at the beat register's load copies (330 ps). Copies
  whose pins span more than 100 um now come last.
- In eco2-1 the clone check failed: ``parser/beat_q[0]$_DFFE_PP_ drives 25 sinks, over the
  specification's 24``. beat_q[0] has no clone and drove 24 sinks through buffers and inverters in
  release 2.0, so the new AOI22 made 25. A register's copy now serves only if its sinks stay within
  24 with the new loads, and a payload bit whose register has no such copy is read from a spare
  flop that loads the register's own next state (spare_c5_r0_flop0 for beat_q[0]). target_q,
  beat_q[1], inv_second_q and eligible_s3_q had room.

``make eco2-report`` on eco2-2::

   REPORT 14 of 770 spare cells in use, in 5 clusters
   REPORT cluster spare_c4_r0 at (90.6, 5.7): aoi, flop0, flop1, inv, nor
   REPORT cluster spare_c5_r0 at (105.9, 5.1): aoi, flop0, nor
   REPORT cluster spare_c5_r1 at (103.1, 37.0): buf
   REPORT cluster spare_c5_r4 at (102.1, 81.0): nand, nor
   REPORT cluster spare_c6_r0 at (115.0, 5.4): inv, mux, oai
   REPORT 30 nets routed again, 11 of them new
   REPORT longest new net parser/eco2_control_write_n: 50.1 um, driven by spare_c5_r4_nand
   REPORT repeater spare_c5_r1_buf drives parser/eco2_control_write_n_eco2_far (45.1 um) from parser/eco2_control_write_n

The 19 start nets routed again are the two target_q outputs (50.6 and 49.0 um), the cfg_write copy
net10216 (90.3 um), beat_q[0]'s next state (20.8 um), beat_q[1]'s output (90.9 um), the reset
copies net11730 and net11731 (120.2 and 131.1 um), inv_second_q (161.0 um), ~eligible_s3_q (45.0
um), context_load (30.9 um), the flag NAND's output, which lost its only load and its wire, the QN
nets of the three flops (27.6, 25.9 and 18.2 um) and the tie nets of the 5 clusters.

The route
=========

The route is release 1.1's: a scratch design in which every other net is special wiring, the
router on the changed nets, and a splice of their wires into the edited database
(eco/eco1/route.sh). In eco2-2 it needed one round and one attempt::

   HOLD: 77850 nets held as special wiring (3038466 shapes), 96 without wires, 30 changed and 0 with M1 or M2 over a new cell left to route, 0 of 0 keep-outs on held nets
   ECO1 route: 0 markers left
   SPLICE: wires of 29 of 30 changed nets copied into build/eco2/flow/routed_1.odb
   PATCH: 22 patches on 8 routed nets for 14 new corner-spacing markers, 0 without a patch
   KEEPOUTS: 0 new markers (none), 0 keep-outs added, 0 held nets released on M2, 0 nets to route in the next round, 0 new markers without a keep-out, 0 of one net alone

No pin lacked an access point (DRT-1231), and the 14 wire ends left at corner spacing to held
wires were lengthened by the splice's patch step, as in release 1.1. The comparison of the DEFs
after the finish stage::

   WIRES 77965 nets at the start, 77976 after the ECO, 11 new
   WIRES 19 start nets have other wires, 30 nets were routed by the ECO
   WIRES PASS: every net that the ECO did not route keeps its wires

Stage minutes of eco2-2 (build/eco2/flow/reports/minutes.txt): edit 1, route 11, finish 4, GDS
under 1, views 4.

Timing
======

The finish stage of eco2-2 on extracted wires::

   ECO2 finish on extracted wires: setup 32.8 ps, hold 5.7 ps, 0 slew and 0 capacitance misses
   ECO2 finish: worst setup through the spare cells at ss 147.5 ps
   ECO2 finish: worst hold through the spare cells at ff 25.1 ps

The worst new setup path runs from the reset synchronizer through the cfg_write buffers, the
control decode, the repeater and the load NOR into an enable flop. In eco2-1, without the copy
flop, the same figures were +149.8 ps and +30.1 ps.

Masks
=====

``make eco2-check-masks`` against release 2.0's GDS, in eco2-2::

   MASKS changed: M1, M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
   MASKS M1: differs
   MASKS PASS: no base layer differs

M1 differs in 64 shapes of 0.012 um2 in all, each 18 by 11 nm, at the pins of the spare cells in
use and of cells on the rerouted nets. They are the parts of V1 vias' bottom enclosures that lie
outside the M1 pins, so a via added or removed at a pin changes M1. The integration notes were
corrected to say so. ``make eco2-check-abstract``::

   ABSTRACT PASS: build/eco2/flow/views/lfnst_x8.lef equals views/x8/lfnst_x8.lef (2002 lines)

Both checks were seen failing on a bad input: a gate rectangle drawn into the GDS
(``MASKS FAIL: base layers differ: Gate drawing``) and a LEF pin moved by 1.08 um
(``ABSTRACT FAIL``), which are fault entries base_layer_changed and abstract_changed.

The Liberty views change in one port: cand_data[0]'s setup requirement grows by 29.3 ps at SS
(-131.5 to -102.2 ps, rise), since the bit now also reaches the copy flop, and no other arc moves
by more than 0.33 ps.

Function on release 2.0
=======================

``make eco2-x8-record`` runs release 2.1's bench runs on release 2.0's RTL. The four runs that
chain the enables case, and the case alone, fail with 430 mismatching beats each, from the first
candidate with both kernels off. The other eight runs pass, so the edited config and stray cases
behave on release 2.0 as before.

Sign-off of eco2-1
==================

The sign-off of lfnst_x8_eco2 in eco2-1 was started by a ``make -n signoff`` that ran its
recursive makes for real, since recipe lines that name $(MAKE) run under -n. The inner makes
inherited -n, so every make inside it only printed its commands, and the sign-off read eco2-1's
layout as its stages had built it before. Every group passed but three that could not pass in
that run:

- rebuilt: views/x8_eco2 was written after the run had started,
- record: runs/signoff.csv had no row for the new level,
- faults: base_layer_changed and abstract_changed call make, which printed its commands only. The
  three bench fault entries were caught (enable_at_decision, enable_by_final_second and
  enable_reset_lost).

Its other lines::

   PASS  frozen       6 of 6 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 535 s
   PASS  rtl          6 of 6 items passed, 1107 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1028 s
   PASS  lvs          7 of 7 items passed, 449 s

The goals were cells added, removed, moved and resized 0 (at most 0) and nets_rerouted 29 (at
most 35 then). Equivalence proved 10,601 of 10,601 registers against the patched synthesis and
10,557 of 10,557 against the RTL. eco2-2 ran no sign-off of its own; its own checks all passed:
CHECK ROUTED (with 14 spare cells in use), VT MIX, STAGE BALANCE, CLONES, PORT CLOCKS, VIEWS,
SCAN, MASKS, ABSTRACT and the report, beside XPROP and SHORT TEST on the patched RTL.

Sign-off of eco2-4
==================

eco2-4 started at 22:29 UTC on 2026-12-24 on a clean checkout of commit 0384dae with build/ empty,
beside CI (18 minutes) and a simulation probe of the interface on 4 threads. lfnst_x8's stages
reached the final database in 72 minutes, with about 4 of them lost when the clock-tree stage was
stopped once by hand to add --record to the call. Release 2.1's stages then took 16 minutes
(build/eco2/flow/reports/minutes.txt): edit 1, route 8, final 3, GDS under 1, views 3. The route
needed one round and one attempt, as in eco2-2.

The first sign-off failed one fault entry::

   ERROR faults       4 of 5 items passed, 97 s
           error base_layer_changed: the command fails without the fault: make[1]: *** [eco/eco2/layout.mk:130: eco2-check-masks] Error 1
   SIGNOFF FAIL lfnst_x8_eco2 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The mask check reads release 2.0's GDS, build/x8/flow/final.gds, which ``make signoff`` builds for
lfnst_x8's sign-off but ``make eco2-signoff`` did not build, so the fault's copy of the project had
none. Commit 8988221 makes x8-gds a prerequisite of eco2-signoff. The target was run again on the
same build: it wrote release 2.0's GDS, wrote release 2.1's GDS again, kept every other stage, and
signed off in 21 minutes::

   PASS  frozen       6 of 6 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 333 s
   PASS  lvs          7 of 7 items passed, 388 s
   PASS  faults       5 of 5 items passed, 389 s
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  rtl          6 of 6 items passed, 871 s
   PASS  drc          3 of 3 items passed, 875 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  rebuilt      2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lfnst_x8_eco2: 31 passed; not applicable: antenna, levels, record

The goals were cells added, removed, moved and resized 0 (at most 0) and nets_rerouted 30 (at
most 36). The frozen ports, pins, pin order, outline, base layers and clock tree had 0 changes
each. Equivalence proved 10,601 of 10,601 registers against the patched synthesis and 10,592 of
10,592 against the RTL. The rebuilt views equal views/x8_eco2, so the views handed off are those
of this layout. Port-register skew was 27.3 ps at SS in mode func (at most 50), and the worst
output hold 30.6 ps at FF (res_data[32]). The fault entries enable_at_decision,
enable_by_final_second and enable_reset_lost were caught by the bench, and base_layer_changed and
abstract_changed by the mask and abstract checks. runs/signoff.csv holds the 16 recorded figures
of lfnst_x8_eco2 from this run.

The own checks of lfnst_x8_eco2 then ran one after the other in 17 minutes, and all passed:
XPROP (6,515 port checks, 0 misses), SHORT TEST (four runs), CHECK ROUTED (14 spare cells in
use), VT MIX (20.19% SLVT), STAGE BALANCE (22 stages), CLONES (890 copies), CLONE EQUIVALENCE,
PORT CLOCKS, VIEWS, SCAN (8 chains, 0 mismatches), MASKS, ABSTRACT and the report. The masks, the
spare cells and the nets routed again are those of eco2-2, line for line.

eco2-4 is not a closing run: lfnst_x8, lfnst and lfnst_eco1 were not signed off in it, and it did
not use the release bars.

Before and after
================

Release 2.0's figures are from sign-off of lfnst_x8 in the development build (equal to the release
run of release 2.0, whose record they compared with), and release 2.1's from eco2-4's sign-off and
own checks.

==============================  ==================  ==================
figure                          release 2.0         release 2.1
==============================  ==================  ==================
setup WNS, func, SS             +32.8 ps            +32.8 ps
setup WNS, func, FF             +302.0 ps           +302.4 ps
setup WNS, shift, SS            +446.4 ps           +446.4 ps
setup WNS, shift, FF            +471.1 ps           +471.1 ps
hold WNS, func and shift, SS    +21.8 ps            +21.8 ps
hold WNS, func and shift, FF    +5.7 ps             +5.7 ps
TNS, setup and hold             0                   0
port skew, SS                   29.5 ps             29.5 ps
cells added, removed, moved,    --                  0, 0, 0, 0
resized
nets routed again               --                  30 (at most 36)
ports, pins, pin order,         --                  0 changes each
outline, base layers, clock
tree
placed cells                    78,875              78,875
signal wire                     476,415 um          476,956 um
vias                            806,227             806,824
static IR drop, VDD             0.99% (6.91 mV)     0.99% (6.91 mV)
power, workload at TT           63.29 mW            63.29 mW
masks                           --                  M1 to M6, V1 to V5
spare cells in use              0 of 770            14 of 770, in 5 of 77 clusters
==============================  ==================  ==================
