=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below
has its failing case, the fix now in the Sintra-LFNST specification and the test or run that
covers it, with its result. DR-13 to DR-15 came from a second reading of the corrected plan. The
bench results are from ``signoff run --only lock,design,bench,coverage,mutants`` on the four-lane
RTL, the placement results from run place-7, and the routed results from runs route-4, route-8 and route-10
and their whole sign-off runs (runs/runs.rst).

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-1
     - Latency broke for a queued candidate. With last beats at 0 and 14, the second candidate's
       first result came about 490 cycles after its last beat, and a last beat only 9 cycles early
       already gave 321.
     - high
     - The last coefficient beat is accepted only when the forward pass can start within three
       cycles. The latency figure is the worst over every candidate of the workload.
     - bench run workload: worst latency 597 cycles over every candidate against 608 at four
       lanes, pass
   * - DR-2
     - Header fields could not express VVC quantization of rectangular blocks. 8x16, Main 10, QP
       32, y = 4000 gave level 10 and 4080 against VVC's 7 and 2016. qP up to 75 and t = -1 did
       not fit.
     - high
     - Header carries qP (7 bits), signed t (4 bits) and a rectangle flag selecting the second
       scale pair.
     - bench run extremes and model cases for every q, both flags, qP 0 and 75, t -1 and 7, bit
       exact, pass
   * - DR-3
     - Two reads a cycle on one kernel macro. Inverse kernel 1 of one candidate and forward kernel
       1 of the next both read store A on odd cycles 195 to 201.
     - high
     - Forward reads on even cycles, inverse reads on odd ones, fixed odd delay Q (9 at eight
       lanes, 11 at four).
     - bench assertion that one kernel macro never takes two reads in a cycle, silent in all 12
       runs and seen firing in every run with the fault even_inverse_delay, pass
   * - DR-4
     - VVC keeps eight LFNST outputs for 4x4 and 8x8. 8x8, qP 39, y_8 = 600 gave a level at
       position 8 that no bitstream can carry.
     - medium
     - Eight-output flag zeroes l_8..l_15 and d_8..d_15 and drops their rate.
     - bench run extremes with the flag and large y_8..y_15, bit exact, pass
   * - DR-5
     - A beat was accepted on the edge where reset landed and then lost.
     - high
     - cand_ready and res_valid are 0 in every cycle in reset, and cand_ready rises at least one
       cycle after.
     - bench run reset, mid-packet, mid-configuration, mid-result with res_ready low, a
       transfer in the first cycle after, and 299 shortest resets across a candidate, pass
   * - DR-6
     - A clock gate held low kept its registers through reset, so res_valid stayed 1 and was
       unknown in a four-state run.
     - high
     - Every gate whose registers have a reset value is enabled during reset.
     - bench run reset and the four-state run (make xprop, 7,731 port checks, no unknown),
       pass; the four-state run fails on the fault formatter_lost_reset. Sign-off's gatesim runs
       the bench on the synthesized and final netlists from three random starts and from all
       ones, 24 of 24 runs pass (route-10)
   * - DR-7
     - After a reset of the engine alone, H1 was taken as H0, and configuration data without its
       header had no defined outcome.
     - medium
     - First-header marker. After reset or a beat out of sequence the parser drops beats until H0
       or a configuration header. The core sends again the candidates and configuration packets
       that the reset dropped (the Sintra-LFNST integration notes, section Reset).
     - bench runs reset and stray, pass
   * - DR-8
     - A short candidate behind a long one needed three dequantized-value banks at once, and level
       and reconstruction writes met on a single-port result macro.
     - high
     - A forward pass starts only with a free bank and result slot. Result writes take fixed
       slots with a one-beat buffer.
     - bench runs workload (mixed lengths) and backpressure, pass
   * - DR-9
     - Shift-mode hold at FF was never repaired, because the flow held scan_en at a constant.
     - medium
     - The flow's constraints leave scan_en free, and only mode func sets it.
     - scan shift simulation on the placed and the final database (make scan-sim and
       scan-sim-final, 8 chains, no mismatch), pass; sign-off hold in mode shift at FF +6.8 ps
       (route-10), pass
   * - DR-10
     - Stages of 650 to 900 ps did not fit. Setup, uncertainty and 5% OCV leave about 800 ps of
       logic, so 900 ps missed by about 80 ps.
     - high
     - Stages of 630 to 860 ps clock to D, balanced by moving carry-save levels.
     - placement timing at SS, WNS +2.8 ps (place-7), pass; stage-balance report on the routed
       database (make check-stage-balance, route-10), all 18 stages from 661.7 to 882.5 ps,
       pass. route-2 failed it with the inverse accumulator at 517.7 ps, before the
       stage-balance RTL
   * - DR-11
     - The south band could not hold the plan. The rate table alone filled 95% of the free rows
       under the kernel column, and the band reached about 81% against a 44% average.
     - medium
     - Band keeps ports, parser, queue and formatter. Small macros move to the side edges, and
       the quantizer and rate table to the array halves.
     - peak 10 um bin 59.8% after placement (place-7) and the layout picture runs/place.png;
       global route with no overflow, M2 at 50.4% and M3 at 36.5% (route-4), and detailed route
       with no marker (route-10), pass
   * - DR-12
     - 54% taken from the synthesized area became about 58% after the scan swap and taps.
     - medium
     - The core is sized from the cells after the scan swap, with taps, plus macros.
     - floorplan utilization check in CI, 53.9% at the floorplan and 54.1% placed (place-7),
       pass; 51.7% routed with fill left out (route-10)
   * - DR-13
     - Blocks with odd log2 area came back at half amplitude, because the extra dequantization
       shift had no counterpart in the quantizer. r = 1, qP = 24, t = 2, f = 171, y = 10000 gave
       level 175 and d = 4988.
     - high
     - The quantizer shifts by 13 + s and adds f << (s + 4) for r = 1. The same case now gives
       level 351 and d = 10004.
     - model self-test with this case, and bench run extremes for r = 1 over every q with
       magnitudes on every rounding step, pass
   * - DR-14
     - lambda could not reach what coefficient-domain distortion needs. 10-bit 8x8 at QP 37 (qP
       49, t = 2) needs about 47,000, and the field stopped at 4,096.
     - high
     - A 4-bit lambda shift applied before the ``>> 10``, and lambda, D, E_zero and C_off stated
       in coefficient-domain units.
     - bench run extremes with shifts 0 and 15 and the largest lambda and rate, pass
   * - DR-15
     - A short candidate after a long one reached a busy inverse array. Its first forward pass
       ended while the long candidate's second inverse pass still had 64 cycles to run at eight
       lanes, so an inverse pass started Q cycles after its forward pass would have overwritten
       the array's state.
     - high
     - An inverse pass starts at the later of its forward pass end plus Q and the end of the
       inverse pass before it, and keeps its bank until it ends. Inverse reads stay on odd cycles.
     - bench run workload with short candidates after long ones at full rate, bit exact, and the
       kernel-store slot assertion, pass

Release 1.1
===========

The DC-only rule and its ECO were reviewed before the RTL patch, first in the plan (DR-16 to DR-20)
and then by one more reading of the rule, the RTL plan and the released design (RV-1 to RV-5).

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-16
     - A flag carried with the pass context misses levels. At four lanes the context moves at T0+10
       while levels of blocks 0 to 7 leave the quantizer from T0+10 to T0+17. Kernel 1 with l_0 =
       5, l_2 = 1 and C_1 < C_off then gives index 0 against the model's 1.
     - high
     - The flag is gathered as the rate sum is, cleared on rate_first and set by the rate_valid
       entries, and follows the rate term into eligible_q at the pass's first output.
     - dconly cases with only l_1, only l_2 and only l_15 nonzero, sent back to back: 14 of 29
       results fail on release 1.0's RTL, all pass on the patched copy
   * - DR-17
     - Copying the changed registers' fan-in cones and sweeping the old ones removes start cells
       (the total add, the compare, about 200 muxes), drops stage 4's SLVT cells and buffers and
       reconnects out_second_q without its clones.
     - high
     - The layout is edited in place. Flag flops and gates are added, one gate goes into the
       compare result's net, and nothing is removed. Equivalence is proved against the
       resynthesized patched netlist.
     - [frozen] with cells_removed 0, equiv, stage balance and clone checks on the ECO'd block
       (runs/eco1.rst)
   * - DR-18
     - One new flop in a chain of 1,224, or two in one chain, makes chain lengths differ by 2 or 3.
       A flag flop hung on a neighbour's clock gate clocks only on a configuration write.
     - medium
     - Each new flop joins its own chain of 1,223 and takes the ungated clock, as its RTL gives it.
     - the edit stage's chain-length check, the floorplan check and scan shift simulation on the
       ECO'd netlist, and equiv (runs/eco1.rst)
   * - DR-19
     - Routing the changed nets with the detailed router also moves untouched neighbours and clock
       trunks. Route-7's trial of 183 changed nets moved 144 untouched ones, 51 of them clock nets.
     - medium
     - The changed nets are routed in a scratch design from the DEF in which every other net is
       special wiring, and their wires are spliced back.
     - wire comparison of the ECO's DEF with release 1.0's, [frozen] nets_rerouted and clock_tree
       (runs/eco1.rst)
   * - DR-20
     - A clean make signoff of release 1.1 runs 390 minutes serially, past the six hours in which a
       session must land.
     - high
     - One spliced route of the changed nets after the edit on placement estimates. Release 1.0's
       sign-off runs beside the ECO stages, and the release run starts within the first hour of a
       session.
     - the stage minutes in the record of the closing run (runs/eco1.rst)
   * - RV-1
     - No net carries ``lower`` in the routed block. NOR2 _06010_ drives its complement _01061_
       (seven loads), and an inverter drives the true value to 22 more. An AND with the flag on the
       true net gives, for C_off 1000, C_1 500 eligible and C_2 300 refused, index 3 and a wild
       cost, since the complement's loads still see the ungated value.
     - medium
     - The nets that carry the result are found by simulating the netlist against the compare, and
       one OR2 of the first of them with the inverted flag sits between its driver and all its
       loads.
     - the edit stage's own check (make eco1-lower-check): every flop input and output port equals
       release 1.0's netlist with the compare cleared by the flag, on 256 random states, and fails
       with the gate's polarity inverted (fault lower_gate_inverted)
   * - RV-2
     - Four flag registers are more than the schedule needs. eligible_s1_q is stable for at least
       54 cycles after the first output, so eligible_q could load it directly.
     - low
     - None. The two copies keep the flag moving exactly with the rate term, whatever the pass
       spacing, for 10 of the 34 cells.
     - --
   * - RV-3
     - The model, the cases and the interface document still decided by cost alone. 60 expected
       results of release 1.0's cases choose a kernel with l_1 to l_15 all zero.
     - medium
     - The model patch adds the rule and regenerates every case, and the interface document states
       the rule.
     - model self-test, and the bench on the patched copy, every run passing
   * - RV-4
     - The plan's wording, set by the levels among the entries that follow rate_first, skips l_1 to
       l_(UNITS-1), which come with rate_first itself.
     - low
     - Only unit 0 of the first block is masked, in the RTL and in the edit.
     - dconly cases whose winner has only l_1 nonzero
   * - RV-5
     - 618 of 9,785 scan inputs are reached through buffers, most of them hold buffers. A new flop
       put on such a link leaves the buffers without a load, and the shift hold fix is lost.
     - low
     - A new flop goes only where the next flop's scan input sits on the previous flop's output.
     - the edit stage's choice of link, and shift hold in sign-off of release 1.1 (runs/eco1.rst)

Release 2.0
===========

The plan for lfnst_x8 was reviewed in the same way before its design work. The eight-lane
datapath held up as read from the RTL: the latency count, the kernel-store slots, the result-buffer
writes, the dequantized banks with a short candidate after a long one, the loads of the DC-only
flag, the cell count and the IR drop. The five findings below concern how the block is built,
checked and signed off. The last column names the check or run that covers each one, with its
result where that run is recorded.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-21
     - lfnst_x8 was never signed off by make signoff. The plan kept that target for release 1.x
       and gave the derivative a target of its own, while a design is signed off only when one
       make signoff from a clean checkout passes at every level. Run serially, the call would take
       about 147 + 180 minutes, past a session's six hours if started in its first hour.
     - high
     - make signoff rebuilds and signs off all three levels. lfnst_x8's stages run in the
       background from the start, beside release 1.0 and its ECO, and the detailed routes take
       turns by a lock (flow/backend.mk).
     - one make signoff from a clean checkout, with the minutes of each stage: the release run
       of release 2.0 signed off all three levels in 240 minutes, with the detailed routes taking
       turns (runs/release-2.0.rst)
   * - DR-22
     - Judging 60% local density on the routed database fails. The four-lane block already peaks
       at 62.9% routed (route-10), and eight lanes add x_j clones, hold buffers and the spare
       cells.
     - medium
     - 60% is judged on the placed database, as for lfnst, and the routed peak is reported.
     - floorplan check on the placed lfnst_x8 (make x8-check-floorplan), which fails a bin over
       60%: 58.9% in x8-1 and in the release run of release 2.0. The routed check (make x8-check-routed-floorplan) reports the routed
       peak: 63.7%
   * - DR-23
     - A wrapper lfnst_x8 around lfnst adds a level to every register path. The stage-balance
       check matches core/... at the start of the path and fails with no stage register found,
       and the fault scripts load_register and stretch_stage select nothing.
     - medium
     - The derivative's RTL patch (x8/rtl.patch) renames the top to lfnst_x8 and sets LANES to 8.
       No wrapper level is added.
     - stage-balance and clone checks on the routed lfnst_x8, with their fault entries
       cost_stage_stretched and register_overloaded in its sign-off configuration: in x8-1 all 22
       stages were found and passed, and both faults were caught
   * - DR-24
     - Spare cells read against the rule that every cell serves the function and every flop is
       in a chain. Spare flops with tied inputs and open outputs cannot be in a chain, so the
       scan checks fail whichever way the flops are built.
     - medium
     - Spare cells are placement cells added by the flow, like taps, and are reported apart from
       the function's cells in every size figure. Spare flops take the ungated clock and join
       the chains with D tied.
     - floorplan and chain check, with its fault entry spare_cluster_removed; scan shift
       simulation through every chain of the final netlist (make x8-scan-sim-final); spare cells
       apart in the size figures of the run record. In x8-1 all three passed, with 847 spare
       cells, 154 of them flops in the chains, and the fault was caught
   * - DR-25
     - The plan set the aim of CI at 45 minutes, against the specification's 20.
     - low
     - lfnst_x8's jobs run beside lfnst's, and CI keeps the aim of 20 minutes.
     - make ci runs x8-bench-check and x8-flow-checks beside lfnst's jobs; CI's minutes in the
       record of each landing: 15 minutes on a clean clone of commit 6948697, with the
       short-candidate test of every level

Release 2.1
===========

The plan for the kernel enables and their metal-only ECO on lfnst_x8 was reviewed in the same way
before the RTL patch, with the released project read only. Two faults were found, DR-26 and DR-27
below, and the plan was fixed as stated.

The reading also confirmed the order of a control packet. The drain ends when the arrays stop
reading the stores, and at eight lanes the decision of a candidate's last pass follows it by 5
cycles. An enable read at the decision would therefore decide the last candidate ahead of the
packet with the new value. Taken into the flag at context_load, it is read at least 26 cycles
before the drain ends. The bench covers this with control packets right behind a candidate's last
beat, and the fault entry enable_at_decision of release 2.1's sign-off configuration, which reads
the enable at the decision, must fail the bench. The reading found the change to need 4 to 6 of
the 77 spare clusters (eco2-2 used 5), the longest new path with one repeater to be about 500 ps,
and no new hold path short enough to fail.

The four-level ``make signoff`` of release 2.1 has not run yet, so the last column names the
tests and fault entries without a result of the release run.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 28 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-26
     - A reset undid the control register, and the core was not told to write it again, since
       the reset outcomes kept kernels, rate table and offsets and named no other state. A core
       coding a sequence with sps_lfnst_enabled_flag 0 writes 00, resets the engine alone between
       candidates, sends again only the dropped candidates and gets index 1 or 2 back, which that
       sequence cannot carry.
     - high
     - Reset still sets both enables to 1. The interface document's reset table for release 2.1
       gives the control register (set to 11, writes lost), and the integration notes tell a core
       that uses target 3 to send it again after every reset, ahead of its first candidate.
     - run enables of the bench: 00 and 01 written, a reset in mid-traffic with candidates in
       flight, and the candidates after it sent with and without the rewrite, which is offered in
       the first cycle after the reset. Fault entry enable_reset_lost (the enables keep their
       value through a reset) must fail the bench
   * - DR-27
     - One eligibility flag serves both passes, and final_second (out_second_q) loads on the
       same edge as the flag (context_load), so it still shows the previous pass. Selected by
       final_second, with enables 01, a long candidate after a kernel-2 pass gave kernel 1 the
       enable of kernel 2, and the engine refused kernel 1 and offered kernel 2. out_second_q
       has no reset, so the select could also be inverted after a reset.
     - medium
     - The enable is selected by the sequencer's inv_second_q, the kernel of the pass whose flag
       loads, set at inv_go 8 cycles before the load. Its route to the cost unit is one of the
       changed nets counted in nets_rerouted.
     - run enables of the bench: a control packet with 10 in the first cycle after a reset, then
       01, each with long and short candidates and either kernel the cheaper. Fault entry
       enable_by_final_second (the select by final_second) must fail the bench
