# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout](runs/final.png)

The picture is the routed layout of run 6 (runs/full_runs.rst): three
factor banks along the north edge, two banks and the vector RAM along the
south edge, the response and Gram RAMs as an island in the west of the
central band.

**Status: not signed off.** `make signoff` took the full-size design from a
clean checkout of commit a97a8f9 to GDS, the own checks and the whole
signoff run in both modes at the slow, typical and fast corners as one
command (run 5, 4 h 55 min on 6 threads). Run 6 is run 5's routed database
(the stages up to routing are unchanged since) through the current repair
after routing, the hold stage on the final routes, fill, GDS, the hand-off
views, the own checks and the same whole signoff run. In run 6 setup
(worst slack +0.122 ns), hold, clock-pin slew, electrical limits, antennas, DRC and LVS
pass; the verdict is SIGNOFF FAIL with 27 checks passed, but slack counts as failed only because the pending row written for run 5b named nothing that failed, and that row is removed; `signoff run --only slack,goals,faults` with the row removed then passed slack on all 42 items (goals could not be judged without the bench in that partial run). Open are the insertion delay of `clk`,
2.740 ns at the slow corner against 2.7 ns (four registers past it), the
locked cycle goal, which is written for LANES = 4 while the design has
LANES = 3, and the fault long_clock_root, which cannot be judged while the
clean database misses the insertion limit. The verdicts of runs 4c, 5, 5b
and 6 are in runs/full_runs.rst.

**RTL freeze** is declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the routed netlist passes | signoff bench and gatesim, run 6; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | mutants pass; 99.3% lines, 98.1% branches | signoff mutants and coverage, run 6 |
| cycles of a 16-code timeslot | 45,000 at LANES = 4; 59,467 at LANES = 3 | 57,555 at LANES = 3 (40,260 at 4, 35,532 at 5) | signoff bench, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,714 logic cells, 10,884 flops | synthesis of 701e616 (run 5) |
| compute clock | 10 ns, slow corner | +0.122 ns worst slack, met (run 6); -0.030 ns on 1 of 22,954 endpoints (run 5b); -0.235 ns on 3 endpoints (run 5) | signoff slack |
| hold, every corner and mode | met | +0.059 ns worst slack, met (run 6); met (runs 5b and 5) | signoff slack |
| insertion delay of clk | at most 2.7 ns, slow | 2.740 ns slow, 1.917 typical, 1.423 fast (run 6); 3.258 ns slow (run 5b); 3.294 ns slow (run 5) | scripts/insertion_delay.tcl |
| SRAM clock lead | about 0.9 ns | 0.834 to 1.204 ns slow, 0.563 to 0.881 typical, 0.410 to 0.682 fast (run 6) | scripts/insertion_delay.tcl |
| clock-pin slew | 150 ps, typical | met on all pins (runs 6 and 5b); 179.2 ps on 1 pin (run 5) | signoff clocks; scripts/clock_slew.tcl (97.5 ps typical at most on run 6) |
| electrical limits | Liberty's | met (runs 6 and 5b); 46 SRAM input pins over their slew limit at the slow corner (run 5) | signoff electrical |
| outline | rectangle, 1.58 to 1.62 | 1.600 (die 3,072.48 x 1,920.24 um) | run 6 |
| starting utilization | 53% | 52.9% at the floorplan, 57.45% final | scripts/utilization.tcl, run 6 |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh, runs 5 and 6 |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | runs 5 and 6 |
| DRC, LVS | clean | DRC and LVS clean (run 6); clean (runs 5b and 5) | signoff drc and lvs |
| antennas | clean | clean (runs 6 and 5b); 1 net at a ratio of 247.0 (run 5) | signoff antenna |
| static IR drop | 3% per rail | pass (run 6) | signoff ir |
| power | no limit in the specification | 78.9 mW (run 6); 79.1 mW (run 5b); 78.9 mW (run 5) | signoff power |
| idle power | at most 15% of full load | 2.42% (1.592 mW idle over 65.70 mW, run 6); 2.44% (run 5b) | scripts/power_ratio.sh |
| hand-off views | GDS, LEF, netlist, SDC, SPEF, Liberty at slow and fast | built and read back: 199 LEF pins for 199 ports, clk to m_axis_tvalid 3.013 ns slow and 1.373 ns fast (run 6) | make views |

Figures come from the runs named, on the RTL of commit 701e616. Run 5 is
one `make signoff` from a clean checkout of a97a8f9. Run 6 is run 5's
routed database through the repair after routing of b930b0b (setup margin
0.20 ns) and the hold stage of 657df82 (runs/full_runs.rst), and run 5b
run 5's routed database through the repair of 097a833.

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

`make signoff` rebuilds the design from a clean checkout to GDS (synthesis,
floorplan, scan, power grid, placement, clock tree, routing, repair on the
extracted routes, after which every net is routed again (`make eco`), fill,
GDS), writes the hand-off views (`make views`: abstract LEF, Liberty
models at the slow, typical and fast corners, SPEF per corner, netlist,
SDC by mode and GDS under build/flow/views/, read back and checked), runs
the own checks on the final database (`make insertion-delay checks`:
insertion delay, scan shift, utilization, idle power ratio, clock-pin
slew) and then the whole signoff run; it fails if any of them fails. The
views are described in doc/integration.rst. Run 5 was one `make signoff SIGNOFF_ARGS=--record` from a clean
checkout on THREADS = 6 and `-j 6` (SIGNOFF_JOBS) beside other runs on
this machine's 15 cores: GDS after 2 h 46 min (route stage 73 minutes,
repair after routing 78), the own checks 28 minutes, and the whole signoff
run 101 minutes, 4 h 55 min in all. Each stage writes its checkpoint under build/flow/ and reruns when
the content of its inputs changes. build/ is meant to be a link to a folder
outside the checkout.

Where a check of the signoff command cannot judge an item, the item would
stand in signoff/pending with a reason that starts with 'tool:'; none does
now.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (with floorplan and clocking), interface, design review |
| model/ | bit-exact reference model, case generator, cycle model of the schedule |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| tests/cases/ | generated test vectors; tests/unit/ unit benches |
| flow/ | constraints by mode and one Tcl script per stage |
| scripts/ | flow helpers and the project's own checks |
| signoff/ | signoff configuration, locked limits, pending list |
| runs/ | run table, records, layout picture |

## Open items

The first three items stand in signoff/pending with their figures.

- **Clock tree.** The insertion delay of `clk` is 2.740 ns (run 6) at the
  slow corner against 2.7 ns. The four registers past the limit sit below
  the leaf gate _279011_ behind the factor unit's gate, a group that
  carries no delay buffer, so the repair after routing cannot take time
  out there. The tree stage balances on a placement estimate that the
  routed tree misses by 12 to 24%; the next step is a tree whose latest
  groups, below a unit gate and a leaf gate, have fewer stages.
- **Faults.** long_clock_root cannot be judged while the clean database
  misses the insertion limit.
- **Cycle goal.** The locked goal of 45,000 cycles is written for LANES = 4.
  LANES = 3 was chosen by the first synthesis's cell count, and its bound is
  59,467; the measured 57,555 is within it, but the locked goal stays open.
- **Clock repair in two stages.** The repair after routing drives a late
  register's own leaf buffer from higher up its tree, and the hold stage
  then gives such buffers a tree buffer of their own where they share a
  tree net. The second step belongs in the first; it was added to the hold
  stage in run 6 so that the routed repair did not have to run again.
- **Clean rebuild.** Run 6 took run 5's routed database through the
  stages that changed since; `make signoff` has not run from a clean
  checkout of the current flow. The stage hashes of synthesis through
  routing are those of run 5.
- **Timing correlation.** The repair after routing and the hold stage time
  the design on the kit's Liberty and their own extraction, which read
  run 6's worst setup path 0.076 ns short where signoff found it met; the
  margin of 0.20 ns covers that difference.
- **Size.** 73,714 logic cells against the plan's 33,000 (the lanes are about
  7,400 cells each in this kit, which has no full-adder cell).
- **Hand-off views.** `make views` builds them, but `make signoff` has not
  yet run with them from a clean checkout; they were written from the final
  databases of runs 5b and 6 (doc/integration.rst). The Liberty models list
  VDD and VSS as input pins without arcs.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
- **Own checks.** The power-ratio check was seen to fail on a bad input
  (the idle window replaced by the full-load window: 100%), by hand, not by
  a planted fault of the signoff run.
