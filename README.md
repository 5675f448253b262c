# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Routed layout](runs/final.png)

The picture is the routed layout of run full-1 (runs/full_runs.rst): the
three factor banks along the north edge, two banks and the vector RAM along
the south edge, the response and Gram RAMs as an island in the west of the
central band.

**Status: not signed off.** The full-size design goes from a clean checkout
to GDS with `make gds`, and run full-1 took it through the whole signoff
run in both modes. DRC, LVS, routing, equivalence, gate simulation,
crossings, grid, IR drop and power pass there; routed setup timing, shift
hold on the synchronisers, clock slew, electrical limits and five antenna
nets are open (see Open items and signoff/pending).

**RTL freeze** is declared at commit 701e616 (coverage 99.3% of lines and
98.1% of branches, mutants 30 of 30 and 16 of 20 control). From then on an
RTL change needs a reason from a report, a review or a failing test, and
`make ci` runs coverage.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5; gate simulation of the routed netlist passes | signoff bench and gatesim, full-1; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | 30/30 and 16/20 control mutants; 99.3% lines, 98.1% branches | signoff mutants and coverage at 701e616 |
| cycles of a 16-code timeslot | 45,000 at LANES = 4; 59,467 at LANES = 3 | 57,555 at LANES = 3 (40,260 at 4, 35,532 at 5) | signoff bench, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 73,714 logic cells, 10,884 flops | full-1 synthesis |
| compute clock | 10 ns, slow corner | -0.010 ns at placement (place-P); -3.08 ns routed (full-1); -0.131 ns on global routes after the new repair (full-2) | place-P, full-1, full-2 |
| hold, every corner and mode | met | func -0.030 ns fast; shift -1.87 ns slow on synchroniser D pins | full-1 |
| insertion delay of clk | at most 2.7 ns, slow | 2.988 ns routed (full-1); 2.524 ns on the placement estimate (full-2) | scripts/insertion_delay.tcl |
| clock-pin slew | 150 ps, typical | 255.6 ps on 4 pins (full-1); 132.8 ps estimated (full-2) | signoff clocks; scripts/clock_slew.tcl |
| outline | rectangle, 1.58 to 1.62 | 1.600 (die 3,072.48 x 1,920.24 um) | full-1 |
| starting utilization | 53% | 52.9% at the floorplan, 56.1% final | scripts/utilization.tcl, full-1 |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan |
| scan | 8 chains within 10% | 8 chains of 1,360 and 1,361 flops, shift simulated through all | scripts/scan_shift.sh, full-1 |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5; overflow 0, router violations 0 | full-1 |
| DRC, LVS | clean | clean | signoff drc and lvs, full-1 |
| antennas | clean | 5 nets over ratio 200 | signoff antenna, full-1 |
| static IR drop | 3% per rail | 0.092% VSS, 0.086% VDD | signoff ir, full-1 |
| power | - | 66.1 mW at the typical corner, workload run | signoff power, full-1 |
| idle power | at most 15% of full load | 2.26% (standard cells) | scripts/power_ratio.sh, full-1 |

Figures come from the runs named, on the RTL of commit 701e616; run full-1
used the flow of b803098 and full-2 that of 7d8c7dc.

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
extracted routes with incremental rerouting (`make eco`), fill, GDS),
runs the own checks on the final database (`make insertion-delay checks`:
insertion delay, scan shift, utilization, idle power ratio, clock-pin slew)
and then the whole signoff run; it fails if any of them fails. Run full-1
took about 2 hours 20 minutes on 12 flow threads (flow 70 minutes, signoff
78 minutes, most of it DRC), counted from its stages, not as one make
signoff. Each stage writes its checkpoint under build/flow/ and reruns when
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

- **Routed timing.** Run full-1 missed setup by 3.08 ns at the slow corner
  after routing, because nothing was repaired after the clock tree. The
  route stage now repairs on the global routes (-0.131 ns in full-2); no
  whole run has read that yet.
- **Shift hold.** The shift mode times the D inputs of the synchronisers
  between the clocks (-1.87 ns), which scan never captures; the shift SDC
  needs a reasoned exception or the paths a delay.
- **Clock tree.** Insertion 2.988 ns and typical clock-pin slew 255.6 ps in
  full-1; the rebuilt tree reads 2.524 ns and 132.8 ps on the estimate
  (full-2). The SRAM lead is 0.9 ns at the slow corner but shrinks at the
  fast one (0.38 to 0.53 ns).
- **Electrical limits and antennas.** 146 slew, 37 capacitance and 2 fanout
  misses and 5 antenna nets in full-1.
- **Cycle goal.** The locked goal of 45,000 cycles is written for LANES = 4.
  LANES = 3 was chosen by the first synthesis's cell count, and its bound is
  59,467; the measured 57,555 is within it, but the locked goal stays open.
- **Size.** 73,714 logic cells against the plan's 33,000 (the lanes are about
  7,400 cells each in this kit, which has no full-adder cell).
- **Own checks.** The clock-slew script reads the placement estimate, not
  the extracted parasitics. The power-ratio check has not yet been seen to
  fail on its ratio: a database with the coarse clock gates held open broke
  the function instead.
- **Record.** runs/signoff.csv is not written until a whole run is recorded.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails.
