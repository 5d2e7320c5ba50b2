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
by-register check against the RTL runs as one long proof, and the other
checks wait for it, so a run takes several hours.

2 Results
=========

The checks that had reported when this record was written are listed
below. Checks not listed had not reported.

::

    signoff-A (1c1538a)
    N/A   frozen       the configuration freezes nothing
    N/A   lock         no locked folder beside the checkout, so nothing was compared
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        19 of 19 items passed
    PASS  crossings    11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  coverage     4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      15 of 15 items passed
    PASS  constrained  26 of 26 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       27 of 27 items passed
    PASS  sdc          33 of 33 items passed
    PASS  gatesim      24 of 24 items passed

    signoff-B (c5307f3)
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        19 of 19 items passed
    PASS  parasitics   3 of 3 items passed

The lock check was compared in CI on commit 2ee140e, where it passed.

3 Project checks on the layout with regions
===========================================

The project's own checks were run on the routed block of commit c5307f3
ahead of the sign-off run's end, and all passed: scan shift through the
eight chains, the four-state run on the synthesized and routed netlists,
and the plan switch test on the RTL and the routed netlist. The clock
report, from the flow's extraction at the slow corner, gave the figures
below (ns).

========= ====== ========= ===========================
Clock     Skew   Insertion Port registers, A less B
========= ====== ========= ===========================
core_clk  0.366  2.523     0.011
dec_clk   0.210  1.102     0.000
reg_clk   0.005  0.783     0.000
========= ====== ========= ===========================
