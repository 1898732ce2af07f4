===============================================
place-9: rate lookup in the quantizer, clean CI
===============================================

This run is the flow part of a CI run, with an empty HOME and on 8 threads, on a clean clone of
commit 9189480 with the RTL commits 0e6dd06 and 8fa206d merged. Its RTL and flow are those of
commit 9350a09. Its RTL reads the rate table by level class in the last quantizer stage and
registers one 12-bit entry per table row, so that the cost unit's first stage only selects the
row and adds. The quantizer also picks its row from a one-hot block register.

place-8 ended with the rate lookup as its worst group, at 917 to 919 ps from the clock to D. Those
paths are gone, and the worst functional endpoints are now the distortion unit's error stage::

   slack 87.0 ps  arrival 818.4 ps  depth 13 (1 buffers)
     from core/inv_array/acc_carry_s2_q[7]$_DFF_P_/QN
     to   core/distortion/error_s1_q[5]$_DFF_P__clone63/D

The functional margin after placement is now larger than the 40 ps that the stage plan keeps for
clock skew and OCV. In the flow's own mode the worst endpoint is on the scan enable tree (+3.2 ps),
because the flow's constraints time scan_en at the functional period.

==============================  ===========  ===========
figure                          place-8      place-9
==============================  ===========  ===========
synthesized cells               70,018       70,047
placed instances                74,366       74,236
die (um)                        200.5x133.7  200.9x133.9
func WNS, global place          +74.0 ps     +51.3 ps
func WNS, detail                +1.3 ps      +87.0 ps
flow-mode WNS, detail           +1.3 ps      +3.2 ps
TNS, detail                     0            0
worst hold, ideal clocks        +18.0 ps     +18.9 ps
peak 10 um bin, detail          56.7%        58.8%
registers cloned (copies)       268 (750)    222 (611)
SLVT share of cells             25.8%        26.3%
==============================  ===========  ===========

The same CI run passed the bench (interval 384, worst latency 597), coverage, mutants (27 of 30),
``signoff run --early`` on the placed database and make check-floorplan (chains of 1,199 and 1,200
flops, utilization 53.9%).

Unchecked
=========

Hold is judged with ideal clocks only. The clock tree and routing have not been run on this
netlist yet, and route-1 was made on the place-8 netlist.
