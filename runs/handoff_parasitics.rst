=================================================
Run record: corner parasitics of the hand-off
=================================================

1 Cause
=======

The flow's extraction rules hold one nominal model, and ``make handoff``
extracted the routed block once for each corner on that model. The three
SPEF files therefore carried the same wiring figures, so the slow and fast
Liberty views, the hand-off SDC's mean clock arrivals and the timing
summary timed the wires at their nominal capacitance at every corner. The
sign-off command does not: its corners check notes on every run that the
kit's rules are nominal only and that it takes their capacitance times 1.12
at the slow corner and times 0.88 at the fast one. The hand-off thus showed
the chip more setup slack at the slow corner and more hold slack at the fast
corner than the block was signed off with (plan A setup +0.929 ns in the
timing summary against +0.661 ns in run signoff-E).

2 Fix
=====

``make handoff`` now extracts the block once, on the nominal model, for the
typical corner, and ``scripts/scale_spef.py`` writes the slow and fast SPEF
from it with every capacitance, to ground and coupling, and each net's total
multiplied by 1.12 and 0.88. Resistance stays as extracted. The script stops
and writes nothing on a capacitance line that it cannot read, on a net whose
total is not the sum of its capacitances, on a file that ends inside a net,
or on a file without ``*C_UNIT``; each of these was seen to stop it on a
damaged copy of the typical SPEF. The slow and fast Liberty views, the three
hand-off SDC files and the timing summary were built again from the new
parasitics (``make handoff views timing-summary handoff-sdc-check``) on the
layout of run signoff-E, which a clean build of commit 74cbb84 gave again
byte for byte. The typical views and the LEF abstract did not change.

3 Result
========

The router's worst slack on the hand-off parasitics is listed below, before
and after, with the sign-off command's figures of run signoff-E on the same
layout. Setup is plan A at the slow corner, hold the worst of all modes at
the fast corner; times are in ns.

================================ ========== ========== ==================
Figure                           Nominal    Scaled     signoff-E (command)
================================ ========== ========== ==================
Setup, plan A, slow              +0.929     +0.677     +0.661
Setup, plan B, slow              +2.040     +2.004     --
Hold, fast                       +0.055     +0.048     +0.049
Hold, slow                       +0.169     +0.183     --
core_clk mean arrival, slow      2.283      2.351      --
core_clk mean arrival, fast      1.019      0.988      --
================================ ========== ========== ==================

The hand-off now agrees with the sign-off command within 0.016 ns of setup
and 0.001 ns of hold. The worst setup path of plan A at the slow corner moved
from the demapper's distance registers to the register unit's read data
(``u_csr/access_addr[11]`` to ``u_csr/core_rdata[28]``), and the worst hold
path at the fast corner to a write into burst buffer 2. ``make
handoff-sdc-check`` found the hand-off SDC timing the block as the project's
constraints do in all nine modes and corners (0 differences), and ``signoff
run --only rebuilt`` held the 13 committed views equal to the ones built
(13 of 13 items).

4 What stands
=============

Resistance is not cornered, because the kit's rules give one model and the
sign-off command's corners scale capacitance alone. The hand-off timing has
no crosstalk analysis, as the integration notes say.
