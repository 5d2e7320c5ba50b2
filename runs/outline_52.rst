=====================================================
Run record: the outline sized again at the 52% start
=====================================================

1 Question
==========

One row stands in ``signoff/pending``: the floorplan utilization is 56.2%
against the specification's start of 52% (0.50 to 0.54), because the
estimator change added 10,374 logic cells after the outline was frozen, and
the locked goal on the die area (4,844,000 to 4,847,000 um2) holds the frozen
outline. Either the goal or the start has to give way, and the choice is not
the project's. This study, run outline-52, shows what the other choice would
cost: the same netlist and flow on an outline sized again from the final
netlist at 52%. It is not the delivered layout, and main keeps the frozen
outline.

2 Method
========

A checkout of commit 74cbb84 with one line changed: ``frozen_core`` in the
block's flow settings set empty, so that the floorplan sizes the core from
the measured cells and macros at utilization 0.52 and aspect 4.0, as it did
before the freeze. Nothing else changed; the placement density and the unit
regions follow the band's utilization as in every run since route-6. In its
own build folder it ran ``make final``, ``make worst-paths``, ``make
check-floorplan`` and ``make picture``, and then the sign-off command's
placement, macros, grid, antenna and timing groups and its goals check
(``signoff run --only timing,placement,macros,grid,antenna,goals`` with its
own ``--out``). DRC, LVS, power, IR drop and the function and logic checks
were not run on it.

3 Result
========

The figures of the delivered layout (run signoff-E and the flow's own run of
the same layout) and of the study are listed below. Slack in the first rows
is the flow's own, at the slow corner for setup and the fast corner for
hold; the rows marked "command" are the sign-off command's figures.

=================================== ======================= =======================
Figure                              Frozen outline          outline-52
                                    (signoff-E, a86dad2)    (74cbb84, study)
=================================== ======================= =======================
Die (um)                            4,330.56 x 1,118.88     4,500.48 x 1,160.46
Die area (um2)                      4,845,377               5,222,627 (+7.8%)
Core (um)                           4,290.24 x 1,073.52     4,460.16 x 1,115.10
Utilization at the floorplan        56.2%                   52.0%
Band utilization, placement density 41.5%, 0.52             37.3%, 0.47
Global route, cells over, first     40, by 45 tracks        15, by 16 tracks
Global route, after repair          32                      14
Router DRC after detailed routing   0                       0
Routed wire length (um)             5,119,333               5,287,387
Cells and macros (um2)              2,705,638               2,717,254
Setup, plan A, slow                 +0.929                  +1.020
Setup, plan B, slow                 +2.040                  +1.295
Hold, fast                          +0.055                  +0.056
Setup, command                      +0.661                  +0.571
Hold, command                       +0.049                  +0.050
Command's timing, placement, grid   all passed              all passed
and antenna groups
Command's goals check               passed                  die area 5.2226e6 over
                                                            its maximum 4.847e6
=================================== ======================= =======================

The floorplan and scan check passes every item on the study but one: it
reports the utilization 0.520 within 0.50 to 0.54 and fails only because
``signoff/pending`` still lists that row, as it must. The sign-off
command's goals check failed on the die area, as expected, and could not
judge the bench goal because the bench did not run in this subset.

The layout closes on the larger outline with the same flow and settings.
The looser band cuts the global route's cells over capacity after repair
from 32 to 14, and costs 3% more wire. The sign-off command's worst setup
path is the register unit's read path (``u_csr/access_addr[5]`` to
``u_csr/core_rdata[14]``, plan A, slow corner), the kind of path that is
also the worst of the frozen outline's hand-off timing at that corner
(``access_addr[11]`` to ``core_rdata[28]``, run handoff-rc). On the wider
outline it has 0.09 ns less slack, while the flow's nominal worst path, from
the demapper's distance registers into its minimum search, gained about as
much.

The layout picture of the study is ``runs/final_outline52.png`` (``make
picture``).

4 What follows
==============

The outline-52 layout meets the 52% start and the function is unchanged,
but it breaks the locked die-area goal by 7.8%. The frozen outline meets the
goal and breaks the start. Main keeps the frozen outline, because the goal
is in the locked limits. Moving to outline-52 would take a new die-area goal
(5,222,627 um2 at this netlist), the frozen outline set to 4,460.16 x
1,115.10 um, the pending row removed, a whole ``make signoff`` with
``--record`` and then ``make release``.
