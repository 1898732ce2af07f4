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
       or a configuration header. The core reloads a target cut short by reset.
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
