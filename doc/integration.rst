Integration notes
=================

jd_solver is delivered as a hard block for the receiver chip, which places
three instances, one per carrier. Each instance is the same layout, with
its own clocks, resets, streams, register port and scan ports, and nothing
is shared between them inside the block. These notes give what the chip
needs to place and connect the instances and what the block assumes of the
chip. The ports and their protocol are specified in the interface document.

Every figure below names the run that made it. Run 8 is the final
database of release 1.0: one ``make signoff`` from a clean checkout of
commit 356f0b6, from the RTL to GDS, views, own checks and the whole
signoff run (Full runs, section "Run 8: make signoff from a clean
checkout"). Figures marked "views" come from ``make views`` on that
database, within that ``make signoff``.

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
  every arc. VDD and VSS are then turned into ``pg_pin`` groups
  (``primary_power`` and ``primary_ground``) with a ``voltage_map`` taken
  from the ``nom_voltage`` of the kit's cell Liberty at that corner (1.08 V
  slow, 1.20 V typical, 1.32 V fast), and every signal pin names them as
  its related supply pins.
* The parasitics are extracted with the kit's rules in the same session.
  The capacitance is scaled by 1.12 at the slow corner and by 0.88 at the
  fast corner, as in the repair after routing.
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

The die is a rectangle of 3,072.48 x 1,920.24 um (run 8), 1.6 times as wide
as tall. All 199 signal pins are on Metal3, 0.72 x 0.20 um, at the die edge
(views, run 8):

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
(views, run 8), each 6 um wide and running the full height of the block.
The straps of one net are 100 um apart, and VDD and VSS alternate every
50 um. Metal1 rails under every row reach them through stacked vias, and
Metal5 straps over the SRAMs join the macros' supply pins.

The chip joins the straps from its own TopMetal2 grid with TopVia2 where
the two cross. The block's static-drop analysis assumes TopMetal2 straps of
each net every 150 um (``CHIP_GRID_PITCH`` in flow/settings.mk), with the
supply entering where they cross the block's straps. A sparser chip grid
needs the analysis run again.

The specification's limit of 3% per rail covers the chip grid's drop and the
block's own together, since the two add. The signoff run of run 8 measured
the block's own static drop at 0.078% on VSS (0.938 mV) and 0.070% on VDD
(0.843 mV). The chip's grid may therefore drop up to 2.92% of the supply on
VSS and 2.93% on VDD at each instance's straps (run 8).

Clocks
------

``clk`` (100 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other.
Every crossing inside the block is a two-flop synchroniser with held data,
so the chip needs no relation between them in functional use.

The insertion delay of ``clk`` from its port to the latest register, and the
lead of the SRAM clocks over the registers, are from scripts/insertion_delay.tcl
on run 8:

=======  ===============  ==================
corner   insertion delay  SRAM clock lead
=======  ===============  ==================
slow     2.601 ns         0.746 to 1.049 ns
typical  1.846 ns         0.500 to 0.778 ns
fast     1.403 ns         0.358 to 0.611 ns
=======  ===============  ==================

The mean arrival at the registers is 2.281 ns at the slow corner (run 8).
The specification limits the insertion delay to 2.7 ns at the slow corner,
and run 8 meets it with 0.099 ns to spare. The SRAM clocks are taken from
higher up the tree, so that they arrive ahead of the registers by the lead
above. The models carry the earliest and the latest
clock pin behind each clock port, SRAM clock pins included, as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the port (rising
edge, views of run 8). A chip clock tree builder can take them as the pin's
insertion delay. They come from the views' own extraction, so the latest
``clk`` pin at the slow corner reads 2.554 ns there against the 2.601 ns of
the insertion-delay script.

=======  ====================  ====================
corner   ``clk``, ns           ``clk_cfg``, ns
=======  ====================  ====================
slow     1.296 to 2.554        0.231 to 0.889
typical  0.819 to 1.740        0.151 to 0.578
fast     0.558 to 1.260        0.107 to 0.400
=======  ====================  ====================

The port budgets of the specification count from the clock arrival at the
block's registers. The hand-off SDCs take the register nearest the mean
arrival, its late arrival for ``-max`` and its early arrival for ``-min``
(views, run 8):

=======  ======================  ======================
corner   ``clk`` late / early    ``clk_cfg`` late / early
=======  ======================  ======================
slow     2.362 / 2.067 ns        0.822 / 0.713 ns
typical  1.576 / 1.370 ns        0.529 / 0.455 ns
fast     1.111 / 0.970 ns        0.360 / 0.308 ns
=======  ======================  ======================

An input delay in the hand-off SDC is the budget plus that arrival, and an
output delay the budget less it. At the slow corner the input stream's
``-max`` of 4.0 ns becomes 6.362 ns, and the output stream's 5.0 ns becomes
2.638 ns (run 8).

The chip must therefore clock the registers that drive and capture an
instance's stream ports (in the channel estimator and the demapper) at that
arrival after the edge at the instance's ``clk`` port, 2.067 to 2.362 ns
later at the slow corner (run 8). The same holds for the register port's
requester and ``clk_cfg``. A chip tree that clocks them earlier or later
moves the slack of every port path by the difference. Nothing passes between
the instances, so they need no balance against each other.

Resets
------

Both resets are asynchronous, asserted low, and released through a reset
synchroniser in each domain that they reach. Each must be held low for at
least 40 ns (two ``clk_cfg`` cycles) with both clocks running. The two may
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
  compute side, both streams and a running timeslot go on unchanged.

``s_axis_tready`` stays low after ``rst_n`` until the first ``APPLY``
completes, so after power-up the chip releases both resets and then writes
the configuration and ``APPLY`` through the register port. The interface
document gives the outcome of a reset during an apply handshake, cycle by
cycle.

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``, with 1,360 and
1,361 flops each, 10,884 flops in all (run 8). In shift both
``scan_en`` and ``scan_mode`` are 1 and both clocks run at 25 MHz from one
tester source. In functional use the chip holds both at 0. The SRAMs are not
in the chains and need the chip's own memory test. Their BIST inputs are
tied inactive inside the block.

Three chains (5, 6 and 7 in run 8) hold ``clk_cfg`` flops. Each of them
takes its ``clk_cfg`` flops first and changes clock once. A lockup latch
(``sg13g2_dllrq_1``, reset tied high) follows the last ``clk_cfg`` flop and
is open while ``clk_cfg`` is low, so the ``clk`` flop after it can take its
clock up to half a shift period (20 ns) before or after ``clk_cfg``. The
chip's two test clock paths may therefore differ by that much in shift. Note
that this tolerance follows from the latch and was not timed: the shift mode
is signed off with both clocks in phase at the ports, and hold is met there
in run 8. The shift SDC gives ``scan_in`` and ``scan_out`` 10 ns each from
the mean clock arrival, and the scan shift simulation
(scripts/scan_shift.sh) passes through all eight chains in run 8.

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

Standard-cell power between timeslots is 1.588 mW against 58.56 mW at full
load, 2.71% (run 8, scripts/power_ratio.sh, from the idle window and the
sustained load of the testbench run ``test=workload``), within the
specification's 15%. The signoff power check read 71.81 mW for the whole
block in run 8, on the same run in the functional mode at the typical
corner.

Port budgets against the models
-------------------------------

The tables compare the models with the block's own timing at the slow and
fast corners, under the functional hand-off SDC of that corner. "Slack
through the model" times the model in a wrapper with the block's ports.
"Slack of the block" times the block's netlist with the corner's
parasitics (the read-back of the hand-off SDC). The model arc is the
group's largest setup or hold arc, or its latest clock-to-output delay for
setup and its earliest for hold, at the SDC's load. scripts/views_ports.tcl
writes the tables (``make views-table``), and these are from the views of
run 8.

Slow corner:

========  ======================  =============  =============  ===========================  ======================  ==============
ports     check                   model arc, ns  SDC delay, ns  slack through the model, ns  slack of the block, ns  difference, ns
========  ======================  =============  =============  ===========================  ======================  ==============
s_axis_*  setup                   1.617          6.362          1.719                        1.513                   +0.205
s_axis_*  hold                    1.503          2.067          0.511                        0.355                   +0.156
m_axis_*  clock to output, setup  3.165          2.638          3.725                        3.812                   -0.087
m_axis_*  clock to output, hold   2.790          -2.067         0.546                        0.415                   +0.130
cfg_ack   clock to output, setup  1.430          8.178          9.680                        9.693                   -0.013
cfg_ack   clock to output, hold   1.407          -0.713         0.610                        0.574                   +0.036
========  ======================  =============  =============  ===========================  ======================  ==============

Fast corner:

========  ======================  =============  =============  ===========================  ======================  ==============
ports     check                   model arc, ns  SDC delay, ns  slack through the model, ns  slack of the block, ns  difference, ns
========  ======================  =============  =============  ===========================  ======================  ==============
s_axis_*  setup                   0.414          5.111          4.175                        4.094                   +0.081
s_axis_*  hold                    0.754          0.970          0.166                        0.104                   +0.062
m_axis_*  clock to output, setup  1.420          3.889          4.314                        4.353                   -0.039
m_axis_*  clock to output, hold   1.293          -0.970         0.214                        0.139                   +0.075
cfg_ack   clock to output, setup  0.602          8.640          10.111                       10.124                  -0.013
cfg_ack   clock to output, hold   0.598          -0.308         0.225                        0.200                   +0.025
========  ======================  =============  =============  ===========================  ======================  ==============

The SDC delay is the hand-off figure at the port, so that a slack of zero
would use the whole budget. Every slack is positive at both corners, through
the model and in the block.

The model reads the inputs' setup and hold better than the block, by up to
0.205 ns at the slow corner and 0.081 ns at the fast one (run 8). Its setup
and hold arcs were written without the 5% derates, and at the chip the
SDC's derates reach only its delay arcs, while flat timing derates the
block's own data and clock paths. The outputs' clock-to-output arcs are
derated at the chip like the flat paths, so their setup comes out slightly
worse through the model. Their hold comes out better by up to 0.130 ns
(run 8), because each arc has only the late delay. The chip should
therefore keep at least these differences as margin where it times the
instances through the models, or time the port paths flat with the netlist
and the parasitics.

Checks of the views
-------------------

``make views`` fails unless every check below passes, and each check is
shown to fail on a damaged copy (``make views-negative``, which ``make
views`` runs).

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

The damaged copies are the functional SDC at the slow corner with one port
name misspelt, the slow model with an unknown ``pg_type``, and the abstract
as ``write_abstract_lef`` left it (obstructions over the pins) with an
obstruction on TopMetal2 and ``cfg_ack`` moved to the east edge.

What the views leave out
------------------------

* The models are nominal. Their setup and hold arcs carry no on-chip
  variation and no clock uncertainty, and the SDC's 5% derates reach only
  their delay arcs at the chip. The tables above show what that costs.
* Each clock-to-output arc has one table, the late delay. Hold at the
  chip's registers after ``m_axis_*`` and ``cfg_*`` outputs is therefore
  judged on the late delay, which is optimistic. Where those paths are
  short, the chip should time them flat with the netlist and parasitics.
* The models cover the functional mode only, with ``scan_en`` and
  ``scan_mode`` held at 0, and have no arcs on those two pins. Shift is
  timed flat from the netlist, the parasitics and the shift SDC.
* Outputs driven by tie cells and inputs that nothing reads have no arcs:
  three ``cfg_rdata`` and six ``cfg_wdata`` bits (views, run 8).
* The models carry no power. The chip takes the block's power from the
  figures above.
* The slow and fast parasitics are the kit's nominal rules with the
  capacitance scaled, an estimate of maximum and minimum RC. The views'
  own extraction reads run 8's slow setup at -0.054 ns, where the signoff
  run read +0.113 ns, so the models are slightly pessimistic at the slow
  corner.
* The hand-off SDC figures hold for run 8's database at their corner. A new
  database needs the views written again.
* The abstract carries no antenna values (see Outline and pins).
