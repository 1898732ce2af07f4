=============================
place-5: lower density target
=============================

The global placer's target was lowered from 55% to 53% to bring local density under the 60% of
the floorplan check. The placer's timing mode raised it again after its first repair::

   [INFO GPL-0110] Timing-driven: new target density: 0.5497548

At 55% the same step had given 0.5699727. A trial at 52% gave the same 0.5497548 and an identical
placement, so no lower target has any effect. The peak bin fell only from 62.0% to 60.2%, and the
check still failed::

   UTILIZATION 54.1% of a 192.94 x 127.17 um core; peak density 60.2% in bin 12 10
   FAIL local density 60.2% in bin 12 10 is over 60%

Already after global placement the bin held 61.4%, so legalization did not cause it. The placer
stops at 10% overflow by default, and that bin was part of what it left over the target.
place-6 sets a tighter overflow.

==============================  =========  =========
figure                          place-4    place-5
==============================  =========  =========
target after the timing mode    0.570      0.550
func WNS, global place          -2.8 ps    -12.8 ps
func WNS, detail                +3.1 ps    +6.5 ps
flow-mode WNS, detail           +3.0 ps    +3.9 ps
TNS, both modes, detail         0          0
peak 10 um bin, detail          62.0%      60.2%
==============================  =========  =========
