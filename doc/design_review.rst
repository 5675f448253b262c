Design review
=============

The plan was reviewed against the specification's requirements before any
design work, by readers who had no part in it. Each finding below gives the
failing case that was shown, its severity, the fix taken into the plan, and
the test or run that covers it. The status column says whether that test or
run exists and passes at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Four lanes on consecutive rows in lockstep leave part-empty groups at
       block edges, and the solves share the vector RAM's single port, so
       the timeslot took about 45,200 cycles against the 45,000 limit.
     - high
     - Rows issue out of order under a bank-busy mask, D(j+1) shares the
       reads of row j+1, the last 32 solution words stay in the pivot buffer,
       the diagonal solve is folded into the backward pass, and Gram
       formation overlaps the matched-filter words.
     - cycle model (model/cycle_model.py) per phase; testbench run
       ``test=workload`` prints ``FIGURE timeslot_cycles``
     - met: 57,286 cycles at LANES = 3 (bound 59,467) and 39,914 at LANES = 4 (target 42,750), RTL equal to the cycle model phase by phase (signoff bench, run test=workload)
   * - R2
     - Choosing LANES by cell count against a goal fixed for four lanes:
       three lanes miss 45,000, and the schedule and solve map were defined
       for four only.
     - high
     - The bound is 1,600 + 43,400 x 4/LANES. The schedule and the solve
       map are defined for 3, 4 and 5 lanes.
     - cycle model at LANES = 3, 4, 5; bank-conflict assertion in the RTL;
       scripts/run_lanes.sh runs the testbench at LANES = 3 and 5
     - met: the cycle model and the testbench at LANES = 3, 4 and 5 (35,197 at 5, bound 36,320); LANES = 3 chosen (runs/first_synthesis.rst)
   * - R3
     - After K = 8 and a lone ``rst_n`` pulse the two configuration copies
       disagree; ``rst_cfg_n`` one cycle into a request lets ``clk`` capture
       a cleared bus.
     - high
     - ``rst_n`` alone invalidates the configuration until the next apply.
       Both ends of each handshake are reset by either reset through reset
       synchronizers.
     - testbench runs ``test=reset_compute``, ``test=reset_config``,
       ``test=reset_both``
     - met on RTL: runs pass; they found an APPLY acknowledged and lost in the two clk_cfg cycles after a rst_n release, now fixed
   * - R4
     - The user map crosses in two parts, so a packet can start between them;
       K = 0 gives no ``m_axis_tlast`` and K = 17 wraps the response RAM.
     - medium
     - Shadow registers and one apply handshake that takes effect at the
       next packet's first word; K outside 1 to 16 refused and flagged.
     - testbench run ``test=registers``
     - met on RTL (run test=registers)
   * - R5
     - All-zero input, a silent code, equal codes or rounding give D of zero
       or below, and the exponent search has no leading one.
     - medium
     - D raised to 1 and counted; an all-zero diagonal gives exponent 0.
     - cases ``zero_all``, ``silent_code``, ``equal_codes``, ``weak_code``
       against the model (testbench run ``test=cases``); four-state
       simulation scripts/xprop_reset.sh
     - met on RTL (runs test=cases and test=diagonal; scripts/xprop_reset.sh)
   * - R6
     - A word offered while the input unit's clock gate is closed is
       transferred before the gate opens, so the packet is one word short.
     - medium
     - Input port registers, synchronizers and the ``clk`` ends of the
       handshakes run on the ungated clock.
     - testbench run ``test=idle_first_word``, on RTL and in gate simulation
     - RTL met (run test=idle_first_word); gate simulation not run yet
   * - R7
     - With fixed 16-word row slots bank 1 needs 1,136 of its 1,024 words.
     - medium
     - Rows packed to their length, U in a 7-slot ring, r stored and D not;
       the fullest bank uses 1,009 words.
     - assertion on the last word written in each factor bank wrapper; the
       model's figure in each case's expected values
     - met on RTL: wrapper assertions never fire; highest words 1,004/1,008/995/998/1,001 equal the model
   * - R8
     - A leaf gate driving 16 flops has about 240 ps of transition against
       150 ps, and breaks the fanout limit of 8.
     - medium
     - A leaf gate drives at most 8 flops or one buffer, and the insertion
       budget counts that stage.
     - insertion-delay script at every corner; clock checks of the whole
       signoff run
     - open: no clock tree yet
   * - R9
     - The SRAMs' input hold (1.05 ns on A_DIN and A_BM at the slow corner)
       misses by about 0.5 ns on some 1,100 pins with the SRAM clock only
       0.4 ns early.
     - medium
     - SRAM clocks taken about 0.9 ns ahead of the registers; the remaining
       padding budgeted.
     - hold at the slow and fast corners in the whole signoff run; hold-cell
       count in runs/
     - open: no clock tree yet
   * - R10
     - 8,000 scan flops leave 7.1 um2 for each other cell, and the fanout
       buffers on ``scan_en`` and the resets were not counted.
     - medium
     - About 7,000 flops and 0.75 mm2; the core sized from the first
       synthesis with scan flops; the buffers in the area budget.
     - first-synthesis record in runs/; utilization script
     - method met: first synthesis recorded and the core sized from synthesis
       with scan flops (flow/floorplan.tcl); the estimate is not, since
       LANES = 3 has 10,680 flops and 1.34 mm2 of cells with scan flops
