=====================
First placement
=====================

1 Run
=====

The RTL of commit 0f9e984 (three taps) was synthesized, floorplanned at 52%
utilization from the measured area, placed and timed in the three modes.
The core is 4,248 x 1,058 um, larger than the plan's 3,750 x 910 um because
the cell area is 1.12 mm2 against the planned 0.55 mm2.

======== =========== =========== ===========
Mode     Setup WNS   Setup TNS   Hold WNS
======== =========== =========== ===========
plan_a   +0.692 ns   0.000 ns    -0.779 ns
plan_b   +2.594 ns   0.000 ns    -0.779 ns
shift    +6.520 ns   0.000 ns    -0.779 ns
======== =========== =========== ===========

Plan A meets the placement aim of -0.43 ns (5% of the period). The hold miss
is the SRAM hold time against ideal clocks, which the clock tree stage repairs.

2 Picture and congestion
========================

The placed design had both macro rows facing the band. The cells gather in the middle of the band, and about 600 um east of BB3 stay
almost empty, because the macro rows end there and nothing draws logic east.
The trial global route shows 35 overflows, 28 of them on Metal2, scattered
over the middle of the band.

3 Not checked
=============

No clock tree, routing, IR drop, DRC or LVS was run. The floorplan check
passed 37 of 37 items; the scan chains are not stitched yet.
