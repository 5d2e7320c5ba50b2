=====================================
Plan switch with the layout's delays
=====================================

1 Runs
======

The plan switch bench ran on the routed netlist of commit 7b0b3ce with the
cell and wire delays of the layout, once at the slow corner (1.08 V, 125 C)
and once at the fast corner (1.32 V, -40 C). The router wrote one SDF file
for each corner, each in a session of its own, from the routed database and
its extracted parasitics (``make sdf``). The simulator annotated all 72,127
cells, every cell arc and every wire delay but the 91 to the block's output
ports, none of which exceeds 1 ps. Its timing checks were off, for the reason
given in ``tools/README.rst``.

Each run is the bench's default: seed 1 and six switch pairs, so twelve
switches, with the rising edges of clk_b between 0.30 and 1.73 ns after those
of clk_a. core_clk is probed at three places:

======================= ============================================= ======
Probe                   Place                                         Pins
======================= ============================================= ======
Plan mux                output of the OR gate of the two branches     1
Context SRAMs           clock pins of CTX0 to CTX3, after the tree    4
Registers               clock pins of every core_clk register of the  10,394
                        scan chains, after the tree and clock gates
======================= ============================================= ======

The commands were ``make plan-switch-timed-slow``,
``make plan-switch-timed-fast`` and ``make plan-switch-timed-fails``. Each
corner took 35 minutes and the bad case 7 minutes, the three runs side by
side with four simulator threads each (``SIM_THREADS=4``).

2 Limit
=======

The specification (Clocks) states that no core_clk phase is
shorter than 4.255 ns, half the period of clk_a. With delays, clk_a's own
phases change on the way to each probe, in every cycle and before any
switch, because a cell's output can rise and fall after different delays.
At the slow corner the OR gate of the plan mux falls 74 ps later than it
rises, the branch gate falls 25 ps earlier and the clock port buffer 7 ps
later, so the low phase at the mux output is 0.055 ns short. The clock tree
adds its own share.

The bench therefore checks two things. After the first switch, a phase fails
where it is shorter than the shortest phase of the same level that its probe
showed on plan A before that switch, or than 4.255 ns. At the end of the run,
those plan A phases are held against 4.255 ns. The first check finds a phase
cut by a switch, and the second one the specification's limit as it is
written.

3 Results
=========

The shortest phases at each probe are listed below, in ns. At every probe
and corner the shortest phase of the whole run equals the shortest on plan A
before the first switch, so none of the twelve switches cut a phase.

======================= ========== ========== ========== ==========
Probe                   Slow, high Slow, low  Fast, high Fast, low
======================= ========== ========== ========== ==========
Plan mux                4.310      4.200      4.278      4.232
Context SRAMs           4.353      4.128      4.303      4.197
Registers               4.248      4.120      4.255      4.193
======================= ========== ========== ========== ==========

Every other check of the bench passed at both corners: 24 host commits and
24 bursts, no write lost or repeated (write cycles of CTX0 to CTX3 536, 536,
560 and 536), every switch completed, and the longest stop of core_clk was
37.2 ns at the slow corner. Both runs fail on the specification's limit
alone, with one error for each probe. The closing lines of the slow run are::

    core_clk: 95286 edges, shortest high 4.3100 ns, shortest low 4.2000 ns, longest low 37.1830 ns
    CTX clock pins: shortest high 4.3530 ns, shortest low 4.1280 ns
    register clock pins (10394): shortest high 4.2480 ns, shortest low 4.1200 ns
    plan A before the first switch, core_clk: high 4.3100 ns, low 4.2000 ns
    plan A before the first switch, CTX clock pins: high 4.3530 ns, low 4.1280 ns
    plan A before the first switch, register clock pins: high 4.2480 ns, low 4.1200 ns
    context: 24 commits, 24 bursts, write cycles CTX0..3 536 536 560 536
    FAIL plan_switch: plan A before the first switch: core_clk high 4.3100 ns, low 4.2000 ns, under 4.255 ns (3 errors)

4 Bad case
==========

In the bad case the mux output is forced high for 1 ns in the middle of a low
phase after the first switch. The run failed on that phase at the mux, and
the cut phase reached every probe after the tree:

======================= ========== ==========
Probe                   High (ns)  Low (ns)
======================= ========== ==========
Plan mux                1.000      1.500
Context SRAMs           1.043      1.428
Registers               0.941      1.420
======================= ========== ==========

::

    caught: FAIL plan_switch: core_clk low phase of 1.5000 ns (14802 errors) (411 s)

5 Open items
============

The specification's limit is missed at both corners, by 0.135 ns at the
registers at the slow corner, through the delays of the clock path alone.
``plan-switch-timed-slow`` and ``plan-switch-timed-fast`` therefore fail in
``make signoff`` and stay there as listed misses, until the limit is stated
for a clock path with delays (for example against the selected clock's own
phases at the same pin) or the path is changed.

The following was not checked:

- setup and hold at gate level, since the simulator's timing checks were off
  (static timing covers them). In a trial run with the checks reporting but
  not acting, the 44 violations fell in the first clock cycles, while the
  core reset was asserted, and at first stages of synchronizers;
- the plan mux with plain AND gates for its branch gates, whose cells the SDF
  does not describe;
- the typical corner, and variation within a corner, since each file holds
  equal minimum and maximum delays;
- more than one seed, and clk_b phases other than the six of the run;
- the synchronizer and plan mux registers that are on no chain, and the
  dec_clk and reg_clk trees.

The figures belong to the layout of commit 7b0b3ce and will be measured again
on the release layout.
