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
  chip balances its clock to that arrival. The tree is not built yet.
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

GDS, LEF, Liberty for the slow and fast corners, the netlist, SPEF and the
SDC by mode are not produced yet, because the block is not routed. The SDC
files by mode are in flow/constraints/.
