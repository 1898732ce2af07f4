========================================
place-4: setup repair after legalization
========================================

The detail stage now runs repair_timing on the legal placement in the flow's mode, then legalizes
again. On the place-3 database it took under a minute and changed few cells::

   [INFO RSZ-0094] Found 594 endpoints with setup violations.
   [INFO RSZ-0059] Removed 2 buffers.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 51 instances: 15 up, 0 up match, 0 down, 36 VT

Most of the gain came from upsizing the scan enable buffers, and the rest from Vt swaps on the
lambda product. Both modes met setup at placement, with ideal clocks.

==========================  =========  =========
figure                      place-3    place-4
==========================  =========  =========
flow-mode WNS, detail       -215.7 ps  +3.0 ps
flow-mode TNS, detail       -48.3 ns   0
func WNS, detail            -13.8 ps   +3.1 ps
func TNS, detail            -231 ps    0
worst hold, ideal clocks    +19.7 ps   +19.7 ps
==========================  =========  =========

Failed
======

The floorplan check failed on local density::

   UTILIZATION 54.1% of a 192.94 x 127.17 um core; peak density 62.0% in bin 12 10
   FAIL local density 62.0% in bin 12 10 is over 60%

Bin 12 10 lies against the east side of kernel store B, where 44% of the bin is halo. place-5 and
place-6 deal with it.
