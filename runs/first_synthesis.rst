=====================================
First synthesis and the tap count
=====================================

1 Run
=====

The full design was synthesized at the slow corner against the plan A
constraints. The first run, at the planned five equalizer taps, was made on
the working tree of about commit 14eaa48, before every unit had landed, so it
cannot be rebuilt from a commit. The RTL of commit 0f9e984 was then
synthesized at five taps (the top's parameter edited in a scratch copy) and
at three. Counts are of logic cells, buffers and macros aside.

================================== ============ ============ =========
Build                              Logic cells  Registers    Area (um2)
================================== ============ ============ =========
first run, N_TAPS = 5              78,072       11,650       2,455,980
0f9e984, N_TAPS = 5                72,168       11,252       2,381,022
0f9e984, N_TAPS = 3                68,663       10,992       2,337,869
================================== ============ ============ =========

2 Decision
==========

Every tap count from 3 to 7 lies far above the planned 32,000, so N_TAPS is
set to 3, the count nearest to it. Each tap costs about 1,750 cells.

The largest units, from synthesis of each unit alone, are the estimator
(27,300 cells, of which the 16-entry parameter FIFO is 10,500), the demapper
(22,800, then 15,850 after the change to a seven-bit radius scale), the
equalizer (6,600 at three taps), the phase tracker (7,650), the core registers
(5,250) and the rate controller (5,070, mostly its 16-entry request queue).
Registers without an enable cell in the library cost a multiplexer each, which
is about a third of the estimator's and the rate controller's cells.

3 Open
======

The count stands at about twice the plan. Clock gating of the parameter FIFO,
the request queue and the point table would remove most of their
multiplexers; it is not done yet.
