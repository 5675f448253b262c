# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout](runs/final.png)

The picture is the routed layout of run 7 (runs/full_runs.rst): three
factor banks along the north edge, two banks and the vector RAM along the
south edge, the response and Gram RAMs as an island in the west of the
central band.

**Status: not signed off from a clean checkout.** Run 7 took the full-size design through the
current clock tree, routing, repair after routing, hold stage, fill, GDS,
the hand-off views, the own checks and the whole signoff run in both modes
at the slow, typical and fast corners. Its whole signoff run gave SIGNOFF PASS (30 checks passed; frozen, rebuilt, levels and record not applicable). Every own check
passes on it, the insertion delay of `clk` among them (2.535 ns at the slow
corner against 2.7 ns). Run 7 started from run 5's placement rather than
from a clean checkout, so the block is not signed off until one
`make signoff` from a clean checkout of the current commit gives SIGNOFF
PASS; that run has not been made with the current flow.

**RTL freeze** is declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage.

## Targets and results

Measured on run 7 (commit c383e59 for the flow after placement and the own
checks, RTL of 701e616) unless another run is named.

| target | specification | measured | check |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the routed netlist passes | signoff bench and gatesim; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | mutants pass; 99.3% lines, 98.1% branches | signoff mutants and coverage |
| cycles of a 16-code timeslot | at most 59,466 at LANES = 3 (45,000 at 4) | 57,555 at LANES = 3 (40,260 at 4, 35,532 at 5) | signoff bench and goals, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,714 logic cells, 10,884 flops (by unit in runs/unit_count.rst) | signoff size; make unit-count |
| compute clock | 10 ns, slow corner | +0.230 ns worst slack at the slow corner in func mode (+2.060 typical, +3.045 fast; shift +18.575 slow) | signoff slack |
| hold, every corner and mode | met | +0.072 ns worst slack (fast corner, both modes; +0.176 slow, +0.126 typical) | signoff slack |
| insertion delay of clk | at most 2.7 ns, slow | 2.535 ns slow, 1.773 typical, 1.336 fast | scripts/insertion_delay.tcl |
| SRAM clock lead | about 0.9 ns | 0.760 to 1.137 ns slow, 0.506 to 0.825 typical, 0.359 to 0.634 fast | scripts/insertion_delay.tcl |
| clock-pin slew | 150 ps, typical | 98.3 ps at most, both modes | signoff clocks; scripts/clock_slew.tcl |
| electrical limits | Liberty's | met | signoff electrical |
| outline | at most 5,900,000 um2, 1.58 to 1.62 | 3,072.48 x 1,920.24 um (5,899,898 um2), 1.600 | signoff goals |
| starting utilization | 53% | 52.90% at the floorplan, 57.07% final | scripts/utilization.tcl |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan; views LEF check |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | flow logs |
| DRC, LVS | clean | DRC clean (862 rules), LVS clean (286,491 instances, 101,894 nets, 201 ports) | signoff drc and lvs |
| antennas | clean | clean | signoff antenna |
| static IR drop | 3% per rail | 0.072% on VSS (0.863 mV), 0.082% on VDD (0.983 mV), static, fed at the assumed chip grid | signoff ir |
| power | no limit in the specification | 71.81 mW on the run `test=workload`, func mode, typical corner | signoff power |
| idle power | at most 15% of full load | 2.71% (1.588 mW idle over 58.55 mW, standard cells, from the testbench run `test=workload`) | scripts/power_ratio.sh |
| hand-off views | GDS, LEF, netlist, SDC, SPEF, Liberty at slow and fast | built and read back, 70 checks pass, damaged copies fail; clk to m_axis_tvalid 2.764 ns slow, 1.269 ns fast | make views |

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
meant to be a link to a folder outside the checkout. Run 5, the last
`make signoff` from a clean checkout (an older flow), took 4 h 55 min on
THREADS = 6 and `-j 6`; in run 7 the route stage took 56 minutes and the
repair after routing 27 (78 in run 5).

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

## Open items

- **Clean run.** `make signoff` has not run from a clean checkout of the
  current flow. A first attempt on 66f92d3 was stopped in the route stage
  once run 7 showed that its repair after routing could not route (it
  extracted in the same session and started detailed routing from over a
  million violations); c383e59 fixes that. Run 7's figures come from run
  5's placement, whose stages are unchanged apart from the frozen outline.
- **Insertion budget.** The plan's 2.4 ns holds for every group but the
  deepest, below a unit gate and a leaf gate, which the tree stage
  estimates at up to 2.642 ns (runs/clock_tree.rst); routed, the latest
  register reads 2.535 ns, within the 2.7 ns limit.
- **Timing models.** The Liberty models are optimistic at the ports by up
  to 0.229 ns for input setup and 0.130 ns for output hold at the slow
  corner against the block's own timing (doc/integration.rst); the chip
  must keep that margin or time the ports flat.
- **Size.** 73,714 logic cells against the plan's 33,000 (the lanes are
  about 7,800 cells each in this kit, which has no full-adder cell).
- **Timing correlation.** The repair after routing and the hold stage time
  the design on their own extraction, which read run 7's worst setup path
  at +0.059 ns where signoff found +0.230 ns; the setup margin of 0.20 ns
  covers that difference.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
- **Own checks.** The power-ratio check was seen to fail on a bad input
  (the idle window replaced by the full-load window: 100%), by hand, not by
  a planted fault of the signoff run.
