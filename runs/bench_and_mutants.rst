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

3 Not checked
=============

The build of the bench takes about ten minutes in the simulator's C++
compile, once for the bench and once for the mutants. Coverage and gate-level
simulation were not run.
