====
Runs
====

Every run below but x8-1 takes a four-lane netlist through our own stages from the floorplan to detailed
placement, on 8 threads. Up to place-7, synthesis gave 66,506 cells, of which 8,662 are flops and
six are macros (ORFS, CORNER = WC), with a die of 197.262 x 131.490 um and a core of 192.942 x
127.170 um. place-8 takes the RTL of commit e99e6a4, which synthesizes to 70,018 cells, with a die
of 200.502 x 133.650 um and a core of 196.182 x 129.330 um.

Timing is at SS with 5% OCV and 30 ps of setup uncertainty. For the placement runs it is on
estimated wires with ideal clocks, in the functional mode (scan_en held low) after detailed
placement, unless the entry says otherwise, and overflow is the global placer's final density
overflow. For route-2 to route-4 timing is sign-off's, on the extracted block with the clock
tree, with hold the worst of SS and FF in both modes, overflow is the global route's and DRC is
the kit deck's count at sign-off. Area is that of the standard cells and macros, with its share of
the core.

========  ===============================  =======  =========  ==========  =========  ========  ===  ===========
run       state                            reached  WNS (ps)   TNS (ps)    hold (ps)  overflow  DRC  area (um2)
========  ===============================  =======  =========  ==========  =========  ========  ===  ===========
place-1   stages as first committed        detail   -68.1 (a)  -1,092 (a)  +20.9 (a)  0.098     --   13,083, 53%
place-2   tie cells before buffer removal  detail   -33.2      -1,023      +17.5      0.098     --   13,154, 54%
place-3   tie cells after buffer removal   detail   -13.8      -231        +19.7      0.099     --   13,275, 54%
place-4   setup repair after legalization  detail   +3.1       0           +19.7      0.099     --   13,275, 54%
place-5   placer target 53%                detail   +6.5       0           +18.5      0.098     --   13,280, 54%
place-6   placer stops at 5% overflow      detail   +2.4       0           +19.7      0.050     --   13,281, 54%
place-7   pin bands at about 45%           detail   +2.8       0           +18.3      0.049     --   13,273, 54%
place-8   timing RTL, kernel store strips  detail   +1.3       0           +18.0      0.050     --   13,739, 54%
route-1   clock tree, global route (c)     route    -37.1 (b)  -436 (b)    +2.5 (b)   0         --   14,947, 59%
place-9   rate lookup in the quantizer     detail   +87.0      0           +18.9      0.050     --   13,730, 54%
route-2   first pass to sign-off           signoff  +22.1      0           +5.5       0         0    14,395, 57% (d)
place-10  stage-balance RTL                detail   +106.2     0           +17.5      --        --   13,867, 54%
route-3   stage-balance RTL to sign-off    signoff  +52.3      0           +1.5       0         0    14,536, 57% (d)
route-4   frozen RTL, loop-aware clones    signoff  +17.2      0           +6.2       0         0    14,736, 57% (d)
place-11  constants folded in synthesis    detail   +138.7     0           +17.0      0.050     --   12,795, 54%
place-12  six copies of ready_q            clone    --         --          --         --        --   --
route-5   tree-net chains, clock layers    route    +5.9 (b)   0 (b)       +8.7 (b)   0         --   -- (e)
place-13  placer target 50%                detail   +60.1      0           +18.4      --        --   --
route-6   closure fixes to sign-off        signoff  +46.0      0           +6.7       0         0    13,265, 52% (d)
route-7   ECO stage on route-6, new views  signoff  +46.0      0           +6.7       0         0    13,265, 52% (d)
place-14  two read select copies a lane    detail   +70.4      0           +22.6      --        --   --
route-8   current RTL to sign-off          signoff  +47.3      0           +6.8       0         0    13,269, 52% (d)
route-9   route-8 with the current ECO     signoff  +47.3      0           +6.8       0         --   13,269, 52% (d)
route-10  closing run, SIGNOFF PASS        signoff  +47.3      0           +6.8       0         0    13,269, 52% (d)
route-11  release 1.0 rebuilt, PASS        signoff  +47.3      0           +6.8       0         0    13,168, 51% (f)
eco1-2    release 1.1 ECO, special vias    signoff  --         --          --         --        --   --
eco1-3    release 1.1 ECO, via boxes       signoff  +47.3      0           +6.8       0         20   13,173, 51% (f)
eco1-5    eco1-3 again, SIGNOFF OPEN       signoff  +47.3      0           +6.8       0         20   13,173, 51% (f)
eco1-6    held wire ends lengthened        signoff  +47.4      0           +6.6       0         12   13,173, 51% (f)
eco1-7    keep-outs, all nets again        route    --         --          --         --        --   --
eco1-8    keep-outs, marked nets again     route    --         --          --         --        --   --
eco1-9    M2 held nets routed too          route    --         --          --         --        --   --
eco1-10   closing run, lfnst_eco1 OPEN     signoff  +47.3      0           +6.8       0         20   13,173, 51% (f)
eco1-11   diagonal ends patched            signoff  +47.3      0           +6.8       0         0    13,173, 51% (f)
x8-1      lfnst_x8 first full pass, PASS   signoff  +32.8      0           +5.7       0         0    15,054, 56% (f)
rel-2.0   release 2.0, three levels, PASS  signoff  +32.8      0           +5.7       0         0    15,054, 56% (f)
eco2-1    release 2.1 metal-only ECO       signoff  +32.8      0           +5.7       0         0    15,054, 56% (f)
eco2-3    closing run, stopped             signoff  --         --          --         --        --   --
eco2-4    release 2.1 alone, PASS          signoff  +32.8      0           +5.7       0         0    15,054, 56% (f)
========  ===============================  =======  =========  ==========  =========  ========  ===  ===========

(a) At global placement. place-1 did not report functional timing after detailed placement.

(b) In the flow's mode with global-route wires, at the end of the route stage.

(c) Its detailed route had 2,209 markers after the second pass and had not ended.

(d) For route-2 to route-4, area at the end of the route stage, before fill. From route-6 on, at
the end of the detailed route.

(e) route-5 took commit fb07c53 with the route stage of commit 683d482 to detailed routing, on
8 threads, and was stopped in its detailed route when the machine was shut down. Its figures are
the ones its stage logs printed up to then. The logs are lost with the machine.

(f) From the sign-off report, standard cells and macros, with fill cells left out.

x8-1 is the first full pass of lfnst_x8, the eight-lane derivative, in the working checkout on 8
threads with the stage scripts of commit aa39ac4, from its first synthesis (74,507 cells, of which
9,603 are flops, and six macros) to sign-off, with a die of 206.172 x 137.430 um and a core of
201.852 x 133.110 um. Its first sign-off run failed two classes outside the design and its second
passed (runs/x8-1.rst).

rel-2.0 is the release run of release 2.0: one ``make signoff`` from a clean checkout of commit
6948697 with the release bars, which rebuilt and signed off lfnst, lfnst_eco1 and lfnst_x8 in 240
minutes (runs/release-2.0.rst). Its row gives lfnst_x8, whose views and reports equal x8-1's.

eco2-1 is release 2.1's metal-only ECO on release 2.0's final database in the working checkout on
8 threads (commit a6666a6), with one sign-off of lfnst_x8_eco2 that passed every group but three
that could not pass there (runs/x8-eco2.rst). The ECO adds no cell, so its area is release 2.0's.

eco2-3 is the closing run of release 2.1 on commit 49b67f1, stopped after about 350 minutes with
lfnst_x8 and lfnst signed off (SIGNOFF PASS, 30 groups each) and no verdict for lfnst_eco1 or
lfnst_x8_eco2. Its routing steps took about twice release 2.0's minutes (runs/x8-eco2.rst). Its
figures are not in the table, as no level of release 2.1 was signed off in it.

eco2-4 is ``make eco2-signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout with build/
empty: release 2.0's stages and release 2.1's ECO stages of commit 0384dae, and the sign-off of
lfnst_x8_eco2 alone. Its first sign-off failed one fault entry for a missing prerequisite of the
target, and after the fix (commit 8988221) the sign-off on the same build passed with 31 groups,
as did every own check of lfnst_x8_eco2 (runs/x8-eco2.rst). It is not a closing run, since the
other three levels were not signed off in it.

place-1 to place-7 were made on the RTL of commit b443089, and place-7 is the flow of commit
4983e0a. place-8 is the flow of commit 913d05b, route-1 that of commit 9189480, and place-9 the
RTL and flow of commit 9350a09. route-2 is the RTL of commit 6b53c9d with the flow of commit
a62a416, place-10 the RTL of commit 04b558d, route-3 the RTL and flow of commit cbb28aa, and
route-4 those of commit 80fbc7c. place-11 takes that RTL with the synthesis script
flow/synth_hierarchy.tcl, on 4 threads. route-6 is one ``make signoff`` from a clean checkout of
commit c83ea0b on 8 threads. route-7 took route-6's build, whose stages up to the detailed route
keep their keys, and ran the ECO stage and every stage after it with commit 67f9bf4, and sign-off
with commit b72ab37. place-14 is the RTL of commit b14a6f1 to detailed placement on 4 threads,
with the rtl check on its detail.odb (record route-6). route-8 is one ``make signoff`` from a
clean checkout of commit 057a13d on 8 threads. route-9 took route-8's build from the detailed
route on with commit 00dd784 and ran part of sign-off on it (its record). route-10, the closing
run, is one ``make signoff`` from a clean checkout of commit 852cf47 on 8 threads, and its layout
and views equal route-9's. route-11 is ``make final THREADS=8`` from a clean checkout of commit
b827e05 (release 1.0's design and flow) on a new machine, with views and sign-off on 6 threads,
and rebuilt release 1.0's views byte for byte. eco1-1 to eco1-9 and eco1-11 are release 1.1's ECO on
route-11's final database, with the stages on 4 threads, and eco1-10 is release 1.1's closing run
from a clean checkout of commit 6f4c868 (runs/eco1.rst). Each entry has a record of its own in this folder, named after the
run. place.png is drawn from place-9 by flow/layout_image.py, as ``make image`` does, and
route.png from route-9 by flow/route_image.py, as ``make route-image`` does.

Stage times
===========

Wall times of place-7 on 8 threads, with other jobs sharing the machine. Clone, stitch and detail
are from the last run, with the guards in every stage. Synthesis is that of the
netlist used by every run. Global placement took between 255 s and 466 s over these runs,
depending on the load.

=========================  ========
stage                      time (s)
=========================  ========
synthesis                  185
floorplan                  9
grid                       73
scan                       10
place                      255
clone                      80
stitch                     59
detail                     188
early (on place.odb)       120
check-floorplan            21
=========================  ========

The flow repeats exactly at a fixed thread count. A second run of place-7 from its scan database
gave place.odb, detail.odb and detail.def with the same checksums, and global placement on 4
threads gave the same slack as on 8.

Checks seen failing
===================

Each guard of the stages and the floorplan check were run once on a broken input. The guards were
tried in scratch sessions on a placed database, and the floorplan check by the sign-off fault
kernel_macro_turned, which passes on a clean copy and prints "not MY" on the turned one
(``signoff run signoff/lfnst.toml --only faults``). The ECO stage's guards were tried in scratch
sessions on route-6's and route-7's databases (runs/route-7.rst for FLW-0094). ``make eco-faults
ROUTED_DIR=...`` runs the three that a clean run never trips, each on its own fault
(flow/eco_faults.tcl), and fails unless each session stops on its own guard. On route-7's build
it weakened core/cost/load_slew10546 to HB1xp67 for the first and removed the wires of
coef_a_raddr[0] for the other two.

FLW-0093 only finds a net that has no wires. A probe moved one cell by ten sites on route-7's
eco.odb, leaving its wires in place, and ``design_is_routed`` still reported the block as routed.
A cell that the ECO legalizes loses its nets' wires, and any other move is stopped by FLW-0090, so
an open of that kind is left to sign-off's LVS trace.

=====================================  ======================================================================
broken input                           message
=====================================  ======================================================================
false path to a pin that is not there  ``[ERROR FLW-0020] 2 constraints in ... match nothing``
no output delay on res_data            ``[ERROR FLW-0021] 144 unconstrained endpoints, first res_data[0]``
one flop's D pin disconnected          ``[ERROR FLW-0021] 1 unconstrained endpoints, first core/cost/...``
coefficient buffer A turned to R180    ``[ERROR FLW-0023] macro coef_buffer/copy_a is turned to R180; ...``
coefficient buffer A moved off core    ``[ERROR FLW-0024] macro coef_buffer/copy_a lies outside the core``
one cell's VDD pin disconnected        ``[ERROR FLW-0028] 1 supply pins are not connected``
kernel store A turned to R0 (fault)    ``FAIL core/kernel_store/store_a is R0, not MY``
                                       ``FAIL no blockage in front of the pins of core/kernel_store/store_a``
whole carry row stored (fault)         ``CARRY MISS  fwd_lane: next_carry[2:0] refuted, expected proved``
ECO input with a buffer weakened       ``[ERROR FLW-0094] the ECO left timing worse: slew misses 0 -> 25``
ECO extraction of an unrouted block    ``[ERROR FLW-0095] no parasitics extracted from .../droute.odb``
ECO pin list naming no pin             ``[ERROR FLW-0091] pin core/nosuch_cell/A from .../eco_no_access.txt is not in the design``
correlation without route.odb          ``[ERROR FLW-0111] correlation input .../route.odb is missing``
two locked cells swapped after the     ``[ERROR FLW-0090] legalization moved 2 cells that the repair left unchanged``
ECO legalization
ECO router reporting one short         ``[ERROR FLW-0092] 1 routing markers after the ECO, see .../eco_drc.rpt``
ECO router leaving a net unrouted      ``[ERROR FLW-0093] nets are left unrouted after the ECO``
=====================================  ======================================================================
