Runs
====

One line for each run that decided something. Timing is func mode at the
slow corner with 5% derates and 0.3 ns setup uncertainty, with ideal clocks
before the tree. Overflow is the global-route estimate in gcell tracks. The
records beside this table give the cause, the fix and the reports.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - logic cells
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - area, cells and macros over core
     - record
   * - synth-1
     - 01:18, LANES = 4
     - synthesis
     - 121,605
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - first_synthesis.rst
   * - place-A
     - 01:18, LANES = 4
     - global route failed
     - 121,605
     - -23.23
     - -54,198
     - not run
     - GRT-0229
     - not run
     - 58%
     - placement_trials.rst
   * - place-B
     - 01:18, LANES = 4
     - detailed placement
     - 121,605
     - -25.05
     - -57,394
     - not run
     - 937,559
     - not run
     - 58.7%
     - placement_trials.rst
   * - place-C
     - about 02:55, LANES = 4
     - detailed placement
     - 103,571
     - -12.71
     - -8,647
     - not run
     - 578,393
     - not run
     - 57%
     - placement_trials.rst
   * - place-D
     - about 04:00, LANES = 4
     - detailed placement
     - 105,653
     - -8.89
     - -5,099
     - -0.65 (fast, ideal clocks)
     - 598,992
     - not run
     - 57.1%
     - placement_trials.rst
   * - place-E
     - commit ff636a4, LANES = 3
     - detailed placement and global-route estimate
     - 84,149
     - -7.14 (GR -9.01)
     - -3,302 (GR -5,425)
     - -0.63 (fast, ideal clocks)
     - 391,104
     - not run
     - 56.3%
     - placement_trials.rst
   * - place-F
     - commit 1f4eaab, LANES = 3
     - detailed placement
     - 82,882
     - -7.98
     - -3,299
     - -0.67 (fast, ideal clocks)
     - not run
     - not run
     - 56.4%
     - placement_trials.rst
   * - place-H
     - control units restructured, LANES = 3
     - detailed placement
     - 79,053
     - -1.96
     - -469
     - -0.66 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-I
     - stall flags, one-hot selects, LANES = 3
     - detailed placement
     - 72,640
     - -0.79
     - -59.7
     - -0.68 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-J
     - first-term select after the adder, LANES = 3
     - detailed placement, global-route estimate failed
     - 73,414
     - -1.25
     - -97.9
     - -0.68 (fast, ideal clocks)
     - GRT-0229
     - not run
     - 55%
     - placement_trials.rst
   * - place-K
     - seed table behind a select, LANES = 3
     - detailed placement
     - 73,499
     - -1.39
     - -31.0
     - -0.68 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-L
     - one-hot scale bank, LANES = 3
     - detailed placement
     - 73,716
     - -1.19
     - -36.7
     - -0.68 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-M
     - value to round registered, LANES = 3
     - detailed placement
     - 73,699
     - -1.68
     - -97.2
     - -0.67 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-N
     - vector write data off the decisions, LANES = 3
     - detailed placement
     - 73,873
     - -0.85
     - -24.2
     - -0.68 (fast, ideal clocks)
     - not run
     - not run
     - 55%
     - placement_trials.rst
   * - place-O
     - commit 701e616, LANES = 3
     - detailed placement and global-route estimate
     - 73,714
     - -0.888
     - -36.4
     - -0.67 (fast, ideal clocks)
     - 343,442
     - not run
     - 54.6%
     - placement_trials.rst
   * - place-P
     - commit 701e616, chains stitched in placement order (f82ed26)
     - detailed placement and global-route estimate
     - 73,714
     - -0.010
     - -0.010
     - -0.69 (fast, ideal clocks)
     - 2
     - not run
     - 54.6%
     - placement_trials.rst
   * - full-1
     - commit 701e616, flow b803098
     - GDS and whole signoff run, both modes, three corners
     - 73,714
     - -3.08 (signoff, routed)
     - -840.7
     - -0.030 func fast, -1.87 shift slow
     - 0
     - 0 (router), DRC and LVS clean
     - 56.1%
     - full_runs.rst
   * - full-2
     - commit 701e616, flow 7d8c7dc
     - GDS; no signoff run
     - 73,714
     - -1.922 (flow extraction); -2.892 at maximum RC
     - -131.6
     - -0.250 fast (flow extraction)
     - 0
     - 0 (router)
     - 57%
     - full_runs.rst
   * - full-3
     - commit 701e616, flow 1fd5f67 without the gate chains
     - detailed route; repair after routing did not route
     - 73,714
     - -0.899 at maximum RC, before repair
     - -57.7
     - -0.179 fast
     - 0
     - 0 (router)
     - \-
     - full_runs.rst
   * - full-4a
     - commit 701e616, flow 1fd5f67, no repair after routing
     - GDS and whole signoff run, both modes, three corners
     - 73,714
     - -0.542 (signoff, 19 endpoints)
     - -4.04
     - -0.162 fast, -0.099 typical (signoff)
     - 0
     - 0 (router), LVS clean
     - 57%
     - full_runs.rst
   * - full-4b
     - commit 701e616, flow 29fbdcd
     - GDS after the repair on extracted routes; whole signoff run
     - 73,714
     - -0.172 (flow extraction); -0.637 at maximum RC
     - -0.6
     - -0.032 fast (flow extraction)
     - 0
     - 0 (router)
     - 57%
     - full_runs.rst
   * - full-4c
     - commit 701e616, flow 328826b
     - GDS after the repair on extracted routes; whole signoff run
     - 73,714
     - -0.008 (signoff, 1 endpoint); -0.261 at maximum RC (flow)
     - -0.008 (signoff)
     - met (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57%
     - full_runs.rst
   * - full-5
     - commit 701e616, flow a97a8f9, one make signoff from a clean checkout
     - GDS, own checks and whole signoff run
     - 73,714
     - -0.235 (signoff, 3 endpoints); -0.436 at maximum RC (flow)
     - -0.357 (signoff)
     - met (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57%
     - full_runs.rst
   * - full-5b
     - commit 701e616, flow 097a833 (run 5's routes)
     - GDS after the repair on extracted routes; whole signoff run
     - 73,714
     - -0.030 (signoff, 1 endpoint); -0.290 at maximum RC (flow)
     - -0.030 (signoff)
     - met (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57%
     - full_runs.rst
   * - full-6
     - commit 701e616, flows b930b0b and 657df82 (run 5's routes)
     - GDS after the repair on extracted routes and the hold stage; whole signoff run
     - 73,714
     - +0.122 (signoff); -0.076 at maximum RC (flow)
     - 0 (signoff)
     - +0.059 (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57.45%
     - full_runs.rst
   * - full-7
     - commit 701e616, flow c383e59 (run 5's placement)
     - GDS after the clock tree of 2ed8ab1, the repair after routing and the hold stage; whole signoff run, SIGNOFF PASS
     - 73,714
     - +0.230 (signoff); +0.059 at maximum RC (flow)
     - 0 (signoff)
     - +0.072 (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57.07%
     - full_runs.rst, clock_tree.rst
   * - full-8
     - commit 701e616, flow 356f0b6, one make signoff from a clean checkout
     - GDS, views, own checks and whole signoff run, SIGNOFF PASS; release run SIGNOFF PASS
     - 73,714
     - +0.113 (signoff); -0.054 at maximum RC (flow)
     - 0 (signoff)
     - +0.055 (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57.07%
     - full_runs.rst
   * - rebuild-1.0
     - commit 701e616, flow 0eadd77, a second clean make signoff of release 1.0 (figures as that run reported them)
     - whole signoff run, SIGNOFF FAIL on record only (setup +0.369 against +0.113 recorded)
     - 73,714
     - +0.369 (signoff)
     - 0 (signoff)
     - +0.072 (signoff)
     - 0
     - DRC and LVS clean
     - not kept
     - full_runs.rst
   * - r1, r2
     - flow 0eadd77 with the scan stage in name order, two clean builds side by side
     - final database and GDS, byte-identical in both
     - 73,714
     - not timed
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - full_runs.rst (Repeatability)
   * - full-9
     - commit 701e616, flow 9a4025a, make signoff --record from the clock tree on
     - GDS, views, own checks and whole signoff run, SIGNOFF PASS; wrote runs/signoff.csv
     - 73,714
     - +0.280 (signoff); +0.110 at maximum RC (flow)
     - 0 (signoff)
     - +0.073 (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57.05%
     - full_runs.rst, clock_tree.rst
   * - c9
     - flow 76ab628, make gds from an empty folder
     - final database byte-identical to run 9's, GDS layout equal
     - 73,714
     - not timed
     - \-
     - \-
     - 0
     - 0 (router)
     - \-
     - full_runs.rst (Run 9)
   * - full-10
     - commit 701e616, flow 9a4025a (commit e2aa1d0), make signoff from a clean checkout with the record compared
     - GDS, views, own checks and whole signoff run, SIGNOFF PASS with record 21 of 21; every database equal to run 9's
     - 73,714
     - +0.280 (signoff); +0.110 at maximum RC (flow)
     - 0 (signoff)
     - +0.073 (signoff)
     - 0
     - 0 (router), DRC and LVS clean
     - 57.05%
     - full_runs.rst (Run 10)
   * - release-1.0.1
     - run 10's database
     - signoff run --release, SIGNOFF PASS with record 21 of 21
     - 73,714
     - +0.280 (signoff)
     - 0 (signoff)
     - +0.073 (signoff)
     - \-
     - DRC (590 rules) and LVS clean
     - \-
     - full_runs.rst (Release 1.0.1 run)
   * - full-11
     - commit 2d262d2 (RTL mends), flow of release 1.0.1, make gds from an empty folder
     - GDS; closure failed: latest clock arrival 2.865 ns at maximum RC after the repair, over 2.7 ns; signoff run cut off without a verdict
     - 73,544
     - -0.141 (flow, final)
     - not kept
     - +0.021 (flow, fast)
     - 0
     - 0 (router)
     - 57%
     - full_runs.rst (Run 11)
   * - 12a
     - commit 2d262d2 (RTL), island-aware tree (trial g1), placement of a clean build of d14246d
     - repair after routing; stopped there (latest clock 2.710 ns at maximum RC before the repair)
     - 73,544
     - -0.530 (repair's figure)
     - not kept
     - not run
     - 0
     - 0 (router)
     - \-
     - full_runs.rst (Runs 12a, 12b and 12)
   * - 12b
     - 12a and the wide trunk (tree stage of commit 15856e1), repair after routing without useful skew
     - final database and GDS (latest clock 2.431 ns before the repair, 2.444 ns after the hold stage)
     - 73,544
     - -0.354 (flow, final)
     - not kept
     - +0.001 (flow, fast)
     - 0
     - 0 (router)
     - \-
     - full_runs.rst (Runs 12a, 12b and 12)
   * - full-12
     - 12b's tree and routes, flow of commit 6b635d7 from the repair after routing on
     - GDS, views, own checks; signoff run cut off during DRC with slack and electrical failed (slow setup and one net's slew); insertion delay 2.468 ns at maximum RC
     - 73,544
     - -0.420 (signoff); -0.161 (flow, final)
     - -5.024 (signoff, 26 endpoints)
     - +0.059 (signoff)
     - 0
     - not finished
     - 57%
     - full_runs.rst (Runs 12a, 12b and 12)
   * - 13
     - commit 2d262d2 (RTL), make gds from an empty folder of 6b635d7 with the closure stage of 8504038
     - closure stage, second round; stopped (stages to the hold stage equal to run 12's)
     - 73,544
     - -0.267 (signoff, on round 1's routes)
     - -0.935 (signoff, 8 endpoints)
     - +0.069 (signoff)
     - 0
     - 0 (router)
     - \-
     - full_runs.rst (Runs 13, 14 and 15)
   * - 14
     - 13's databases to the hold stage, closure stage of 47dc08b (useful skew at failing registers)
     - closure stage, second round; DRT-0206 on the trunk in its routing
     - 73,544
     - -0.037 (signoff, on round 1's routes)
     - -0.037 (signoff, 1 endpoint)
     - +0.068 (signoff)
     - 0
     - \-
     - \-
     - full_runs.rst (Runs 13, 14 and 15)
   * - full-15
     - 13's databases to the hold stage, flow of commit 671e3e1 from the closure stage on
     - GDS, views, own checks (all pass), whole signoff run SIGNOFF PASS (record written); insertion delay 2.611 ns at maximum RC
     - 73,544
     - +0.0019 (signoff)
     - 0
     - +0.053 (signoff)
     - 0
     - 0 (signoff, 3 of 3 items)
     - 57%
     - full_runs.rst (Runs 13, 14 and 15), run15_signoff.txt
   * - full-16
     - 2d262d2; clean ``make signoff`` of commit bba5b99 from an empty build folder
     - GDS, views, own checks (all pass), whole signoff run SIGNOFF PASS (record compared, 25 of 25), release run SIGNOFF PASS; insertion delay 2.611 ns at maximum RC
     - 73,544
     - +0.019 (signoff)
     - 0
     - +0.064 (signoff)
     - 0
     - 0 (signoff, 862 rules)
     - 57%
     - full_runs.rst (Run 16), run16_signoff.txt
