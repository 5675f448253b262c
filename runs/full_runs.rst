Full runs
=========

Run 1 took the RTL of commit 701e616 with the flow of b803098 from
synthesis to GDS in build/flow (make gds), and then through the whole
signoff run in both modes at the slow, typical and fast corners. Run 2
repeats the clock tree and routing with the changes of 7d8c7dc.

Run 1
-----

The placement is run place-P. The clock tree took 4 minutes, routing 51
minutes on 12 threads (global route without overflow, 6 optimization
iterations of detailed route to 0 violations, then one more round of
antenna diodes and routing), fill, extraction and GDS 10 minutes. The
whole signoff run took 78 minutes, most of it in DRC.

=================================  =====================================
figure                             run 1
=================================  =====================================
logic cells (synthesis)            73,714, 10,884 flops
die, core                          3,072.48 x 1,920.24 um, 3,032.16 x 1,874.88 um
utilization                        52.9% at the floorplan, 56.1% final
placed cell area                   1,531,894 um2 (101,279 cells)
wire                               6.69 m (Metal2 1.54, Metal3 3.14, Metal4 0.87, Metal5 1.15)
global-route overflow              0
router violations, DRC, LVS        0, clean, clean
antenna                            5 nets over 200 (221 to 366)
hold cells                         633
insertion delay, slow              2.988 ns (limit 2.7), SRAM lead 0.92 to 1.26 ns
clock-pin slew, typical            255.6 ps on 4 pins (limit 150)
setup, func slow                   -3.08 ns, 548 endpoints, TNS -840.7 ns
hold, func fast / slow             -0.030 ns (4 endpoints) / +0.020 ns
hold, shift slow                   -1.87 ns on 60 synchroniser D pins
power, typical, workload           66.1 mW (8.97 mW in the SRAMs)
idle to full-load ratio            2.26% (scripts/power_ratio.sh)
IR drop                            0.092% VSS, 0.086% VDD
scan shift                         8 chains, 10,884 flops, pass
verdict                            SIGNOFF FAIL
=================================  =====================================

The verdict lists many checks as failed only because the pending list
still named them from before the layout existed; their items all passed.
After the list was rewritten, structure (with the two [[allow]] entries
for constant read bits and unread write bits) and mutants passed in a run
of their own. Mutants had stopped with a bench script that could not start
("Text file busy") during the whole run.

Setup missed after routing, where it had been -0.098 ns after the tree.
The worst path runs from ``u_row_table.fill_slot`` to ``u_row_table.base``
through an xnor2_1 driving 188 fF (2.4 ns slew) and a nand3_1 driving
233 fF (3.1 ns slew)::

  u_row_table.fill_slot[0]/Q     3.036
  _232801_/Y (xnor2_1)            6.527   slew 2.399
  _233487_/Y (nand3_1)           10.828   slew 3.136
  u_row_table.base[0][49]/D      14.198   slack -2.342 (flow extraction)

The flow repaired nothing after the tree, so weak cells met routed wires.
The route stage now repairs slew, load, setup and hold on the global routes
and reroutes incrementally (run 2).

The clock tree missed its limits because the nets made by insert_buffer
were estimated as signal wires, with three times the resistance of the
Metal4 and Metal5 that they use, and because a few registers lay 800 um
from their leaf buffer. Both are fixed in flow/cts.tcl (run 2).

Shift-mode hold fails on the D inputs of the synchronisers between
``clk`` and ``clk_cfg``, which shift mode times although a scan flop takes
SCD while ``scan_en`` is high. The shift SDC needs a reasoned exception for
those D pins, or the crossing paths a delay; not done yet.

Run 2
-----

Clock tree and routing of the placement of run P again, with the changes
of 7d8c7dc (flow/cts.tcl and the route stage's repair). At the clock tree,
on the placement estimate: latest arrival 2.524 ns at the slow corner,
1.676 ns typical, 1.213 ns fast; SRAM lead 0.82 to 1.11 ns slow, 0.54 to
0.73 typical, 0.38 to 0.53 fast; typical clock-pin slew 132.8 ps; 424 hold
cells; setup -0.128 ns slow after repair. On the global routes the slow
setup was -1.963 ns (TNS -443.5 ns) before repair and -0.131 ns (TNS
-0.2 ns) after it, with hold met at both corners. Its detailed route was
still running when this record was written, so no whole signoff run has
read it.

The SRAM lead shrinks with the corner, because the lead comes from cell
delays. Whether "about 0.9 ns at every corner" or "most of the input hold
covered at every corner" governs is open; the fast corner's input hold of
the macros is about 0.41 ns.
