=======================
Testbench and mutants
=======================

1 Runs
======

The twelve runs of the top-level testbench were built by the sign-off
command's bench check and run on the RTL, then the mutant check drew its 50
mutants and ran the runs against each. The figures below come from the CI
run of commit 46c6634 on a fresh clone.

============================= =================== ====================
Figure                        Result              Bar
============================= =================== ====================
Bench runs passing            12 of 12            all
Simulation time, all runs     17.7 s              40 s
cycles_per_ksym (workload)    2,000               2,000 at most
Mutants caught, all modules   27 of 30 (90%)      85%
Mutants caught, control       15 of 20 (75%)      70%
============================= =================== ====================

2 Survivors and the tests that followed
=======================================

The first draw, on commit 3763073, caught 23 of 30 and 12 of 20. The bench
then gained read-backs of every threshold and counter after writes and
clears, STATUS during the context sweep, and single bursts whose LAST
registers are compared with the model: NCO phases in every quadrant, sparse
bursts that make the blind-SNR term negative, low-SNR and small-amplitude
APSK bursts, and bursts with turned outer rings. These caught eight of the
fifteen survivors when each was applied by hand.

The survivors that remain change no output under legal inputs, as far as the
reasoning below goes: a hold register whose inverted output flips back before
it is read, the divider's count after the quotient is taken, a target
register whose inputs cannot change between the two steps that read it, a
vectoring start whose inputs stay constant, an operand mode reloaded before
every use, and a table-build handshake whose parameters never change in a
build. One survivor, the scan clock inverted at the decoder test mux, shows
only in scan mode, which no run enters.

3 Survivors on 1c1538a
======================

The mutant check on commit 1c1538a caught 27 of 30 over all modules and 17
of 20 in control logic. Each of the six survivors was applied by hand to a
copy of the RTL, and the twelve runs were repeated in the simulator of the
bench check. The outcomes are listed below.

======= ======================================== ============================
Mutant  Change                                   Outcome
======= ======================================== ============================
11      ring1_count bit 2 inverted at the        equivalent (3.1)
        accumulator's capture register
25      divider count held once started          equivalent (3.2)
30      scan_clk inverted at the decoder test    caught, backpressure run
        mux
92      operand mode register without reset      equivalent (3.3)
105     built_q reloaded during a table build    equivalent (3.4)
111     shift register of vectoring unit A       equivalent (3.5)
        loaded every cycle
======= ======================================== ============================

Mutant 30 changes nothing unless scan_mode is high. The backpressure run now
ends its stall with a scan capture. With every clock low, scan_mode is
raised, then 64 cycles of scan_clk at 40 ns are given with scan_en low and
dec_ready random at 70%. The three domains run their functional logic on
scan_clk, and the decoder port is sampled on its rising edges by the same
scoreboard as on dec_clk. The port must not change between rising edges.
The run then returns to dec_clk and drains as before. Applied by hand, the
mutant fails the run at its first transfer::

  BENCH FAIL @246791.3 ns decoder port changed from 1/99799997/9e0c between rising edges of scan_clk
  BENCH FAIL @246791.3 ns decoder port did not hold 99799997/9e0c while not ready

Since a run now toggles scan_clk, design.json states its period as 40 ns.

The sign-off command's design, bench and mutant checks were then run on
commit 9dff458 with four jobs. Its figures are compared with those of
1c1538a below. The bench time is the sum of the twelve runs' CPU time. The
machine was busier during the second run. Run alternately on the same load,
the twelve runs of the two bench builds took 19.4 s and 19.7 s, and a later
design and bench run on commit cd80623 gave 18.7 s.

============================= ================ ================ ==========
Figure                        1c1538a          9dff458          Bar
============================= ================ ================ ==========
Bench runs passing            12 of 12         12 of 12         all
Simulation time, all runs     17.9 s           21.7 s           40 s
Mutants caught, all modules   27 of 30 (90%)   28 of 30 (93%)   85%
Mutants caught, control       17 of 20 (85%)   17 of 20 (85%)   70%
============================= ================ ================ ==========

The same draw came back, and the five survivors other than mutant 30
survived again. Mutant 30 was caught by the backpressure run. Each of the
five passes all twelve runs when applied by hand, and the arguments below
show why no input can make an output differ.

3.1 Capture register of the ring 1 count
----------------------------------------

As the check applies it, the inverted output also feeds the register's own
hold path, so the stored bit toggles on every edge after a capture and a
reader sees the true count after an odd number of toggles. The only reader
is the divisor register of the radius stage, which loads 56 edges after the
capture (capture_done five edges later, then the fixed 51-cycle schedule of
the angle stage), after 55 toggles. Both registers are clocked by core_clk
without a gate, and the next capture comes at least 64 edges later, so the
divisor is always the true count. The hand copy confirms both readings. With
the toggling hold path every run passes, and with the inversion held
constant six runs fail on LAST_RADII and on LLR words.

3.2 Divider count
-----------------

The quotient is read exactly 14 edges after each start of the divider, at
RING0_READY, RING1_READY and RING2_READY. With the count held at 13, the
divider goes on shifting from that edge onwards, but the reading register
samples the quotient before the shift, and the next start reloads every
register of the divider. No input can change the distance between a start
and its read.

3.3 Operand mode without reset
------------------------------

While core_rst_n is asserted the angle stage is idle, so the register loads
MODE_NONE on every edge, and the reset synchronizer holds core_rst_n for at
least two core_clk edges. In scan mode the reset pin reaches the domain
directly, and a stale mode can then reach product_mode_q. That changes only
sum_q, which every computation loads (MODE_LOAD at cycle 0) before it is
read.

3.4 Table build handshake
-------------------------

In the mutant built_q follows eq_params while a build is in progress, which
matters only if the parameters change during a build. The equalizer keeps
the newest burst's parameters until its second symbol has left, and the
table of a burst is built before its first symbol, because the equalizer
starts a burst BUILD_LEAD cycles after taking its parameters. The next
burst's parameters therefore never appear during a build. A core reset
clears both registers.

3.5 Shift of vectoring unit A
-----------------------------

The shift register is read at the align cycle after each start, which loads
it in both versions, and at cycle 48, where it gives the ring 2 shift. From
cycle 17 to the next start the unit's inputs are the ring 2 sums, which hold
from the accumulator's capture until the next burst's capture at least 64
cycles later. At cycle 48 the register therefore holds the same ring 2 shift
in both versions.

4 Survivors after the estimator rewrite
======================================

The estimator was rewritten with lag products and a two-stage finalization,
and the mutant check on commit bc0c57d then caught 29 of 30 over all
modules and 16 of 20 in control logic. The draw moved with the rewritten
modules, so most numbers below differ from those of section 3.

======= ======================================== ============================
Mutant  Change                                   Outcome
======= ======================================== ============================
0       bit 1 of the y update cleared in the     caught, modulations run
        third vectoring unit when y >= 0
92      operand mode register without reset      equivalent (3.3, 4.4)
104     phi2 loaded in every cycle of the angle  equivalent (4.2)
        stage
107     back4_i_q of the pilot correlator        equivalent (4.3)
        loaded only when no pilot arrives
109     built_q reloaded during a table build    equivalent (3.4, 4.4)
======= ======================================== ============================

4.1 Ring 1 vectoring
--------------------

The third vectoring unit gives the magnitude of the ring 1 lag sum and the
angle of the ring 1 cross product. Clearing bit 1 of y moves both by a few
units. The angle reaches the demapper only through the top nine bits of
each point's angle, and the magnitude reaches the radius only through an
integer square root, so random bursts rarely show either. In a model of the
unit about 3% of random ring 1 sums gave another radius, and no burst of
the twelve runs did.

The modulations run now ends its estimator corners with four bursts at no
frequency offset or phase, with noiseless UW and pilots, so that every ring
1 lag product is the same real value. Their outer radii (652 and 1,024 for
16APSK at 64 and 128 symbols, 659 and 950 for 32APSK) put the ring 1 power
just under a perfect square, where a magnitude one step high raises the
radius by one. Each burst is drained and its LAST registers are compared
with the model. With the mutant selected, all four fail::

  BENCH FAIL @1132582.9 ns register LAST_RADII (0x053): expected 028b00ed got 028c00ed (mask 1fff1fff)
  BENCH FAIL @1140982.9 ns register LAST_RADII (0x053): expected 03ff0173 got 04000173 (mask 1fff1fff)
  BENCH FAIL @1147742.9 ns register LAST_RADII (0x053): expected 0162007c got 0163007c (mask 1fff1fff)
  BENCH FAIL @1156262.9 ns register LAST_RADII (0x053): expected 01ff00b3 got 020000b3 (mask 1fff1fff)

The workload run also reads the LAST registers back 400 core cycles after
each of its twelve bursts, well inside the 2,048 cycles to the next burst's
end, so that every estimate of the run is compared with the model and not
only the last. This does not catch mutant 0, but two estimator mutants that
the framing run caught before (a UW pair sum bit and a divisor bit) now
also fail the workload run at its first read-backs.

4.2 Ring 2 phase register
-------------------------

The phi2 register of the angle stage is read only by the radius stage,
which copies it when the angle stage signals done at cycle 52. Its inputs
hold from cycle 32 to cycle 52. Vectoring unit B starts only at cycles 0
and 16, and its last rotation is at cycle 31. f20 loads at cycle 16 and the
MODCOD at the start. Loaded on every edge, the register therefore holds the
cycle-32 value at the copy. The next start comes at least 64 cycles after
the last, because captures are a burst apart and the shortest burst is 64
symbols at one symbol a cycle (the stage's assertion that start never meets
busy also checks this). Values that the register takes after the copy are
never read.

4.3 Lag-4 pilot register
------------------------

In the mutant back4_i_q takes history_i[3] in every cycle without a pilot
instead of in the pilot's cycle. The register is read only at the first
product step, the cycle after a pilot. It then holds history_i[3] as it was
in the cycle before the pilot, and the history shifts only on pilots, so
this is the value that the design takes in the pilot's cycle. The
difference would need pilots in two cycles running. Pilots are the symbols
with k mod 8 = 7, the burst writer numbers consecutive symbols k and k + 1
(or 0 at a start flag), and the UW of a new burst comes before its first
pilot, so no two pilots are ever adjacent.

4.4 Mutants drawn again
-----------------------

Mutants 92 and 109 are the operand mode and built_q changes of sections 3.3
and 3.4, drawn again. In the rewritten angle stage the shared sum is loaded
at cycles 2, 10 and 35, and each load comes before the sum is next read (at
cycles 10, 15 and 39). A stale mode after a reset in scan mode therefore
still changes nothing that is read.

For mutant 109, eq_params changes only when the equalizer pops a parameter
set. A pop needs the newest burst's second symbol out of the equalizer, and
a burst starts 104 cycles after its pop, so pops are more than 104 cycles
apart. A build pass takes about 20 cycles. The rescale pass at a burst's
first tracker output can stop it once, and the build then runs again after
the rescale, so a build ends within about 65 cycles of its request, before
the next pop.

4.5 Figures
-----------

The sign-off command's lock, design, bench, coverage and mutant checks were
run with twelve jobs before and after the two bench changes.

============================= ================ ================ ==========
Figure                        bc0c57d          489e750          Bar
============================= ================ ================ ==========
Bench runs passing            12 of 12         12 of 12         all
Simulation time, all runs     29.0 s           23.5 s           40 s
Line coverage                 100%             100%             90%
Branch coverage               99.9%            99.9%            90%
Mutants caught, all modules   29 of 30 (97%)   30 of 30 (100%)  85%
Mutants caught, control       16 of 20 (80%)   16 of 20 (80%)   70%
============================= ================ ================ ==========

The same draw came back. Mutant 0 was caught by the modulations run, and
the four control survivors survived again. The simulation time is the sum
of the twelve runs' CPU time and follows the machine's load. The
modulations run, which gained the four bursts, took 6.4 s in the first run
and 4.2 s in the second.

5 Not checked
=============

The equivalence of mutants 92, 104, 107 and 109 rests on the reasoning of
sections 3.3, 3.4 and 4.2 to 4.4, since the mutant check's proof did not
finish for any of them. The scan capture has run on the RTL only.
Gate-level simulation of the netlists, where scan_en low makes every scan
flop take its functional input, was not repeated after these bench
changes.
