==========
Run table
==========

Each run that decided something is listed below, newest last, with the stage
it reached. Timing is at the slow corner with 5% OCV and the uncertainties of
each mode, on ideal clocks until the clock tree is built. Overflow is from the
trial global route of the placed design.

============ ======= ====== ========= ========= ========== ======== ===== ============= =====================
Run          Commit  Stage  WNS plan  TNS plan  Hold WNS   Overflow DRC   Area (um2,    Record
                            A (ns)    A (ns)    (ns)                      cells+macros)
============ ======= ====== ========= ========= ========== ======== ===== ============= =====================
synth-first  (tree)  synth  --        --        --         --       --    2,455,980     first_synthesis.rst
synth-ntaps5 0f9e984 synth  --        --        --         --       --    2,381,022     first_synthesis.rst
place-1      0f9e984 place  +0.692    0.000     -0.779     35       --    2,337,869     first_placement.rst
place-2      775ba72 place  +1.085    0.000     -0.780     13       --    2,236,203     clock_gates.rst
bench-ci     46c6634 bench  --        --        --         --       --    --            bench_and_mutants.rst
============ ======= ====== ========= ========= ========== ======== ===== ============= =====================
