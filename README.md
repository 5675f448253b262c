# jd_solver

jd_solver is the joint-detection MMSE solver of our TD-SCDMA HSUPA
base-station receiver, hardened as one flat IHP SG13G2 block at 100 MHz with
eight SRAM macros. For each uplink timeslot it forms the block-Toeplitz Gram
matrix of up to 16 codes, adds the users' noise variances, factors it as
L D L^H with MAC lanes and a Newton-step reciprocal, solves it for both
half-bursts and streams soft symbols. The chip carries three instances, one
per carrier.

![Placed layout](runs/place.png)

The picture is the detailed placement of run place-E (runs/README.rst): the
three factor banks along the north edge, two banks and the vector RAM along
the south edge, the response and Gram RAMs as an island in the west of the
central band.

**Status: not signed off.** The RTL passes its testbench bit-exactly against
the reference model at every LANES value, and the design is placed at full
size on its planned floorplan. Timing at placement, the size, the clock tree,
routing, GDS and the whole signoff run are open (see Open items).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| results bit-exact to the model | all cases | 15 of 15 cases, LANES = 3, 4, 5 | signoff bench; scripts/run_lanes.sh |
| testbench quality | 85% of mutants, 90% of lines and branches | 28/30 and 16/20 control mutants; 99.3% lines, 97.8% branches | signoff mutants and coverage at ff636a4 |
| cycles of a 16-code timeslot | 45,000 at LANES = 4; 59,467 at LANES = 3 | 57,286 at LANES = 3 (39,914 at 4) | signoff bench, run `test=workload` |
| size | about 33,000 cells; at most 99,000 in the synthesized netlist | 84,149 logic cells and 10,680 flops at LANES = 3 | place-E synthesis |
| compute clock | 10 ns, slow corner | WNS -7.14 (TNS -3,302) ns at placement, ideal clocks | place-E |
| hold, slow and fast corners | met | not measured (no clock tree yet) | \- |
| insertion delay of clk | at most 2.7 ns | not measured (no clock tree yet) | \- |
| outline | rectangle, 1.58 to 1.62 | 1.600 (die 3,096.48 x 1,935.36 um) | place-E floorplan |
| starting utilization | 53% | 53% by construction, 56.3% after placement repair | place-E |
| pin edges | input, register port, clocks west; output east | met | make check-floorplan, place-E |
| scan | 8 chains within 10% | 8 chains, 1,335 flops each, 0% apart | place-E |
| routing layers | signals Metal1 to Metal5 | Metal2 to Metal5 set; global-route estimate overflows by 391,104 tracks (Metal3 112%) | place-E |
| static IR drop | 3% per rail | not measured | \- |
| idle power | at most 15% of full load | not measured | \- |
| DRC, LVS, antennas | clean | not run | \- |

Figures come from commit ff636a4 (RTL of 0455e28) and the runs named. At
commit 1f4eaab, with the control units pipelined further, make ci passes in a
fresh clone and run place-F gives 82,882 logic cells and a WNS of -7.98 ns
(runs/placement_trials.rst).

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
sign-off command, the only judge of sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2 kit under
`$PDK_ROOT`.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/jd_solver.toml --only lock,design,bench,mutants`,
the flow through global placement with its checks on unconstrained endpoints,
unmatched constraints, macros and supplies, `signoff run --early` on the
placed database, `make check-floorplan` (utilization, keep-outs, pin sides,
macro orientation, scan chains, routing layers) and the own tests
`scripts/run_lanes.sh` (the testbench at LANES = 4 and 5) and
`scripts/xprop_reset.sh` (four-state reset simulation in Icarus).

Other targets: `make synth floorplan scan pdn global_place place`. Each stage
writes its checkpoint under build/flow/ and reruns when the content of its
inputs changes. build/ is meant to be a link to a folder outside the
checkout.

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

- **Timing at placement.** Setup misses by 7.14 ns in func at the slow
  corner (run place-E). The paths are logic depth in the control units
  (row geometry: divisions by 5 and 7 of row numbers in one cycle), not
  wires. They need more pipeline stages; the stage target is a
  WNS no worse than -0.5 ns before the clock tree.
- **Size.** 84,149 logic cells against the plan's 33,000. The lanes are about
  7,400 cells each in this kit (no full-adder cell), and the control units
  hold their task state and write queues in flops. An area analysis puts the
  reachable size near 70,000 cells at LANES = 3 with this architecture.
- **Congestion.** The global-route estimate overflows across the central band
  on the horizontal layers; it follows the amount of logic.
- **Cycle goal.** The locked goal of 45,000 cycles is written for LANES = 4.
  LANES = 3 was chosen by the first synthesis's cell count, and its bound is
  59,467; the measured 57,286 is within it, but the locked goal stays open
  in the pending list.
- **Not started.** Clock tree and its insertion-delay script, routing,
  antenna repair, fill, GDS, the whole signoff run in both modes, the scan
  shift simulation on the stitched netlist, and the idle-to-full-load power
  ratio. `make signoff` does not exist yet.
- **Power grid.** Metal5 carries supply straps over the SRAMs only; the core
  is fed from TopMetal1 through stacked vias to the Metal1 rails (see the
  specification, section Power grid). Static drop is not measured yet.
