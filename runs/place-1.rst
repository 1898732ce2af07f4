====================================
place-1: first run through placement
====================================

This was the first run of the own stages on the four-lane netlist (66,506 cells, 8,662 flops),
with the scripts as first committed. Every stage finished and wrote its database, but the placed
design was not usable. The floorplan stage sized the core as planned::

   AREA cells 8399.1 scan 632.3 (8662 flops) taps 137.3 macros 4093.1 um2
   AREA die 197.262 x 131.490 um, core 192.942 x 127.170 um

Cause
=====

We found four faults in the placed database.

- Hierarchical synthesis keeps constant inputs at module boundaries, so single tie cells drove up to
  282 pins (``core/cost/product_rows[20]``, one TIELOx1). The timer gives such a net a slew of
  about 2.1 ns, and every XNOR or MAJ gate with a tied input then passes a slew of 480 ps or more
  to the next gate. The worst functional path, in the cost unit, carried such a slew::

     1    1.6  482.2   11.9  902.7 v core/cost/product_tree/_1211_/Y (XNOR2x1_ASAP7_75t_SL)

  After detailed placement, 3,081 pins broke the 320 ps slew limit, the worst at 2,370 ps.
- Cloning took each register's loads from a list made at the start of the pass. A register cloned
  earlier in the same pass could hang its copies on the repeater nets of a later one, which the
  later one then destroyed. Twelve copies were left with an open D pin. check_constrained passed
  them as open scan inputs, because it counted every open pin as one::

     CHECK constraints: every connected endpoint is timed (12 open scan inputs)

- Copies drove 24 sinks, and stitching added the next flop's scan input, so 23 registers
  drove 25 pins against the limit of 24.
- Cloned flops joined the scan enable tree at its existing leaf buffers. In the flow's mode, which
  times scan_en at the functional period, the worst path then ran through a BUFx2 with 24 loads
  and a slew of 240 ps, and missed by 208 ps.

Fix
===

The placement stage now gives every tied pin its own tie cell, after buffer removal has joined
the tie nets (place-2 and place-3). The cloning stage traces each register's loads when it
clones it, keeps each register to 23 sinks of its own, and repeats until no register is over the
limit. check_constrained now passes an open pin only when it is a scan input (SI). Setup repair
after detailed placement deals with the scan enable tree (place-4).

=========================  ==========  =========
figure                     place-1     place-6
=========================  ==========  =========
func WNS, global place     -68.1 ps    -18.2 ps
flow-mode WNS, detail      -206.2 ps   +1.2 ps
slew violations, detail    3,081       0
fanout violations, detail  23          0
copies with an open D      12          0
=========================  ==========  =========

Unchecked
=========

Functional timing after detailed placement was not reported in this run, since the stage then
printed only the flow's mode, in which the scan enable paths hid it. Local density was 60.2% in one
10 um bin, above the 60% that the floorplan check allows.
