==========
Run table
==========

Each run that decided something is listed below, newest last, with the stage
it reached. Timing is at the slow corner with 5% OCV and the uncertainties of
each mode, on ideal clocks until the clock tree is built. Hold is the worst
of all modes at the fast corner once the tree is built. Overflow is the
count of global-route cells over capacity, from the trial global route of
the placed design and, for routed runs, from the flow's global route. DRC is
the router's count after detailed routing, or the sign-off command's where a
sign-off run is named. Figures of routed runs come from the flow's own
extraction unless a sign-off run is named; run handoff-rc gives the router's
timing on the hand-off parasitics.

============= ======= ===== ======== ======== ======== ======== ====== ============= =====================
Run           Commit  Stage WNS plan TNS plan Hold WNS Overflow DRC    Area (um2,    Record
                            A (ns)   A (ns)   (ns)                     cells+macros)
============= ======= ===== ======== ======== ======== ======== ====== ============= =====================
synth-first   (tree)  synth --       --       --       --       --     2,455,980     first_synthesis.rst
synth-ntaps5  0f9e984 synth --       --       --       --       --     2,381,022     first_synthesis.rst
place-1       0f9e984 place +0.692   0.000    -0.779   35       --     2,337,869     first_placement.rst
place-2       775ba72 place +1.085   0.000    -0.780   13       --     2,236,203     clock_gates.rst
bench-ci      46c6634 bench --       --       --       --       --     --            bench_and_mutants.rst
cts-trunk     901f6e1 cts   --       --       --       --       --     --            clock_trees.rst
route-1       901f6e1 route +1.190   0.000    -0.445   22       0      2,500,616     clock_trees.rst
route-2       445860f route +0.764   0.000    +0.022   22       22,500 2,516,659     clock_trees.rst
route-3       19c96ee route +0.833   0.000    +0.056   22       0      2,538,854     first_signoff.rst
route-4       1c1538a route +0.780   0.000    +0.060   26       0      2,510,412     full_signoff.rst
route-5       c5307f3 route +0.630   0.000    +0.050   18       0      2,505,887     unit_regions.rst
bench-scan    9dff458 bench --       --       --       --       --     --            bench_and_mutants.rst
route-6       4267421 route +0.663   0.000    +0.056   6        0      2,519,769     band_density.rst
bench-timed   7353db5 bench --       --       --       --       --     --            plan_switch_timed.rst
route-7       a72ee2c route +0.929   0.000    +0.055   32       0      2,705,638     final_rtl.rst
signoff-C     a72ee2c route +0.661   0.000    +0.049   --       --     2,705,638     final_rtl.rst
routing-retry 3d2b3bf route --       --       --       --       0      --            final_signoff.rst
signoff-D     3d2b3bf route +0.661   0.000    +0.049   --       0      2,705,638     final_signoff.rst
bench-timed-2 8976d0f bench --       --       --       --       --     --            plan_switch_timed.rst
drc-extra     3d2b3bf route --       --       --       --       --     --            final_signoff.rst
signoff-E     a86dad2 route +0.661   0.000    +0.049   --       0      2,705,638     final_signoff.rst
drc-extra-2   a86dad2 route --       --       --       --       --     --            final_signoff.rst
handoff-rc    74cbb84 views +0.677   0.000    +0.048   --       --     --            handoff_parasitics.rst
outline-52    74cbb84 route +1.020   0.000    +0.056   14       0      2,717,254     outline_52.rst
bench-delays  03b723e bench --       --       --       --       --     --            bench_timed.rst
drc-extra-3   e2f028c route --       --       --       --       --     --            final_signoff.rst
signoff-F     e2f028c route --       --       --       --       --     --            final_signoff.rst
drc-extra-4   af6d6ee route --       --       --       --       0      --            final_signoff.rst
signoff-G     335e478 route +0.661   0.000    +0.049   --       0      2,705,638     final_signoff.rst
route-8       95cb2cf route +0.86    0.000    +0.05    28       0      2,795,126     rtl_mends.rst
signoff-H     be5ca19 route +0.320   0.000    +0.045   --       0      2,795,126     rtl_mends.rst
============= ======= ===== ======== ======== ======== ======== ====== ============= =====================
