==================================
place-10: stage balance in the RTL
==================================

The customer's target puts every multiply, quantize and cost stage of the routed design between
600 and 1,000 ps at SS. Placed timing of the RTL of commit 6b53c9d (the baseline column below,
a rerun of place-9 with bit 0 of the rate carry row dropped) had the inverse accumulator at 521
ps and quantizer stages 3 and 4 close to the bound, while the cost unit's decision stage and
quantizer stage 1 were the longest. The routed check of run route-2 then confirmed the short
stage::

   FAIL core/inv_array s2 at 517.7 ps is outside 600 to 1000 ps,
        worst path core/sequencer/inv_tick_line_q[4][0]/CLK to ...acc_sum_s2_q...

The RTL of commits 3b585d5 to 04b558d moves carry-save levels and small steps across the
registers, with no change to any cycle count:

- The inverse array's accumulator stage takes two more tree levels and forms the error rows, and
  the fed-back rows enter its tree first. The product stage stops at 14 rows.
- The quantizer's stages 2 to 5 are rebalanced, with saturation in stage 5, and stage 1 registers
  its two limit flags and clips each row as it leaves the register.
- Each forward lane gets its own one-hot bank-select register, one cycle earlier from the
  sequencer, and forms the carry out of its low seven bits beside the loop.
- The cost unit registers its compare bound a cycle ahead. The bound comes from the pass's kernel
  flag, cost_off and kernel 1's cost, which settle at the first output of a pass, many cycles
  before the final output that uses them. The fault compare_bound_late shows the bench failing
  when that order is broken.
- The sequencer decodes the rate-table row in the cycle of the rate sum, which drops eight select
  registers.

Worst clock to D at SS in the functional mode, min to max over the lanes and units, on 4 threads,
ideal clocks:

=====================  ===============  ===============  ===============
stage (ps)             6b53c9d, place   04b558d, place   04b558d, detail
=====================  ===============  ===============  ===============
forward lanes s1       658 to 673       692 to 749       690 to 736
quantizer s1           814 to 869       792 to 814       742 to 761
quantizer s2           694 to 732       720 to 729       664 to 674
quantizer s3           613 to 618       709 to 768       720 to 781
quantizer s4           608 to 623       702 to 716       706 to 724
quantizer s5           628 to 648       754 to 761       703 to 747
quantizer s6           761 to 787       698 to 750       700 to 750
inverse s1             839              736              673
inverse s2             521              740              749
distortion s1          756              685              712
distortion s2          792              743              680
cost s1                655              730              760
cost s2                732              737              693
cost s3                669              677              690
cost s4                862              718              736
=====================  ===============  ===============  ===============

A stage is judged by its worst path over all its registers. Registers that carry a sign, flag,
offset or level beside the arithmetic (``negative_s2`` to ``negative_s5``, ``zero_s2``,
``offset_s2``, ``level_s5`` and the like) have short paths of their own, 66 to 510 ps, and no
logic can be moved into them.

Functional WNS after detailed placement is +106.2 ps (place-9: +87.0 ps), the flow mode +0.6 ps
and hold +17.5 ps. Synthesis gives 69,868 cells (place-9: 70,047), flops rise from 8,985 to
9,361, and cell area by about 1.4%. The bench still measures an interval of 384 cycles and a
latency of 597, coverage and mutants are unchanged, and the four-state run passes.

Unchecked
=========

Identical stages moved by up to about 30 ps between placement runs, because the buffering of the
control fanout changes with each synthesis. Only the four-lane build was measured.
