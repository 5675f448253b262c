# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout](runs/final.png)

The picture is the routed layout of run 4a (runs/full_runs.rst): three
factor banks along the north edge, two banks and the vector RAM along the
south edge, the response and Gram RAMs as an island in the west of the
central band.

**Status: not signed off.** The full-size design goes from a checkout to
GDS with `make gds`, and two databases went through the whole signoff run
in both modes at the slow, typical and fast corners: run 4b, the current
flow with its repair after routing, and run 4a, the same routes without
that repair. In run 4b lock, design, size, placement, bench, structure,
grid, equivalence, crossings, coverage, parasitics, corners, macros,
constraints, exceptions, SDC, gate simulation, power, routing, IR drop,
LVS, mutants and RTL pass (its DRC had not finished when this was written), hold is met everywhere, and setup misses on 18
endpoints by up to 0.407 ns. Open are that setup miss, SRAM input slews
(49 pins at the slow corner) and two antenna nets that the repair after
routing left, one clock pin at 191.6 ps against 150 ps, the insertion
delay of `clk` (3.319 ns against 2.7 ns) and the items under Open items
and in signoff/pending. Run 4a passed antenna, gate simulation, power,
routing, IR drop, LVS, mutants, RTL and DRC (verdict SIGNOFF FAIL), with setup at -0.542 ns and hold
at -0.162 ns. The verdicts and the remaining checks of both runs are in
runs/full_runs.rst.

**RTL freeze** is declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the routed netlist passes | signoff bench and gatesim, run 4a; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | mutants pass; 99.3% lines, 98.1% branches | signoff mutants and coverage, run 4a |
| cycles of a 16-code timeslot | 45,000 at LANES = 4; 59,467 at LANES = 3 | 57,555 at LANES = 3 (40,260 at 4, 35,532 at 5) | signoff bench, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,714 logic cells, 10,884 flops | synthesis of 701e616 |
| compute clock | 10 ns, slow corner | -0.407 ns on 18 endpoints (TNS -3.13 ns) in run 4b; -0.542 ns on 19 (TNS -4.04 ns) in run 4a | signoff slack, runs 4b and 4a |
| hold, every corner and mode | met | met in run 4b; run 4a -0.162 ns fast and -0.099 ns typical (18 and 7 endpoints, the worst on scan hops) | signoff slack, runs 4b and 4a |
| insertion delay of clk | at most 2.7 ns, slow | 3.319 ns slow, 2.375 ns typical, 1.827 ns fast (run 4b); 3.331, 2.384, 1.834 (run 4a) | scripts/insertion_delay.tcl |
| SRAM clock lead | about 0.9 ns | 0.99 to 1.38 ns slow, 0.66 to 0.99 typical, 0.48 to 0.76 fast | scripts/insertion_delay.tcl, run 4b |
| clock-pin slew | 150 ps, typical | 191.6 ps on 1 of 10,887 pins (run 4b); 162.5 ps on 1 (run 4a) | signoff clocks; scripts/clock_slew.tcl on run 4a (163.3 ps) |
| electrical limits | Liberty's | run 4b: 49 SRAM input pins over their slew limit at the slow corner (worst 1.297 ns against 0.595 ns); run 4a: 4 (worst 0.624 ns); fanout and load met in both | signoff electrical |
| outline | rectangle, 1.58 to 1.62 | 1.600 (die 3,072.48 x 1,920.24 um) | run 4a |
| starting utilization | 53% | 52.9% at the floorplan, 57% final | scripts/utilization.tcl, run 4a |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh, run 4a |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | run 4 |
| DRC, LVS | clean | clean, clean | signoff drc and lvs, run 4a; LVS also run 4b |
| antennas | clean | 2 nets at ratios 222.3 and 213.9 (run 4b); clean (run 4a) | signoff antenna |
| static IR drop | 3% per rail | pass | signoff ir, run 4a |
| idle power | at most 15% of full load | 2.44% (65.7 mW full load, 1.60 mW idle, standard cells) | scripts/power_ratio.sh, run 4a |

Figures come from the runs named, on the RTL of commit 701e616. Run 4 used
the flow of 1fd5f67 up to detailed routing; run 4b is its routed database
through the repair after routing of 29fbdcd, and run 4a the same routed
database taken to GDS without it (runs/full_runs.rst). Rows that name only
run 4a were not measured again on run 4b.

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
GDS), runs the own checks on the final database (`make insertion-delay
checks`: insertion delay, scan shift, utilization, idle power ratio,
clock-pin slew) and then the whole signoff run; it fails if any of them
fails. Counted from the stages of runs 3 and 4 (not as one make signoff):
placement and its repair about 10 minutes, clock tree 5, route stage 50 to
65 on 6 to 8 threads, the repair after routing about 60 on 8 threads,
fill, views and GDS 8, the own checks about 40 on 2 threads, and the whole
signoff run about 90 minutes on 6 cores, most of it DRC. Each stage writes its checkpoint under build/flow/ and reruns when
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

Each item below also stands in signoff/pending with its figure.

- **Routed timing and electrical limits.** The repair after routing
  (`make eco`, flow/eco.tcl) closed hold (run 4a missed it by 0.162 ns) and
  brought setup from -0.542 to -0.407 ns, but it times the nets it adds
  without wires, so the routed result was 0.69 ns worse than its own
  estimate, and the SRAM input nets that it routed again have slews of up
  to 1.297 ns (49 pins at the slow corner) and two nets an antenna ratio
  over 200. Next: estimate the new nets from their global routes before
  repairing, and repair the SRAM input nets once more on their routed wires.
- **Clock tree.** The insertion delay of `clk` is 3.319 ns at the slow
  corner (limit 2.7 ns). The latest registers sit behind a unit gate and a
  leaf gate, eleven stages from the port, and the routed tree is 15 to 30%
  slower than the estimate that the tree builder balances on. One clock pin
  (u_row_table.base[2][41]) has 191.6 ps at the typical corner.
- **Faults.** long_clock_root cannot be judged while the clean database
  misses the insertion limit.
- **Cycle goal.** The locked goal of 45,000 cycles is written for LANES = 4.
  LANES = 3 was chosen by the first synthesis's cell count, and its bound is
  59,467; the measured 57,555 is within it, but the locked goal stays open.
- **Size.** 73,714 logic cells against the plan's 33,000 (the lanes are about
  7,400 cells each in this kit, which has no full-adder cell).
- **make signoff from a clean checkout** has not been run as one command:
  the runs so far restarted from saved stages.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
- **Own checks.** The power-ratio check was seen to fail on a bad input
  (the idle window replaced by the full-load window: 100%), by hand, not by
  a planted fault of the signoff run.
