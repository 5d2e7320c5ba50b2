======================================
First sign-off run on the routed block
======================================

1 Run
=====

The sign-off command ran on the routed block of commit 19c96ee (run
route-3), in the modes plan_a, plan_b and shift, with the kit's main rules
for DRC. The layout came from the flow of that commit: scan swap and
stitching, clock trees, hold repair in shift, global and detailed route,
repair on the routed block in shift and plan A, extraction and GDS.

The checks that the run had finished when this record was written all
passed. Their lines from the command's report are listed below.

::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        19 of 19 items passed
            note: no run toggles the clock scan_clk
    PASS  equiv        6 of 6 items passed
            note: compared only with scan_en = 0
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  constrained  26 of 26 items passed
    PASS  clocks       27 of 27 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          33 of 33 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      15 of 15 items passed
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are
            its capacitance times 1.12 and 0.88
    PASS  gatesim      24 of 24 items passed
    PASS  power        6 of 6 items passed
            note: activity comes from a run without cell delays, so glitch
            power is left out

The crossings check passed (11 of 11) on the layout of commit 445860f, whose
netlist differs from this one only by the repair of the routed block; on
this layout it had not yet reported. Coverage (100% of lines and branches)
and the mutant check (90% and 85%) passed in a run of the function checks
on commit 51d44a1, whose RTL and bench are those of commit 19c96ee, and
again in CI on commit 50435de.

The project's own checks passed on the routed netlist of this run: scan
shift through all eight chains (1,732 or 1,733 flops in each core_clk chain,
381 in dec_clk's, 132 in reg_clk's), the four-state run after reset, and the
plan switch test (shortest core_clk phase 4.255 ns, no context write lost or
repeated). The clock report, on the flow's extraction of this layout, found
core_clk's skew 0.344 ns and insertion 2.851 ns (plan B), dec_clk's 0.160 and
0.892 ns, reg_clk's 0.007 and 0.694 ns, and 0.003 ns between the plans at the
core_clk port registers.

2 Timing by mode and corner
===========================

The worst slack of each mode and corner, from the sign-off command's own
extraction with 5% OCV, is listed below (ns).

======= ================ ========= ========
Mode    Corner           Setup     Hold
======= ================ ========= ========
plan_a  slow_1p08V_125C  +0.256    +0.170
plan_a  typ_1p20V_25C    +3.426    +0.108
plan_a  fast_1p32V_m40C  +3.792    +0.048
plan_b  slow_1p08V_125C  +2.243    +0.170
plan_b  typ_1p20V_25C    +3.413    +0.108
plan_b  fast_1p32V_m40C  +4.077    +0.048
shift   slow_1p08V_125C  +6.580    +0.170
shift   typ_1p20V_25C    +6.869    +0.108
shift   fast_1p32V_m40C  +7.028    +0.048
======= ================ ========= ========

Plan A's setup slack at the slow corner reads 0.58 ns lower than the flow's
own extraction (+0.833 ns), since the command takes the maximum RC, 1.12
times the platform's nominal rules, and 5% derates on every net.

3 Earlier runs
==============

Two earlier sign-off runs, on the layouts of commits 901f6e1 and 445860f,
were stopped once the checks that had finished showed their faults, and the
flow was mended before the next layout:

- crossings: 184 crossings from the descriptor FIFO had no entry, because
  the entry named the registers ``entry*`` while synthesis names them
  ``g_entry[*].entry_q``; the entry was renamed.
- slack: hold in shift at the fast corner missed by 0.024 ns from
  ``scan_in[1]`` to its chain's first flop, and electrical found four
  ``scan_in`` ports without a buffer. The scan inputs now get port buffers,
  and a repair stage on the routed block in shift and in plan A leaves hold
  at +0.048 ns.
- The router reported 22,500 TopVia1 spacing faults between the Metal5
  straps' via arrays and the rails' via stacks beneath them. The straps now
  lie midway between rails, and the router reports none.

4 Not checked
=============

The run had not finished the following checks when this record was
written, so they stand unjudged on this layout: crossings, static IR drop at
the chip's feed points, DRC and LVS, the register-by-register check against
the RTL, the macro, routing, netlist and Liberty checks, coverage and
mutants as part of this run, the goals and the record of figures. A second
run of DRC and LVS alone was started beside it and had not reached the decks
either. None of these is claimed here.

The flow after commit 19c96ee fixes the plan mux and test muxes in their
column, which lowers core_clk's insertion to 2.66 ns on the flow's
extraction; that layout has had no sign-off run.
