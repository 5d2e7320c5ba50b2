================================================
Axminster-DEMOD burst demodulator: integration
================================================

1 Block
=======

The hub chip carries two instances of ``axm_demod``, one for each return-link
channelizer. Each instance is a hard block with its own SRAMs, hardened flat.
Its channelizer port is on the north long edge, its decoder port on the south
long edge, and its clocks, resets, register port and scan ports on the west
edge. The order of the signal pins on each edge is given in the pin-order
table (Axminster-DEMOD pin order), which is generated from the placed design.

The hand-off views are listed in section 6. Every cell of the netlist is
named by its unit's path (``u_demapper/...``), and only the top-level glue
between units carries a plain name.

2 Clocks and resets
===================

clk_a and clk_b come from the two plan references on the board and enter the
block side by side on the west edge; route them from the pads with matched
buffers, because the block's insertion delay at its port registers may differ
between plans by 0.2 ns at most. dec_clk comes from the decoder and reg_clk
from the control processor; both are asynchronous to every other clock.
scan_clk is used in shift only, with ``scan_mode`` high.

At power-up, assert ``rst_core_n`` and ``rst_reg_n`` together: only that
combination returns the plan select to plan A. Each reset may afterwards be
asserted alone; the block specification (section 11) gives its effect. After
a core reset the block sweeps its context memory for 512 core cycles, and
STATUS.READY shows when it has finished.

3 Ports and budgets
===================

The port budgets that the block meets are listed below. Port registers sit at
the block edge, so the rest of each cycle belongs to the neighbour.

============== ========== =============== =====================================
Interface      Clock      Budget inside   Note
============== ========== =============== =====================================
channelizer    core_clk   3.8 ns input    same insertion in both plans
               (from      delay used      (0.2 ns at most apart)
               clk_a or   outside
               clk_b)
decoder        dec_clk    4.5 ns input    timed at the block's dec_clk pin;
                          and output      dec_ready acts in the same cycle
                          delay outside
register port  reg_clk    20 ns each way  four-phase handshake
============== ========== =============== =====================================

Inputs are assumed driven by ``sg13g2_buf_2`` (data) and ``sg13g2_buf_8``
(clocks and resets). Outputs are specified into 20 fF (channelizer, decoder,
scan) and 50 fF (register port).

4 Host software
===============

4.1 Start
---------

After power-up, wait for STATUS.READY, then program TRACK_GAIN, SNR_FILTER
and the thresholds THR, and load each active terminal's taps and MODCOD
through the context window.

4.2 Context updates
-------------------

Write CTX_TERMINAL, the eight CTX_STAGE words, then CTX_COMMAND.COMMIT. The
commit writes all host fields of the terminal in one cycle, so a burst uses
either all old or all new taps. To read a terminal's word, write
CTX_TERMINAL, then CTX_COMMAND.CAPTURE, then read CTX_STAGE.

4.3 Requests
------------

reg_irq with IRQ_ENABLE bit 0 set signals a non-empty request queue. Read
REQ_POP until VALID is clear. For each request, capture the terminal's word,
write the new MODCOD (or keep the old one to decline) and set ANSWER equal to
REQUEST, then commit. A request stays pending, and no new one is raised for
the terminal, until ANSWER equals REQUEST.

4.4 Plan switch
---------------

Stop the channelizer's traffic, wait for STATUS.IDLE, write PLAN, and wait
until PLAN.A_ON and PLAN.B_ON show the new branch alone before traffic
resumes or PLAN is written again.

5 Power and test
================

The block's supply pins are its TopMetal1 straps, on which the chip's
TopMetal2 grid lands; the block draws nothing on TopMetal2. The block's
static drop is taken from feed points under TopMetal2 straps 15 um wide, one
every 100 um for each net (specification, power grid). A chip grid that
lands otherwise moves the block's drop, and the 3% per rail is shared
between the chip's grid and the block's.

Scan has eight chains, six in core_clk and one each in dec_clk and reg_clk,
with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the west edge, stitched in
layout. The chip must hold ``scan_in`` low outside shift, since the
functional modes' constraints take it as constant. Each ``scan_out`` bit is
the last register of its chain ANDed with ``scan_mode``, so it is low in
functional operation and known from reset on. The plan mux's
own flip-flops on clk_a and clk_b and the synchronizer stages are not
scanned. ``scan_en`` also drives the test pins of the 133 clock gates on
core_clk, and must be held low in functional operation.

6 Hand-off views
================

The views are written from the routed database by ``make handoff``, in
sessions of their own. The corners are slow (1.08 V, 125 C), typ
(1.20 V, 25 C) and fast (1.32 V, -40 C, the SRAMs at -55 C). The views are
listed below.

========================== ====================================================
View                       Content
========================== ====================================================
axm_demod.gds              layout, with the SRAMs' cells
axm_demod.v                routed netlist
axm_demod_supplies.v       routed netlist with the VDD and VSS connections, for
                           the chip's LVS
axm_demod_CORNER.spef      parasitics at slow, typ and fast, one extraction each
axm_demod.lef              abstract: signal pins on their edges with antenna
                           figures, Metal1 to Metal5 and TopMetal1 closed over
                           the die, TopMetal2 free
axm_demod_MODE_CORNER.lib  timing of plan_a, plan_b and shift at each corner
axm_demod_MODE.sdc         constraints of plan_a, plan_b and shift
========================== ====================================================

The LEF abstract, the Liberty views and the SDC files are committed in
``views/`` (``make views``), and the sign-off run holds them equal to the ones
built from the layout.

The SDC of each mode stands alone and sources nothing. Its port budgets are
plain numbers, counted from the clock pin of a named register, the one
nearest the mean clock arrival of its clock at all three corners, and the
comment above each budget gives that mean at each corner. Every exception
carries its reason. The decoder's budgets count from the dec_clk pin, as in
section 3.

Each Liberty view is written with only its own corner loaded, so that the
fast view carries only the fast corner's delays, and without driving cells on
the ports, because the chip times its own drivers. Outside shift
``scan_out`` is held low by ``scan_mode`` and needs no constraint. The flow's
extraction rules hold one model, so the three SPEF files carry the same
wiring figures, apart from a few nets (86 of 3.9 million lines in one
layout) that the extraction resolves differently from one run to the next.

The slack of each mode and corner, with its worst paths, is given in the
timing summary (Axminster-DEMOD burst demodulator: timing summary), which
``make timing-summary`` writes from the same parasitics. ``make
handoff-sdc-check`` confirms that the hand-off SDC times the block as the
project's constraints do, within 2 ps in every mode and corner.

7 Metal fill
============

The block is delivered without fill on any layer. Its DRC runs the kit's
rules without the density rules, which apply to the chip. The chip's fill
step must also cover the block's area, so that the die meets the kit's
density rules, which are listed below. TopMetal2 carries no shape of the
block, so the chip's grid and fill on it are free.

=========================== ============== ================================
Layer                       Global density Any 800 x 800 um window
=========================== ============== ================================
Activ                       35% to 55%     25% to 65%
GatPoly                     at least 15%
Metal1 to Metal5            35% to 60%     25% to 75%, fill included
TopMetal1 and TopMetal2     25% to 70%
=========================== ============== ================================

