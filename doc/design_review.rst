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
     - met: the RTL of 2d262d2 takes 57,555 cycles at LANES = 3 against the locked goal of 59,466 (signoff bench and goals, run 16), 40,260 at LANES = 4 (target 42,750) and 35,532 at LANES = 5 (bound 36,320) (scripts/run_lanes.sh on the RTL of bba5b99, run test=workload). The cycle model reads 57,286, 39,914 and 35,197, so the RTL takes 269 to 346 cycles more than the model; where that difference arises has not been traced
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
       ``test=reset_both``, ``test=reset_config_copies``;
       scripts/clock_periods.sh over the supported clock periods
     - met on the RTL of 2d262d2: runs pass. They found an APPLY acknowledged and lost in the two clk_cfg cycles after a rst_n release, and status copies that read values from before a lone rst_cfg_n for up to 16 edges after its release, both fixed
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
     - met on RTL (run test=idle_first_word) and in the gate simulation of the synthesized and the final netlist of run 16 (signoff gatesim runs test=idle_first_word with the other bench runs, from four initial states)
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
     - met in run 16: a fanout of at most 8 on every net (signoff electrical), clock-pin slew at most 100.9 ps at the typical corner (signoff clocks; 101.8 ps on the extraction of scripts/clock_slew.tcl), and an insertion delay of 2.611 ns at the slow corner at maximum RC, 1.710 ns typical and 1.193 ns fast at minimum RC (scripts/insertion_delay.tcl). The tree stage balances the groups of registers to the plan's 2.4 ns on its estimate; the deepest group reads 2.647 ns there, over that budget, with 644 hold cells (runs/clock_tree.rst)
   * - R9
     - The SRAMs' input hold (1.05 ns on A_DIN and A_BM at the slow corner)
       misses by about 0.5 ns on some 1,100 pins with the SRAM clock only
       0.4 ns early.
     - medium
     - SRAM clocks taken about 0.9 ns ahead of the registers; the remaining
       padding budgeted.
     - hold at the slow and fast corners in the whole signoff run; hold-cell
       count in runs/
     - met in run 16: SRAM clocks lead the registers' mean by 0.789 to 1.103 ns at the slow corner at maximum RC, 0.527 to 0.745 typical and 0.366 to 0.536 fast at minimum RC (scripts/insertion_delay.tcl); hold met in both modes at every corner, +0.064 ns at worst (signoff slack); 644 hold cells at the tree, 75 in the route stage, 15 in the repair after routing, 104 in the hold stage and none in the closure stage (stage logs of run 16)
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

Second review
-------------

A second reading of the plan and the requirements worked three cases by
hand, without running anything. A check was written for each and run on the
design as it stood before any change, and the design was changed where the
check failed. The first two replace the part of the R3 fix in which both
ends of each handshake were reset by either reset.

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 18 18 16

   * - id
     - case
     - check
     - outcome before any change
     - fix
     - state
   * - S1
     - ``rst_cfg_n`` falls near the ``clk`` edge at which the ``clk`` end
       takes an apply. Through the combined reset synchronizer it cleared
       the ``clk`` end at once, so the capture enable of the pending set
       could change inside its setup window and part of a set could be
       taken and marked valid.
     - ``scripts/check_reset_domains.py`` on the synthesized netlist: no
       flop or clock gate of one clock may have an input that the other
       clock's reset changes asynchronously, apart from the D input of a
       ``jd_sync`` first stage. Testbench run ``test=reset_config``
       (``rst_cfg_n`` in each ``clk`` cycle of an apply) and a pending-set
       monitor in the unit bench of ``jd_register_port``.
     - Failed on 11 ``clk`` flops and gates, among them ``config_valid``,
       the request synchronizer and the clock gate of the pending set. The
       RTL runs passed, as zero-delay simulation must.
     - Fixed. Each handshake end is reset only by its own reset, and the
       ``clk`` end sees ``rst_cfg_n`` only as a withdrawn request. The
       transfer register has no reset and is loaded one cycle after the
       accept, and the request rises one cycle after the load. The check
       passes.
     - met: the netlist check passes (make ci); run ``test=reset_config``
       passes in signoff bench and gatesim, and signoff crossings pass
       (run 16)
   * - S2
     - A register access meets ``rst_n``. The case expected an ``APPLY``
       acknowledged and then lost, or never acknowledged, and a status read
       that hangs.
     - The same netlist check for ``rst_n`` into ``clk_cfg``. Run
       ``test=reset_compute`` sends an ``APPLY`` first seen at each
       ``clk_cfg`` edge from seven before the fall of ``rst_n`` (after its
       acknowledge) to five after it (written while ``rst_n`` is low), and
       a ``TIMESLOTS`` read at each edge up to six after the fall. It checks
       exactly one acknowledge, none while the ``clk_cfg`` end sees
       ``rst_n``, and after it ``STATUS`` bit 1 and a packet on the written
       set, unless ``clk`` took the set before the fall.
     - The RTL runs passed. Reads never wait for ``clk``, and ``STATUS``
       bits 1 and 2 already showed an apply dropped by ``rst_n``. The
       netlist check failed on 136 ``clk_cfg`` flops. The ``APPLY`` hold
       used the reset synchronizer output directly, so ``cfg_ack`` and the
       request-seen flag could resolve apart and leave a request never
       acknowledged, and a read could return old and cleared bits mixed.
     - Fixed. ``rst_n`` reaches ``clk_cfg`` through a ``jd_sync`` that
       clears the ``clk_cfg`` ends at a ``clk_cfg`` edge. The ``clk`` end
       takes nothing after ``rst_n`` until it has seen the request low, and
       reports that back. The netlist check passes. The first version of
       this fix still acknowledged an ``APPLY`` seen at the first or second
       edge after the fall and then dropped it. With the checks above that
       run failed on those edges (acknowledged in the first cycle, with
       ``rst_n`` already low and the set not taken). The port now
       acknowledges an ``APPLY`` only after ``clk`` has taken the set, holds
       it while either end is in reset and starts it again after, and the
       run passes.
     - met: the netlist check passes (make ci); run ``test=reset_compute``
       passes in signoff bench and gatesim (run 16)
   * - S3
     - Chains stitched by placement cross between the clocks in both
       directions, with a lockup latch only from ``clk_cfg`` to ``clk``, so
       shifting depends on the skew between the two clock ports, which the
       hand-off Liberty model does not carry.
     - The chain section of ``scripts/check_floorplan.tcl``: a latch on the
       launching flop's clock, with its reset tied off, at every change of
       clock in either direction. ``scripts/damage_scan_lockup.tcl``
       removes one latch and moves another onto the capturing clock.
     - Passed on the placed database. ``flow/stitch.tcl`` puts each chain's
       ``clk_cfg`` flops first, so chains 5 and 6 change clock once, from
       ``clk_cfg`` to ``clk``, each behind its latch, and no chain crosses
       the other way. The damaged copy failed on chains 5 and 6.
     - None needed in the design, since no chain crosses from ``clk`` to
       ``clk_cfg``. The check now also requires the latch's clock and tie.
     - met: the chain section of ``make check-floorplan`` passes on run
       16's placed database, and the scan shift simulation passes through
       all 8 chains on run 16's final netlist
