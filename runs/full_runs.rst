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
-0.2 ns) after it, with hold met at both corners.

Its detailed route finished with 0 violations and 5 antenna nets. Extracted
with the installed flow's nominal rules (flow/final.tcl), the slow corner
read -1.922 ns (TNS -131.6 ns) and hold -0.109 ns slow and -0.250 ns fast;
extracted with the kit's rules and 12% more capacitance, as the sign-off's
maximum-RC corner takes it (flow/eco.tcl, first part), -2.892 ns (TNS
-369.5 ns). The worst path is again u_row_table.fill_slot to
u_row_table.base, through a nor3_1 driving 212 fF (4.06 ns slew, 3.2 ns of
delay) and buf_1 cells driving 280 fF. The global-route estimate had not
shown these: the route-stage repair kept to the Liberty's 2.51 ns slew
limit, and setup repair removed buffers afterwards, which left 26 drivers
over the fanout of 8 (up to 18 loads), among them the clk_cfg port (12)
and the ungated clock buffer (9).

The insertion-delay script on the extracted database read 3.427 ns at the
slow corner (limit 2.7) at reciprocal_raised, mean 2.648 ns, with 2,099
register clock pins past 2.7 ns; the SRAM lead was 0.930 to 1.415 ns. The
clock path of u_row_table.base[0][51] shows where the time goes: trunk
0.83 ns, gate 0.28 ns, three balance buffers 0.52 ns, and 0.71 ns from the
tree's root to its next level, whose eight branches ran 1.0 to 1.3 mm from
the gate at the core centre to the registers in the west (0.65 pF on one
buf_16).

Changes for run 3 and run 4 (commit 1fd5f67):

* Electrical repair at placement, on the global routes and after detailed
  routing with 50% slew and 40% load margins and wires of at most 800 um;
  a second repair_design after setup repair.
* A repair stage after detailed routing (flow/eco.tcl) on extracted
  parasitics, slow at maximum and fast at minimum capacitance, which routes
  again only the nets whose pins or cells changed.
* A net that feeds both registers and gates gives each class a root buffer
  (fanout of the clk_cfg port and of the ungated buffer).
* A chain of tree buffers, one every 700 um at most, from a gate to its
  registers' centre (run 4 only; run 3 kept the tree of 7d8c7dc with the
  root-buffer change).
* The shift SDC makes hold from one clock to the functional D inputs of the
  other clock's flops false: with scan_en high the flops take SCD. The
  chains' own crossings end at SCD and at the lockup latches and keep their
  checks.

The SRAM lead shrinks with the corner, because the lead comes from cell
delays. Whether "about 0.9 ns at every corner" or "most of the input hold
covered at every corner" governs is open; the fast corner's input hold of
the macros is about 0.41 ns.

Run 3
-----

The placement of run P with the flow of 1fd5f67 without the chains from
gates to their registers (the clock tree of 7d8c7dc with a root buffer for
each class), in build/flow on 8 threads. Placement repair inserted 3,842
buffers (2,450 before the margins); the clock tree left 409 hold cells. On
the global routes the slow setup was -1.801 ns (TNS -387.3 ns) before repair
and -0.200 ns (TNS -0.6 ns) after it, hold +0.091 ns slow and -0.016 ns
fast. Detailed routing ended with 0 violations and one antenna net after
two rounds of diodes (71 nets before them).

Extracted with the kit's rules (flow/eco.tcl), the slow corner read
-0.899 ns (TNS -57.7 ns), against -2.892 ns on the routes of run 2, and hold
-0.092 ns slow and -0.179 ns fast. The repair then added 403 cells, but
the detailed routing that followed it with the other wires kept failed two
ways. The router refused kept wires that end off the track grid at SRAM
pins and ports (DRT-1010, reading them back from the database as
non-orthogonal), one to three nets per attempt, five minutes an attempt.
With the wires of all nets on SRAM pins and ports taken off (2,417 nets),
it started, but read over a million violations (1,215,276, then 1,203,787
after its first iteration) and was stopped. Run 3 has no final database.
The ECO stage now takes every signal wire off after the repair and routes
again from the global routes (run 4b).

Run 4
-----

The placement of run 3 with the whole flow of 1fd5f67, in a copy of the
checkout on 6 threads. The chains from gates to their registers added 27
buffers. At the tree, on the placement estimate: latest groups 2.340 ns
(73 registers behind the solve unit's gate and a leaf gate), SRAM lead
0.77 to 1.03 ns at the slow corner, 305 hold cells. On the global routes
the slow setup was -2.299 ns (TNS -503.1 ns) before repair and -0.080 ns
(TNS -0.2 ns) after it, with hold met at both corners (176 hold buffers,
567 repair buffers). Detailed routing ended with 0 violations and no
antenna net after the second round of diodes; 6.75 m of wire.

Extracted with the kit's rules and 12% more capacitance, the slow corner
read -0.794 ns (TNS -23.8 ns), hold +0.030 ns slow and -0.201 ns fast.

Run 4a is run 4's routed database taken to fill, views and GDS without the
repair after routing (the eco database is the routed one), since that
repair had not yet been shown to route. With the installed flow's nominal
extraction: setup -0.260 ns (TNS -1.1 ns) slow, hold -0.002 ns slow and
-0.220 ns fast; 3,254,007 um2 of cells and macros, 57% of the core.

Run 4b
------

Run 4's routed database through the repair after routing in the form of
commit 29fbdcd, which routes every net again from its global route, on 8
threads. Extracted with the kit's rules (slow at 12% more capacitance, fast
at 12% less), the repair found 182 setup and 162 hold endpoints, added 271
repair and 159 hold buffers and 47 resized cells (430 cells in all), and
reached +0.052 ns setup and +0.030 ns hold on its own estimate, in which
the new nets carry no wire until they are routed. Detailed routing of all
100,294 signal nets ended with 0 violations, 72 antenna nets and, after one
round of diodes, 2. Extracted again: setup -0.637 ns (TNS -8.0 ns) slow at
maximum RC, hold +0.109 ns slow and -0.032 ns fast. With the installed
flow's nominal extraction: setup -0.172 ns (TNS -0.6 ns) slow, hold -0.032
ns fast; 3,259,572 um2 of cells and macros, 57% of the core. The repair
estimate missed the routed result by 0.69 ns because the new nets were
timed without wires; the ECO's second extraction is the figure to trust.

Run 4c
------

Run 4's routed database through the repair after routing of commit
328826b, in a copy of the checkout on 8 threads (63 minutes). That repair
now times the nets it adds or changes with a placement estimate, with the
installed flow's signal wire RC and 7.5% more capacitance (the extraction
of run 4's routes carried 7.5% more signal capacitance than that estimate
on the same 88,190 nets), and every routed net with the extraction. Run
4b's repair had timed its new nets with no wire at all.

Extracted before the repair: slow setup -0.794 ns (TNS -23.8 ns), hold
+0.030 ns slow and -0.201 ns fast. Two leaf buffers over the clock-slew
target (0.17 ns at the slow corner) were enlarged. Repair then inserted
312 buffers for slew, load and fanout (307 nets, 45 cells resized), 14
buffers, 43 resized cells and 19 pin swaps for setup (to +0.052 ns on its
own estimate), and 24 hold buffers: 484 cells in all. Global routing of the
new nets ended without overflow; detailed routing of all 102,041 signal
nets ended with 0 violations, and two rounds of diodes (84 on 52 nets,
then 1) left 0 antenna nets. Extracted again: setup -0.261 ns (TNS -0.6
ns) slow at maximum RC, hold +0.076 ns slow and +0.014 ns fast, against
-0.637 ns and -0.032 ns in run 4b. The worst path ends on a leaf clock
gate's enable (u_factor_control.u_write_buffer.stored[0] to gate
_278930_), whose clock arrives 1.1 ns before the launching register's.
With the installed flow's nominal extraction: setup +0.254 ns slow, hold
+0.007 ns fast; 6.77 m of wire.

Run 5: make signoff from a clean checkout
-----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit a97a8f9
(the RTL of 701e616, the repair after routing in the form of 29fbdcd), with
THREADS = 6 for the flow and ``-j 6`` for the signoff run, on this machine's
15 cores beside other runs. One command from an empty build folder: it
started at 20:25 and reached GDS at 23:11; the own checks ran from 23:11 to
23:39, and the whole signoff run started at 23:39. Stage times from the
checkpoints: synthesis 3 minutes, floorplan, scan and power grid under 1,
global placement 4, placement and its repair 1, clock tree 3.5, route
stage 73 (global route and its repair 9, detailed route and diodes 64),
repair after routing 78, fill and views 2, GDS under 1.

The clock tree balanced 125 groups to 2.323 ns on its estimate and took
392 hold cells. On the global routes the slow setup was -1.512 ns (TNS
-146.0 ns) before repair and -0.093 ns after it (622 repair and 3 hold
buffers), with hold at -0.013 ns fast; detailed routing ended with 0
violations after one more round of diodes (83, then 1). The repair after
routing (29fbdcd) started from -0.685 ns slow (TNS -20.6 ns) and -0.138
ns fast hold on the extraction, added 364 cells and ended at -0.436 ns
(TNS -1.8 ns) slow and +0.012 ns fast hold once routed and extracted
again; with the installed flow's nominal extraction +0.091 ns and +0.004
ns.

The own checks of the command: insertion delay 3.294 ns slow (fails the
2.7 ns limit), 2.350 typical, 1.798 fast, SRAM lead 0.987 to 1.369 ns slow;
scan shift through 8 chains and 10,884 flops passes; utilization 52.90% at
the floorplan; idle power ratio 2.44% (1.605 mW over 65.69 mW); clock-pin
slew 180.8 ps at the typical corner on u_row_table.base[2][41] (fails).

Run 5b
------

Run 5's routed database through the repair after routing of commit
097a833, in a copy of the checkout on 6 threads, then fill, views and GDS.
The stages before that repair are the same at a97a8f9 and 097a833, so
this is the database that ``make signoff`` builds at 097a833 and later
commits of the flow. The repair enlarged three leaf buffers over the
clock-slew target and, with the extraction read again, gave nine clock
pins a leaf buffer of their own (the eight registers of leaf
clk_tree_137_3_0, u_row_table.base[2][41] among them, and
response_wdata[6]). It inserted 318 buffers for slew, load and fanout
(55 cells resized), 14 buffers, 33 resized cells and 13 pin swaps for
setup, and 15 hold buffers: 405 cells in all. Global routing of the new
nets ended without overflow, detailed routing of all 102,138 signal nets
with 0 violations, and two rounds of diodes (106 on 62 nets, then 6 on 2)
left 0 antenna nets. Extracted again: setup -0.290 ns (TNS -0.5 ns) slow,
hold +0.098 ns slow and +0.009 ns fast; with the installed flow's nominal
extraction +0.081 ns slow and +0.014 ns fast hold; 6.77 m of wire.

Whole signoff runs of runs 4a and 4b
------------------------------------

Run 4a, ``signoff run signoff/jd_solver.toml -j 6 --record`` in a copy of
the checkout, took 94 minutes, 89 of them in DRC. Verdict SIGNOFF FAIL:
24 checks passed (lock, design, size, placement, bench, structure, grid,
equivalence, crossings, coverage, parasitics, corners, macros, constrained,
exceptions, sdc, gate simulation, power at 78.9 mW, routing, IR drop, LVS,
mutants, RTL and DRC); antenna failed only because its pending row, written
for run 1, named nothing that failed, and record because its row did the
same; slack (-0.542 ns setup, -0.162 ns hold), clocks (162.5 ps), electrical
(4 SRAM input slews), goals (the cycle goal) and faults (long_clock_root,
whose clean database misses the insertion limit) were open. The run wrote
runs/signoff.csv.

Run 4b, the same command on run 4b's database, failed antenna (2 nets) and
had slack (-0.407 ns setup on 18 endpoints, hold met), clocks (191.6 ps)
and electrical (49 SRAM input slews at the slow corner) open; lock, design,
size, placement, bench, structure, grid, equivalence, crossings, coverage,
parasitics, corners, macros, constrained, exceptions, sdc, gate simulation,
power, routing, IR drop, LVS, mutants and RTL passed. Its DRC, faults,
goals and record checks had not finished when this record was written, so
run 4b has no verdict here and did not write runs/signoff.csv; the file
holds run 4a's figures.

The own checks on run 4a: scan shift through 8 chains and 10,884 flops
passes; utilization 52.90% at the floorplan; idle power ratio 2.44% (1.60
mW idle over 65.7 mW full load, standard cells); clock-pin slew 163.3 ps at
the typical corner on one pin (fails). On run 4b the clock-pin slew check
reads 192.4 ps (fails). The power-ratio check was seen to fail on a bad
input by hand: with the idle window's activity replaced by the full-load
window's, it read 100.00% and failed.

Whole signoff runs of runs 4c, 5 and 5b
---------------------------------------

Run 4c, ``signoff run signoff/jd_solver.toml -j 6 --record`` in a copy of
the checkout at 328826b beside other runs, took 103 minutes, most of it in
DRC. Verdict SIGNOFF FAIL: 24 checks passed (lock, design, size,
placement, bench, structure, grid, equivalence, crossings, coverage,
parasitics, corners, macros, constrained, exceptions, sdc, gate
simulation, power at 79.1 mW, routing, IR drop, LVS, mutants, RTL and
DRC); antenna and electrical failed only because their pending rows,
written for run 4b, named nothing that failed; slack (setup -0.008 ns on
1 of 22,954 endpoints, u_pivot_buffer.read_bypass[0][0] to pivot_data[0],
hold met), clocks (153.09 ps on u_row_table.base[2][41] at the typical
corner), goals (the cycle goal) and faults (long_clock_root) were open.
The own checks on run 4c: insertion delay 3.319 ns slow, 2.373 typical,
1.824 fast (SRAM lead 0.993 to 1.401 ns slow); scan shift passes;
utilization 52.90%; idle power ratio 2.44%; clock-pin slew 153.6 ps at the
typical corner (fails).

Run 5's signoff run, the last step of its make signoff, took 101 minutes.
Verdict SIGNOFF OPEN: 24 checks passed, DRC and LVS among them, power at
78.9 mW; open were antenna (1 net, ratio 247.0 on Metal3 at fanout43515),
electrical (46 SRAM input pins over their slew limit at the slow corner,
worst u_gram_ram A_ADDR[2] at 1.349 ns against 0.595 ns), slack (setup
-0.235 ns on 3 endpoints, TNS -0.357 ns, u_gram_former.next_kind[1] to
u_operand_network.init[2][27]; hold met), clocks (179.2 ps on
u_row_table.base[2][41]), goals and faults (long_clock_root). The whole
command took 4 h 55 min and ended with status 2, since the insertion
delay, clock-slew and signoff steps failed. These are the figures of the
repair after routing of 29fbdcd, which timed its new nets without wires.

Run 5b, ``signoff run signoff/jd_solver.toml -j 6 --record`` in a copy of
the checkout at cbf4621, took 101 minutes. Verdict SIGNOFF FAIL: 26 checks
passed (lock, design, size, placement, bench, structure, antenna, grid,
equivalence, crossings, coverage, parasitics, electrical, corners, macros,
constrained, exceptions, sdc, gate simulation, power at 79.1 mW, routing,
IR drop, LVS, mutants, RTL and DRC); clocks failed only because its
pending row, written for run 4c, named nothing that failed (no clock pin
over 150 ps); slack (setup -0.030 ns on 1 of 22,954 endpoints,
u_solve_control.task_valid to memory_address[29]; hold met in both modes
at every corner), goals (the cycle goal) and faults (long_clock_root) were
open. It wrote runs/signoff.csv. The own checks on run 5b: insertion
delay 3.258 ns slow (fails), 2.320 typical, 1.774 fast, SRAM lead 0.991
to 1.360 ns slow; scan shift through 8 chains and 10,884 flops passes;
utilization 52.90%; idle power ratio 2.44% (1.605 mW over 65.86 mW);
clock-pin slew at most 98.4 ps at the typical corner in both modes
(passes).

Run 6: clock arrival and hold on the final routes
-------------------------------------------------

Run 6 takes run 5's routed database (route stage unchanged since a97a8f9)
through the repair after routing of b930b0b with a setup margin of
0.20 ns, the hold stage of 657df82 (flow/hold.tcl), fill, GDS, the hand-off
views, the own checks and the whole signoff run, on 7 to 10 threads beside
other runs.

**Cause.** On run 5b's extracted database the insertion-delay script read
3.258 ns at reciprocal_raised, a mean of 2.594 ns and a spread of
1.274 ns; 906 register clock pins were past 2.7 ns and 199 past 2.8 ns.
The clock path of reciprocal_raised::

  clk to u_gate_factor CLK (trunk, feed)      0.874
  gate                                        0.208
  three delay buffers (sg13g2_buf_4)          0.413
  group root and three tree levels            1.351
  own leaf buffer for slew                    0.176
  latest arrival                              3.258 (less 0.014 at the port)

The tree stage pads every register group with delay buffers up to the
latest group's arrival on the placement estimate (2.323 ns in run 5).
Routed, the groups come out 12 to 24% slower and not evenly, so groups
padded on the estimate end later than the group that set the target: on
the repair's extraction 874 of the 889 pins past 2.7 ns sat below delay
chains. The latest registers of all had a leaf buffer of their own for
slew, one stage deeper than their neighbours. The repair after routing
also gave 9 such buffers in run 5b where 2 were needed, because it chose
the pins before the first buffer relieved the others on the same leaf.

**Fix.** The repair after routing now reads the arrivals on its
extraction and takes delay buffers out of the head of each chain whose
group's latest register is past 2.60 ns there (142 buffers out of 105 of
107 chains), drives a late register's own leaf buffer from the nearest net
up its tree with a fanout below 8 (6 of 8), and checks the slew again
before each own leaf buffer. On run 5's routes this moved the latest
arrival on the repair's extraction (the kit's rules, capacitance times
1.12) from 3.443 to 2.773 ns and the mean from 2.688 to 2.489 ns.

**First attempt.** The nets whose loads moved kept their old guides, since
global routing after the repair routes only nets without guides. Detailed
routing left 32 shorts between clk_tree_123_root_net, stretched to a
distant register, and the supply vias on Metal5. The repair now clears
the guides and wires of those 108 nets (b930b0b), and the rerun routed to
0 violations with 0 antenna nets after one round of diodes.

**Hold.** The repair fixes hold on the old routes, with the changed clock
nets on a placement estimate, and then routes every net again. On its own
extraction afterwards the fast corner missed hold by 0.142 ns on 22
endpoints, mostly scan inputs of u_factor_control and u_reciprocal, and
a whole signoff run of that database (stopped after the timing checks)
read -0.106 ns on 21 endpoints and 153.9 ps of clock slew on
u_row_table.base[2][41] at the typical corner. The new hold stage repairs
hold on the extraction of the final routes (231 delay cells at a margin
of 0.06 ns), gives own leaf buffers that hang on a tree net a tree buffer
of their own (3 nets: clk_tree_123_root_net had reached 0.626 pF and made
its next level take 0.70 ns), gives the clock pin over the slew target a
leaf buffer, and routes the 234 split nets again incrementally around the
other wires (0 violations, 12 minutes on 10 threads).

=================================  ==================  ==================
figure                             run 5b              run 6
=================================  ==================  ==================
insertion delay, slow              3.258 ns            2.740 ns
insertion delay, typical / fast    2.320 / 1.774 ns    1.917 / 1.423 ns
mean arrival, slow                 2.594 ns            2.437 ns
spread, slow                       1.274 ns            0.911 ns
SRAM lead, slow                    0.991 to 1.360 ns   0.834 to 1.204 ns
SRAM lead, typical                 0.660 to 0.976 ns   0.563 to 0.881 ns
SRAM lead, fast                    0.468 to 0.743 ns   0.410 to 0.682 ns
repair's extraction, slow setup    -0.290 ns           -0.076 ns
repair's extraction, fast hold     +0.009 ns           +0.016 ns
cells added after routing          405                 465 + 235
=================================  ==================  ==================

The latest register of run 6 is u_factor_control.reciprocal_y1_held[2],
in a group below a leaf gate behind the factor unit's gate that carries no
delay buffer, so the repair has nothing left to take out there. It misses
2.7 ns by 0.040 ns.

Run 6's signoff run, ``signoff run signoff/jd_solver.toml -j 6 --record``
in a copy of the checkout at 657df82, took 86 minutes, most of it in DRC.
Verdict SIGNOFF FAIL: 27 checks passed (lock, design, size, placement,
structure, antenna, bench, grid, equivalence, crossings, coverage,
parasitics, electrical, corners, macros, constrained, exceptions, clocks,
sdc, power at 78.9 mW, gate simulation, routing, IR drop, LVS, mutants,
RTL and DRC). Slack failed only because its pending row, written for run
5b, named nothing that failed: setup is met with a worst slack of
+0.122 ns and hold with +0.059 ns in both modes at every corner. Goals
(the cycle goal) and faults (long_clock_root, whose clean copy fails the
insertion limit) were open. It wrote runs/signoff.csv. The own checks on
run 6: insertion delay 2.740 ns slow (fails), 1.917 typical, 1.423 fast;
scan shift through 8 chains and 10,884 flops passes; utilization 52.90%
at the floorplan and 57.45% final; idle power ratio 2.42% (1.592 mW over
65.70 mW); clock-pin slew at most 97.5 ps at the typical corner in both
modes (passes). ``make views`` on the final database passed its read-back
(199 LEF pins for 199 ports, clk to m_axis_tvalid 3.013 ns slow and
1.373 ns fast).

With the slack row removed from the pending list (0cebbe4),
``signoff run signoff/jd_solver.toml --only slack,goals,faults -j 6`` on
the same database passed slack on 42 of 42 items and left faults open
(long_clock_root); goals could not be judged in that partial run, since
it measured no bench or layout figures. The whole run was not repeated.

Run 7: the clock tree on the slow corner's RC
---------------------------------------------

Run 7 takes run 5's placement (the stages up to placement are unchanged
apart from the frozen outline, which gives the same die and core) through
the clock tree of 2ed8ab1, the route stage, the repair after routing of
c383e59, the hold stage, fill, GDS, the hand-off views of 4480022, the own
checks and the whole signoff run. The flow ran on 8 threads to the route
stage and on 11 after it, beside other runs. runs/clock_tree.rst gives the
cause and the changes to the tree; this section gives the routed result.

**Tree stage.** On the fitted estimate the latest group before delay
buffers is 2.642 ns (two registers below _279011_ with leaf buffers of
their own), against the budget of 2.4 ns. Every other group was padded to
2.4 ns at most, with 194 delay buffers in three rounds. SRAM clocks lead
2.4 ns by 0.540 to 1.059 ns. 721 hold cells, and setup -0.132 ns after the
stage's repair.

**Route stage.** 56 minutes. On the global routes the slow setup was
-1.171 ns (TNS -125.4 ns) before repair and -0.166 ns (TNS -0.9 ns) after
it; detailed routing ended with 0 violations, and again after one round
of diodes on 78 nets.

**Repair after routing.** The first attempt extracted the routes in the
same session as the repair, ran a whole global route after it and kept the
wires of the other nets. Detailed routing then started from 1,191,482
violations (556,838 shorts on Metal3, 253,635 minimum-area errors on
Metal2) and was stopped. A trial of detailed routing alone on the route
stage's database, with 5% of the nets and every net on a port or SRAM pin
unrouted, had converged to 0 violations in 12 minutes, and a database
written after extraction had every wire encoded anew (all 96,360 wires
compared differed from the route stage's). Extraction therefore runs in a session of its own, and the changed
nets are made again under their names so that incremental global routing
takes them (it ignored old nets connected again). The stage then took
27 minutes: extraction 1, repair 7, routing 20.

======================================  =====================
repair after routing, run 7             figure
======================================  =====================
slow setup on its extraction, before    -1.282 ns (TNS -53.9)
clock arrival before, latest / mean     2.799 / 2.326 ns
delay buffers taken out                 7 of 6 of 65 chains
clock arrival after, latest / mean      2.575 / 2.320 ns
cells added, new or changed             373, 1,314
nets routed again                       5,185 and 193 on pins
detailed route                          0 violations, 7 passes
antenna                                 2 rounds, 0 nets left
slow setup / fast hold after            +0.059 / +0.004 ns
======================================  =====================

The slow setup before the repair was worse than in run 6 (-0.685 ns),
mostly on the enables of leaf gates (_278931_/GATE), which now sit at the
centre of their registers and see the clock earlier than the registers
that drive them. The repair met them.

**Hold stage.** 13 minutes: 82 hold buffers on 157 endpoints, one round of
diodes, setup +0.059 ns slow and hold +0.120 ns slow and +0.046 ns fast on
its extraction, latest register clock arrival 2.627 ns there.

**Own checks** (commit c383e59, in a clone beside the database):

=================================  ==================  ==================
figure                             run 6               run 7
=================================  ==================  ==================
insertion delay, slow, nominal RC  2.740 ns (fails)    2.535 ns
insertion delay, typical / fast    1.917 / 1.423 ns    1.773 / 1.336 ns
mean arrival, slow, nominal RC     2.437 ns            2.259 ns
spread, slow                       0.911 ns            0.970 ns
SRAM lead, slow, nominal RC        0.834 to 1.204 ns   0.760 to 1.137 ns
SRAM lead, typical                 0.563 to 0.881 ns   0.506 to 0.825 ns
SRAM lead, fast, nominal RC        0.410 to 0.682 ns   0.359 to 0.634 ns
clock-pin slew, typical            97.5 ps             98.3 ps
scan shift                         8 chains, pass      8 chains, pass
utilization, floorplan / final     52.90 / 57.45%      52.90 / 57.07%
idle power ratio                   2.42%               2.71% (1.588 mW
                                                       over 58.55 mW)
repair after routing               61 min              27 min
=================================  ==================  ==================

The latest register at the slow corner is now u_gram_former.variance[62]
(2.535 ns on the insertion-delay script's extraction).
``make views`` on the final database passed its read-back with 70 pass
lines and its damaged copies failed as they should (clk to m_axis_tvalid
2.764 ns slow, 1.817 typical, 1.269 fast).

Run 7's signoff run, ``signoff run signoff/jd_solver.toml -j 8 --record``
in a clone of c383e59 beside the database, took 85 minutes, 77 of them in
DRC. Verdict::

  SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup is met with +0.230 ns at the slow corner (u_pivot_buffer.read_bypass
to pivot_data[82]), +2.060 ns typical and +3.045 ns fast in func mode, and
hold with +0.176, +0.126 and +0.072 ns in both modes. No clock pin is over
150 ps (97.9 ps typical), the port skews are within their limits, no pin
breaks an electrical limit, no net an antenna rule, DRC (862 rules) and
LVS (286,491 instances, 101,894 nets) are clean, the static drop is
0.072% on VSS and 0.082% on VDD, and power is 71.81 mW on the run
``test=workload`` in func mode at the typical corner. The cycle goal
(57,555 against 59,466) and the die area (5,899,898 um2) pass, and the
fault long_clock_root now fails the insertion-delay check on its damaged
copy as it should. It wrote runs/signoff.csv. Run 7 started from run 5's
placement, not from a clean checkout, so it does not stand for the clean
``make signoff`` of the current flow.

Run 8: make signoff from a clean checkout
-----------------------------------------

Run 8 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8``
on a fresh clone of commit 356f0b6 with an empty build folder, nothing
else running on the machine. It rebuilt every stage from the RTL of
701e616 and the committed flow: synthesis, floorplan on the frozen
outline, scan, power grid, placement, clock tree, routing, the repair after
routing, the hold stage, fill, GDS, the hand-off views, the own checks and
the whole signoff run. The flow has not changed since run 7, so run 8
differs from run 7 only in that it starts from the RTL instead of run 5's
placement, and in the thread count.

**What changed since run 6** (runs/clock_tree.rst gives the causes):

* The tree stage estimates clock wires at 1.07 ohm and 0.180 fF per um,
  fitted to run 6's slow-corner extraction, and balances each group on its
  latest register to the budget of 2.4 ns instead of to a common target.
* The trunk ends in the unit feed buffers; leaf gates sit at their
  registers' centre and branch buffers halfway back; the ungated tree has
  a tap buffer of its own; SRAMs near the centre are fed there.
* Only the repair after routing changes the tree after routing; the hold
  stage changes no clock net.
* The repair after routing runs in three sessions (extraction, repair,
  incremental routing of only the changed nets).
* The die outline is frozen at 3,072.48 x 1,920.24 um in the flow
  settings.
* ``make signoff`` also runs the floorplan check and the four-state reset
  simulation, and writes the stand-alone hand-off views.

**Stages** (file times of the checkpoints, 8 threads):

=====================================  ========  =================================================
stage                                  minutes   result
=====================================  ========  =================================================
synthesis                              3         73,714 logic cells, 10,884 flops
floorplan, scan, power grid            0.4       die 3,072.48 x 1,920.24 um, 52.90%
global and detailed placement          4
clock tree                             3         latest group 2.647 ns against 2.4 ns; 193 delay
                                                 buffers in 3 rounds; 724 hold cells; slow setup
                                                 -0.180 ns, hold +0.059 ns slow, +0.050 ns fast
route (global and detailed)            49        overflow 0; setup -1.461 ns before repair,
                                                 -0.172 ns after, on the global routes; 0 router
                                                 violations; 1 antenna net repaired
repair after routing                   25        see below
hold stage                             11        139 hold cells; latest register 2.715 ns on
                                                 its extraction
fill, final database, GDS              3
views                                  13        70 read-back checks pass, damaged copies fail
own checks                             22        all pass (below)
signoff run                            84        SIGNOFF PASS, 30 checks passed
=====================================  ========  =================================================

Synthesis to GDS took 1 h 39 min, against 4 h 55 min in run 5 on 6 threads
(route stage 49 against about 80 minutes, repair after routing 25 against
78).

**Repair after routing** (its own extraction, slow corner with capacitance
times 1.12): setup -0.894 ns (TNS -23.8 ns) before, latest clock arrival
2.745 ns and mean 2.362 ns over 10,650 register clock pins; 6 delay
buffers taken out of 6 of 65 chains, 3 clock pins given a leaf buffer for
slew, 1 tree net giving own leaf buffers a buffer of their own; latest
arrival after 2.598 ns, mean 2.357 ns; 346 cells added and 1,180 new or
changed; 4,627 nets routed again incrementally and 517 more on ports and
SRAM pins; one round of diodes on 18 nets, 0 antenna nets left. After the
repair: setup -0.055 ns slow and hold +0.013 ns fast on that extraction.

**Own checks** (in ``make signoff``, on the final database):

=================================  ==================  ==================  ==================
figure                             run 6               run 7               run 8
=================================  ==================  ==================  ==================
insertion delay, slow, nominal RC  2.740 ns (fails)    2.535 ns            2.601 ns
insertion delay, typical / fast    1.917 / 1.423 ns    1.773 / 1.336 ns    1.846 / 1.403 ns
mean arrival, slow, nominal RC     2.437 ns            2.259 ns            2.281 ns
spread, slow                       0.911 ns            0.970 ns            0.981 ns
SRAM lead, slow, nominal RC        0.834 to 1.204 ns   0.760 to 1.137 ns   0.746 to 1.049 ns
SRAM lead, typical                 0.563 to 0.881 ns   0.506 to 0.825 ns   0.500 to 0.778 ns
SRAM lead, fast, nominal RC        0.410 to 0.682 ns   0.359 to 0.634 ns   0.358 to 0.611 ns
clock-pin slew, typical            97.5 ps             98.3 ps             109.1 ps
scan shift                         8 chains, pass      8 chains, pass      8 chains, 10,884
                                                                           flops, pass
utilization, floorplan / final     52.90 / 57.45%      52.90 / 57.07%      52.90 / 57.07%
idle power ratio                   2.42%               2.71%               2.71% (1.588 mW
                                                                           over 58.56 mW)
floorplan check                    not in the run      pass                pass
four-state reset simulation        not in the run      pass                pass (735 samples,
                                                                           0 unknown)
views read-back                    pass                70 pass             70 pass
=================================  ==================  ==================  ==================

The insertion-delay figures in this table (all three runs) were extracted
at nominal RC at every corner: scripts/insertion_delay.tcl then paired the
slow cells with nominal wires, where the block is signed at maximum RC. On
run 8's final database measured again at maximum RC the slow figure is
2.715 ns, over the specification's 2.7 ns ("Run 8 at maximum RC" below).
The latest register at every corner is u_row_table.base[4][42], whose
clock pin got a leaf buffer of its own in the repair after routing
(2.601 ns slow at nominal RC). The clock-pin
slew of 145 ps at the slow corner (u_pivot_buffer.words[8][1]) is reported
by the insertion-delay script; the limit of 150 ps applies at the typical
corner, where it is 109.1 ps.

**Signoff run.** ``signoff run signoff/jd_solver.toml -j 8 --record``, the
last step of ``make signoff``, took 84 minutes, about 63 of them in DRC (the
deck's 862 rules with the kit's extra rules; the longest single deck took
an hour on one thread). ``make signoff`` exited 0: every own check and the
signoff run passed. Verdict::

  SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup is met with +0.113 ns at the slow corner in func mode
(u_pivot_buffer.read_select[0][32] to pivot_data[51]), hold with +0.055 ns
at the fast corner in both modes (memory_read_data[157] to the scan input
of memory_write_data[159]). No clock pin is over 150 ps (108.6 ps typical,
u_row_table.base[0][28]), the port skews are within their limits (clk
0.306 ns against 0.5, clk_cfg 0.415 ns against 0.6, slow, func), no pin
breaks an electrical limit, no net an antenna rule, DRC is clean on 862
rules, LVS is clean (286,508 instances, 101,888 nets, 201 ports), the
static drop is 0.078% on VSS (0.938 mV) and 0.070% on VDD (0.843 mV),
and power is 71.81 mW on the run ``test=workload`` in func mode at the
typical corner. Goals pass (57,555 cycles against 59,466; die
5,899,898 um2) and faults 6 of 6, long_clock_root included. It wrote
runs/signoff.csv, which differs from run 7's in setup slack (+0.113
against +0.230 ns), hold slack (+0.055 against +0.072 ns), power (+0.003 mW),
cell area (+30 um2) and wire length (+0.03%). Whole run from an empty build
folder to the verdict: 3 h 38 min.

========================================  ==================  ==================
figure                                    run 6               run 8
========================================  ==================  ==================
verdict                                   SIGNOFF FAIL        SIGNOFF PASS
setup, func, slow / typical / fast        +0.122 ns slow      +0.113 / +2.141 /
                                                              +3.070 ns
hold, both modes, slow / typical / fast   +0.059 ns worst     +0.138 / +0.130 /
                                                              +0.055 ns
setup, shift, slow                        not recorded        +18.521 ns
clock-pin slew, typical                   97.5 ps             108.6 ps
port skew, clk, func, slow                not recorded        0.306 ns (limit 0.5)
static IR drop, VSS / VDD                 0.092 / 0.086%      0.078 / 0.070%
power, test=workload, func, typical       78.9 mW             71.81 mW
DRC, LVS, antennas                        clean               clean
cycle goal (at most 59,466)               57,555, open        57,555, pass
faults                                    open:               6 of 6
                                          long_clock_root
========================================  ==================  ==================

Release 1.0 run
---------------

``signoff run signoff/jd_solver.toml --release -j 6 --out build/release``
ran in run 8's clone on run 8's database, started once run 8 had written
its GDS (beside run 8's views and own checks), and took 38 minutes.
Verdict::

  SIGNOFF PASS jd_solver: 31 passed; not applicable: frozen, rebuilt, levels

With the release bars, record is judged too: all 21 recorded figures lay
within 2% (a slack within 2% of the period) of runs/signoff.csv as it stood
at 356f0b6, which run 7 had written. Setup +0.113 ns (slow, func,
u_pivot_buffer.read_select[0][32] to pivot_data[51]), hold +0.055 ns (fast,
both modes), power 71.81 mW, wire length 6.794 m against 6.792 m recorded.
The release's DRC ran 590 of the deck's rules: it notes that the kit's
extra rules were not run, since the release has over 10,000 cells, and that
density was not checked. Run 8's whole run (without the release bars) ran
the deck with the extra rules on the same GDS; see the verdict above. The
three SRAM masters are black boxes to DRC and LVS (the kit's layouts). The
equivalence checks compare only with scan_en and scan_mode at 0, and 33
of 35,367 compare points of the RTL check rest on 20,000 random cycles
rather than a proof (reciprocal_y1 and others), as the tool notes. Four
control mutants survive (90, 91, 101, 105), within the bar; tb/README.rst
(Known survivors) gives for each why the ports cannot show it and which
internal checker states the rule.

runs/run8_signoff.txt holds the check lines and verdicts of both runs and
the own checks' pass lines from run 8's log; runs/final.png and
runs/final_small.png are run 8's routed layout.

Rebuild of release 1.0
----------------------

A second clean ``make signoff THREADS=8 SIGNOFF_JOBS=8`` of the release
commit 0eadd77 (the flow of 356f0b6), on a fresh clone beside the lock with
an empty build folder, on a machine of the same kind (15 cores, 47 GB) with
nothing else running, took 4 h 6 min and ended::

  SIGNOFF FAIL jd_solver (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels
  FAIL  record       20 of 21 items passed
          fail setup_slack_ns: 0.36856, recorded as 0.11259 (within 0.2)

The figures below are as that run reported them; its build folder is not
kept here.

===========================================  ===========================  ==============================================
figure                                       run 8 (release 1.0)          rebuild of 0eadd77
===========================================  ===========================  ==============================================
tree stage: deepest group, delay buffers     2.647 ns, 193                2.642 ns, 194
hold cells at the tree                       724                          721
repair after routing: slow setup before      -0.894 ns                    -1.232 ns
repair after routing: latest before / after  2.745 / 2.598 ns             2.802 / 2.595 ns
signoff setup, slow func / typical / fast    +0.113 / +2.141 / +3.070 ns  +0.369 / +2.184 / +3.115 ns
signoff hold, fast / slow                    +0.055 / +0.138 ns           +0.072 / +0.170 ns
wire length                                  6,793,650 um                 6,794,388 um
power, IR drop                               71.81 mW, 0.078%             71.80 mW, 0.082% (0.98 mV)
insertion delay, nominal RC, slow            2.601 ns                     2.571 ns at u_row_table.base[2][41]
insertion delay, nominal RC, typical / fast  1.846 / 1.403 ns             1.822 / 1.381 ns
latest arrival, slow, maximum RC             2.715 ns (below)             2.683 ns, on the signoff run's slow parasitics
clock-pin slew, typical                      109.1 ps                     106.1 ps
idle power ratio                             2.71%                        2.71% (1.588 over 58.54 mW)
===========================================  ===========================  ==============================================

Both syntheses give 73,714 logic cells and 151,054 synthesized cells.

Run 8 at maximum RC
-------------------

scripts/insertion_delay.tcl now extracts each corner as the block is
signed (scripts/extract_corner.tcl): the kit's rules with the capacitance
times 1.12 at the slow corner (maximum RC), times 1 at typical, times 0.88
at fast (minimum RC), the scales that the repair after routing, the hold
stage and the views already used. Run 8's final database
(``make insertion-delay CLOCK_ODB=...`` on the database that run 8 left)
reads:

==========================  ==============================  ========================
figure                      as run 8 reported (nominal RC)  at the signed RC
==========================  ==============================  ========================
latest arrival, slow        2.601 ns                        2.715 ns (maximum RC),
                                                            fails 2.7 ns
mean arrival, slow          2.281 ns                        2.359 ns
SRAM lead, slow             0.746 to 1.049 ns               0.767 to 1.099 ns
clock-pin slew, slow        145 ps                          158 ps
latest arrival, typical     1.846 ns                        1.846 ns (nominal)
latest arrival, fast        1.403 ns                        1.334 ns (minimum RC)
SRAM lead, fast             0.358 to 0.611 ns               0.348 to 0.577 ns
==========================  ==============================  ========================

The latest register at every corner is still u_row_table.base[4][42]. The
slow figure agrees with the 2.715 ns that the repair after routing read on
its own extraction after the hold stage (runs/clock_tree.rst). Run 8 thus
most likely missed the specification's limit, which the release notes
gave as met with 0.099 ns to spare.

Repeatability
-------------

Each stage's database was hashed (sha256, first 12 digits) in run 8's
build folder and in two clean builds of 0eadd77 begun side by side on this
machine with ``THREADS=8`` (r1 and r2). Before the fix, r1 and r2 went
through the clock tree; after it, from the scan stage through placement
again:

==================  ============  ==================  ==================
database            run 8         r1 / r2, 0eadd77    r1 / r2, name order
==================  ============  ==================  ==================
synth.v             14afda4d3bec  same / same         same / same
floorplan.odb       41cc0046bbe9  same / same         same / same
scan.odb            d8860f8a2dfc  541d62f8f1f0 /      5bb9bf30df9f /
                                  080907b7b2b2        5bb9bf30df9f
pdn.odb             4fd756c2c521  d4c1b4582c08 /      baef73ceb222 /
                                  5e9ba1bbfc51        baef73ceb222
global_place.odb    930efdb1c7dd  f3a6b93c7cce /      a5731a521fb2 /
                                  598688e5cc29        a5731a521fb2
place.odb           8ecb1abb1d5f  differ              dc368d852b7f /
                                                      dc368d852b7f
==================  ============  ==================  ==================

The three scan databases write the same DEF, so they differ only in the
order of the database's objects. The scan stage takes the test-enable ties
of the clock gates off and deletes the nets that are left, and it took them
in the order of their Tcl handles, which follow memory addresses. The ids
that those nets freed were given to the buffers that placement inserts, in
another order in each build, and placement took the nets in id order. The
global placement logs agree to the last digit up to the timing-driven
repair at iteration 290 and part from iteration 310 on (HPWL 4.845941e+06
against 4.845938e+06), and the placed databases differ from there. The
scan stage now deletes the nets in name order (flow/scan.tcl); the repair
after routing took nets off their wires in handle order too and now also
takes them in name order (flow/eco.tcl). With that, r1 and r2 give the
same databases through placement, byte for byte.
