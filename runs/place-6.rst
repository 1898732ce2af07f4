=============================
place-6: tighter placer stop
=============================

The global placer now stops at 5% overflow instead of its default 10%. It took 524 iterations
in place of 447, which cost well under a minute on 8 threads. Slack at global placement was worse,
but setup repair after legalization recovered it, and the floorplan check passed::

   UTILIZATION 54.1% of a 192.94 x 127.17 um core; peak density 59.4% in bin 12 12
   PASS local density at most 59.4%
   CHECK FLOORPLAN PASS

Functional setup is met with ideal clocks, but 138 endpoints in eight register groups have less
than 40 ps of slack, which the specification's stage plan keeps for clock skew and the clock
path's share of OCV. The cost unit's lambda product needs 944 ps from the clock to D, against the
905 ps that the plan allows. They are paths to be shortened in the RTL.

==============================  =========  =========
figure                          place-5    place-6
==============================  =========  =========
placer iterations               447        524
func WNS, global place          -12.8 ps   -18.2 ps
func TNS, global place          -147 ps    -377 ps
func WNS, detail                +6.5 ps    +2.4 ps
flow-mode WNS, detail           +3.9 ps    +1.2 ps
TNS, both modes, detail         0          0
worst hold, ideal clocks        +18.5 ps   +19.7 ps
peak 10 um bin, detail          60.2%      59.4%
==============================  =========  =========

Unchecked
=========

Hold is judged here with ideal clocks only. Routing congestion was not estimated, since no run has
reached global routing.
