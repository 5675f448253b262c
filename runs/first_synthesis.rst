First synthesis at full size
============================

The first synthesis of the whole RTL ran at 01:18 on the RTL of that hour,
at LANES = 4, with flow/synth.tcl (Yosys, Booth multipliers, Kogge-Stone
adders, the installed flow's area script for ABC, leaf clock gates on enables
of 16 or more flops) against the slow Liberty. Cells are counted by
scripts/cell_count.py with buffers and ties aside.

============================  =======  ======
unit                          cells    flops
============================  =======  ======
jd_factor_control             30,770   3,318
top level and inlined queues  22,511   1,668
jd_mac_lane, lane 0            9,645     641
jd_mac_lane, lane 1            8,269     635
jd_mac_lane, lane 2            8,224     641
jd_mac_lane, lane 3            8,921     635
jd_pivot_buffer                9,530   2,048
jd_operand_network             6,541     648
jd_sequencer                   3,938     896
jd_solve_control               3,776     703
jd_row_table                   3,123     487
jd_gram_former                 2,355     511
jd_pivot_reciprocal            1,416      67
jd_output_formatter            1,029     145
jd_register_port                 576     421
jd_input_stream                  215      52
total                        121,605  13,540
============================  =======  ======

Against the plan's 33,000 cells and 7,000 flops the design is 3.7 times too
large. The lanes are about twice the plan's 4,200 cells: the kit has no
full-adder cell, so the four 16 x 16 products of a complex multiply take
about 5,000 cells in any structure tried (Booth, word-level and bit-level
trees). Most of the excess is in the control units, which hold the per-lane
task state, write queues and row tables in flops with wide read multiplexers.

Decision: LANES = 3, the value within 3 to 5 nearest 33,000 cells (each lane
is about 8,500 cells). The cycle bound at three lanes is 59,466 (see the
specification, section Sizing and LANES). The size of the control units is
the first open item: the signoff size check allows 99,000 logic cells.
