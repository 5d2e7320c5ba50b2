==============================================
Run record: the top bench with layout delays
==============================================

1 Purpose
=========

Every gate-level run of the top bench so far was without delays: the
sign-off command's gate-level check runs the bench on the synthesized and
the routed netlist with zero-delay cell models, and only the plan switch
bench ran with the layout's delays. Run bench-delays puts the top bench on
the routed netlist with its cell and wire delays from the SDF of the slow
and fast corners (``make sdf``), with each burst held to the reference
model as on the RTL.

2 Runs
======

``make bench-timed CORNER=slow`` and ``CORNER=fast`` run each of the
bench's twelve runs, as the sign-off configuration lists them, in a
simulation of its own, with every burst checked against the reference model
as on the RTL. Timing checks are off, as in the timed plan switch runs (run
record of the timed plan switch), because the simulator's cell models meet
negative limits by delaying the clock inside the cells.

The first trial put three tests (``modulations``, ``backpressure`` and
``host``) in one simulation at the fast corner, and failed in the scan
capture of ``backpressure``: 21 errors "decoder port changed ... between
rising edges of scan_clk". The bench recorded the decoder port 1 ns after
the scan_clk edge at the pin and drove dec_ready at the same time, which
holds only without delays: with the layout's delays the port changes after
the clock's insertion and the registers' clock-to-output, so at 1 ns it
still showed the previous word. The design was not at fault; the bench's
times were not the shift mode's port budgets. The bench now takes both times
as plusargs (``+scan_drive_ns``, ``+scan_record_ns``, 1 ns by default, so
that every run without delays is unchanged), and the timed runs give 4 ns
and 35 ns: within the shift mode's budgets of 0 to 8 ns after the mean clock
arrival for inputs and 8 ns before the next edge for outputs, at mean
scan_clk arrivals of 0.88 ns (fast) to 2.09 ns (slow) from the hand-off
SDC. With these times the three tests passed in one simulation at both
corners (162 bursts each).

A second trial put the other nine runs in one simulation and failed at both
corners and on the RTL alike (BURSTS_OUT one short of the bench's count
from the second test on), because the bench's tests expect a fresh start
and may share a simulation only where the configuration joins them. The
target therefore runs each of the twelve on its own.

The twelve runs, in a build of their own that gave the layout of run
signoff-E again (the same SDF files byte for byte), on the files of the
commit that adds this structure, three at a time per corner on two threads
each:

========================== ================================ ====== ======
Run                        Delivered, both corners          Slow   Fast
========================== ================================ ====== ======
workload                   12                               260 s  239 s
short_bursts               90                               152 s  136 s
modulations                88                               854 s  741 s
framing                    6                                85 s   83 s
backpressure               17, scan capture 45 words in 64  201 s  187 s
host                       57                               133 s  132 s
frequency_offsets          32                               391 s  363 s
requests                   21                               116 s  102 s
reset_core                 6, 2 lost to resets, 1 ABORT     146 s  136 s
reset_dec                  13, 2 lost to resets             219 s  217 s
reset_reg+reset_windows    99                               572 s  547 s
plan_switch                14                               133 s  113 s
========================== ================================ ====== ======

Every run ended in BENCH PASS at both corners. The bursts lost to resets
and closed by ABORT are those that the reset tests cut on purpose, as on the
RTL. In ``make signoff`` the runs of a corner follow one another, about an
hour per corner beside the sign-off command.

3 Bad case
==========

``make bench-timed-fails`` shows that the runs carry the delays and that
their verdict fails on a wrong port. With clk_a at 6.0 ns, shorter than the
longest register paths at the slow corner, the same netlist without delays
passes ``modulations`` (66 s), while with the slow corner's delays the
bench fails at the decoder port: its first error is "unknown value at the
decoder port" at 51,496 ns, and it stops after 20 errors. The target fails
if the short-period run passes or if its first error is not at the decoder
port.

4 Sign-off command on the changed bench
=======================================

The bench change keeps every run without the new plusargs as it was. The
sign-off command's design, bench and coverage checks passed on it in a run
of their own (``signoff run --only design,bench,coverage``: 14, 19 and 4
items). Its mutant and gate-level checks were not run again on it; they run
the bench without the new plusargs, whose times are those of run signoff-E.

5 What stands
=============

Each run uses one seed. The synthesized netlist has no timed run. Timing
checks are off, so setup and hold rest on static timing.
