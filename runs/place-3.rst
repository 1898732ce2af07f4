=======================================
place-3: tie cells after buffer removal
=======================================

With the tie step after buffer removal, every constant pin had a tie cell of its own, and no slew
or fanout limit was broken after detailed placement::

   [INFO RSZ-0026] Removed 7454 buffers.
   [INFO RSZ-0042] Inserted 4178 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 438 tie TIEHIx1_ASAP7_75t_L instances.

Functional slack at global placement reached -2.8 ps. The 4,616 tie cells add about 200 um2, and
the gates behind them could be simpler if synthesis carried the constants across module
boundaries. That is a synthesis setting and was left for now.

Cause of the remaining miss
===========================

Functional slack after detailed placement was -13.8 ps, all in the cost unit's lambda product
(``rate_sum_s1_q`` to ``product_sum_s2_q``, 28 cells deep). The flow's own mode, which times
scan_en at the functional period, missed by 216 ps at every stage from cloning on. The worst path
ran through the scan enable tree that the placer's repair had built from BUFx2 cells::

   24   36.6  225.9  130.0  776.5 ^ fanout14530/Y (BUFx2_ASAP7_75t_L)
   14   40.3  262.6  107.5  933.0 ^ fanout14521/Y (BUFx2_ASAP7_75t_L)
   24   44.2  281.9  158.9 1091.9 ^ fanout14520/Y (BUFx2_ASAP7_75t_L)

The 580 copies made by cloning joined that tree at its leaves. The back-end stages would repair
these paths against the same constraints, so they have to be met here.

Fix
===

Setup repair after detailed placement, then a second legalization (place-4).

==========================  =========  =========
figure                      place-2    place-3
==========================  =========  =========
func WNS, global place      -23.6 ps   -2.8 ps
func TNS, global place      -380 ps    -4 ps
func WNS, detail            -33.2 ps   -13.8 ps
func TNS, detail            -1,023 ps  -231 ps
flow-mode WNS, detail       n/a        -215.7 ps
slew violations, detail     158        0
==========================  =========  =========

Unchecked
=========

Local density was not checked in this run.
