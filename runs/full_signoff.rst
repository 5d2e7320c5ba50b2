=====================================
Full sign-off runs on the routed block
=====================================

1 Runs
======

Two full runs of ``make signoff`` were started from clean checkouts, each
with its own build folder, on the routed blocks of two commits:

========= ======= ============================================== ============
Run       Commit  Layout                                         Started
========= ======= ============================================== ============
signoff-A 1c1538a flat netlist, no unit regions (run route-4)    first
signoff-B c5307f3 unit names and regions (run route-5)           1 h 12 min
                                                                 later
========= ======= ============================================== ============

Both run the sign-off command in the modes plan_a, plan_b and shift with
every group, and then the project's own checks. The command's register-
by-register check against the RTL runs as one long proof of about four
hours, and DRC, LVS and IR drop start only after it.

2 Results
=========

Both runs finished with SIGNOFF PASS in about 4.5 hours, and the project's
checks after each all passed. The lines of both runs are listed below,
signoff-A's with the seconds from its start.

::

    signoff-A (1c1538a)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 1146 s
            note: compared only with scan_en = 0
    PASS  placement    3 of 3 items passed, 1149 s
    PASS  grid         7 of 7 items passed, 1210 s
    PASS  bench        19 of 19 items passed, 1212 s
            note: no run toggles the clock scan_clk
    PASS  crossings    11 of 11 items passed, 1248 s
    PASS  antenna      1 of 1 items passed, 1323 s
    PASS  coverage     4 of 4 items passed, 1420 s
    PASS  parasitics   3 of 3 items passed, 1428 s
    PASS  electrical   28 of 28 items passed, 1428 s
    PASS  slack        57 of 57 items passed, 1437 s
    PASS  corners      15 of 15 items passed, 1952 s
    PASS  constrained  26 of 26 items passed, 5090 s
            note: timed by set_max_delay alone, with no port budget: rst_core_n, rst_dec_n, rst_reg_n
    PASS  exceptions   3 of 3 items passed, 5091 s
    PASS  clocks       27 of 27 items passed, 5091 s
    PASS  sdc          33 of 33 items passed, 11269 s
    PASS  gatesim      24 of 24 items passed, 11328 s
    PASS  macros       15 of 15 items passed, 12134 s
    PASS  power        6 of 6 items passed, 12142 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 15472 s
    PASS  mutants      2 of 2 items passed, 15544 s
    PASS  ir           2 of 2 items passed, 15805 s
            note: static, with ideal supplies: VDD at the 618 points of power.sources; VSS at the 628 points of power.sources
    PASS  rtl          7 of 7 items passed, 15843 s
            note: not a full proof: 527 of 35457 compare points rest on 20000 random cycles
    PASS  lvs          12 of 12 items passed, 16078 s
    PASS  drc          3 of 3 items passed, 16200 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    PASS  scan-shift
    PASS  scan-shift-fails
    PASS  four-state
    PASS  four-state-routed
    PASS  four-state-rtl
    PASS  four-state-fails
    PASS  plan-switch
    PASS  plan-switch-rtl
    PASS  plan-switch-fails
    PASS  clock-report
    PASS  clock-report-fails
    sign-off: 0 failed

    signoff-B (c5307f3)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  grid         7 of 7 items passed
    PASS  bench        19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       27 of 27 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  sdc          33 of 33 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      15 of 15 items passed
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are
            its capacitance times 1.12 and 0.88
    PASS  power        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  crossings    11 of 11 items passed
    PASS  coverage     4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS axm_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    (the eleven project checks: all PASS)
    sign-off: 0 failed

Run signoff-A was started from a checkout with no locked folder beside it,
so its lock check had nothing to compare; signoff-B's and CI's on commit
2ee140e compared the project's copy and passed.

The main figures of signoff-A are listed below; signoff-B's, for the layout
with regions, follow the table. The sign-off command wrote signoff-B's to
``runs/signoff.csv`` with ``--record``.

======================== ===================================================
Figure                   signoff-A
======================== ===================================================
DRC, main rules          590 rules run, 0 markers; GDS and database agree
LVS                      245,492 instances, 73,787 nets and 197 ports
                         compared; 0 opens, 0 shorts
Static IR drop           VDD 0.060% (0.719 mV), VSS 0.045% (0.544 mV),
                         at the workload's activity
Power                    54.52 mW, workload, plan_a, typical corner
Register check           83 of 83 outputs, 10,471 of 10,998 registers' next
                         states, every clock and reset proved; no difference
                         in 64 random runs of 20,000 cycles
Routing                  0 opens, 0 shorts, 0 rule violations of 73,785 nets
Wire length              4.458 m
Cells after synthesis    61,061
======================== ===================================================

Run signoff-B found DRC clean on the main rules, LVS clean (244,970
instances, 73,399 nets), IR drop of 0.061% on VDD (0.733 mV) and 0.041% on
VSS (0.488 mV), 53.64 mW on the workload, 10,502 of 10,998 registers' next
states proved against the RTL with no difference in the random runs, 4.411 m
of wire and 61,921 cells after synthesis.

A run of the gate-level check alone on commit b641e2c, whose bench adds the
scan capture to the backpressure run, passed on both netlists of the layout
of c5307f3 (24 of 24 items).

3 Timing by mode and corner
===========================

The worst slack of each mode and corner in signoff-B, read from the
command's setup and hold reports with its own extraction and 5% OCV, is
listed below (ns), with signoff-A's for the flat layout.

======= ================ ========= ======== ========= ========
Mode    Corner           Setup B   Hold B   Setup A   Hold A
======= ================ ========= ======== ========= ========
plan_a  slow_1p08V_125C  +0.149    +0.144   +0.211    +0.172
plan_a  typ_1p20V_25C    +3.368    +0.082   +3.565    +0.106
plan_a  fast_1p32V_m40C  +3.800    +0.032   +3.961    +0.051
plan_b  slow_1p08V_125C  +2.227    +0.144   +2.288    +0.172
plan_b  typ_1p20V_25C    +3.408    +0.082   +3.609    +0.106
plan_b  fast_1p32V_m40C  +4.052    +0.032   +4.208    +0.051
shift   slow_1p08V_125C  +6.566    +0.144   +6.610    +0.173
shift   typ_1p20V_25C    +6.861    +0.082   +6.884    +0.106
shift   fast_1p32V_m40C  +7.023    +0.032   +7.037    +0.051
======= ================ ========= ======== ========= ========

The layout with regions is 0.06 ns slower in plan A at the slow corner and
has 0.02 ns less hold margin at the fast corner; both stay positive.

4 Project checks on the layout with regions
===========================================

The project's own checks were run on the routed block of commit c5307f3
ahead of the sign-off run's end, and all passed: scan shift through the
eight chains, the four-state run on the synthesized and routed netlists,
and the plan switch test on the RTL and the routed netlist. The clock
report, from the flow's extraction at the slow corner, gave the figures
below (ns); insertion is the later of the two plans.

========= ====== ========= ===========================
Clock     Skew   Insertion Port registers, A less B
========= ====== ========= ===========================
core_clk  0.366  2.523     0.011
dec_clk   0.210  1.102     0.000
reg_clk   0.005  0.783     0.000
========= ====== ========= ===========================

5 Not checked
=============

DRC ran the kit's main rules; its extra rules are left to the release run,
and metal density was not checked. The register check holds 527 of the
demapper's distance registers by random runs only in signoff-A. Run signoff-A had no
locked folder beside its checkout, so its lock check compared nothing;
signoff-B's did. The register check of signoff-B holds 496 registers by
random runs only. The mutant check in both runs used the bench before the
scan capture was added (27 of 30); CI on commit 2ee140e ran it with the
scan capture (28 of 30).
