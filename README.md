# jd_solver, release 1.0 (not repeatable; 1.0.1 in progress)

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout of run 8](runs/final_small.png)

The picture is the routed layout of run 8 (runs/full_runs.rst; a larger copy
is runs/final.png): three factor banks along the north edge, two banks and
the vector RAM along the south edge, the response and Gram RAMs as an island
in the west of the central band, inputs on the west edge and outputs on the
east edge.

**Status: release 1.0 does not repeat, and is not signed off for a rebuild.
Release 1.0.1 is in progress.**

- Run 8 is one `make signoff` from a clean checkout of commit 356f0b6 with an
  empty build folder. It ended with
  `SIGNOFF PASS jd_solver: 30 passed; not applicable: frozen, rebuilt, levels, record`,
  and the release bars (`--release`) on its database with
  `SIGNOFF PASS jd_solver: 31 passed; not applicable: frozen, rebuilt, levels`.
- A second clean `make signoff THREADS=8 SIGNOFF_JOBS=8` of the release commit
  0eadd77 (the same flow as 356f0b6) on a machine of the same kind took
  4 h 6 min and ended with
  `SIGNOFF FAIL jd_solver (not signed off): 30 passed; failed: record`: its
  worst slow setup slack was +0.369 ns against the +0.113 ns that run 8
  recorded in runs/signoff.csv, beyond the 0.2 ns that the record allows.
  Every other check passed. Its figures are quoted as that run gave them in
  runs/full_runs.rst ("Rebuild of release 1.0"); its build folder is not kept
  here.
- The builds part at the scan stage. Three clean builds of 0eadd77 on this
  machine (run 8 and two more begun for this comparison) give the same
  synthesized netlist and floorplan but three different scan databases,
  and different layouts from global placement on. The scan stage deleted
  the released tie nets in the order of their handles, which follows
  memory addresses, so later stages reused other ids and took nets in
  another order. With the nets taken in name order, two clean builds give
  the same scan, grid, global placement and placed databases, byte for
  byte (runs/full_runs.rst, "Repeatability"). The later stages are being
  compared the same way. The comment in flow/settings.mk that the thread
  count changes no result was not shown by any run and is withdrawn.
- The insertion delay was measured at nominal RC. The figures of
  scripts/insertion_delay.tcl in release 1.0 (2.601 ns slow, 1.846 typical,
  1.403 fast for run 8) paired the slow cells with nominal wires. Measured as
  the block is signed (slow corner at maximum RC, the kit's rules with the
  capacitance times 1.12), run 8's final database reads **2.715 ns**, over
  the specification's 2.7 ns (1.846 ns typical at nominal RC, 1.334 ns fast
  at minimum RC; SRAM lead 0.767 to 1.099 ns slow). The item stands in
  signoff/pending until a run meets the limit.
- The Liberty models are optimistic at the ports (below), which a chip team
  cannot accept as they are.

**RTL freeze** is declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage. No RTL change has been made since.

## Targets and results

Measured on run 8 (commit 356f0b6, RTL of 701e616) unless another run is
named; the signoff figures are those of run 8's whole run and of the release
run on the same database.

| target | specification | measured | check |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the synthesized and the final netlist passes all ten runs from four initial states | signoff bench and gatesim; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | 30 of 30 mutants, 16 of 20 control; 99.3% lines, 98.1% branches | signoff mutants and coverage |
| cycles of a 16-code timeslot | at most 59,466 at LANES = 3 (45,000 at 4) | 57,555 at LANES = 3 (40,260 at 4, 35,532 at 5) | signoff bench and goals, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,714 logic cells, 10,884 flops (by unit in runs/unit_count.rst) | signoff size; make unit-count |
| compute clock | 10 ns, slow corner | +0.113 ns worst slack at the slow corner in func mode (+2.141 typical, +3.070 fast; shift +18.521 slow) | signoff slack |
| hold, every corner and mode | met | +0.055 ns worst slack (fast corner, both modes; +0.138 slow, +0.130 typical) | signoff slack |
| insertion delay of clk | at most 2.7 ns, slow (maximum RC) | **not met:** 2.715 ns slow at maximum RC, 1.846 typical at nominal RC, 1.334 fast at minimum RC (run 8's final database measured again; run 8 itself read 2.601 ns slow at nominal RC) | scripts/insertion_delay.tcl |
| SRAM clock lead | about 0.9 ns | 0.767 to 1.099 ns slow (maximum RC), 0.500 to 0.778 ns typical, 0.348 to 0.577 ns fast (minimum RC), run 8's final database measured again | scripts/insertion_delay.tcl |
| clock-pin slew | 150 ps, typical | 108.6 ps at most, both modes (109.1 ps on the own script's extraction) | signoff clocks; scripts/clock_slew.tcl |
| port skew | 0.5 ns on clk, 0.6 ns on clk_cfg, func | 0.306 ns on clk and 0.415 ns on clk_cfg, slow corner | signoff clocks |
| electrical limits | Liberty's | met | signoff electrical |
| outline | at most 5,900,000 um2, 1.58 to 1.62 | 3,072.48 x 1,920.24 um (5,899,898 um2), 1.600 | signoff goals |
| starting utilization | 53% | 52.90% at the floorplan, 57.07% final | scripts/utilization.tcl |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan; views LEF check |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | signoff routing; flow logs |
| DRC, LVS | clean | DRC clean (862 rules), LVS clean (286,508 instances, 101,888 nets, 201 ports) | signoff drc and lvs |
| antennas | clean | clean | signoff antenna |
| static IR drop | 3% per rail | 0.078% on VSS (0.938 mV), 0.070% on VDD (0.843 mV), static, fed at the assumed chip grid | signoff ir |
| power | no limit in the specification | 71.81 mW on the run `test=workload`, func mode, typical corner | signoff power |
| idle power | at most 15% of full load | 2.71% (1.588 mW idle over 58.56 mW, standard cells, from the testbench run `test=workload`) | scripts/power_ratio.sh |
| hand-off views | GDS, LEF, netlist, SDC, SPEF, Liberty at slow and fast | built and read back, 70 checks pass, damaged copies fail; clk to m_axis_tvalid 2.715 ns slow, 1.792 typical, 1.261 fast | make views |

## Hand-off views

`make views`, within `make signoff`, writes these into build/flow/views/
from the final database and reads each back (doc/integration.rst gives
how they are made and what they leave out). None is committed. Read-back on
run 8:

| view | files | read-back on run 8 |
|---|---|---|
| layout | `jd_solver.gds` | written with the kit's cell and SRAM views; signoff DRC and LVS on the flow's GDS are clean |
| abstract | `jd_solver.lef` | BLOCK of 3,072.480 x 1,920.240 um; 199 pins for 199 ports on Metal3, 156 west and 43 east, none off its edge; VDD and VSS USE POWER and GROUND on 30 and 31 TopMetal1 straps; obstructions on Metal1 to Metal5 and TopMetal1 clear of every pin; nothing on TopMetal2 |
| netlist | `jd_solver.v` | 199 signal ports, every one a model pin |
| timing models | `jd_solver_slow.lib`, `_typical`, `_fast` | each read alone at its corner with 0 errors and warnings; VDD and VSS as pg_pin with the corner's voltage map (1.08, 1.20, 1.32 V); 199 signal pins related to them; clk to m_axis_tvalid 2.715 / 1.792 / 1.261 ns |
| parasitics | `jd_solver_slow.spef`, `_typical`, `_fast` | extracted with the kit's rules, capacitance times 1.12 slow and 0.88 fast |
| constraints | `jd_solver_func_slow.sdc` and five more, by mode and corner | plain SDC only; read in a fresh session with 0 errors and warnings; port slacks within 0.5 ps of the flow's constraints at every mode and corner |

Each check is seen to fail on a damaged copy (a misspelt port in an SDC, an
unknown pg_type, obstructions over the pins, a shape on TopMetal2, a pin
moved to the wrong edge).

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
simulation in Icarus) and `scripts/test_reset_domains.sh`.

`make signoff` rebuilds the design from a clean checkout to GDS: synthesis,
floorplan on the frozen outline, scan, power grid, placement, clock tree,
routing, the repair after routing on the extracted routes (`make eco`,
which routes only the nets that it changes), the hold stage, fill and GDS.
It then writes the hand-off views (`make views`, doc/integration.rst),
runs the own checks on the final database and the whole signoff run, and
fails if any of them fails. The own checks are:

| check | command | judges |
|---|---|---|
| insertion delay | `make insertion-delay` | latest clock arrival at the slow, typical and fast corners, SRAM lead |
| scan shift | `make scan-shift` | a shift through all 8 chains of the final netlist |
| utilization | `make utilization` | 53% at the floorplan |
| idle power ratio | `make power-ratio` | idle against full-load power, at most 15% |
| clock-pin slew | `make clock-slew` | 150 ps at the typical corner, both modes |
| floorplan | `make check-floorplan` | pins, macros, keep-outs, chains and lockup latches |
| reset | `make xprop-reset` | four-state simulation of both resets |
| views | `make views` | every hand-off view read back |

The design is flat, so there is no timing across a hierarchy to check
apart from the block's own. Each stage writes its checkpoint under
build/flow/ and reruns when the content of its inputs changes. build/ is
meant to be a link to a folder outside the checkout. Run 8, `make signoff
SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8` from a clean checkout, took
3 h 38 min: 1 h 39 min from the RTL to GDS (route stage 49 minutes, repair
after routing 25, hold stage 11), 13 minutes of views, 22 of own checks and
84 minutes of signoff run. The release run is

    signoff run signoff/jd_solver.toml --release -j 6 --out build/release

on the database that `make signoff` leaves; on run 8 it took 38 minutes.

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

Closed with release 1.0 (run 8 and the release run), and still true of
run 8's database:

- the cycle goal at LANES = 3 (57,555 against 59,466) and the frozen outline
  (5,899,898 um2 against 5,900,000);
- the hand-off views, each read back, and the integration notes at run 8;
- every finding of the design review named with its test or run and its
  state at run 8 (doc/design_review.rst).

No longer closed:

- **Repeatability.** One clean `make signoff` passed (run 8), but a second
  clean build of the release commit failed the record check (setup +0.369 ns
  against +0.113 ns recorded), since the flow does not repeat from the scan
  stage on (above).
- **Insertion delay.** Run 8's 2.601 ns was at nominal RC. At maximum RC,
  as the block is signed, its final database reads 2.715 ns against the
  specification's 2.7 ns: not met, and listed in signoff/pending.

Open, and written down rather than met:

- **Insertion margin.** The aim is 2.60 ns at maximum RC on a clean
  rebuild. In run 8 the latest register, u_row_table.base[4][42], got a
  leaf buffer of its own for slew in the repair after routing, which adds a
  stage to the latest path.
- **Insertion budget.** The plan's 2.4 ns holds at the tree stage for every
  group but the deepest, below a unit gate and a leaf gate, which the tree
  stage estimates at 2.647 ns in run 8 (runs/clock_tree.rst).
- **Timing models.** The Liberty models are optimistic at the ports against
  the block's own timing, by up to 0.205 ns for input setup, 0.156 ns for
  input hold and 0.130 ns for output hold at the slow corner (doc/integration.rst,
  run 8); the chip must keep that margin or time the ports flat.
- **Size.** 73,714 logic cells against the plan's 33,000 (the lanes are
  about 7,800 cells each in this kit, which has no full-adder cell).
- **Timing correlation.** The repair after routing and the hold stage time
  the design on their own extraction, which read run 8's worst slow setup
  at -0.054 ns where signoff found +0.113 ns; the stages' setup margin of
  0.20 ns covers that difference, and no path was repaired on the
  signoff command's figures.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
- **Own checks.** The power-ratio check was seen to fail on a bad input
  (the idle window replaced by the full-load window: 100%), by hand, not by
  a planted fault of the signoff run.
- **Release DRC.** The release run's DRC ran 590 rules and notes that the
  kit's extra rules were skipped for a release of over 10,000 cells; run 8's
  whole run ran the deck with the extra rules on the same GDS (862 rules).
  Neither ran the kit's density rules, which the signoff command runs only
  when asked, after metal fill; the block has no metal fill, so density is
  left to the chip's fill and its own DRC.
