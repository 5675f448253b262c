Clock tree at the slow corner's RC
==================================

Run 6 missed the insertion limit by 40 ps (2.740 ns at the slow corner on
the insertion-delay script's extraction, 2.853 ns on the repair's own
extraction at maximum RC). This record traces where the tree stage's
estimate and the routed tree part, reads the clock paths of the latest
registers, and gives the changes to flow/cts.tcl that followed.

Estimate against extraction
---------------------------

scripts/clock_paths.tcl reports every clock stage's cell delay and the
latest wire delay to its loads. We ran it on run 6's final database three
times at the slow corner: with the tree stage's estimate (clock wires at the
nominal Metal4 and Metal5 RC, 0.66 ohm and 0.126 fF per um), with the
repair's extraction (the kit's rules, capacitance times 1.12) and with the
insertion-delay script's extraction (the installed flow's rules). The mean
delay of a stage, cell plus wire, by the stage's place in the tree:

===========  ======  ==========  ===========  =====  ==========  =====
stage        stages  estimate    repair's     ratio  fitted      ratio
                     (nominal)   extraction          estimate
===========  ======  ==========  ===========  =====  ==========  =====
trunk             3       0.176        0.265  1.50        0.240  1.10
feed              5       0.120        0.140  1.17        0.127  1.10
unit gate         9       0.253        0.273  1.08        0.262  1.04
root            133       0.196        0.227  1.16        0.233  0.97
reach            27       0.152        0.183  1.20        0.195  0.94
level 1         887       0.167        0.191  1.14        0.188  1.02
level 2         754       0.145        0.155  1.07        0.154  1.01
level 3         787       0.123        0.129  1.05        0.128  1.01
level 4         672       0.118        0.123  1.04        0.121  1.02
leaf gate       107       0.189        0.200  1.06        0.200  1.00
delay           187       0.148        0.153  1.03        0.151  1.01
own leaf          9       0.147        0.186  1.27        0.173  1.08
===========  ======  ==========  ===========  =====  ==========  =====

The long nets (trunk, roots, reach chains) are off the most, by 16 to 50%,
and the short leaf levels by 4 to 8%. That unevenness is why groups padded
to the estimated latest arrival ended later than the group that set it. The
clock nets are routed on Metal4 and Metal5 as intended (four of the longest,
read from the DEF, carry over 99% of their wire there), so the layers are right and the per-um
values are not. Over the 38 clock nets longer than 600 um the repair's
extraction has 1.07 ohm and 0.160 fF per um, including the vias. With
those values, capacitance times 1.12 for the slow corner (1.07 ohm and
0.180 fF per um), the estimate of the same routed tree reads 2.760 ns
against 2.853 ns extracted, and every level within 10% (the fitted
columns). flow/settings.mk sets them as CLOCK_WIRE_RES and CLOCK_WIRE_CAP
for every stage that estimates clock wires.

The ten latest registers
------------------------

On the repair's extraction of run 6, at the slow corner, the ten latest
registers all but one sit below the leaf gate ``_279011_`` behind the
factor unit's gate ``u_gate_factor``:

=================================================  =======  =====================================
register                                           arrival  last stages (wire um)
=================================================  =======  =====================================
u_factor_control.reciprocal_y1_held[2]             2.853    89_root (1,226), 89_1 (1,483), 89_1_1
u_factor_control.reciprocal_shift_held[2]          2.852    89_root (1,226), 89_1 (1,483), 89_1_1
u_factor_control.reciprocal_shift_held[1]          2.811    89_root (1,226), 89_0 (441), 89_0_5
u_factor_control.reciprocal_y1_held[7]             2.810    89_root (1,226), 89_0 (441), 89_0_5
u_factor_control.reciprocal_y1_held[6]             2.807    89_root (1,226), 89_1 (1,483), 89_1_0
u_factor_control.reciprocal_y1_held[0]             2.807    89_root (1,226), 89_1 (1,483), 89_1_0
u_row_table.base[2][41]                            2.787    137_3 (392), 137_3_0 (1,125), own leaf
u_factor_control.reciprocal_y1_held[8]             2.787    89_root (1,226), 89_0 (441), 89_0_4
u_factor_control.reciprocal_y1_held[14]            2.787    89_root (1,226), 89_0 (441), 89_0_4
u_factor_control.reciprocal_shift_held[4]          2.786    89_root (1,226), 89_0 (441), 89_0_6
=================================================  =======  =====================================

The first of them, stage by stage (delays in ns, ``clk_tree_`` left off the
tree buffers' names)::

  stage                 cell             cell   wire  arrival  slew  fanout  wire um
  clk port                               0.000  0.015  0.015  0.036     1      36.9
  clk_trunk_0           sg13g2_buf_16    0.130  0.068  0.213  0.160     2     789.9
  clk_trunk_1           sg13g2_buf_16    0.214  0.135  0.563  0.301     3   1,520.6
  clk_trunk_2           sg13g2_buf_16    0.231  0.009  0.803  0.059     3      49.1
  clk_unit_feed_1       sg13g2_buf_16    0.114  0.001  0.917  0.028     1      15.3
  u_gate_factor.u_cell  sg13g2_slgcp_1   0.306  0.003  1.226  0.254     2      15.6
  124_root              sg13g2_buf_16    0.244  0.059  1.528  0.174     8   1,309.1
  124_4                 sg13g2_buf_8     0.219  0.007  1.754  0.088     3     408.2
  _279011_              sg13g2_slgcp_1   0.246  0.002  2.002  0.140     1      11.1
  89_root               sg13g2_buf_16    0.185  0.088  2.275  0.213     3   1,226.3
  89_1                  sg13g2_buf_16    0.244  0.089  2.608  0.226     7   1,482.5
  89_1_1                sg13g2_buf_8     0.237  0.007  2.853  0.089     2     305.6

Cell delays are 2.37 of the 2.85 ns, so the count of stages and their loads
decide the insertion delay more than the wires do. Three things made this
path long:

* The second trunk stage also drove the ungated tree's buffer 730 um away,
  so it took 0.35 ns and passed a 0.30 ns slew to the next stage.
* ``_279011_`` stood at the north edge of its 29 registers (they span
  965 x 590 um), 590 um from their centre.
* Those registers spread over more than 1,500 um (width plus height), so
  the stage gave them leaves of two, which took a third level below the
  leaf gate.

Changes
-------

* Clock wires are estimated at the fitted RC.
* The trunk's last stage is the feed buffers of the unit gates, at the
  centre, one stage less for every unit (0.13 ns). The ungated tree taps the
  trunk through a buffer beside the trunk stage. An SRAM nearer the centre
  than to any trunk stage is fed at the centre.
* Each leaf gate moves to the centre of its registers.
* A tree buffer that drives buffers or gates sits halfway back from its
  part's centre towards its driver. In the first trial the root below
  ``u_gate_operand`` drove eight branches from the gate and took 0.48 ns.
* Spread groups get leaves of two only where that adds no level.
* Groups are balanced on their latest register instead of their mean, up
  to the latest group or the 2.4 ns budget, whichever is earlier, and the
  stage reports the latest group against the budget.

On the tree stage's fitted estimate, before any delay buffer, the latest
group moved as follows:

=====================================================  ============  ============================================
tree stage, fitted estimate, slow corner               latest group  group
=====================================================  ============  ============================================
run 6's routed tree (after the repair's changes)       2.760 ns      _279011_
fitted RC, leaf gates at centre, ungated tap, levels   2.811 ns      _278994_ below ``u_gate_operand``
and the trunk's last stage, branch buffers halfway     2.618 ns      own leaf buffers below _279011_
and SRAMs fed at the centre (commit 2ed8ab1)           2.642 ns      own leaf buffers below _279011_
=====================================================  ============  ============================================

The 2.4 ns budget is not met at the tree stage: the deepest groups, below a
unit gate and a leaf gate, have eleven or twelve stages of 0.15 to 0.30 ns
each at the slow corner. Every other group is balanced to 2.4 ns. A further
trial gave a spread leaf gate two roots with half of its registers each, so
that its leaves could hold two registers without another level. It left
the two farthest registers of _279011_ with leaf buffers of their own and
read 2.625 ns, so it was not taken.

Routed
------

Run 7 (runs/full_runs.rst) routed this tree. On the repair's extraction
the latest register read 2.799 ns before the repair took 7 delay buffers
out of 6 chains and 2.575 ns after it; after the hold stage it read
2.627 ns there. The insertion-delay script on the final database:

=========  ==================  ==================
corner     run 6               run 7
=========  ==================  ==================
slow       2.740 ns            2.535 ns
typical    1.917 ns            1.773 ns
fast       1.423 ns            1.336 ns
=========  ==================  ==================

Before the repair the latest register on the repair's extraction was
5.9% past the tree stage's estimate of the deepest group (2.799 against
2.642 ns), where run 6's tree came out 12 to 24% past its estimate. The
repair after routing took out 7 delay buffers instead of 142.

Run 8 (one ``make signoff`` from a clean checkout of 356f0b6) built the same
tree from its own placement: the deepest group at 2.647 ns on the estimate,
193 delay buffers in three rounds, every other group at 2.4 ns or below. On
the repair's extraction the latest register read 2.745 ns before the repair
(3.7% past the estimate), which took 6 delay buffers out of 6 chains and
read 2.598 ns after it; after the hold stage it read 2.715 ns there, at
u_row_table.base[4][42], whose clock pin the repair had given a leaf buffer
of its own for slew. The insertion-delay script on the final database read
2.601 ns slow, 1.846 ns typical and 1.403 ns fast, 0.066 ns later than run 7
at the slow corner and 1 ps over the aim of 2.6 ns; the limit of 2.7 ns
holds.
