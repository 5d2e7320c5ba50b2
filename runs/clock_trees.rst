=============================
Clock trees of the first pass
=============================

1 Trunk with eight taps
=======================

The plan's core_clk trunk was built as written: sg13g2_buf_16 cells along
the middle of the band, fed from the west to the centre and split into eight
taps at 1/16 to 15/16 of the core width, every tap 7/16 of the core width of
wire from the centre, on a double-width and double-spacing rule. The sinks
were moved to the tap of their eighth of the core and the tree builder was
given the tap nets. It then builds each tap's tree on its own, and the
branches behind the 133 register clock gates are not balanced against the
ungated registers beside them. Building the gated branches first, so that the
tap trees could see their latency, did not change that. With the trunk kept
and the tree built from the clock root, the builder balanced better but still
left the gated registers late.

The figures below are at the slow corner on placement estimates, plan A.

=========================================== ========== ===============
Tree                                        Skew (ns)  Insertion (ns)
=========================================== ========== ===============
Trunk, tap trees, gated branches apart      1.296      3.818
Trunk, gated branches built first           1.276      3.530
Trunk held, tree built from the root        0.973      3.280
One tree from the test mux, no trunk        0.376      2.971
=========================================== ========== ===============

Both limits (0.6 ns and 3.0 ns) are missed with the trunk, so core_clk is
built as one tree from its test mux with the clock gates inside it. The trunk
stays in the flow as the setting ``core_trunk`` (``flow/axm_demod/trunk.tcl``),
and the plan review lists the case as L1.

2 Plan branches
===============

On the first routed layout, plan B reached core_clk 0.49 ns later than plan A
(source latency at the plan mux output 1.35 ns against 0.86 ns), because the
tree builder, working in plan A, balanced the clk_a branch, while the clk_b
branch, switched off by case analysis in plan A, was treated as data and got
a repair buffer. Plan B's insertion was 3.28 ns, and the port registers
differed by 0.50 ns between the plans.

The plan mux and the three test muxes were then placed in a column at the
west pins, each of clk_a, clk_b and scan_clk got one sg13g2_buf_8 there, and
the nets from the pins through the plan mux were held against repair. Both
plans now pass the same kind and number of cells.

3 Shift
=======

In shift every tree runs on scan_clk. The dec_clk and reg_clk trees are a
few cells deep and reached their registers 1.5 to 2 ns before core_clk's.
On the routed layout the decoder outputs and the host's writes into the core
registers then missed hold in shift by up to 0.97 ns at the slow corner. Two
delay cells on each of the scan_clk inputs of the dec_clk and reg_clk test
muxes, placed by ``flow/axm_demod/shift_clock.tcl`` until the mean arrivals
lie within 0.15 ns, bring those trees level with core_clk in shift only.

4 Result
========

The figures are from the flow's own extraction of the routed layouts, at the
slow corner, read by the clock report. The first column is from the routed
layouts of this session before each fix (commits 901f6e1 and after), the
second from commit 445860f.

=================================== ======================= =====================
Figure                              Before the fixes        Commit 445860f
=================================== ======================= =====================
core_clk skew, plan A               0.440 ns                0.314 ns
core_clk insertion, plan A          2.775 ns                2.808 ns
core_clk insertion, plan B          3.278 ns                2.798 ns
Port registers, plan A less plan B  0.50 ns                 0.009 ns
dec_clk skew, insertion             0.202, 1.059 ns         0.130, 0.937 ns
reg_clk skew, insertion             0.010, 0.685 ns         0.010, 0.673 ns
Hold in shift, slow / fast          -0.967 / -0.445 ns      +0.077 / +0.022 ns
=================================== ======================= =====================

5 Not checked
=============

These figures come from the flow's extraction with the platform's nominal
rules. The sign-off command's own extraction at maximum RC is the reference
and is recorded with the first sign-off run.
