==========================================
place-2: tie cells ahead of buffer removal
==========================================

We gave every tied pin its own tie cell at the start of the placement stage, as the stock flow
does at the floorplan, and fixed cloning and the open-pin check as place-1 describes. The tie
step ran before buffer removal::

   [INFO RSZ-0042] Inserted 1491 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 254 tie TIEHIx1_ASAP7_75t_L instances.
   [INFO RSZ-0026] Removed 7454 buffers.

Cause
=====

Synthesis had put buffers between some tie cells and their loads. Buffer removal then joined those
loads back onto one tie cell, so 158 pins still broke the slew limit after detailed placement,
all in two Booth encoders::

   core/distortion/square_booth/_1686_/A  320.00  431.16 -111.16 (VIOLATED)

That net had one TIELOx1 with 162 loads. Functional slack at global placement improved from
-68.1 ps to -23.6 ps, but after detailed placement it was -33.2 ps, worse than at global placement.

Fix
===

The tie step moved after buffer removal (place-3), where it finds the joined nets.

=============================  =========  =========
figure                         place-1    place-2
=============================  =========  =========
func WNS, global place         -68.1 ps   -23.6 ps
func TNS, global place         -1,092 ps  -380 ps
func WNS, detail               n/a        -33.2 ps
func TNS, detail               n/a        -1,023 ps
slew violations, detail        3,081      158
=============================  =========  =========

Unchecked
=========

Flow-mode timing after detailed placement and local density were not looked at in this run.
