Integration notes
=================

jd_solver is delivered as a hard block for the receiver chip, which places
three instances, one per carrier. These notes give what the chip needs from
the block and what the block assumes of the chip. The ports and their
protocol are in the interface document, and the numbers below come from run
place-E (runs/placement_trials.rst) unless stated.

Outline and pins
----------------

* The die is a rectangle 1.6 times as wide as tall, 3,096.48 x 1,935.36 um at
  the current size. The outline will shrink as the control logic does, but
  the aspect ratio and the pin sides stay.
* The input stream, the register port, both clocks, both resets, ``scan_en``,
  ``scan_mode`` and ``scan_in`` are on the west edge within the height of the
  central band. The channel estimator sits beside the west edge, so the input
  budget leaves 4.0 ns to it.
* The output stream and ``scan_out`` are on the east edge. The demapper is
  across the die, so the output budget leaves it 5.0 ns and the ports drive
  40 fF.
* Signal pins are on Metal2 to Metal5. Nothing of the block is on TopMetal2.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS, 6 um wide,
100 um apart). The chip joins them from its own TopMetal2 grid where the two
cross. The block's static-drop analysis assumes TopMetal2 straps of each net
every 150 um (``CHIP_GRID_PITCH`` in flow/settings.mk); a sparser chip grid
needs the analysis rerun. The 3% drop limit is shared with the chip's own
grid, since the two drops add.

Clocks and resets
-----------------

* ``clk`` (100 MHz) and ``clk_cfg`` (50 MHz) are asynchronous to each other.
  Every crossing inside the block is a two-flop synchroniser with held data,
  so the chip needs no relation between them.
* The insertion delay of ``clk`` is limited to 2.7 ns at the slow corner. Port
  budgets count from the mean clock arrival at the port registers, so the
  chip balances its clock to that arrival.
* Both resets are asynchronous, asserted low, and must be held for 40 ns with
  both clocks running. Each may be pulsed alone (interface, section Resets).

Test
----

Eight scan chains, ``scan_in[c]`` to ``scan_out[c]``, 1,335 flops each, shift
at 25 MHz with ``scan_en`` and ``scan_mode`` high. The SRAMs are not in the
chains and need the chip's own memory test; their BIST inputs are tied off
inside the block.

Hand-off views
--------------

``make views`` writes the views from the final database into
build/flow/views/ and then reads them back. ``make signoff`` builds them
too.

=================================================  ==============================================
file                                               content
=================================================  ==============================================
``jd_solver.lef``                                  abstract: outline, pins and blockages
``jd_solver_slow.lib``, ``_typical``, ``_fast``    timing models of the functional mode
``jd_solver_slow.spef``, ``_typical``, ``_fast``   parasitics extracted for each corner
``jd_solver.v``                                    netlist without filler cells
``jd_solver_func.sdc``, ``jd_solver_shift.sdc``    constraints by mode
``jd_solver.gds``                                  layout with the kit's cell and SRAM views
=================================================  ==============================================

The abstract blocks every layer from Metal1 to TopMetal1 over the whole
outline apart from the pins, so the chip routes across the block on
TopMetal2 only. The 199 signal pins are on Metal3. VDD and VSS are the
TopMetal1 straps, and the chip's TopVia2 land on them.

Each model is written in an OpenROAD session of its own, with only that
corner's cell and SRAM Liberty loaded. With several corners loaded, the fast
model would carry the slow clock-to-output delays and hide hold misses at the
chip. The parasitics are extracted with the kit's rules, and the capacitance
is scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as in the
repair after routing. Clocks are propagated. The models are written from the
functional SDC without its ``set_driving_cell`` lines, because
``write_timing_model`` would add the clock port's driving cell to every arc.
The chip's own drivers and derates apply to the block's arcs instead.

The read-back fails ``make views`` unless:

* every view exists and is not empty
* every netlist port has a LEF pin on Metal2 to Metal5 and a model pin, and
  VDD and VSS are on TopMetal1
* at each corner the models give a clock-to-output arc on ``m_axis_tvalid``
  and setup and hold arcs on ``s_axis_tdata[0]``
* the fast clock-to-output delay is below 90% of the slow one

The read-back was seen to fail once, with the functional SDC copy emptied
and the slow model put in place of the fast one.

On the final database of run 6 the models give these figures, in ns, for
bit 0 of the input stream and at the model pin's own load:

=======  ====================  ==================  =================
corner   clk to m_axis_tvalid  s_axis_tdata setup  s_axis_tdata hold
=======  ====================  ==================  =================
slow     3.013                 -0.611              0.796
typical  1.968                 -0.508              0.633
fast     1.373                 -0.418              0.510
=======  ====================  ==================  =================

Note that the models have no arcs on ``scan_en`` and ``scan_mode``, which
the functional mode holds low, nor on outputs driven by tie cells and inputs
that nothing reads (three ``cfg_rdata`` and six ``cfg_wdata`` bits). Scan
shift is timed flat from the netlist, the SPEF and the shift SDC. VDD and VSS
also appear in the models as input pins without arcs, since
``write_timing_model`` takes every port of the database, and the chip's
netlist leaves them unconnected.
