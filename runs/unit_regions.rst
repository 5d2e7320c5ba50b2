=========================
Unit regions in placement
=========================

1 Trial
=======

The plan guides the units along the data flow with soft regions. Inclusive
regions were written by query for the registers of nine units, as wide
stretches of the band from the west edge (for example the register port in
the first quarter, the estimator in the east 60%). The placer refused them:
it reported that regions holding cells are closed to all other cells,
whatever their type, and that the rest of the design then had no free rows.
The log lines are kept in ``tools/logs/unit_regions.txt``.

The placer takes every region as a fence. Synthesis keeps the names of the
registers only (11,000 of the 61,000 cells), so a fence would hold a unit's
registers apart from its gates, and fences that leave room for the rest
could not follow the data flow.

2 Outcome of the first trial
============================

No regions were written then. The timing-driven placer arranges the units along
the data flow on its own, as the placement of commit 19c96ee shows (register
positions, 10th to 90th percentile, and median, in um from the die's west
edge).

================= ================== ========
Unit              x, 10% to 90%      x median
================= ================== ========
u_clock_reset     180 to 542         429
u_reg_port        401 to 847         522
output read side  198 to 739         388
output write side 520 to 1,215       624
u_rate_ctrl       818 to 1,435       1,097
u_csr             820 to 1,649       1,179
u_demapper        1,802 to 2,796     2,328
u_phase_tracker   1,922 to 3,033     2,652
u_burst_writer    1,773 to 3,547     2,614
u_estimator       1,908 to 3,818     3,314
================= ================== ========

The channelizer pins stand at about x = 2,700 um, over the burst writer and
the estimator, and the decoder and register ports at the west end, as the
plan asks. The item stayed open against the plan, with the placer's fences
as its cause, until the trial below.

3 Trial with unit hierarchy
===========================

3.1 Unit names on every cell
----------------------------

Synthesis now keeps every module while it optimises across their borders,
then groups the cells by module and writes the netlist flat with the module
path in each cell name (``u_demapper/_04990_``). Of the 61,931 cells, 61,556
carry a unit name. The other 375 are inverters, buffers and small gates
between units, left at the top. The estimate's worst path has the same cells
in both runs. The figures of both runs are listed below.

============================== ================ ================
Figure                         Flat (1c1538a)   Unit hierarchy
============================== ================ ================
Cells                          61,071           61,931
Registers                      11,013           11,013
Cells with a unit name         11,170           61,556
Cell area (um2)                2,236,203        2,242,441
Estimate of the layout         met, +0.02 ns    met, +0.02 ns
Worst slack, ideal clock       -2.040 ns        -2.042 ns
============================== ================ ================

The 860 added cells are almost all single buffers at the module borders. The
flow's queries find their objects as before: ten macros placed, the plan
mux, test muxes and clock column cells found by the constraints and the clock
stage with no unmatched object, 10,907 flops swapped for scan and 106 left
plain, eight chains of the same lengths and 135 clock gates.

3.2 Regions
-----------

The floorplan writes one region for each of ten units, found by the first
level of their cell names. From the east edge, in the order of the data flow
(estimator, equalizer, rate controller, CSR, context controller, phase
tracker, demapper, output buffer, register port, clock and reset), each unit
takes the share of the rows that its cell area fills at the band's
utilization (34.6%). Its region is the middle of that share at 38%, and the
rest of the share stays free for cells of no region. The burst writer and
burst buffer have no region and settle by the channelizer pins and their
SRAMs.

The placer takes each region as a fence, so the regions serve global
placement only. A first placement by wire length runs inside them, the
regions are then cleared, and the timing-driven placement starts from those
places. Port buffers, repair, legal placement, clock trees and routing see no
region, which is sound because only the global placer reads them and every
later step moves cells locally or adds cells where its nets need them.

Two forms failed before this one:

* Regions kept through the timing-driven placement. The buffers that it adds
  belong to no region and were pushed into the free rows, away from their
  nets (HPWL 9,505,084 um against 3,585,852 um).
* The timing-driven pass at its usual density weight after the regions. The
  units stayed as packed by the first pass, with 9% more wire and a trial
  route overflow of 67. Fifteen other orders, utilizations and densities
  gave 51 to 1,263.

The timing-driven pass now starts at a density weight of 1e-4, so that wire
length first pulls cells across the region borders before the density
spreads them.

3.3 Placement
-------------

The figures after placement are listed below for the flat netlist of commit
1c1538a, the hierarchical netlist without regions and the same with regions
(slow corner, ideal clocks, trial global route of the placed design).

============================== ============ ============ ============
Figure                         Flat         Hierarchy    Regions
============================== ============ ============ ============
Setup WNS plan A               +0.373 ns    +0.046 ns    +0.529 ns
Setup WNS plan B               +2.343 ns    +2.123 ns    +2.363 ns
Setup TNS plan A               0.000 ns     0.000 ns     0.000 ns
Trial route overflow           23           30           18
Trial route wire (um)          5,727,008    5,710,217    5,763,072
============================== ============ ============ ============

Placement slack moves by some 0.5 ns between draws of the placer, so three
more seeds were placed with and without regions on the hierarchical netlist.

==== ========== ========== ========== ========== ========== ==========
Seed WNS        WNS        Overflow   Overflow   Wire (um)  Wire (um)
     without    with       without    with       without    with
==== ========== ========== ========== ========== ========== ==========
1    +0.046 ns  +0.529 ns  30         18         5,710,217  5,763,072
2    +0.097 ns  +0.579 ns  16         12         5,640,276  5,777,746
3    +0.319 ns  +0.575 ns  31         26         5,654,108  5,772,915
4    +0.537 ns  +0.619 ns  34         33         5,726,748  5,760,826
==== ========== ========== ========== ========== ========== ==========

With regions the worst slack is steadier and higher, the overflow is no
worse and the wire is about 1.5% longer. The positions of the cells
(10th, 50th and 90th percentile of x, in um from the die's west edge) are
listed below, for all cells of each unit with regions and for the registers
alone in the flat run.

================= ========================= =========================
Unit              Flat, registers           Regions, all cells
================= ========================= =========================
u_clock_reset     369 / 436 / 548           338 / 420 / 630
u_reg_port        410 / 531 / 845           409 / 487 / 797
u_output_buffer   245 / 519 / 1,126         206 / 519 / 895
u_demapper        1,807 / 2,314 / 2,805     659 / 975 / 1,677
u_equalizer       649 / 963 / 3,046         1,299 / 1,465 / 3,090
u_context_ctrl    504 / 1,574 / 2,952       552 / 1,832 / 2,896
u_csr             824 / 1,188 / 1,658       1,515 / 1,936 / 2,424
u_phase_tracker   1,930 / 2,660 / 3,042     1,731 / 1,950 / 2,411
u_rate_ctrl       826 / 1,095 / 1,449       2,027 / 2,216 / 2,525
u_burst_buffer    1,559 / 2,241 / 3,247     1,957 / 2,389 / 3,284
u_burst_writer    1,781 / 2,622 / 3,556     2,453 / 2,497 / 3,468
u_estimator       1,939 / 3,325 / 3,827     2,901 / 3,519 / 3,769
================= ========================= =========================

The demapper now lies over OB0 and OB1 beside the output buffer, the phase
tracker east of it, and the context and rate controllers and the CSR near
x = 1,800 to 2,200 um. The burst writer sits under the channelizer pins and
the estimator holds the east end. The equalizer keeps a long east tail,
because synthesis groups the read side of the estimator's parameter FIFO
into it (2,522 nets join the two), and the rest of it lies west of the tracker, not under the burst
buffer. The picture of the placed design is ``place_28ac98c.png``.

3.4 Routed block
----------------

Both designs were taken through the clock trees, routing and repair. The
figures are listed below.

============================== ================ ================
Figure                         Flat             Regions
============================== ================ ================
Setup WNS plan A, routed       +0.78 ns         +0.63 ns
Hold WNS plan A, routed        +0.06 ns         +0.05 ns
Routed wire (um)               4,457,496        4,410,615
Vias                           596,333          605,302
Router DRC violations          0                0
Antenna violations             0                0
core_clk skew, plan A          0.426 ns         0.366 ns
core_clk insertion, plan A     2.657 ns         2.513 ns
Cell area (um2)                2,510,412        2,505,887
============================== ================ ================

The placed netlist with regions is equivalent to the RTL. The floorplan check
passed 37 items on the floorplan and 53 on the placement, and the clock
report passed every item on the routed block. The four-state run on the
synthesized netlist and the plan switch and scan shift runs on the placed
netlist passed, and each caught its bad case. The early sign-off run on the
placement passed its constraint checks with the same figures as the flat run
(72,941 timed endpoints, 692 under exceptions).

3.5 Not checked
---------------

No sign-off run, IR drop, DRC or LVS was made on the routed block with
regions, and plan B and shift were timed at placement only. The routed
figures come from one draw of the placer each. Every cell outside the
registers has a new name, so any script or testbench that names a gate of
the flat netlist must follow.

4 Outcome
=========

The flow takes the unit names and the regions from commit c5307f3 on, with
the regions released after the first placement as in section 3.2, and the
specification's floorplan section lists their order. The routed block of
that commit is the one signed off in the run record ``full_signoff.rst``.
