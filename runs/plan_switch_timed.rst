=====================================
Plan switch with the layout's delays
=====================================

1 Runs
======

The plan switch bench of commit 7353db5 ran on the routed netlist of commit
7b0b3ce with the cell and wire delays of the layout, once at the slow corner
(1.08 V, 125 C) and once at the fast corner (1.32 V, -40 C). The router
wrote one SDF file for each corner, each in a session of its own, from the
routed database and its extracted parasitics (``make sdf``). The simulator
annotated all 72,127 cells, every cell arc and every wire delay but the 91
to the block's output ports, none of which exceeds 1 ps. Its timing checks
were off, for the reason given in ``tools/README.rst``.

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
``make plan-switch-timed-fast`` and ``make plan-switch-timed-fails``, the
three side by side with four simulator threads each (``SIM_THREADS=4``).
The slow corner took 32 minutes, the fast corner 32 minutes and the two bad
cases 11 minutes. The stage stamps were remade first and found unchanged,
and ``make -n`` then listed only the simulations for each target, so no
stage of the flow was rebuilt.

2 Limit
=======

The specification (Clocks) holds every core_clk phase against the phase of
clk_a at the same point of the clock network. Without delays that phase is
4.255 ns. With delays, a cell's output can rise and fall after different
delays, so clk_a's phases change on their way to each pin, in every cycle
and before any switch. At the slow corner the OR gate of the plan mux falls
74 ps later than it rises, the branch gate falls 25 ps earlier and the clock
port buffer 7 ps later, so the low phase at the mux output is 0.055 ns
short. The clock tree and the clock gates add their own share. The pulse
width that the registers need is held by static timing, not by this bench.

In a run with delays the bench applies three rules:

- After the first switch, a phase fails where it is shorter than the
  shortest phase of the same level that its pin showed on plan A before
  that switch. Behind a clock gate the plan A low phases may all span
  several cycles, so the low limit of a pin is at most clk_a's period less
  its plan A high phase. A pin that showed no high phase before the switch
  is held against the shortest phases of its probe.
- Before the first switch, the rising edges of each pin must lie a whole
  number of clk_a periods apart, and so must the falling edges. A glitch on
  plan A would shorten the limits above, and it breaks this rule at the mux
  and at every pin that it reaches.
- Both rules allow 1 ps, one step of the simulator's resolution, because
  the SDF gives delays to 0.1 ps and the simulator rounds each to the step.

Without delays (RTL, or the netlist without SDF) every phase is held
against 4.255 ns, and the period rule applies before the first switch.

3 Results
=========

Both timed runs passed. The shortest plan A phases before the first switch
are listed below in ns, each the shortest over the pins of its probe. They
are the same as in the run with the earlier bench, and at every probe the
shortest phase of the whole run equals them.

======================= ========== ========== ========== ==========
Probe                   Slow, high Slow, low  Fast, high Fast, low
======================= ========== ========== ========== ==========
Plan mux                4.310      4.200      4.278      4.232
Context SRAMs           4.353      4.128      4.303      4.197
Registers               4.248      4.120      4.255      4.193
======================= ========== ========== ========== ==========

After the first switch, no phase came closer to its pin's limit than
0.000 ns at any probe or corner, so none of the twelve switches cut a phase
and the tolerance was never used. Of the 10,399 pins, 7,079 showed both a
high and a low phase before the first switch; the others are register pins
behind clock gates that had opened at most once by then. The other
checks of the bench passed at both corners: 24 host commits and 24 bursts,
no write lost or repeated (write cycles of CTX0 to CTX3 536, 536, 560 and
536), every switch completed, and the longest stop of core_clk was 37.2 ns
at the slow corner and 36.2 ns at the fast one. The closing lines of the
slow run are::

    core_clk: 95286 edges, shortest high 4.3100 ns, shortest low 4.2000 ns, longest low 37.1830 ns
    CTX clock pins: shortest high 4.3530 ns, shortest low 4.1280 ns
    register clock pins (10394): shortest high 4.2480 ns, shortest low 4.1200 ns
    plan A before the first switch, core_clk: high 4.3100 ns, low 4.2000 ns
    after the first switch, core_clk: shortest margin to the limit 0.0000 ns
    plan A before the first switch, CTX clock pins: high 4.3530 ns, low 4.1280 ns
    after the first switch, CTX clock pins: shortest margin to the limit 0.0000 ns
    plan A before the first switch, register clock pins: high 4.2480 ns, low 4.1200 ns
    after the first switch, register clock pins: shortest margin to the limit 0.0000 ns
    pins with plan A phases of their own: 7079 of 10399
    context: 24 commits, 24 bursts, write cycles CTX0..3 536 536 560 536
    PASS plan_switch

Without delays, ``make plan-switch-rtl`` and ``make plan-switch`` on the
routed netlist passed with 4.255 ns as the shortest phase at the mux and the
SRAM pins, and ``make plan-switch-fails`` caught each of its bad cases on
both. The checks compare as follows with the bench before:

======================= ============================ ============================
Item                    Earlier bench                This bench
======================= ============================ ============================
Limit after a switch    shortest plan A phase of the plan A phase of the same
                        probe, at most 4.255 ns      pin
Plan A phases, delays   held against 4.255 ns        reported, pulse width by
                                                     static timing
Glitch on plan A        caught by the 4.255 ns hold  caught by the period rule
Slow corner             FAIL, 3 errors               PASS
Fast corner             FAIL, 3 errors               PASS
======================= ============================ ============================

4 Bad cases
===========

Each bad case forces the mux output high for 1 ns in the middle of a low
phase, at the slow corner. In the first, the glitch comes after the first
switch of a run with one switch pair. The run failed on that phase at the
mux, and the cut phase reached every probe after the tree:

======================= ========== ==========
Probe                   High (ns)  Low (ns)
======================= ========== ==========
Plan mux                1.000      1.500
Context SRAMs           1.043      1.428
Registers               0.941      1.420
======================= ========== ==========

In the second, the glitch comes on plan A in a run without switches. The
period rule failed at the mux, whose rising edges came 5.810 ns apart, and
again at the four SRAM pins and at the register pins::

    caught: FAIL plan_switch: core_clk low phase of 1.5000 ns (14799 errors) (468 s)
    caught: FAIL plan_switch: core_clk rising edges 5.8100 ns apart on plan A (19732 errors) (169 s)

The same glitch on plan A joined ``plan-switch-fails`` on the RTL and the
netlist without delays, where both the 4.255 ns limit and the period rule
caught it.

5 Open items
============

The following was not checked:

- the pulse width at the registers, which is left to static timing;
- before the first switch, a fault that keeps the edges of each pin whole
  periods apart, such as a clock pulse that is lost;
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

``make signoff`` now runs these three runs and the other project checks
beside the sign-off command. That was tried with a stand-in for the command
and the eleven checks other than the timed runs, which all passed in 75 s,
but a full sign-off run of it has not been made.

The figures belong to the layout of commit 7b0b3ce and will be measured again
on the release layout.
