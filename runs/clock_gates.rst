======================================
Clock gates in the register arrays
======================================

1 Cause
=======

The library has no flip-flop with an enable, so every register that holds its
value costs a feedback multiplexer, and synthesis keeps registers by name, so
it cannot turn those enables into clock gates itself. The parameter FIFO, the
request queue, the point tables, the core registers and the equalizer's
windows spent about a third of their cells on such multiplexers (run
synth-ntaps5 and place-1).

2 Fix
=====

133 clock gates were put into the RTL through the clock-gate wrapper, one for
each word of the arrays that load seldom, with scan_en on their test pins.
The amp_shift rule of the estimator was also brought to the specification in
the same period, which made every bench run pass.

3 Result
========

The figures before and after are listed below (slow corner, ideal clocks,
plan A).

============================ =============== ===============
Figure                       place-1         place-2
============================ =============== ===============
Commit                       0f9e984         775ba72
Logic cells, buffers aside   68,663          58,480
Registers                    10,992          11,013
Area, cells and macros (um2) 2,337,869       2,236,203
Core (um)                    4,208 x 1,058   4,152 x 1,036
Setup WNS plan A, placed     +0.692 ns       +1.085 ns
Setup WNS plan B, placed     +2.594 ns       +2.230 ns
Global route overflow        35              13
============================ =============== ===============

The picture of the placed design is ``place_775ba72.png``. The logic still
gathers west of the last north macro, and the east end of the band, about
200 um, stays nearly empty. The remaining 13 overflows sit on Metal2 to
Metal4 in the middle of the band.

Between the two runs the pins of each interface were also put in a fixed
order, which cost about 0.5 ns of plan A slack on the register port's
address path at first.

4 Not checked
=============

The gates' enables are timed as data in the placed timing above, but the
clock tree through them, gate-level simulation and the equivalence of the
gated netlist with the RTL were not run at this point.
