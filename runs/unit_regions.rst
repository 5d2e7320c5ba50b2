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

2 Outcome
=========

No regions are written. The timing-driven placer arranges the units along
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
plan asks. The item stays open against the plan, with the placer's fences as
its cause.
