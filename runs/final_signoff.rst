=====================================================
Run record: full sign-off of the final layout
=====================================================

1 Runs
======

======================== ======= ==================================================
Run                      Commit  What
======================== ======= ==================================================
routing-retry            3d2b3bf the sign-off command's routing check alone
                                 (``--only routing``), in a folder of its own
signoff-D                3d2b3bf ``make signoff`` from a clean checkout, with
                                 ``--record``: the sign-off command in every mode
                                 and the project's checks beside it
bench-timed-2            8976d0f the timed plan switch runs again, with the
                                 corrected bench, on the same routed block
drc-extra                3d2b3bf the kit's extra DRC rules, ``--only drc`` with
                                 ``decks.extra_rules = true`` in a copy of the
                                 configuration, in a folder of its own
signoff-E                a86dad2 ``make signoff`` from a clean checkout, with
                                 ``--record``, on a commit with the corrected
                                 plan switch bench
drc-extra-2              a86dad2 the extra DRC rules again, beside signoff-E,
                                 on eight cores (now ``make drc-extra``)
drc-extra-3              e2f028c the extra DRC rules, beside signoff-F
signoff-F                e2f028c ``make signoff`` from a clean checkout, on the
                                 commit with the timed top bench
drc-extra-4              af6d6ee the extra DRC rules, first in a session and with
                                 no sign-off run beside it
signoff-G                335e478 ``make signoff`` from a clean checkout, with
                                 ``--record``, on the closing commit
======================== ======= ==================================================

Every run used the same routed block, which a clean checkout of commit
3d2b3bf or a86dad2 builds again byte for byte: its DEF, final netlist and GDS
equal those of run route-7 (commit a72ee2c's RTL, commit f800715's
constraints). signoff-D
started with the flow from an empty build folder, which took 3.5 minutes to
GDS and 1 more for the hand-off views and SDF files, and ran the sign-off
command on 12 cores beside the project's checks, four at a time at four
threads each. The extra DRC run started beside it on four cores.

2 Sign-off command (signoff-D)
==============================

The command ended in SIGNOFF PASS, with 30 checks passed, the goals on the
die area and throughput included, and 14 figures written to
``runs/signoff.csv``. It took 4 h 42 min, of which the DRC deck, the
register check against the RTL and LVS ran last. Its lines, without the
four mutant survivors' notes (section 5), are::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      13 of 13 items passed, 6 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        19 of 19 items passed, 55 s
    PASS  placement    3 of 3 items passed, 82 s
    PASS  structure    6 of 6 items passed, 102 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  grid         7 of 7 items passed, 296 s
    PASS  crossings    12 of 12 items passed, 628 s
            note: crossings inside RM_IHPSG13_2P_512x32_c2_bm_bist, which takes unrelated clocks, are not seen
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     4 of 4 items passed, 629 s
            note: 17 points in constant functions, or in code that constants switch off, are not counted
            note: 1 of 1029 points left out, in reg_port: the access sequencer's state register only ever loads its five named codes, so the default arm of its case is unreachable
    PASS  equiv        6 of 6 items passed, 633 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  parasitics   3 of 3 items passed, 651 s
    PASS  electrical   28 of 28 items passed, 653 s
    PASS  slack        57 of 57 items passed, 666 s
    PASS  corners      15 of 15 items passed, 672 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  macros       15 of 15 items passed, 688 s
    PASS  gatesim      24 of 24 items passed, 1319 s
    PASS  constrained  26 of 26 items passed, 1392 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_dec_n, rst_reg_n
    PASS  clocks       27 of 27 items passed, 1393 s
    PASS  exceptions   3 of 3 items passed, 1393 s
    PASS  sdc          33 of 33 items passed, 1395 s
    PASS  power        6 of 6 items passed, 1396 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  mutants      2 of 2 items passed, 10904 s
            note: all: set aside by rule, without proof, and redrawn: 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 95. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  routing      6 of 6 items passed, 15870 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
            note: nothing fails under the pending row axm_demod:routing in signoff 1.6d: remove the row if its fault is mended
    PASS  ir           2 of 2 items passed, 16266 s
            note: static, with ideal supplies: VDD at the 618 points of power.sources; VSS at the 628 points of power.sources
    PASS  rtl          7 of 7 items passed, 16575 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 566 of 40104 compare points rest on 20000 random cycles (u_demapper.distance[100], u_demapper.distance[101], u_demapper.distance[106] and 563 more)
    PASS  lvs          12 of 12 items passed, 16794 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 16930 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 30 passed; not applicable: frozen, levels, faults, record
    PASS  scan-shift
    PASS  scan-shift-fails
    PASS  four-state
    PASS  four-state-routed
    PASS  four-state-rtl
    PASS  four-state-fails
    PASS  plan-switch
    PASS  plan-switch-rtl
    PASS  plan-switch-fails
    FAIL  plan-switch-timed-slow
    FAIL  plan-switch-timed-fast
    PASS  plan-switch-timed-fails
    PASS  clock-report
    PASS  clock-report-fails
    PASS  route-drc
    PASS  route-drc-fails

The figures of the targets are these:

=================================== ==========================================
Figure                              signoff-D
=================================== ==========================================
Setup WNS, slow, plan A             +0.661 ns (``u_csr/access_addr[11]`` to
                                    ``u_csr/core_rdata[28]``)
Setup WNS, slow, plan B             +2.033 ns
Setup WNS, slow, shift              +6.743 ns
Hold WNS, fast, every mode          +0.049 ns
Setup WNS, fast, plan A             +3.935 ns
Static IR drop, VDD                 0.039% (0.46 mV), at most 3%
Static IR drop, VSS                 0.046% (0.56 mV), at most 3%
Power, workload, plan A, typical    64.1 mW
Register check against the RTL      83 of 83 outputs; 11,981 of 12,547
                                    registers' next states proved, the rest
                                    held by 64 random runs of 20,000 cycles;
                                    clocks, resets and macro inputs all proved
LVS                                 256,616 instances, 85,893 nets, 197 ports:
                                    no open, short or port fault
DRC, the kit's main rules           590 rules, no marker
Routed wire                         5.12 m, router violations 0
=================================== ==========================================

The timing figures equal those of signoff-C on the same layout.

3 Project checks (signoff-D and bench-timed-2)
==============================================

Beside the command, 14 of the 16 project checks passed. The two timed plan
switch runs failed, each with seven errors at the registers of the
estimator's parameter FIFO entry 9, whose clock gate had not opened before
the first switch::

    FAIL plan_switch: register u_estimator/u_param_fifo/g_entry[9].entry_q[157]$_DFF_P_ clock high phase of 4.2630 ns (7 errors)

The phase was entry 9's own plan A phase, which static timing also finds
shortest there (``make clock-phases``: 4.265 ns slow, 4.261 ns fast), and
the bench had held those pins against the shortest phase of the pins that had
opened. The bench was corrected (commit 8976d0f), and both runs then passed
on the same layout (run bench-timed-2), with the bad cases still caught. The
run record of the timed plan switch gives the diagnosis and the figures.

``make signoff`` itself therefore ended with two failures on commit 3d2b3bf,
and no whole ``make signoff`` has run on a commit with the corrected bench.

4 Routing check tried again
===========================

In runs signoff-C and signoff-C2 the sign-off command's routing check found
59 and 49 markers in the west strip of this layout, on two GCell grids and
at no place in common, and the item stood in ``signoff/pending`` with a
reason that starts with 'tool:'. It was run again alone on the routed block
of commit 3d2b3bf (run routing-retry, ``--only routing`` in a folder of its
own), with the same version of the command::

    PASS  routing      6 of 6 items passed, 643 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
            note: nothing fails under the pending row axm_demod:routing in signoff 1.6d: remove the row if its fault is mended

Its folder holds the OpenROAD reports of both grids (tiles 37 and 46), with
the same markers, line for line, as the reports of signoff-C2, and the
command's list of violations is empty. The layout is unchanged, so the
command now judges the same reports differently; the markers did not move
into the layout. The row was removed (commit 43d6492). ``make route-drc``
stays in ``make signoff`` as a project check of the router's own DRC.

5 Utilization probe
===================

The floorplan holds 56.2% of its core (2,586,307 um2 of cells and SRAMs in
4,605,658 um2), against 50% to 54% for the specification's 52% start. A
probe synthesized the same RTL without the setting that keeps registers
which are constant, equal or complementary from reset on (kept so that the
sign-off command's register check can follow every register of the RTL).
Synthesis then gave 71,067 cells and 2,375,897 um2 against 72,945 cells and
2,405,142 um2, 1.2% less cell area and 362 registers fewer, which would put
the floorplan at about 55.6%. That is not enough for 54%, which needs about
99,000 um2 (4.1%) less, so the probe went no further than synthesis and
nothing of it was kept. The row in ``signoff/pending`` stands until the
outline goal or the starting utilization is changed.

6 Extra DRC rules (drc-extra)
=============================

The kit's extra rules, which the command leaves out of a design of over
10,000 cells, ran on the same GDS in a run of its own from the start of
signoff-D. It had not ended when this record was written, and it was
stopped unfinished at landing, so the command gave no verdict. Its Python
stage before the decks took 4 h 20 min; the kit's decks then ran from
20:46 in six parts, four at a time on one core each. The parts that ended
found no marker:

========= ============================================== ============ =======
Part      Rules                                          Time         Markers
========= ============================================== ============ =======
extra1    LU.a                                           18 min       0
extra2    LU.d                                           35 min       0
extra3    LU.d1                                          30 min       0
extra5    90 rules: M1 to M5 .c, .c1, .d; the metal      21 min       0
          fill rules of Metal1 to TopMetal2; V1 to V4
          .b1, .c1
extra0    181 rules: NWell, PWell block, NBL, Activ,     not ended    --
          GatPoly, pSD, front-end fill and others        (67 min)
extra4    LU.c, LU.c1                                    not ended    --
                                                         (67 min)
========= ============================================== ============ =======

The well check of the run also ended with no marker.

Run drc-extra-2 repeated it beside signoff-E, on eight cores, from the copy
of the configuration that ``make drc-extra`` now writes. The command's
preparation took 4 h 48 min (decks from 03:05), and the parts again ran four
at a time on one core each. LU.a (17 min), LU.d (34 min), the metal, via
and fill part extra5 (20 min) and the well check again ended with no
marker. Parts extra0 and extra4 had run for 65 minutes, and extra3 (LU.d1)
for 12, when the run was stopped at landing, so the command again gave no
verdict.

Run drc-extra-3 started ``make drc-extra`` first in a session, on a build
folder rebuilt from the committed files of commit e2f028c (DEF and GDS equal
byte for byte to those of the whole sign-off run signoff-F, built beside it
from a clean checkout of the same commit). The command's preparation took
5 h 17 min (09:55 to 15:12), beside signoff-F. The parts then started four
at a time on one core each (extra0, extra1, extra2 and extra4 first). LU.a
(18 min), LU.d (36 min), the metal, via and fill part extra5 (21 min) and
the well check ended with no marker, as in the two runs before. Parts
extra0 and extra4 had run for 73 minutes, and extra3 (LU.d1) for 18, when
the run was stopped at landing, so the command gave no verdict in this run
either. (The first version of this paragraph was written 13 minutes into
the decks; the part results above were read from the run's log before it
was stopped.)

Run drc-extra-4 ended. ``make drc-extra`` started first in a session, on a
build folder rebuilt from the committed files of commit af6d6ee, whose
layout is that of signoff-E and signoff-F (DEF equal byte for byte; the
commits after a86dad2 change the bench, the project's checks and documents
only). With no whole sign-off run beside it, the command's preparation took
1 h 38 min (17:00 to 18:38), against 4.3 to 5.3 hours in the three runs
before, each of which shared the machine with a whole sign-off run. The
parts then ran on one core each, in about half the times of the earlier
runs:

========= ========================================== ====== ========= =======
Part      Rules                                      Rules  Time      Markers
                                                     in log
========= ========================================== ====== ========= =======
extra0    front end: NWell, PWell block, NBL, Activ,    194 67 min    0
          GatPoly, pSD, front-end fill and others
extra1    LU.a                                            1 7 min     0
extra2    LU.d                                            1 14 min    0
extra3    LU.d1                                           1 14 min    0
extra4    LU.c, LU.c1                                     2 40 min    0
extra5    M1 to M5 .c, .c1, .d, metal fill, V1 to V4     93 8 min     0
========= ========================================== ====== ========= =======

The well check (5 min) and the main rules, on tiles (``front`` and
``back``, 6 min each), found nothing either. The command's DRC check passed
with 862 KLayout rules, the kit's 590 main rules and the extra deck's 272,
and no marker. The end of its log is::

    PASS  drc          3 of 3 items passed, 9926 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked
    SIGNOFF PARTIAL axm_demod_extra (not signed off): 1 passed; not run: lock, design, ...

The check's items were ``gds/wires`` (0 shapes of the database missing from
the GDS), ``gds/cells`` (0 cells differing) and ``deck`` (862 rules ran),
and ``make drc-extra`` ended without error. The extra rules therefore have
their verdict on the final layout: clean. As in every DRC run, the kit's
memories are black boxes whose insides were not checked, and density was
not checked, because the block ships without metal fill (integration notes,
metal fill).

7 Whole sign-off with the corrected bench (signoff-E)
=====================================================

``make signoff`` ran from a clean checkout of commit a86dad2, with
``--record``, in an empty build folder. The flow rebuilt the same layout
(DEF, netlist and GDS equal to route-7's), and the sign-off command ended in
SIGNOFF PASS with the same 30 checks as signoff-D. It took 5 h 19 min
(19,165 s), against 4 h 42 min for signoff-D: the command's own preparation
of the layout before LVS and DRC ran 4 h 48 min beside the extra DRC run.
Apart from their order and times, its lines equal signoff-D's, except that
the routing check no longer notes a pending row, which was removed. The end
of the run is::

    PASS  mutants      2 of 2 items passed, 11326 s
    PASS  power        6 of 6 items passed, 12516 s
    PASS  routing      6 of 6 items passed, 13955 s
    PASS  ir           2 of 2 items passed, 18533 s
    PASS  rtl          7 of 7 items passed, 18703 s
            note: not a full proof: 566 of 40104 compare points rest on 20000 random cycles (u_demapper.distance[100], u_demapper.distance[101], u_demapper.distance[106] and 563 more)
    PASS  lvs          12 of 12 items passed, 18992 s
    PASS  drc          3 of 3 items passed, 19165 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 30 passed; not applicable: frozen, levels, faults, record

The mutant draw and its four control survivors (92, 104, 107 and 109) are
those of signoff-D. The 14 figures written to ``runs/signoff.csv`` equal
signoff-D's byte for byte, so the committed file is unchanged. Every one of
the 16 project checks passed, and ``make signoff`` ended with
``sign-off: 0 failed``. The timed plan switch runs printed the same phases
as run bench-timed-2::

    register clock pins (11941): shortest high 4.2620 ns, shortest low 4.1300 ns
    after the first switch, register clock pins: shortest margin to the limit 0.0000 ns
    pins with plan A phases of their own: 10544 of 11946, 1904 of them learned after a switch

8 Whole sign-off on the commit with the timed top bench (signoff-F)
====================================================================

``make signoff`` ran from a clean checkout of commit e2f028c, whose bench
takes the scan port times as plusargs and whose project checks include the
top bench with the layout's delays at both corners (run record of the top
bench with layout delays), in an empty build folder, from 11:22. The flow
rebuilt the layout (DEF and GDS equal byte for byte to the build of
drc-extra-3), and the command's ``rebuilt`` check held the committed views
equal to those built from it. Every one of the 19 project checks passed,
the timed top bench at slow and fast among them (all twelve runs at each
corner, 12:32 and 12:41), and its bad case was caught ("unknown value at the
decoder port" with clk_a at 6.0 ns).

At 15:25, when this record was written, the command had passed 25 checks
and failed none: lock, rebuilt, design, size, bench (19 of 19), structure,
placement, grid, antenna, parasitics, electrical, slack (57 of 57),
corners, coverage, equiv, macros, crossings, gatesim (24 of 24),
exceptions, constrained, clocks, sdc, power, mutants (the same four control
survivors 92, 104, 107 and 109 as signoff-D and signoff-E) and routing. The
register check against the RTL, IR drop, LVS, DRC, goals and record had not
ended, and the session had to land first, so the run has no verdict and
wrote no record. Its layout is that of signoff-E by the rebuilt check, and
signoff-E's SIGNOFF PASS stands for it.

9 Whole sign-off on the closing commit (signoff-G)
===================================================

``make signoff`` ran from a clean checkout of commit 335e478, with
``--record``, in an empty build folder, from 20:01, after drc-extra-4 had
ended. The commits after e2f028c change documents and a Makefile comment
only. The flow rebuilt the same layout (DEF equal byte for byte to that of
drc-extra-4 and signoff-F), and the whole run took 1 h 53 min, against
5 h 19 min for signoff-E, most of which had been the command's preparation
of the layout beside another run. All 19 project checks passed, and the
command ended in SIGNOFF PASS with the same 30 checks as signoff-E. The end
of its log is::

    PASS  mutants      2 of 2 items passed, 4305 s
    PASS  power        6 of 6 items passed, 4751 s
    PASS  routing      6 of 6 items passed, 6183 s
    PASS  ir           2 of 2 items passed, 6433 s
    PASS  rtl          7 of 7 items passed, 6452 s
            note: not a full proof: 566 of 40104 compare points rest on 20000 random cycles (u_demapper.distance[100], u_demapper.distance[101], u_demapper.distance[106] and 563 more)
    PASS  lvs          12 of 12 items passed, 6565 s
    PASS  drc          3 of 3 items passed, 6584 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 30 passed; not applicable: frozen, levels, faults, record
    ...
    sign-off: 0 failed

The mutant check kept the same four control survivors (92, 104, 107 and
109), and the 14 figures written to ``runs/signoff.csv`` equal the committed
ones byte for byte, so the file is unchanged. The extra DRC rules that this
run leaves out passed on the same layout in run drc-extra-4 (section 6).

10 What was not run
===================

- A release run (``make release``), which compares a run with
  ``runs/signoff.csv`` and allows no pending row. The utilization row in
  ``signoff/pending`` stands, so the release bars would fail on it.
- Metal density: the block ships without fill (integration notes, metal
  fill).
- Only 566 of 40,104 compare points of the register check rest on random
  runs rather than a proof (the demapper's distance registers among them).
