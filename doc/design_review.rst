=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked concrete
cases through it. Each finding below has its failing case, the fix now in the Sintra-LFNST
specification and the test or run that covers it. DR-13 and DR-14 came from a second reading of
the corrected plan. None of the covering runs has a result yet.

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
     - bench run workload, planned
   * - DR-2
     - Header fields could not express VVC quantization of rectangular blocks. 8x16, Main 10, QP
       32, y = 4000 gave level 10 and 4080 against VVC's 7 and 2016. qP up to 75 and t = -1 did
       not fit.
     - high
     - Header carries qP (7 bits), signed t (4 bits) and a rectangle flag selecting the second
       scale pair.
     - bench run extremes and model cases for every q, both flags, qP 0 and 75, t -1 and 7,
       planned
   * - DR-3
     - Two reads a cycle on one kernel macro. Inverse kernel 1 of one candidate and forward kernel
       1 of the next both read store A on odd cycles 195 to 201.
     - high
     - Forward reads on even cycles, inverse reads on odd ones, fixed odd delay Q (9 at eight
       lanes, 11 at four).
     - bench run workload (bit-exact results at full rate), planned
   * - DR-4
     - VVC keeps eight LFNST outputs for 4x4 and 8x8. 8x8, qP 39, y_8 = 600 gave a level at
       position 8 that no bitstream can carry.
     - medium
     - Eight-output flag zeroes l_8..l_15 and d_8..d_15 and drops their rate.
     - bench run extremes with the flag and large y_8..y_15, planned
   * - DR-5
     - A beat was accepted on the edge where reset landed and then lost.
     - high
     - cand_ready and res_valid are 0 in every cycle in reset, and cand_ready rises at least one
       cycle after.
     - bench run reset, mid-packet, mid-configuration, mid-result with res_ready low, and a
       transfer in the first cycle after, planned
   * - DR-6
     - A clock gate held low kept its registers through reset, so res_valid stayed 1 and was
       unknown in a four-state run.
     - high
     - Every gate whose registers have a reset value is enabled during reset.
     - bench run reset, four-state run, gate-level runs from all ones, planned
   * - DR-7
     - After a reset of the engine alone, H1 was taken as H0, and configuration data without its
       header had no defined outcome.
     - medium
     - First-header marker. After reset or a beat out of sequence the parser drops beats until H0
       or a configuration header. The core reloads a target cut short by reset.
     - bench runs reset and stray, planned
   * - DR-8
     - A short candidate behind a long one needed three dequantized-value banks at once, and level
       and reconstruction writes met on a single-port result macro.
     - high
     - A forward pass starts only with a free bank and result slot. Result writes take fixed
       slots with a one-beat buffer.
     - bench runs workload (mixed lengths) and backpressure, planned
   * - DR-9
     - Shift-mode hold at FF was never repaired, because the flow held scan_en at a constant.
     - medium
     - The flow's constraints leave scan_en free, and only the sign-off modes set it.
     - sign-off timing in mode shift at FF and the scan shift simulation, planned
   * - DR-10
     - Stages of 650 to 900 ps did not fit. Setup, uncertainty and 5% OCV leave about 800 ps of
       logic, so 900 ps missed by about 80 ps.
     - high
     - Stages of 630 to 860 ps clock to D, balanced by moving carry-save levels.
     - placement timing at SS and the stage-balance report on the routed database, planned
   * - DR-11
     - The south band could not hold the plan. The rate table alone filled 95% of the free rows
       under the kernel column, and the band reached about 81% against a 44% average.
     - medium
     - Band keeps ports, parser, queue and formatter. Small macros move to the side edges, and
       the quantizer and rate table to the array halves.
     - density and congestion maps at global placement and route, planned
   * - DR-12
     - 54% taken from the synthesized area became about 58% after the scan swap and taps.
     - medium
     - The core is sized from the cells after the scan swap, with taps, plus macros.
     - floorplan utilization check in CI, planned
   * - DR-13
     - Blocks with odd log2 area came back at half amplitude, because the extra dequantization
       shift had no counterpart in the quantizer. r = 1, qP = 24, t = 2, f = 171, y = 10000 gave
       level 175 and d = 4988.
     - high
     - The quantizer shifts by 13 + s and adds f << (s + 4) for r = 1. The same case now gives
       level 351 and d = 10004.
     - bench run extremes and model case for r = 1 over every q, planned
   * - DR-14
     - lambda could not reach what coefficient-domain distortion needs. 10-bit 8x8 at QP 37 (qP
       49, t = 2) needs about 47,000, and the field stopped at 4,096.
     - high
     - A 4-bit lambda shift applied before the ``>> 10``, and lambda, D, E_zero and C_off stated
       in coefficient-domain units.
     - bench run extremes with shifts 0 and 15 and the largest lambda and rate, planned
