Placement trials
================

These runs took the full design through floorplan, scan, power grid and
placement with flow/ (make place), to find what stops the layout. Timing is
the func SDC at the slow corner with ideal clocks, 5% derates and 0.3 ns
setup uncertainty, on placement parasitics. Hold, the clock tree and routing
were not run. A stand-in netlist used while the scripts were written is not
part of these records.

Run A
-----

The first full-size run (LANES = 4, 121,605 logic cells) stopped in the
congestion estimate::

  [WARNING GRT-0281] Net scan_en_buffered100937 has a large fanout of 13692 terminals.
  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (332, 156) usage=65535 limit=2800

repair_design skips a net that is constant under case analysis, so
``scan_en`` reached 13,692 scan-enable pins through one buffer. The fix is in
flow/place.tcl: the case analysis on ``scan_en`` and ``scan_mode`` is lifted
for repair_design and restored for the reports.

Run B
-----

Same netlist with the ``scan_en`` tree built. Global routing finished with
937,559 tracks of overflow (Metal3 at 149%, Metal5 at 97%), and 4,986
endpoints failed. The worst paths were combinational chains of over 150 cells
inside the control units (``u_factor_control`` to ``u_solve_control``, 33 ns
of logic), not wires. Lowering the layer adjustments to 0.3/0.2/0.15/0.15
left Metal3 at 106%, so the demand comes from the amount of logic and not
from the router settings. The router's default 50 congestion iterations did
not finish in 40 minutes, so the estimate now runs 5.

Runs C and D
------------

The RTL's owners pipelined the decision paths of the control units and cut
the write queues (103,571 cells in run C, 105,653 in run D, both LANES = 4).

=====  ========  =========  ==========  ============  =========
run    cells     WNS ns     TNS ns      overflow      util
=====  ========  =========  ==========  ============  =========
B      121,605   -25.05     -57,394     937,559       58.7%
C      103,571   -12.71     -8,647      578,393       57%
D      105,653   -8.89      -5,099      598,992       57.1%
=====  ========  =========  ==========  ============  =========

In run D the core is 3,195 x 1,977 um (die 3,236 x 2,022 um, aspect 1.600)
for 1.69 mm2 of cells with scan flops. The eight chains hold 1,515 flops each,
with two lockup latches. Of the 2,395 failing endpoints, 1,413 miss by more
than 0.5 ns::

  u_factor_control.start_2[0] -> u_factor_control.staged_bank[9]     -8.44  inside the unit
  u_factor_control.start_2[0] -> u_row_table.fill_bank[1]            -7.79  88 cells
  g_lane[3].u_lane.result_tag[23] -> u_reciprocal.seed_value[10]     -3.81  46 cells
  u_factor_control.current_valid[0] -> memory_write_data[222]        -2.98  54 cells
  g_lane[1].u_lane.operand_subtract -> carry_save_re[0][16]          -1.72  49 cells

Every one is logic depth with little wire: row geometry decoded in the same
cycle as the dispatch, the lane's result tag decoded in the reciprocal's seed
lookup, and operand negation in front of multiply stage 1. Congestion stays
band-wide (Metal3 126%, Metal5 95%).

Run E
-----

The first run at LANES = 3, on the RTL of commit ff636a4 (84,149 logic
cells, 10,680 flops), made by the same flow in a fresh clone (make ci, then
make place). The core is 3,056.16 x 1,890.00 um and the die 3,096.48 x
1,935.36 um (aspect 1.600) for 1.41 mm2 of cells with scan flops and
1.66 mm2 of macros. The eight chains hold 1,335 flops each, 0% apart.
make check-floorplan passes every item (utilization 56.3% after placement
repair, macro orientations, the island 99.8 um from the west edge, gaps
blocked, 156 ports west and 43 east, Metal2 to Metal5 only).

=====  ========  =====================  ======================  ============
run    cells     WNS ns                 TNS ns                  overflow
=====  ========  =====================  ======================  ============
D      105,653   -8.89 (GR -10.61)      -5,099 (GR -8,498)      598,992
E      84,149    -7.14 (GR -9.01)       -3,302 (GR -5,425)      391,104
=====  ========  =====================  ======================  ============

The worst endpoints are still the geometry registers of the control units::

  u_solve_control.next_bank[2]/D          required 9.36  arrival 16.51  slack -7.14
  u_solve_control.next_last_bank[2]/D     required 9.34  arrival 16.48  slack -7.14
  u_row_table.fill_bank[2]/D              required 9.36  arrival 16.46  slack -7.10
  u_solve_control.next_q[0]/D             required 9.34  arrival 16.39  slack -7.05

Global route::

  Metal2   73.31%   overflow  18,795
  Metal3  112.29%   overflow 198,801
  Metal4   71.43%   overflow  43,725
  Metal5   87.11%   overflow 129,783
  Total    86.48%   overflow 391,104

The control units' bank and slot arithmetic (divisions by 5 and 7 of row
numbers, done in one cycle) sets the clock, and the horizontal layers are
short of tracks across the whole band. Besides setup, the electrical check
at placement shows small slew misses, among them SRAM mask pins
(0.07 ns over on ``u_factor_bank_1`` A_BM) that repair after the tree must
clear.

Run F
-----

Commit 1f4eaab pipelines the dispatch and scale choice of the control units
and registers their phase decodes. In a fresh clone make ci passed (18
minutes) and make place gave:

=====  ========  =========  ==========  ======
run    cells     WNS ns     TNS ns      util
=====  ========  =========  ==========  ======
E      84,149    -7.14      -3,302      56.3%
F      82,882    -7.98      -3,299      56.4%
=====  ========  =========  ==========  ======

The total negative slack did not move and the worst path moved into the new
stage (``u_factor_control.staged_slot[0][8]``, arrival 17.28 ns against
9.30 ns), so the slot arithmetic of the dispatch is still one long cone. The
global-route estimate was not run on F.

Not reached
-----------

The target of this stage (setup WNS no worse than -0.5 ns in func before
routing) is not met. The control units must be pipelined further and made
smaller (an area analysis puts the reachable size at about 70,000 cells at
LANES = 3), and the lanes' multiply stage 1 and round stage need rebalancing.
