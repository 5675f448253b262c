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

Runs H to N
-----------

These seven runs placed the RTL as its control units were restructured, each
from a copy of the checkout with flow/ as it stood (make place, two threads).
The register port, the synchronizers and the top level's reset wiring in
these copies were those of the last commit, because they were being changed
at the same time, and the bench was run on the same set of files.
The start was the RTL of run F, whose placement with the present flow
scripts read WNS -8.30 ns, TNS -3,583 ns and 2,096 failing endpoints (the
endpoint report of that placement was read, not rerun here). Its worst
endpoints were the factorization control's pending marks and staging
registers, the solve control's next-row band and the row table's fill
registers, all behind divisions by 5 and 7 and chained lookups.

=====  =======  =======  =========  =========  ===========
run    cells    flops    WNS ns     TNS ns     failing
=====  =======  =======  =========  =========  ===========
start  82,882   10,689   -8.30      -3,583     2,096
H      79,053   10,745   -1.96      -469.2     887
I      72,640   10,854   -0.79      -59.7      211
J      73,414   10,859   -1.25      -97.9      367
K      73,499   10,845   -1.39      -31.0      93
L      73,716   10,850   -1.19      -36.7      112
M      73,699   10,883   -1.68      -97.2      182
N      73,873   10,883   -0.85      -24.2      96
=====  =======  =======  =========  =========  ===========

Run H carried the structural changes. The factorization control takes its
choice from registers (free flags and held banks of the previous cycle, the
band of each open column as a register that is handed down as the window
advances), picks the winner one-hot, and works the staged task out from its
offset with additions only. Pending marks are set from the staging register.
The solve control steps the band of the next block by K with carries in
place of divisions, and the row table and the solve control take their
constants of K from registers. Done flags and result counts are registered.
The lanes register the product signs with the operands and use prefix trees
in the round stage, the reciprocal keeps the raise test off its normalize
path and forms y1 as one product, and every macro input comes from a flop.
The Gram write queue, the per-lane variance lookups and the operand
network's 8:1 load muxes were replaced as the area analysis proposed. Its
worst endpoints were then the operand network's initial values (the single
variance lookup waited for the Gram former's decision), the memory addresses
behind the stall lookup of the factorization control, and the factor bank
write buffer::

  u_operand_network.init[0][6]$_DFF_P_/D        -1.96  from u_gram_former.lane_busy[0]
  memory_address[9]$_DFF_P_/D                   -1.43  from u_factor_control.task_row[1][18]
  u_reciprocal.seed_value[0]$_SDFF_PP0_/D       -1.31  from g_lane[1].u_lane.result_valid
  u_factor_control.u_write_buffer.store[0][30]  -1.07  from g_lane[1].u_lane.result_valid

Run I replaced the stall lookup (a 64-entry search on the task's row) by a
flag that each task keeps from its staging and that the matching write
completion clears, gave the write buffer a registered head slot and one-hot
store writes, registered the pivot buffer's read select one-hot a cycle
ahead, took the variance code from registers, moved the seed table to the
reciprocal's second stage and removed the 303 logic loops that Yosys
reported in the solve control (locals read before they were written). Its
worst endpoints were the reciprocal's seed (-0.79), the lanes' accumulators
(-0.66, 107 endpoints, behind the first-term select) and the memory
addresses (-0.58).

Run J moved the lanes' first-term select behind the accumulate adder and
the reciprocal's increment into its third stage as one more product term.
The accumulators left the list, but the seed came out at -1.25: synthesis
had folded the first stage register into a ROM read and pulled the seed
table back into the first stage (flops named ``u_reciprocal.seed``). The
rest moved by placement noise (the write buffer from -0.28 to -0.76). The
picture step of make place (scripts/place_report.tcl) stopped in the
global-route estimate::

  [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (103, 80) usage=65535 limit=2800

In runs H and I that step was cut short when the build folder was moved
aside for the next run, so no congestion figures were read from them.

Run K puts a select in front of the seed table (a raised pivot takes index 0
and Dn = 2^14 in the second stage), which keeps the first stage register out
of the ROM, and the reciprocal left the list. Runs K to N stopped at
build/flow/place.odb and did not make the picture step. What remained in K
was one cone, from the bank of the issued scale (a flop with a fanout to five
port checks, three lane checks and a row table lookup) through the lanes'
decisions to the memory addresses and the sequencer's operation stage::

  memory_address[16]$_DFF_P_/D                  -1.39  from factor_table_bank[4] (scale_bank)
  u_sequencer.op_stage[114]$_DFF_PN0_/D         -0.46  from the same flop

Run L keeps that bank one-hot as well, in flops of its own, for the port and
lane checks. The memory addresses improved to -1.14, now behind the solve
control's row table lookup for the next row, and the lanes' round stage came
out at -1.19 behind the select between the accumulator and a scale's
product, whose flop drives about 80 loads::

  g_lane[0].u_lane.result_saturated[0]$_DFF_P_/D  -1.19  from g_lane[0].u_lane.round_scale
  memory_address[36]$_DFF_P_/D                  -1.14  from solve_table_bank[6] (next_last_bank)

Run M registers the value to round beside the accumulator (the new sum, or
the scale's product), so the round stage starts from one register. The
lanes left the list (worst -0.13), but the memory request registers came out
worse than in L with no change to their logic, which puts the noise of
placement from run to run at about 0.5 ns::

  memory_address[*]                                  -1.68  43 endpoints
  memory_write_mask[*], memory_write_data[*]         -1.21  65 endpoints
  u_vector_ram.write, .read, .enable                 -0.92
  u_sequencer.op_stage[*]                            -0.58  15 endpoints
  u_output_formatter.entry_data[*], m_axis_tdata[*]  -0.45  21 endpoints

Run N sends the head of the solve control's vector queue to the port's data
whatever the port does, as the factorization control already did for its
bank writes, so the vector RAM's write data no longer wait for the solve
decisions. It is the best run so far and the RTL as it stands. Its synthesis
log reports no logic loop, and Yosys's check finds no problem::

  u_vector_ram.enable, .write, .read            -0.85  from the solve decisions
  memory_address[*]                             -0.68  31 endpoints
  u_reciprocal.seed_shift[*], error_factor[*]   -0.56  12 endpoints
  u_operand_network.init[*][*]                  -0.42   7 endpoints
  u_sequencer.saturations[*]                    -0.38  11 endpoints

Every run kept the bench bit-exact (all ten runs pass), and the workload
takes 57,555 cycles against the bound of 59,466 at LANES = 3 (57,286 at the
start). Every macro input comes from a flop, and the 1,059 timed macro input
pins of run N had at least 5.76 ns of slack with ideal clocks
(``u_vector_ram`` A_MEN), against the 1.5 ns that the early macro clocks
need. Constant pins (BIST, ``A_DLY``, unused data halves) are not timed.

Not reached
-----------

The target of this stage (setup WNS no worse than -0.5 ns in func before
routing) is not met. The best run, N, reached -0.85 ns and -24.2 ns of TNS,
and placement noise moves the worst endpoint by about 0.5 ns from run to
run. What remains is the cone from the lanes' decisions in the factorization
and solve controls, through the sequencer's request select, to the memory
request registers beside the macros, where the wire across the band adds to
20 to 30 levels of logic. Two fixes are open:

* the solve control looks up the base of the next row's last term in the row
  table in the cycle that it issues the read. That lookup can move a cycle
  ahead if the table entry is known not to change in between;
* a register stage between the decision and the request registers would cut
  the cone, but it moves every memory read a cycle later, and the lane
  pipelines, the pivot chain, the prefetch and the solve control's readiness
  delay would all have to move with it, so it was not tried.

Runs O and P
------------

Run O placed the RTL of 701e616 (73,714 logic cells, 10,884 flops) on the
same floorplan. The global-route estimate still overflowed by 343,442 tracks
(Metal3 at 106%), although the logic was 11% smaller than in run E. A count
of half-perimeter wire length by net showed 11.4 m of horizontal wire
against 1.8 m of vertical, and most of the long nets had three pins, a flop
output, a nearby load and the scan input of a flop up to 1.7 mm away::

  net memory_write_data[378]
    memory_write_data[378] Q      at x 1312.8 um
    place35617 A                  at x 2113.4 um
    memory_read_data[223] SCD     at x  435.2 um

The serpentine order in flow/stitch.tcl sorted the flops of a band by column
and then again by height alone, so the last sort undid the columns and each
chain zigzagged across its 3 mm band. The scan wiring came to 8.02 m (mean
hop 738 um), two thirds of the whole. Sorting by column and then by height
within the column fixes it. make check-floorplan now judges the mean hop
(at most 50 um) and fails on the database of run O.

Run P is run O with the fixed stitch:

=========================  ===========  =========
figure                     run O        run P
=========================  ===========  =========
scan wiring                8.02 m       0.24 m
mean scan hop              738 um       22 um
overflow (estimate)        343,442      2
Metal3 usage               106%         46%
WNS, placement             -0.888 ns    -0.010 ns
TNS, placement             -36.4 ns     -0.010 ns
WNS, global route          -3.32 ns     -0.77 ns
=========================  ===========  =========

The band-wide congestion of every earlier run had the same cause, so the
records above that tie it to the amount of logic are wrong on that point.
Run P meets the stage's target (setup WNS no worse than -0.5 ns at placement
with ideal clocks, 5% derates and 0.3 ns uncertainty).

