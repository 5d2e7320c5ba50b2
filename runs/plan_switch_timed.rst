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

The figures above belong to the layout of commit 7b0b3ce. Section 6 gives
them on the final layout.

6 Final layout (runs signoff-D and bench-timed-2)
=================================================

6.1 Failure in signoff-D
------------------------

The full sign-off run signoff-D (commit 3d2b3bf, the routed block of run
route-7) ran both timed runs beside the sign-off command. Both failed, each
with seven errors at one moment of switch pair 2, all at registers of entry 9
of the estimator's parameter FIFO::

    error @167223.826 ns: register u_estimator/u_param_fifo/g_entry[9].entry_q[157]$_DFF_P_ clock high phase of 4.2630 ns
    after the first switch, register clock pins: shortest margin to the limit -0.0210 ns
    pins with plan A phases of their own: 8640 of 11946
    FAIL plan_switch: register u_estimator/u_param_fifo/g_entry[9].entry_q[157]$_DFF_P_ clock high phase of 4.2630 ns (7 errors)

At the fast corner the phase was 4.259 ns and the margin -0.011 ns. The
clock gate of entry 9 had not opened before the first switch, so these pins
had no plan A phase of their own and were held against the shortest plan A
high phase of the register pins that had one, 4.283 ns (slow) and 4.270 ns
(fast).

6.2 Cause
---------

The phase is entry 9's own plan A phase, not one that a switch cut. The
router's static timing on the same parasitics, without derates as in the SDF
files (``make clock-phases``), gives these pins the shortest high phase of all
11,983 core_clk register clock pins: 4.265 ns at the slow corner and 4.261 ns
at the fast one, against 4.323 ns and more at entries 0 to 8 and 10 to 15. The
simulated phases at these pins lie within 2.5 ps of these, the simulator's
rounding of each delay to 1 ps. The failing pulses came while traffic ran on
plan A after a switch back, which the host starts only once the switch has
completed. The bench's fallback to the probe's shortest phase was therefore
too strict for a pin whose own clk_a phase is shorter than those of the pins
that had opened; the specification's limit is the phase of clk_a at the same
pin.

6.3 Change to the bench
-----------------------

A pin that has no plan A phase of its own by the first switch now learns it
in the first steady plan A window after a switch back: from 20 clk_b periods
after the bench has read the completed switch in PLAN to the start of the
next switch. Until then the pin is still held against its probe, and every
phase after the first switch is checked: in the switch windows, on plan B,
and at every pin once it has learned its own phases. The plan mux output
learns only before the first switch and is checked in every window after it,
so a glitch of the mux in a steady window still fails there. Nothing else in
the bench changed.

6.4 Results (run bench-timed-2)
-------------------------------

The changed bench (commit 8976d0f) ran on the same routed block: the DEF
equals that of signoff-D byte for byte, and its SDF files were written again
by ``make sdf``. Both timed runs passed, at the slow corner in 2,372 s and at
the fast corner in 2,387 s, side by side with the bad cases at four simulator
threads each. Of the 11,946 pins, 10,544 had plan A phases of their own,
1,904 of them learned after a switch. The shortest phases, in ns, are:

======================= ========== ========== ========== ==========
Probe                   Slow, high Slow, low  Fast, high Fast, low
======================= ========== ========== ========== ==========
Plan mux                4.312      4.198      4.277      4.233
Context SRAMs           4.355      4.142      4.302      4.205
Registers               4.262      4.130      4.259      4.199
======================= ========== ========== ========== ==========

At every probe and corner the shortest margin to the limit after the first
switch was 0.000 ns. The shortest core_clk phase at the registers is
therefore 4.262 ns high and 4.130 ns low at the slow corner, and 4.259 ns
high and 4.199 ns low at the fast one, against clk_a's 4.255 ns without
delays; each is clk_a's own phase at its pin. The other checks passed as in
section 3 (24 commits, 24 bursts, write cycles of CTX0 to CTX3 536, 536, 560
and 536), and the longest stop of core_clk was 38.3 ns at the slow corner
and 38.4 ns at the fast one.

The bad cases were caught as before: the glitch after the first switch at
the mux and at the register pins (19,494 errors, 555 s), and the glitch on
plan A by the period rule (25,992 errors, 204 s). ``make plan-switch-rtl``,
``make plan-switch`` on the routed netlist and ``make plan-switch-fails``
passed with the changed bench.

The open items of section 5 stand. The 1,402 pins that never showed a plan A
phase of their own stay held against their probe's shortest phase, which
can be stricter or looser than their own.
