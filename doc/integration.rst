Integration notes
=================

jd_solver is delivered as a hard block for the receiver chip, which places
three instances, one per carrier. Each instance is the same layout, with
its own clocks, resets, streams, register port and scan ports, and nothing
is shared between them inside the block. These notes give what the chip
needs to place and connect the instances and what the block assumes of the
chip. The ports and their protocol are specified in the interface document.

These notes describe the layout that commit bba5b99 builds from the RTL
of commit 2d262d2. Run 16 built it and signed it off: one ``make signoff
THREADS=8 SIGNOFF_JOBS=8`` from a clean checkout of that commit with an
empty build folder, which rebuilt every stage from the RTL to GDS, wrote
the views, ran the own checks and ended its signoff run with SIGNOFF PASS
(Full runs, section "Run 16"). Every figure below comes from run 16:
"views, run 16" marks a figure read from the views that it wrote, and the
others name the check that read them.

Views
-----

``make views`` writes the hand-off views from the final database into
build/flow/views/ and then reads each of them back. ``make signoff`` builds
them too.

===================================================  ==========================================================
file                                                 content
===================================================  ==========================================================
``jd_solver.lef``                                    abstract: outline, pins and obstructions
``jd_solver_slow.lib``, ``_typical``, ``_fast``      timing models of the functional mode, with supply pins
``jd_solver_slow.spef``, ``_typical``, ``_fast``     parasitics extracted for each corner
``jd_solver.v``                                      netlist without filler cells
``jd_solver_func_slow.sdc`` and five more            constraints by mode (``func``, ``shift``) and corner
``jd_solver.gds``                                    layout with the kit's cell and SRAM views
===================================================  ==========================================================

The views are made as follows.

* The abstract comes from ``write_abstract_lef -bloat_occupied_layers``,
  whose obstructions cover the whole outline on every layer that the block
  uses, its own pins included. flow/views.tcl writes them again from the
  database, so that on each layer they leave out the pin shapes and the
  layer's minimum spacing around them.
* Each model is written by ``write_timing_model`` in an OpenROAD session of
  its own, with only that corner's cell and SRAM Liberty loaded. With
  several corners loaded, the fast model would carry the slow
  clock-to-output delays and hide hold misses at the chip. The models are
  written from the functional SDC without its ``set_driving_cell`` lines,
  because ``write_timing_model`` would add the clock port's driving cell to
  every arc.
* ``write_timing_model`` sets the derates aside, leaves out the clock
  uncertainty and writes only the late clock-to-output delay. flow/views.tcl
  therefore sets every setup, hold and clock-to-output arc again from the
  block's own paths under the hand-off SDC of that corner, with the SDC's
  5% derates and clock uncertainty included. The setup arcs carry 0.300 ns
  of uncertainty on ``clk`` and 0.600 ns on ``clk_cfg``, and the hold arcs
  0.050 ns. Each clock-to-output arc has a late delay, taken with the late
  derate, and an early delay, taken with the early derate.
* VDD and VSS are then turned into ``pg_pin`` groups (``primary_power`` and
  ``primary_ground``) with a ``voltage_map`` taken from the ``nom_voltage``
  of the kit's cell Liberty at that corner (1.08 V slow, 1.20 V typical,
  1.32 V fast), and every signal pin names them as its related supply pins.
* The parasitics are extracted with the kit's rules in the same session.
  The capacitance is scaled by 1.12 at the slow corner and by 0.88 at the
  fast corner, as in the repair after routing and the insertion-delay
  script.
* The hand-off SDCs are the flow's SDCs of each mode, read on the final
  database with that corner's parasitics. The flow's SDCs count each port
  budget from the clock arrival at the register nearest the mean arrival,
  through a helper of the signoff command that a chip team does not have.
  The hand-off copies state the same budgets as plain figures at the ports,
  so there is one SDC for each mode and corner. They keep the clocks,
  uncertainties, derates, case analysis, drivers, loads and every exception
  with its reason as a comment. The drivers and loads are the block's
  assumptions of its neighbours: ``sg13g2_buf_8`` on the clocks,
  ``sg13g2_buf_2`` on the other inputs, 40 fF on the output stream and
  20 fF on the other outputs.

Outline and pins
----------------

The die is a rectangle of 3,072.48 x 1,920.24 um (views, run 16), 1.6 times
as wide as tall. All 199 signal pins are on Metal3, 0.72 x 0.20 um, at the
die edge (views, run 16):

=====  ====  ==================================================================  ===================
edge   pins  ports                                                               y range, um
=====  ====  ==================================================================  ===================
west   156   ``clk``, ``clk_cfg``, ``rst_n``, ``rst_cfg_n``, ``s_axis_*``,       637.88 to 1,354.18
             ``cfg_*``, ``scan_in``, ``scan_en``, ``scan_mode``
east   43    ``m_axis_*``, ``scan_out``                                          931.88 to 1,091.68
=====  ====  ==================================================================  ===================

The channel estimator sits beside the west edge and the demapper across the
die, which is why the input stream has a budget of 4.0 ns and the output
stream one of 5.0 ns (see Clocks). Nothing of the block is on TopMetal2 or
TopVia2, so the chip routes across the block on TopMetal2 only. The
abstract blocks Metal1 to Metal5 and TopMetal1 over the whole outline apart
from the pins and their spacing.

The abstract carries no antenna values for its pins. The chip must protect
the nets that it routes to the block's inputs and from its outputs, since
its own antenna check cannot see the gates inside the block.

Power
-----

The block's supply pins are its TopMetal1 straps: 30 VDD and 31 VSS straps
(views, run 16), each 6 um wide and running the full height of the block.
The straps of one net are 100 um apart, and VDD and VSS alternate every
50 um. Metal1 rails under every row reach them through stacked vias, and
Metal5 straps over the SRAMs join the macros' supply pins.

The chip joins the straps from its own TopMetal2 grid with TopVia2 where
the two cross. The block's static-drop analysis assumes TopMetal2 straps of
each net every 150 um (``CHIP_GRID_PITCH`` in flow/settings.mk), with the
supply entering where they cross the block's straps. A sparser chip grid
needs the analysis run again.

The specification's limit of 3% per rail covers the chip grid's drop and the
block's own together, since the two add. The signoff run of run 16 measured
the block's own static drop at 0.079% on VDD (0.943 mV) and 0.088% on VSS
(1.06 mV). The chip's grid may therefore drop up to 2.92% of the supply on
VDD and 2.91% on VSS at each instance's straps (run 16).

Clocks
------

``clk`` (100 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other.
Every crossing inside the block is a two-flop synchroniser with held data,
so the chip needs no relation between them in functional use. The block
supports ``clk`` periods of 10 to 40 ns and ``clk_cfg`` periods of 20 to
40 ns. It is signed off at 10 ns and 20 ns. The interface document gives
the register port's cycle counts over that range.

The insertion delay of ``clk`` from its port to the latest register, the
mean arrival at the registers, the lead of the SRAM clock pins over that
mean and the largest slew at the register and SRAM clock pins are from
scripts/insertion_delay.tcl on run 16. The script extracts each corner as
the block is signed: maximum RC at the slow corner (the kit's rules with
the capacitance times 1.12), nominal at the typical corner and minimum RC
at the fast corner (times 0.88).

=======  ===============  ============  ==================  ==============
corner   insertion delay  mean arrival  SRAM clock lead     clock-pin slew
=======  ===============  ============  ==================  ==============
slow     2.611 ns         2.202 ns      0.789 to 1.103 ns   164 ps
typical  1.710 ns         1.447 ns      0.527 to 0.745 ns   102 ps
fast     1.193 ns         1.012 ns      0.366 to 0.536 ns   69 ps
=======  ===============  ============  ==================  ==============

The specification limits the insertion delay to 2.7 ns at the slow corner.
Run 16 reaches 2.611 ns there, at ``memory_address[15]``, one of the
registers whose clock the closure stage delays so that the setup paths
into them meet (Full runs, section "Run 16"). The signoff limit of 150 ps on clock-pin
slew applies at the typical corner. The SRAM clocks are taken from higher
up the tree, so that they arrive ahead of the registers by the lead above.

The models carry the earliest and the latest clock pin behind each clock
port, SRAM clock pins included, as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on the port (rising edge, views, run 16). A chip
clock tree builder can take them as the pin's insertion delay. They are
written by ``write_timing_model`` without the SDC's 5% derates and without
the clock port's driving cell, which the insertion-delay script includes,
so the latest ``clk`` pin at the slow corner reads 2.456 ns there against
the script's 2.611 ns.

=======  ====================  ====================
corner   ``clk``, ns           ``clk_cfg``, ns
=======  ====================  ====================
slow     1.128 to 2.456        0.240 to 0.852
typical  0.722 to 1.611        0.156 to 0.556
fast     0.491 to 1.126        0.110 to 0.387
=======  ====================  ====================

The port budgets of the specification count from the clock arrival at the
block's registers. The hand-off SDCs take the register nearest the mean
arrival, its late arrival for ``-max`` and its early arrival for ``-min``
(views, run 16):

=======  ======================  ==========================
corner   ``clk`` late / early    ``clk_cfg`` late / early
=======  ======================  ==========================
slow     2.198 / 1.937 ns        0.808 / 0.701 ns
typical  1.451 / 1.256 ns        0.522 / 0.449 ns
fast     1.015 / 0.871 ns        0.356 / 0.304 ns
=======  ======================  ==========================

An input delay in the hand-off SDC is the budget plus that arrival, and an
output delay the budget less it. At the slow corner the input stream's
``-max`` of 4.0 ns becomes 6.198 ns, and the output stream's 5.0 ns becomes
2.802 ns (views, run 16).

The chip must therefore clock the registers that drive and capture an
instance's stream ports (in the channel estimator and the demapper) at that
arrival after the edge at the instance's ``clk`` port, 1.937 to 2.198 ns
later at the slow corner (views, run 16). The same holds for the register
port's requester and ``clk_cfg``. A chip tree that clocks them earlier or
later moves the slack of every port path by the difference. Nothing passes
between the instances, so they need no balance against each other.

Resets
------

Both resets are asynchronous, asserted low, and released through a reset
synchroniser in each domain that they reach. Each must be held low with both
clocks running for at least 40 ns, two ``clk_cfg`` cycles and three ``clk``
cycles, whichever is longest (40 ns at 100 MHz and 50 MHz). The two may
be asserted and released in any order or together, and each may be pulsed
alone. The testbench runs each reset alone and both together at that
length (runs ``test=reset_compute``, ``test=reset_config`` and
``test=reset_both``).

* ``rst_n`` alone abandons the timeslot in flight, clears the applied
  configuration, the packet error count, the status values and the
  timeslot count, and holds ``s_axis_tready`` low until the requester
  writes ``APPLY`` again. The register port's shadow registers keep their
  values.
* ``rst_cfg_n`` alone returns the register port to its reset state. The
  compute side, both streams and a running timeslot go on unchanged. After
  the release the status copies read zero until they are current again.

``s_axis_tready`` stays low after ``rst_n`` until the first ``APPLY``
completes, so after power-up the chip releases both resets and then writes
the configuration and ``APPLY`` through the register port. The interface
document gives the outcome of a reset during an apply handshake, cycle by
cycle.

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, with 1,360 and
1,361 flops each, 10,885 flops in all (run 16). In shift both
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz from one
tester source. In functional use the chip holds both at 0. The SRAMs are not
in the chains and need the chip's own memory test. Their BIST inputs are
tied inactive inside the block.

Three chains (5, 6 and 7 in run 16) hold ``clk_cfg`` flops. Each of them
takes its ``clk_cfg`` flops first and changes clock once. A lockup latch
(``sg13g2_dllrq_1``, reset tied high) follows the last ``clk_cfg`` flop and
is open while ``clk_cfg`` is low, so the ``clk`` flop after it can take its
clock up to half a shift period (20 ns) before or after ``clk_cfg``. The
chip's two test clock paths may therefore differ by that much in shift. Note
that this tolerance follows from the latch and was not timed: the shift mode
is signed off with both clocks in phase at the ports, and hold is met there
in run 16 (+0.064 ns at worst, fast corner). The shift SDC gives
``scan_in`` and ``scan_out`` 10 ns each from the mean clock arrival, and the scan shift simulation
(scripts/scan_shift.sh) passes through all eight chains in run 16.

Between timeslots
-----------------

Uplink uses at most three of seven timeslots, so the block is idle most of
the frame. Between timeslots it waits for the next packet with
``s_axis_tready`` high. The clock gates of the lanes, the operand network,
the pivot, Gram, factorization, solve and row-table units, the output
formatter and every SRAM are then closed, and the input stream, the
sequencer and the register port keep their clocks. The register port's
status copies are refreshed by a handshake that keeps running while both
resets are released.

Standard-cell power between timeslots is 1.550 mW against 58.04 mW at full
load, 2.67% (run 16, scripts/power_ratio.sh, from the idle window and the
sustained load of the testbench run ``test=workload``), within the
specification's 15%. The signoff power check read 70.88 mW for the whole
block in run 16, on the same run in the functional mode at the typical
corner.

How to read the models
----------------------

The models are meant to be timed as they stand. Their setup, hold and
clock-to-output arcs already carry the hand-off SDC's derates and clock
uncertainty, so the chip should time each instance without derating it
again and without its own uncertainty at the instance's checks. In OpenSTA
that means ``set_timing_derate`` of 1.0, early and late, for ``-cell_delay``
and ``-cell_check`` on the instance, and ``set_clock_uncertainty 0`` on its
``clk`` and ``clk_cfg`` pins. Timed that way, every port reads the block's
own slack (tables below).

A chip that derates the instances again, or applies its own uncertainty at
their pins, counts the derates and the uncertainty twice. The result is
pessimistic and never optimistic, and the last two columns of the tables
show by how much. Setup at the inputs loses the most, 0.300 ns on ``clk``
and 0.600 ns on ``clk_cfg``. At the slow corner this takes ``m_axis_tready``
from 0.703 ns to 0.403 ns (views, run 16). Read that way, every port still
meets its budget at every corner, the closest being the hold of the
register port's inputs and of the input stream at the fast corner
(0.010 ns).

Port budgets against the models
-------------------------------

The tables compare the models with the block's own timing under the
functional hand-off SDC of each corner (views, run 16). "Slack through the
model" times the model in a wrapper with the block's ports, read as above.
"Slack of the block" times the block's netlist with the corner's
parasitics (the read-back of the hand-off SDC). Both are the worst slack
over the group's ports. "Model arc" is the model's arc for the group: its
largest setup or hold value at an input, its longest (setup) or shortest
(hold) clock-to-output delay at an output, at the ports' loads. "SDC delay"
is the input or output delay that the hand-off SDC sets on the group's
ports. "Largest difference" is the most by which the model reads any port
of the group better than the block, and "at port" names that port. "SDC
applied again" is
the worst slack through the model with the hand-off SDC's derates and
uncertainty applied to the instance as well. The difference beside it is
its largest over the group's ports, so every port of the group reads at
least that much below the block. scripts/views_ports.tcl writes the tables
(``make views-table``, which ``make views`` also runs).

The clock ports are not in the tables, since their slack covers the paths
inside the block, and neither are ``scan_en`` and ``scan_mode``, which the
functional SDC holds at 0. The six ``cfg_wdata`` inputs that nothing reads
are left out too (see What the views leave out).

Slow corner:

=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
ports          check                   model arc, ns  SDC delay, ns  slack through the model, ns  slack of the block, ns  largest difference, ns  at port           SDC applied again, ns  difference, ns
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
s_axis_*       setup                   1.914          6.198          1.886                        1.886                   +0.000                  s_axis_tdata[30]  1.586                  -0.300
s_axis_*       hold                    1.579          1.937          0.357                        0.357                   +0.000                  s_axis_tdata[47]  0.307                  -0.050
s_axis_tready  clock to output, setup  3.691          1.802          4.194                        4.194                   -0.000                  s_axis_tready     4.010                  -0.185
s_axis_tready  clock to output, hold   3.166          -1.937         1.191                        1.191                   +0.000                  s_axis_tready     1.032                  -0.158
m_axis_tready  setup                   2.094          7.198          0.703                        0.703                   +0.000                  m_axis_tready     0.403                  -0.300
m_axis_tready  hold                    1.467          1.937          0.473                        0.473                   +0.000                  m_axis_tready     0.423                  -0.050
m_axis_*       clock to output, setup  3.092          2.802          3.793                        3.793                   +0.000                  m_axis_tdata[4]   3.639                  -0.137
m_axis_*       clock to output, hold   2.393          -1.937         0.418                        0.418                   +0.000                  m_axis_tdata[18]  0.298                  -0.120
cfg_*          setup                   4.486          9.808          5.725                        5.725                   +0.000                  cfg_addr[2]       5.125                  -0.600
cfg_*          hold                    0.428          0.701          0.252                        0.252                   +0.000                  cfg_wdata[18]     0.202                  -0.050
cfg_ack        clock to output, setup  1.498          8.192          9.674                        9.674                   +0.000                  cfg_ack           9.599                  -0.075
cfg_ack        clock to output, hold   1.305          -0.701         0.586                        0.586                   -0.000                  cfg_ack           0.521                  -0.065
cfg_rdata      clock to output, setup  1.647          8.192          9.526                        9.526                   +0.000                  cfg_rdata[7]      9.443                  -0.073
cfg_rdata      clock to output, hold   1.271          -0.701         0.552                        0.552                   +0.000                  cfg_rdata[29]     0.489                  -0.064
scan_in        setup                   0.829          6.198          2.960                        2.960                   +0.000                  scan_in[4]        2.960                  +0.000
scan_in        hold                    1.374          1.937          0.559                        0.559                   +0.000                  scan_in[1]        0.509                  -0.050
scan_out       clock to output, setup  3.272          1.802          4.613                        4.613                   +0.000                  scan_out[2]       4.449                  -0.152
scan_out       clock to output, hold   2.633          -1.937         0.658                        0.658                   +0.000                  scan_out[2]       0.526                  -0.132
rst_*          setup                   0.629          -              9.357                        9.357                   +0.000                  rst_cfg_n         9.357                  +0.000
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============

Typical corner:

=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
ports          check                   model arc, ns  SDC delay, ns  slack through the model, ns  slack of the block, ns  largest difference, ns  at port           SDC applied again, ns  difference, ns
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
s_axis_*       setup                   1.122          5.451          3.426                        3.426                   +0.000                  s_axis_tdata[60]  3.126                  -0.300
s_axis_*       hold                    1.088          1.256          0.166                        0.166                   +0.000                  s_axis_tdata[61]  0.116                  -0.050
s_axis_tready  clock to output, setup  2.297          2.549          4.846                        4.846                   +0.000                  s_axis_tready     4.731                  -0.115
s_axis_tready  clock to output, hold   1.948          -1.256         0.650                        0.650                   -0.000                  s_axis_tready     0.552                  -0.097
m_axis_tready  setup                   1.296          6.451          2.251                        2.251                   +0.000                  m_axis_tready     1.951                  -0.300
m_axis_tready  hold                    1.004          1.256          0.252                        0.252                   -0.000                  m_axis_tready     0.202                  -0.050
m_axis_*       clock to output, setup  1.987          3.549          4.156                        4.156                   +0.000                  m_axis_tdata[30]  4.056                  -0.089
m_axis_*       clock to output, hold   1.541          -1.256         0.243                        0.243                   +0.000                  m_axis_tdata[25]  0.166                  -0.077
cfg_*          setup                   2.873          9.522          7.618                        7.618                   +0.000                  cfg_wdata[24]     7.018                  -0.600
cfg_*          hold                    0.303          0.449          0.131                        0.131                   +0.000                  cfg_addr[7]       0.081                  -0.050
cfg_ack        clock to output, setup  0.935          8.478          9.964                        9.964                   -0.000                  cfg_ack           9.917                  -0.047
cfg_ack        clock to output, hold   0.813          -0.449         0.335                        0.335                   +0.000                  cfg_ack           0.294                  -0.041
cfg_rdata      clock to output, setup  1.017          8.478          9.882                        9.882                   +0.000                  cfg_rdata[10]     9.831                  -0.046
cfg_rdata      clock to output, hold   0.796          -0.449         0.318                        0.318                   +0.000                  cfg_rdata[11]     0.278                  -0.040
scan_in        setup                   0.476          5.451          4.065                        4.065                   +0.000                  scan_in[1]        4.065                  +0.000
scan_in        hold                    0.953          1.256          0.300                        0.300                   +0.000                  scan_in[1]        0.250                  -0.050
scan_out       clock to output, setup  2.096          2.549          5.046                        5.046                   +0.000                  scan_out[3]       4.941                  -0.098
scan_out       clock to output, hold   1.682          -1.256         0.384                        0.384                   +0.000                  scan_out[4]       0.299                  -0.084
rst_*          setup                   0.379          -              9.614                        9.614                   +0.000                  rst_n             9.614                  +0.000
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============

Fast corner:

=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
ports          check                   model arc, ns  SDC delay, ns  slack through the model, ns  slack of the block, ns  largest difference, ns  at port           SDC applied again, ns  difference, ns
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============
s_axis_*       setup                   0.736          5.015          4.249                        4.249                   +0.000                  s_axis_tdata[54]  3.949                  -0.300
s_axis_*       hold                    0.810          0.871          0.060                        0.060                   +0.000                  s_axis_tdata[13]  0.010                  -0.050
s_axis_tready  clock to output, setup  1.516          2.985          5.193                        5.193                   +0.000                  s_axis_tready     5.117                  -0.076
s_axis_tready  clock to output, hold   1.297          -0.871         0.381                        0.381                   -0.000                  s_axis_tready     0.316                  -0.065
m_axis_tready  setup                   0.846          6.015          3.139                        3.139                   +0.000                  m_axis_tready     2.839                  -0.300
m_axis_tready  hold                    0.743          0.871          0.128                        0.128                   -0.000                  m_axis_tready     0.078                  -0.050
m_axis_*       clock to output, setup  1.351          3.985          4.358                        4.358                   +0.000                  m_axis_tdata[21]  4.291                  -0.061
m_axis_*       clock to output, hold   1.053          -0.871         0.137                        0.137                   +0.000                  m_axis_tdata[4]   0.084                  -0.053
cfg_*          setup                   1.987          9.356          8.665                        8.665                   +0.000                  cfg_wdata[2]      8.065                  -0.600
cfg_*          hold                    0.233          0.304          0.060                        0.060                   +0.000                  cfg_addr[5]       0.010                  -0.050
cfg_ack        clock to output, setup  0.624          8.644          10.117                       10.117                  +0.000                  cfg_ack           10.086                 -0.031
cfg_ack        clock to output, hold   0.545          -0.304         0.205                        0.205                   -0.000                  cfg_ack           0.178                  -0.027
cfg_rdata      clock to output, setup  0.671          8.644          10.070                       10.070                  +0.000                  cfg_rdata[25]     10.036                 -0.031
cfg_rdata      clock to output, hold   0.537          -0.304         0.197                        0.197                   +0.000                  cfg_rdata[26]     0.170                  -0.027
scan_in        setup                   0.295          5.015          4.685                        4.685                   +0.000                  scan_in[7]        4.685                  +0.000
scan_in        hold                    0.709          0.871          0.159                        0.159                   +0.000                  scan_in[4]        0.109                  -0.050
scan_out       clock to output, setup  1.416          2.985          5.293                        5.293                   +0.000                  scan_out[0]       5.222                  -0.066
scan_out       clock to output, hold   1.141          -0.871         0.225                        0.225                   +0.000                  scan_out[3]       0.168                  -0.057
rst_*          setup                   0.242          -              9.753                        9.753                   +0.000                  rst_cfg_n         9.753                  +0.000
=============  ======================  =============  =============  ===========================  ======================  ======================  ================  =====================  ==============

Every slack is positive at all three corners, through the model and in the
block, and no port reads better through the model than in the block
(views, run 16). With the SDC applied again, every slack stays positive.

Checks of the views
-------------------

``make views`` fails unless every check below passes, and each check is
shown to fail on a damaged copy (``make views-negative``, which ``make
views`` runs). For the views of run 16 all 146 checks passed, the 13 on
damaged copies among them.

* Every view exists and is not empty, every netlist port is a model pin,
  and VDD and VSS are not.
* The abstract (scripts/views_lef.tcl) has the database's outline and a pin
  with the same shapes for every port, each on its specified edge and on
  Metal1 to Metal5. VDD and VSS are ``USE POWER`` and ``USE GROUND`` on
  TopMetal1 only and cover every TopMetal1 strap of their nets. The
  obstructions on Metal1 to Metal5 and TopMetal1 cover the outline except
  the pins and their spacing, and touch neither. Nothing is on TopMetal2 or
  TopVia2.
* Each model (scripts/views_liberty.tcl) is read alone by ``read_liberty``
  at its corner without an error or a warning. Its ``voltage_map`` matches
  the kit's cell Liberty of that corner, VDD and VSS are ``pg_pin`` groups
  of the right type, and every signal pin names them.
* Each hand-off SDC (scripts/views_sdc.tcl) holds only plain SDC commands,
  with no variable, sourced file or procedure of the flow. It is read in a
  fresh OpenROAD session on the netlist, the Liberty files and the
  parasitics of its corner, where ``read_sdc`` must give no error and no
  warning, so a name that matches nothing fails. Every port's setup and
  hold slack must then come within 2 ps of the flow's own SDC on the same
  database and parasitics.
* The models give a clock-to-output arc on ``m_axis_tvalid`` and setup and
  hold arcs on ``s_axis_tdata[0]`` at each corner, and the fast
  clock-to-output delay is below 90% of the slow one.
* The port tables (scripts/views_ports.tcl) fail where a model reads a port
  more than 1 ps better than the block at its corner. A port that the block
  times and the model does not counts as better. They also fail where an
  arrival outside the model changes between the readings with and without
  the SDC applied again.

The damaged copies are the functional SDC at the slow corner with one port
name misspelt, the slow model with an unknown ``pg_type``, and the abstract
as ``write_abstract_lef`` left it (obstructions over the pins) with an
obstruction on TopMetal2 and ``cfg_ack`` moved to the east edge. The port
tables are run on three more copies of the slow model:

* The model as ``write_timing_model`` wrote it reads the input stream's
  setup 0.558 ns and the output stream's hold 0.290 ns better than the
  block.
* With the setup arc of ``s_axis_tdata[0]`` 10 ps short, the model reads
  that port 0.010 ns better.
* With the setup uncertainty left out of every setup arc, the model reads
  the setup of the input stream 0.300 ns and of the register port 0.600 ns
  better.

These figures are from the views of run 16.

What the views leave out
------------------------

* The models cover the functional mode only, with ``scan_en`` and
  ``scan_mode`` held at 0, and have no arcs on those two pins. Shift is
  timed flat from the netlist, the parasitics and the shift SDC.
* The setup and hold arcs are scalars. They are exact only for the SDC's
  driving cells (``sg13g2_buf_2`` on the data inputs, ``sg13g2_buf_8`` on
  the clocks).
* A clock-to-output delay is exact only at the SDC's load plus the pin's
  own capacitance. At other loads it changes with the load as in the table
  that ``write_timing_model`` wrote. The output transition tables are also
  as ``write_timing_model`` wrote them.
* Six hold arcs, from ``scan_in[5]``, ``scan_in[6]`` and ``scan_in[7]`` to
  ``clk_cfg``, keep the values of ``write_timing_model``. The SDC sets hold
  false between the two clocks, so the block has no path to take a value
  from.
* Four reset path ends without a clock, which the SDC bounds only by its
  ``set_max_delay`` (``rst_n`` and ``rst_cfg_n``, each edge), are not arcs.
* Outputs driven by tie cells and inputs that nothing reads have no arcs:
  ``cfg_rdata`` bits 19, 23 and 31, and ``cfg_wdata`` bits 7, 15, 19, 23,
  27 and 31 (views, run 16).
* Clock uncertainty between ``clk`` and ``clk_cfg`` (the SDC sets none),
  the slack of the paths between registers inside the block, clock
  reconvergence pessimism inside the block and crosstalk are not
  represented. The paths inside the block are timed with the block, not
  through the models.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are as
  ``write_timing_model`` wrote them (see Clocks).
* The models carry no power. The chip takes the block's power from the
  figures above.
* The slow and fast parasitics are the kit's nominal rules with the
  capacitance scaled, an estimate of maximum and minimum RC. On them the
  views of run 16 read a slow setup WNS of -0.152 ns and a fast hold WNS
  of 0.033 ns, where run 16's signoff run read +0.019 ns and +0.064 ns.
  The views' extraction is thus pessimistic at the slow corner on the
  paths inside the block; the models' port arcs are set on it too.
* The hand-off SDC figures hold for run 16's database at their corner. A new
  database needs the views written again, and a rebuild of the same commit
  may give another database, since the closure stage does not repeat (see
  the README, "Closed and open").
* The abstract carries no antenna values (see Outline and pins).
