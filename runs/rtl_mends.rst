==========================================================
Run record: tracker and register port mends, and sign-off
==========================================================

1 Faults and changes
====================

Three faults of the laid-out RTL were shown in simulation and mended at
their cause. The RTL was then frozen again at commit 95cb2cf. The faults and
their changes are listed below.

==== ============================== ===================================== ==================
No.  Fault                          Change                                Commits
==== ============================== ===================================== ==================
1    32APSK bursts whose rings 1    The sector is decided on the symbol   b94907a, 02ec426,
     and 2 are turned against ring  turned back by the decided ring's     9ffcce7, 1ca097d,
     0 lose lock: the sector tests  phase offset, in the specification    9f2280c
     took the nominal angles while  (tracker and sector tests), the
     the decision point carried     reference model and the RTL. Two
     the ring's phase offset, so    more sine and cosine tables in stage
     the detector measured against  0 and eight multipliers in stage 1
     a point up to a sector away    turn the symbol for rings 1 and 2
                                    beside the derotation, so the loop
                                    keeps its seven cycles
2    A register port reset during   The core registers see the port's     f46af52, 97e48a0,
     a forwarded access let a new   reset, drop the cut access and hold   31becbd
     request take the old access's  their acknowledge high until the
     acknowledge and data, lost the reset has ended, so the port raises
     new access, and let REQ_POP    no request until the cut access is
     remove an entry that the host  gone. REQ_POP removes its entry one
     never received. The held       cycle after the request falls, and
     write flag, address and data   only if no port reset has shown.
     were cleared while the core    The held write flag, address and
     could still sample them        data have no reset
3    A PLAN read just after         The status synchronizer is reset at   f46af52
     rst_reg_n showed neither       power-up only
     branch on
==== ============================== ===================================== ==================

The phase tracker grew from 7,327 to 14,379 logic cells, and the block from
68,855 to 76,951 (specification, size). The outline stays as frozen, so the
cells and SRAMs now cover 58.0% of the core at the floorplan.

2 Tests
=======

Each fault has a test in the project's benches that fails on the RTL before
its change and passes after it. The old runs put the new tests on the RTL of commit
4076ff1, the core register unit bench with the new reset input left
unconnected.

================================ ============================================ ==========
Test                             On the RTL before the change                 After
================================ ============================================ ==========
Top bench ``ring_offsets``,      33.9% of LLR signs wrong, BENCH FAIL         0.000%
rings turned by 12 degrees,
36 dB, KP 6 KI 12 (6 bursts)
The same at 9 degrees, reset     33.9% wrong                                  0.000%
gains (4 bursts)
5 degrees, 22 dB, KP 6 KI 12     0.045% wrong, within the bound               0.045%
(4 bursts)
5 degrees, 22 dB, reset gains    8.4% wrong                                   0.142%
(4 bursts)
Tracker unit bench, 16 APSK      all 18 runs fail (three tap counts, three    all pass
bursts with ring offsets up to   seeds, both simulators)
25 degrees, ring and sector of
every symbol against its model
Top bench ``reset_port``         PLAN reads 0x00000000 and 0x00000001 in the  BENCH PASS
                                 first cycle after rst_reg_n; the THR[2]
                                 read returns 0 after 3.6 us; the THR[2]
                                 write is lost and CTX_TERMINAL keeps 7;
                                 round 3 leaves 2 of 3 entries
Core register unit bench         every seed fails: THR[2] reads 00000000,     3 of 3
                                 the cut CTX_TERMINAL write lands, entries    seeds in
                                 are popped without a completed read          each
                                                                              simulator
Register port unit bench         14 errors where the held fields change       6 of 6
                                 while the core can sample them; PLAN reads
                                 0 in the first cycle after a reset
================================ ============================================ ==========

Each ``ring_offsets`` part fails above 0.5% of LLR signs wrong against the
sent labels, beside the bench's check of every word against the reference
model. Its 22 dB part at KP 6 and KI 12 did not slip on the old RTL in four
bursts, so only the part at the reset gains shows the fault at 22 dB. The
top bench already has its twelve runs, so ``ring_offsets`` runs after
``frequency_offsets`` and ``reset_port`` after ``reset_core``, in their runs.

Case C of the register port (a reset edge that meets the core's capture of
the held fields) is shown only by the register port unit bench. In the top
bench the old design's cleared fields read as a harmless read of address 0,
because the simulator has no metastability. A REQ_POP entry whose read the
host saw acknowledged just before a port reset is read again after it; the
core register unit bench accepts either outcome at that boundary, and the
top bench's twelve rounds were all cut before the answer.

The sign-off command's function checks on the merged RTL passed: bench 19
of 19, coverage, and 30 of 30 mutants with 16 of 20 control mutants caught,
the four survivors being those argued in the run record of the bench and
mutants. A second draw of mutants (seed 2) caught 26 of 30 and 17 of 20; its
one mutant in the new tracker logic was caught.

3 Layout
========

The flow is unchanged. On the new netlist it gives the layout of run
route-8, shown in ``final_95cb2cf.png``, in 3.5 minutes to GDS from an empty
build folder. Its figures from the flow are listed below beside those of
route-7, the same flow on the RTL of commit a72ee2c.

================================ ================ ================
Figure                           route-7, a72ee2c route-8, 95cb2cf
================================ ================ ================
Logic cells (buffers aside)      68,855           76,951
Synthesized cells                72,945           81,461
Design area, routed              2,705,638 um2    2,795,126 um2
Utilization, floorplan           56.2%            58.0%
Utilization, routed              59%              61%
Global route, cells over         32               28
Router violations                0                0
Antenna violations after repair  0                0
Setup WNS plan A, slow           +0.929 ns        +0.86 ns
Hold WNS, fast                   +0.055 ns        +0.05 ns
================================ ================ ================

The 28 global-route cells over capacity are over by one track (26) or two
(2), scattered along the logic band, and the router clears them all. On the
hand-off parasitics the router's worst setup slack in plan A is +0.353 ns
(timing summary), on the core registers' read mux from ``access_addr`` to
``core_rdata``, which was +0.677 ns on route-7.

4 Sign-off (signoff-H)
======================

Run signoff-H was ``make signoff`` with ``--record`` from a clean checkout of
commit be5ca19, which rebuilt the layout of route-8 from an empty build
folder. The sign-off command ended in SIGNOFF PASS with 30 checks passed, and
all 19 project checks passed beside it, in 3 h 5 min. The mutant check alone
took 1 h 55 min. The command's lines, without its notes, are::

    SIGNOFF_SDC_DIR=/opt/signoff DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlyga
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      13 of 13 items passed, 8 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        19 of 19 items passed, 67 s
    PASS  placement    3 of 3 items passed, 80 s
    PASS  structure    6 of 6 items passed, 113 s
    PASS  antenna      1 of 1 items passed, 345 s
    PASS  grid         7 of 7 items passed, 352 s
    PASS  parasitics   3 of 3 items passed, 779 s
    PASS  electrical   28 of 28 items passed, 780 s
    PASS  slack        57 of 57 items passed, 812 s
    PASS  corners      15 of 15 items passed, 825 s
    PASS  coverage     4 of 4 items passed, 885 s
    PASS  equiv        6 of 6 items passed, 906 s
    PASS  crossings    12 of 12 items passed, 917 s
    PASS  macros       15 of 15 items passed, 941 s
    PASS  exceptions   3 of 3 items passed, 1754 s
    PASS  clocks       27 of 27 items passed, 1754 s
    PASS  constrained  26 of 26 items passed, 1754 s
    PASS  sdc          33 of 33 items passed, 1757 s
    PASS  gatesim      24 of 24 items passed, 2373 s
    PASS  mutants      2 of 2 items passed, 6896 s
    PASS  power        6 of 6 items passed, 7942 s
    PASS  routing      6 of 6 items passed, 10018 s
    PASS  ir           2 of 2 items passed, 10461 s
    PASS  rtl          7 of 7 items passed, 10492 s
    PASS  lvs          12 of 12 items passed, 10635 s
    PASS  drc          3 of 3 items passed, 10669 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 30 passed; not applicable: frozen, levels, faults, record
    PASS  scan-shift

Its main figures are listed below beside those of signoff-G on the layout of
route-7.

============================== ================ ================
Figure                         signoff-G        signoff-H
============================== ================ ================
Setup, plan A, slow            +0.661 ns        +0.320 ns
Setup, plan B, slow            +2.033 ns        +1.879 ns
Setup, shift, slow             +6.743 ns        +6.706 ns
Hold, fast                     +0.049 ns        +0.045 ns
Synthesized cells              72,935           81,451
Cell area                      1,485,050 um2    1,574,540 um2
Wire length                    5.12 m           5.38 m
Power, plan A, typical         64.1 mW          67.3 mW
Static drop, VDD and VSS       0.039%, 0.046%   0.087%, 0.036%
Registers' next states proved  11,981 of 12,547 12,120 of 12,744
============================== ================ ================

The worst setup path of plan A is the core registers' read mux, from
``u_csr/access_addr[3]`` to ``u_csr/core_rdata[26]``, as on route-7 with
0.34 ns less slack. Plan B's is ``dec_ready`` into the output buffer's
``words_left``, and the worst hold path is ``u_burst_buffer/bank_write_q[2]``
into an SRAM's write enable at the fast corner. The register check left 624
of 40,695 compare points, the demapper's distance registers among them, to
64 random runs of 20,000 cycles, which found no difference.

5 What was not run
==================

The kit's extra DRC rules did not run on this layout. They need about
2 h 45 min alone (preparation and decks), and did not fit beside the
sign-off run in the session. They last passed on the layout of route-7
(run drc-extra-4). The timed runs of the plan switch and the top bench ran
only inside ``make signoff``.
