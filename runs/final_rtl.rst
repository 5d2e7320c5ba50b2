=====================================
Run record: closure on the final RTL
=====================================

1 RTL changes
=============

Three faults that the project had listed as open were closed at their
cause, and the RTL was then frozen again at the RTL of commit a72ee2c. The
changes and their reasons are listed below.

==== ============================== ===================================== =================
No.  Change                         Reason                                Commits
==== ============================== ===================================== =================
1    Ring radii and phases from lag The radii came from pilot sums        5b45189 to
     products of the pilots, the UW without a frequency correction, so    a102a9f
     in eight pairs turned back by  they lost coherence above about 1e-4
     the signed f20, finalization   cycles a symbol (plan review D4;
     in two stages of 52 and 41     estimator review rows E1 to E6)
     cycles
2    Core registers serve no        A core reset that started within      6b0eb86, 9b13c00
     request after a core reset     three reg_clk cycles before a
     until the register port has    forwarded request could perform the
     seen that reset                access twice (interface document)
3    Each scan_out gated with       Four chain-end registers had no       f896f3d
     scan_mode by the stitch        reset, and on the new placement the
                                    reg_clk chain ends on a register that
                                    follows reg_wdata, so scan_out was
                                    unknown in functional mode
==== ============================== ===================================== =================

The estimator grew from 17,996 to 28,540 logic cells, and the block from
58,481 to 68,855 (specification, size). The outline stays as frozen, so the
cells and SRAMs now cover 56.2% of the core at the floorplan against 52.0%.

2 Layout
========

The flow is that of run route-6, with the placement density and the regions
taken from the band's utilization. On this netlist the band is 41.5%
utilized, so the target density is 0.52. The layout (run route-7) is shown
in ``final_a72ee2c.png``, and the logic covers the whole band. Constraints
of commit f800715, which only drop two scan_out exceptions that matched no
path (section 4), rebuild the same layout: the synthesized netlist, the
routed DEF, the final netlist and the GDS have the same hashes.

The figures of the flow, from its own extraction, are listed below beside
those of route-6, the same flow on the RTL before the changes.

================================ ================ ================
Figure                           route-6, c081463 route-7, a72ee2c
================================ ================ ================
Logic cells (buffers aside)      58,481           68,855
Design area, routed              2,519,769 um2    2,705,638 um2
Utilization, routed              55%              59%
Global route, cells over, first  11               40
Global route, after repair       6                32
Router violations                0                0
Antenna violations after repair  0                0
Routed wire                      --               5.12 m
Setup WNS plan A, slow           +1.020 ns        +0.929 ns
Setup WNS plan B, slow           +1.934 ns        +2.040 ns
Setup WNS shift, slow            +6.738 ns        +6.743 ns
Hold WNS, fast                   +0.064 ns        +0.055 ns
core_clk skew                    0.336 ns         0.358 ns
core_clk insertion, plan B       --               2.522 ns
================================ ================ ================

Every cell left over capacity after repair is over by one to three tracks
with free tracks beside it, and the router clears them all. Twenty of the
30 cells that the congestion report lists lie in one cluster at x = 1,400 to
1,950 um and y = 500 to 600 um, whose nets are mostly the phase tracker's
(79 of the nets named), the CSR's (50) and the rate controller's (26). These
three units kept their size, and the cause of the cluster was not traced
further in this run. The next step is to read the placement around it and
give those regions room for the repair and clock buffers that join them.

3 Worst paths
=============

The worst setup path at the slow corner and the worst hold path at the fast
corner of each mode are listed below, from ``make worst-paths`` on the final
database and its extraction, before (route-6) and after (route-7).

====== ===== ======= ================================================ ================ ============ =====
Mode   Check Run     Start and end                                    Units            Cells, wire  Slack
====== ===== ======= ================================================ ================ ============ =====
plan_a setup route-6 ``u_estimator/u_accumulator/product_step_q[2]``  estimator        6.800, 0.005 +1.020
                     to ``delta_im_q[30]`` (36 stages)
plan_a setup route-7 ``u_demapper/stage_valid[2]`` to                 demapper         6.893, 0.013 +0.929
                     ``distance[33]`` (30 stages)
plan_b setup route-6 ``dec_ready`` to                                 output_buffer    3.681, 0.011 +1.934
                     ``u_output_buffer/u_read/stage1_tag[13]``
plan_b setup route-7 ``dec_ready`` to                                 output_buffer    3.806, 0.006 +2.040
                     ``u_output_buffer/u_read/dec_llr[27]``
shift  setup route-6 ``u_clock_reset/u_plan_mux/enable_a`` to         clock_reset      0.360, 0.001 +6.738
                     ``u_gate_a``
shift  setup route-7 ``u_clock_reset/u_plan_mux/u_sync_a/stage_2[0]`` clock_reset      0.370, 0.000 +6.743
                     to ``enable_a``
all    hold  route-6 ``u_output_buffer/u_write/u_read_pointer_sync``  output_buffer    0.111, 0.000 +0.064
                     ``stage_1[8]`` to ``stage_2[8]``
all    hold  route-7 ``u_output_buffer/u_read/u_write_pointer_sync``  output_buffer    0.106, 0.000 +0.055
                     ``stage_1[2]`` to ``stage_2[2]``
====== ===== ======= ================================================ ================ ============ =====

Cell delay sets every path and wire adds at most 13 ps. The old worst path
of plan A, the carry chain of the estimator's D accumulator, is gone, since
every pilot accumulator is now a plain add behind a registered product. The
new worst path is the demapper's distance sum, 30 stages in one cycle; the
next step, where plan A needs more margin, is to register the squared terms
before the sum. Plan B's worst path is the decoder's ``dec_ready`` into the
output buffer's read pipeline, a dec_clk path whose budget is the same in
both plans. Hold is limited by synchronizer stages placed side by side, whose
clock-to-output delay alone sets the slack. It is positive in every mode, so
no hold buffer is needed.

4 Sign-off command, by class
============================

The sign-off command ran on the layout of a72ee2c with every group but the
register-by-register check against the RTL (``rtl``), which alone takes about
four hours, as run signoff-C (``--only``, in a folder of its own). After 2 h
its process was killed by the system for memory (16 GB) while its DRC ran
beside two trial DRC runs on the older layout of route-6, so it printed no
line for routing, power, IR drop, DRC, LVS and the gate-level runs. Those
were run again on the same layout, without the trials, as runs signoff-C2
(routing, power, IR drop, LVS, gate-level runs) and signoff-C3 (DRC). The
lines of the runs are listed below::

    signoff-C
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 27 s
    PASS  placement    3 of 3 items passed, 66 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  grid         7 of 7 items passed, 203 s
    PASS  antenna      1 of 1 items passed, 203 s
    PASS  parasitics   3 of 3 items passed, 736 s
    PASS  electrical   28 of 28 items passed, 740 s
    PASS  slack        57 of 57 items passed, 751 s
    PASS  corners      15 of 15 items passed, 758 s
    PASS  equiv        6 of 6 items passed, 789 s
    PASS  crossings    12 of 12 items passed, 793 s
    PASS  macros       15 of 15 items passed, 803 s
    FAIL  exceptions   2 of 3 items passed, 1547 s
      fail paths: 2 of 35 exceptions match no path in any mode: set_max_delay at constraints/io_scan.sdc:31, set_false_path at constraints/io_scan.sdc:33
    PASS  constrained  26 of 26 items passed, 1548 s
    PASS  clocks       27 of 27 items passed, 1548 s
    PASS  sdc          33 of 33 items passed, 1549 s

    signoff-C2 (routing, power, ir, lvs, gatesim)
    PASS  gatesim      24 of 24 items passed, 3984 s

    signoff-C2's routing, power, IR drop and LVS, and signoff-C3 (drc), had
    printed no line when this record was written.

Setup, hold, slew, capacitance and fanout pass in every mode at every corner.
The worst paths by the sign-off command's own extraction and port budgets are
listed below; they differ from the flow's in plan A, where the CSR's read
mux is the worst path here.

====== ===== ========================================================= ======
Mode   Check Start and end                                             Slack
====== ===== ========================================================= ======
plan_a setup ``u_csr/access_addr[11]`` to ``u_csr/core_rdata[28]``     +0.661
plan_b setup ``dec_ready`` to ``u_output_buffer/u_read/words_left[3]`` +2.033
shift  setup ``u_clock_reset/u_plan_mux/u_sync_a/stage_2[0]`` to       +6.743
             ``enable_a``
all    hold  ``u_output_buffer/u_read/u_write_pointer_sync``           +0.049
             ``stage_1[2]`` to ``stage_2[2]`` (fast)
====== ===== ========================================================= ======

Before the changes, run signoff-B on c5307f3 gave +0.149 ns in plan A on the
CSR's read mux (``access_addr[9]`` to ``core_rdata[31]``), +2.227 ns in plan
B, +6.566 ns in shift and +0.032 ns of hold at the fast corner
(``u_context_ctrl/ctx_write_data_q[19]`` into CTX0).

The exceptions check failed on two scan_out exceptions outside shift (a
bound of one core period and a hold false path), which matched no path once
the stitch gated each scan_out with scan_mode. They were removed (commit
f800715), the flow rebuilt the same layout, and the exceptions, constrained
and SDC checks were run again on it::

    PASS  exceptions   3 of 3 items passed, 1359 s
    PASS  constrained  26 of 26 items passed, 1360 s
    PASS  sdc          33 of 33 items passed, 1361 s

The routing check of the sign-off command drives OpenROAD's DRC on the final
wires in two strips, on a GCell grid whose step follows a tile size that the
command picks. In signoff-C (tile 37, a 5.285 um grid) it found 59 markers in
the west strip, 55 of metal spacing and 4 of minimum width on Metal2 to
Metal4. In signoff-C2 (tile 46, a 6.614 um grid) it found 49 in the same
strip, all of metal spacing, and not one of them at a place of the first 59.
Each marker lies on one of the router's small patch rectangles beside a via
or on a short jog of the same net (for example a Metal2 patch of 0.20 x 0.18
um that overlaps the 0.21 x 0.29 um pad of a Via2, so that the shapes join).
The same OpenROAD check on the final DEF, run on two boxes around markers of
signoff-C, finds 1 and 6 markers on the 5.285 um grid and none on its own
default grid of 7.2 um. The router's own check on the final database finds
none in the first box, and its reports after detailed routing and after the
ECO found none in the whole block. Markers that move with the grid, on shapes that join, are not a
fault of the layout, so the routing item stands in ``signoff/pending`` with a
reason that starts with 'tool:', the router's own DRC after detailed routing
and the ECO (0 violations) stands in for it, and the kit's DRC deck on the
GDS (run signoff-C3) is the judge of the shapes.
``make route-drc`` holds that report to zero in ``make signoff``, and
``make route-drc-fails`` shows that it fails on a report with a marker.

5 What was not run
==================

The register-by-register check against the RTL, and levels, frozen, faults,
rebuilt and record, were not part of these runs, and no whole ``make signoff``
has run on this RTL, so the block is not signed off at this commit. The
kit's extra DRC rules were not run on this layout. A trial with them on the
layout of commit c081463 (the RTL before the changes, the same flow) ran for
four hours without finishing, beside a trial with the density rules, and
both were stopped after signoff-C had been killed for memory. The block
ships without fill, and its density was not measured.
