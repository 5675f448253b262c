# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout of run 16](runs/run16_final_small.png)

The picture is the routed layout of run 16, made smaller (a larger copy is
runs/run16_final.png): three factor banks along the north edge, two banks
and the vector RAM along the south edge, the response and Gram RAMs as an
island in the west of the central band, inputs on the west edge and
outputs on the east edge.

**Status: signed off.** Commit bba5b99 builds the layout that run 16
signed off (up to its closure stage byte for byte; the closure stage does
not repeat exactly, see "Closed and open"). Run 16 is one `make signoff THREADS=8 SIGNOFF_JOBS=8` from a
clean checkout of that commit with an empty build folder: it rebuilt every
stage from the RTL to GDS, the closure stage included, wrote the hand-off
views, ran the own checks and the whole signoff run, and exited 0 after
5 h 14 min. Its signoff run ended

    SIGNOFF PASS jd_solver: 31 passed; not applicable: frozen, rebuilt, levels

with the record check at 25 of 25 items against runs/signoff.csv, which
run 15, the first build of this flow, wrote (runs/full_runs.rst, "Run
16").

- The release bars passed on run 16's database: `signoff run
  signoff/jd_solver.toml --release -j 4 --out build/release`, started once
  run 16 had written its GDS, ended `SIGNOFF PASS jd_solver: 31 passed; not
  applicable: frozen, rebuilt, levels`, with the record at 25 of 25 items.
- Every repair after routing is a stage of the flow and runs in every
  build, so the repository holds no ECO scripts or patches of a routed
  database.
- Release 1.0.1, the earlier release, is the layout that commit e2aa1d0
  builds (RTL of 701e616).

**RTL freeze** was declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage. One change has been made since, commit 2d262d2 in
the sequencer and the register port, for two faults that each have a
testbench run failing without it (`test=drop_first_vector` and
`test=reset_config_copies`); the interface document gives the behaviour
that they check.

## Targets and results

Measured on run 16, the clean `make signoff` of commit bba5b99 (RTL of
2d262d2), unless another run is named.

| target | specification | measured | check |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the synthesized and the final netlist passes all twelve runs from four initial states | signoff bench and gatesim; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | 30 of 30 mutants, 16 of 20 control; 99.3% lines, 98.1% branches | signoff mutants and coverage |
| cycles of a 16-code timeslot | at most 59,466 at LANES = 3 (45,000 at 4) | 57,555 at LANES = 3; 40,260 at 4 and 35,532 at 5 (scripts/run_lanes.sh on the RTL of bba5b99, not part of run 16) | signoff bench and goals, run `test=workload`; scripts/run_lanes.sh |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,544 logic cells, 10,885 flops | signoff size |
| compute clock | 10 ns, slow corner | +0.019 ns worst slack at the slow corner in func mode (+2.399 typical, +3.252 fast; shift +18.720 slow) | signoff slack |
| hold, every corner and mode | met | +0.064 ns worst hold slack (fast corner, both modes; +0.182 slow, +0.138 typical); removal +0.041 ns at worst (`rst_n`, shift, fast) | signoff slack |
| insertion delay of clk | at most 2.7 ns, slow (maximum RC) | 2.611 ns slow at maximum RC, 1.710 typical, 1.193 fast at minimum RC | scripts/insertion_delay.tcl |
| SRAM clock lead | about 0.9 ns | 0.789 to 1.103 ns slow, 0.527 to 0.745 ns typical, 0.366 to 0.536 ns fast | scripts/insertion_delay.tcl |
| clock-pin slew | 150 ps, typical | 100.9 ps at most, both modes (101.8 ps on the own script's extraction) | signoff clocks; scripts/clock_slew.tcl |
| port skew | 0.5 ns on clk, 0.6 ns on clk_cfg, func | 0.326 ns on clk and 0.393 ns on clk_cfg, slow corner | signoff clocks |
| electrical limits | Liberty's | met | signoff electrical |
| outline | at most 5,900,000 um2, 1.58 to 1.62 | 3,072.48 x 1,920.24 um (5,899,898 um2), 1.600 | signoff goals |
| starting utilization | 53% | 52.80% at the floorplan, 56.90% final | scripts/utilization.tcl |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan; views LEF check |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | signoff routing; flow logs |
| DRC, LVS | clean | DRC clean (862 rules), LVS clean (286,745 instances, 101,561 nets, 201 ports) | signoff drc and lvs |
| antennas | clean | clean | signoff antenna |
| static IR drop | 3% per rail | 0.079% on VDD (0.943 mV), 0.088% on VSS (1.06 mV), static, fed at the assumed chip grid | signoff ir |
| power | no limit in the specification | 70.88 mW on the run `test=workload`, func mode, typical corner | signoff power |
| idle power | at most 15% of full load | 2.67% (1.550 mW idle over 58.04 mW, standard cells, from the testbench run `test=workload`) | scripts/power_ratio.sh |
| hand-off views | GDS, LEF, netlist, SDC, SPEF, Liberty at slow and fast | built and read back, 146 checks pass, damaged copies fail; every port reads the same slack through the models as in the block at slow, typical and fast; clk to m_axis_tvalid 2.653 ns slow, 1.716 typical, 1.181 fast | make views |

## Hand-off views

`make views`, within `make signoff`, writes these into build/flow/views/
from the final database and reads each back (doc/integration.rst gives
how they are made and what they leave out). None is committed. Read-back
in run 16:

| view | files | read-back, run 16 |
|---|---|---|
| layout | `jd_solver.gds` | written with the kit's cell and SRAM views; signoff DRC and LVS on the flow's GDS are clean |
| abstract | `jd_solver.lef` | BLOCK of 3,072.480 x 1,920.240 um; 199 pins for 199 ports on Metal3, 156 west and 43 east, none off its edge; VDD and VSS USE POWER and GROUND on 30 and 31 TopMetal1 straps; obstructions on Metal1 to Metal5 and TopMetal1 clear of every pin; nothing on TopMetal2 |
| netlist | `jd_solver.v` | 199 signal ports, every one a model pin |
| timing models | `jd_solver_slow.lib`, `_typical`, `_fast` | each read alone at its corner with 0 errors and warnings; VDD and VSS as pg_pin with the corner's voltage map (1.08, 1.20, 1.32 V); 199 signal pins related to them; every arc set from the block's own paths with the SDC's derates and uncertainty folded in, clock-to-output early and late; clk to m_axis_tvalid 2.653 / 1.716 / 1.181 ns |
| parasitics | `jd_solver_slow.spef`, `_typical`, `_fast` | extracted with the kit's rules, capacitance times 1.12 slow and 0.88 fast |
| constraints | `jd_solver_func_slow.sdc` and five more, by mode and corner | plain SDC only; read in a fresh session with 0 errors and warnings; port slacks within 0.5 ps of the flow's constraints at every mode and corner |
| port table | `port_budgets_slow.rst`, `_typical`, `_fast` | every port, setup and hold, timed through its model as a chip that adds no derate or uncertainty of its own: the same slack as the block's own at every corner (largest difference +0.000 ns); fails where a model reads a port more than 1 ps better |

Each check is seen to fail on a damaged copy (a misspelt port in an SDC, an
unknown pg_type, obstructions over the pins, a shape on TopMetal2, a pin
moved to the wrong edge, the model as write_timing_model wrote it, a setup
arc 10 ps short, the uncertainty left out of the setup arcs). A chip that
derates the model instances again or applies its own uncertainty at their
pins counts both twice, which costs up to 0.6 ns of setup and is never
optimistic (doc/integration.rst, "How to read the models").

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
sign-off command, the only judge of sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/jd_solver.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its checks on unconstrained endpoints,
unmatched constraints, macros and supplies and the reset-domain check of the
netlist, `signoff run --early` on the placed database, `make check-floorplan`
(utilization, keep-outs, pin sides, macro orientation, scan chains and their
hops, routing layers) and the own tests `scripts/run_lanes.sh` (the testbench
at LANES = 4 and 5), `scripts/run_checkers.sh` (the testbench with the
internal checkers of tb/checkers), `scripts/xprop_reset.sh` (four-state reset
simulation in Icarus), `scripts/test_reset_domains.sh` and
`scripts/clock_periods.sh` (the register port's cycle counts at 16 pairs of
clock periods across the supported range, and one case outside it that must
fail).

`make signoff` rebuilds the design from a clean checkout to GDS: synthesis,
floorplan on the frozen outline, scan, power grid, placement, clock tree,
routing, the repair after routing on the extracted routes (`make eco`,
which routes only the nets that it changes), the hold stage, the closure
stage (`make closure`: the signoff command's timing checks on the hold
stage's database give its parasitics, on which electrical limits, setup and
hold are repaired and the changed nets routed again, in up to two rounds),
fill and GDS.
It then runs the whole signoff run and, beside it at `CHECK_THREADS` (4)
threads, writes the hand-off views (`make views`, doc/integration.rst) and
runs the own checks on the final database one after another. It prints
the own checks' output when both have ended, and fails if any of them fails. The own checks are:

| check | command | judges |
|---|---|---|
| insertion delay | `make insertion-delay` | latest clock arrival at the slow (maximum RC, 2.7 ns), typical and fast (minimum RC) corners, SRAM lead |
| scan shift | `make scan-shift` | a shift through all 8 chains of the final netlist |
| utilization | `make utilization` | 53% at the floorplan |
| idle power ratio | `make power-ratio` | idle against full-load power, at most 15% |
| clock-pin slew | `make clock-slew` | 150 ps at the typical corner, both modes; slow and fast reported |
| floorplan | `make check-floorplan` | pins, macros, keep-outs, chains and lockup latches |
| reset | `make xprop-reset` | four-state simulation of both resets |
| views | `make views` | every hand-off view read back |

The design is flat, so there is no timing across a hierarchy to check
apart from the block's own. Each stage writes its checkpoint under
build/flow/ and reruns when the content of its inputs changes. build/ is
meant to be a link to a folder outside the checkout. Every stage up to
the hold stage repeats byte for byte at one thread count (`THREADS`, 8 by
default); the closure stage does not repeat (see
"Closed and open"). Run 16, the
clean `make signoff THREADS=8 SIGNOFF_JOBS=8` of bba5b99, with a CI run
beside its routing for 40 minutes and the release run beside its signoff
run, took 5 h 14 min: 3 h 18 min from the RTL to GDS (detailed routing
68 minutes, repair after routing 48, hold stage 14, closure stage 41) and
115 minutes for the signoff run, with the own checks beside it for 57.
The release run is

    signoff run signoff/jd_solver.toml --release -j 6 --out build/release

on the database that `make signoff` leaves; on run 16 it took 64 minutes
at `-j 4`, beside the signoff run.

Where a check of the signoff command cannot judge an item, the item would
stand in signoff/pending with a reason that starts with 'tool:'; none does
now.

## Reference model

The reference model under model/ defines the arithmetic, and the RTL is
bit-exact to it. jd_model.py works on integers only: saturation, rounding to
nearest with ties away from zero, 40-bit accumulators saturated after every
term, and 16-bit results clamped and counted. It models Gram formation with
one exponent per timeslot, the pivot reciprocal from a 64-entry seed table
and one Newton step, the L D L^H factorization, the forward, diagonal and
backward solves, the soft-symbol output and the packet format.

    python3 model/test_model.py
    python3 model/gen_cases.py
    python3 model/cycle_model.py [--lanes 3 4 5] [--k 16] [--seed 1] [--case NAME] [--trace FILE]

test_model.py checks the operators, saturation on every term, the
reciprocal for every pivot from 1 to 32,767 (relative error below 1.5e-4),
the factor banks' layout for K = 1 to 16, the packet round trip, a K = 16
timeslot against a floating-point MMSE solve (relative error below 1e-2),
and that the 15 cases in tests/cases match the model. gen_cases.py writes
those cases from seeds 101 to 115, for K of 1, 2, 5, 8, 13 and 16. Eight are
random QPSK timeslots through multipath channels with noise, at chip SNRs of
6 to 20 dB. The others are saturation with OUT_SHIFT 31, exponent 17,
exponent 0, all-zero inputs, a silent code, two equal codes and a weak code,
so raised pivots and clamped results occur. cycle_model.py models the
sequencer, operand network and lanes cycle by cycle on a random K = 16
packet or one case, checks soft symbols, exponent, raised pivots,
saturations and highest bank words against jd_model.py, and fails when a
timeslot exceeds 1,600 + 43,400 x 4 / LANES cycles (rounded down) or the
pivot chain exceeds 10 cycles. No make or CI target runs the model; the
testbench reads the cases it generated.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (with floorplan and clocking), interface, design review, integration notes |
| model/ | bit-exact reference model, case generator, cycle model of the schedule |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| tests/cases/ | generated test vectors; tests/unit/ unit benches |
| flow/ | constraints by mode and one Tcl script per stage |
| scripts/ | flow helpers and the project's own checks |
| signoff/ | signoff configuration, locked limits, pending list |
| runs/ | run table, records, layout picture |

## Closed and open

Closed in run 16:

- the layout of the mended RTL (commit 2d262d2): one clean `make signoff`
  of commit bba5b99 with SIGNOFF PASS of the whole signoff run, the record
  compared, and every own check passing (runs/full_runs.rst, "Run 16");
- the insertion delay of `clk` within 2.7 ns at maximum RC (2.611 ns), with
  skew, SRAM lead and clock-pin slew reported at all three corners;
- timing models that read no port better than the block at any corner;
- the cycle goal at LANES = 3 (57,555 against 59,466) and the frozen outline
  (5,899,898 um2 against 5,900,000).

Open, and written down rather than met:

- **Setup margin.** The worst slow setup slack is +0.019 ns at signoff, on
  `solve_table_bank` to `memory_address` paths with about 10 ns of logic.
  The closure stage stops when nothing is negative on the signoff
  command's figures, so it leaves little margin. The stages before the
  closure read the kit's cell views (revision 0.1.4) where the signoff
  command reads the installed flow's platform copies (revision 0.1.3);
  the flow's own extractions read the final routes at -0.152 ns (the
  closure stage's routing, kit's views) and +0.260 ns (final stage).
- **Repeatability of the closure stage.** Up to the hold stage run 16's
  databases equal those of run 15, the earlier build of the same flow,
  byte for byte. The closure stage does not repeat: flow/closure.tcl takes the
  registers for useful skew in the order of their OpenSTA object handles
  (`lsort -unique` on handles, which follows memory addresses), so the
  delay buffers come out a few picoseconds apart and the routes differ.
  Run 16 read +0.019 ns where run 15 read +0.0019 ns, and
  another build of this commit may read another figure. Sorting by name
  mends it; it changes the layout, so it waits for the next layout run
  (runs/full_runs.rst, "Run 16").
- **Insertion margin.** 2.611 ns is 0.089 ns inside the limit and 11 ps
  over the repair's goal of 2.60 ns (ECO_CLOCK_GOAL): the closure stage
  delays the registers that capture failing paths, `memory_address[15]`
  the latest among them.
- **Insertion budget.** The tree stage balances the groups of registers
  to the plan's 2.4 ns on its estimate; the deepest group reads 2.647 ns
  there, over that budget (run 16, clock tree stage's log). The
  specification's limit of 2.7 ns is met on the routed database.
- **Timing models.** The models are exact only when a chip adds no derate
  or uncertainty of its own at the instances; otherwise they are
  pessimistic by up to 0.6 ns of setup. Their setup and hold arcs are
  scalars for the SDC's driving cells, and SI, CRPR inside the block and
  the shift mode are not modelled (doc/integration.rst).
- **Size.** 73,544 logic cells against the plan's 33,000 (the lanes are
  about 7,800 cells each in this kit, which has no full-adder cell;
  runs/unit_count.rst splits the count of the RTL of 701e616 by unit).
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
- **Own checks.** The power-ratio check was seen to fail on a bad input
  (the idle window replaced by the full-load window: 100%), by hand, not by
  a planted fault of the signoff run.
- **Flow scripts.** flow/closure.tcl repeats procedures of flow/eco.tcl
  (corner reports, cell state, legalization of changed cells).
  `sta::max_fanout_violation_count` crashed in the closure stage, so the
  stage counts slew and capacitance violations only and leaves fanout to
  the repair.
- **DRC coverage.** The whole signoff run ran the deck's 862 rules with
  the kit's extra rules; the release run ran 590 rules, since the signoff
  command leaves the extra rules out of a release of over 10,000 cells.
  No run checked the kit's density rules, which the signoff command runs
  only when asked, after metal fill; the block has no
  metal fill, so density is left to the chip's fill and its own DRC. The
  SRAM masters are black boxes to DRC and LVS.
- **Control mutants.** Four control mutants survive, within the bar; each is
  explained in tb/README.rst ("Known survivors").
