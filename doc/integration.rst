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

2.1 Clock pins
--------------

clk_a and clk_b come from the two plan references on the board and enter the
block side by side on the west edge; route them from the pads with matched
buffers, because the block's insertion delay at its port registers may differ
between plans by 0.2 ns at most. dec_clk comes from the decoder and reg_clk
from the control processor; both are asynchronous to every other clock.
reg_clk must run at no more than half the frequency of core_clk in either
plan (40 ns against 8.51 and 10.64 ns), because the core registers must see a
register port reset before the port samples their acknowledge (interface
document, accesses and resets). scan_clk is used in shift only, with
``scan_mode`` high.

The insertion delay of each clock pin in each plan is listed below: the late
latency from the edge at the block's pin to the clock pins of the registers
and SRAMs that it reaches, at the slow corner on the routed block's own
extraction. The figures are those of ``make clock-report`` in run signoff-H,
the full sign-off run of commit be5ca19. For core_clk they count from clk_a in
plan A and from clk_b in plan B, through the plan mux; clk_a and clk_b
themselves reach only the plan mux's own registers. The Liberty views (section
6) carry each corner's latencies for the chip's timing.

========= ======= ====== ========== ========== ========== ==================
Pin       Plan    Sinks  Earliest   Latest     Spread     Port registers,
                         (ns)       (ns)       (ns)       mean (ns)
========= ======= ====== ========== ========== ========== ==================
clk_a     A, B    5      0.131      0.131      0.000      --
clk_b     A, B    7      0.133      0.134      0.001      --
core_clk  A       12,190 2.139      2.476      0.337      2.357 (39 ports)
core_clk  B       12,190 2.138      2.475      0.337      2.357 (39 ports)
dec_clk   A, B    421    0.855      1.062      0.206      1.010 (49 ports)
reg_clk   A, B    148    0.680      0.684      0.004      0.681 (80 ports)
========= ======= ====== ========== ========== ========== ==================

The core_clk sinks include the ten SRAMs. The port registers of the
channelizer port see the same insertion in both plans to within 0.001 ns. In
shift, scan_clk reaches every chain through the test muxes at the clock roots,
and the shift mode's SDC and Liberty views time it; its insertion is not
listed here.

2.2 Resets
----------

The block has three active-low resets, one for each functional domain:
``rst_core_n``, ``rst_dec_n`` and ``rst_reg_n``. The rules for the chip are
these.

- Each reset is asserted asynchronously and released inside the block
  through a two-register synchronizer in its own domain. The chip need not
  align either edge with a clock, but the domain's clock must run while the
  reset is released, and core_clk (clk_a or clk_b) must run through every
  reset.
- At power-up, assert ``rst_core_n`` and ``rst_reg_n`` together. The plan
  select returns to plan A whenever both are low at once, and only then.
  ``rst_dec_n`` may be asserted with them.
- Afterwards each reset may be asserted alone. Its effect on the other
  domains is given in the block specification (section 11): a core reset
  sweeps the context memory for 512 core cycles (STATUS.READY shows the end)
  and flushes the output FIFO, closing a burst that the decoder has begun
  with one word that carries LAST and ABORT; a decoder reset flushes the
  output FIFO; a register port reset leaves the core untouched.
- A register access may start in the first reg_clk cycle after
  ``rst_reg_n`` is released. An access forwarded to the core across a core
  reset is withdrawn and raised again once the reset has ended, and takes
  effect once. An access that ``rst_reg_n`` cuts takes effect once or not
  at all, so the host repeats it if it must take effect (interface
  document, register port).
- Every mode's SDC times the reset ports by a set_max_delay of 8 ns from the
  pin, without clock latency, and leaves their hold untimed. The Liberty
  views give them setup arcs against the clocks of the registers that they
  reach; the 8 ns bound has no form in Liberty, so the chip takes it from
  the SDC.
- In shift the SDC holds all three resets high: the chip keeps them released
  while the chains shift.
- Hold each reset low for at least three cycles of its domain's clock. The
  bench asserts resets for three to twenty cycles.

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

As the neighbours see them, the budgets come to the times below, counted from
the clock edge at the reference point that the hand-off SDC names. For the
channelizer and the register port that point is the clock pin of one named
port register, near the mean arrival of its clock (section 2.1 gives the
insertion from the block's pin: about 2.38 ns for core_clk and 0.67 ns for
reg_clk at the slow corner). For the decoder it is the block's dec_clk pin,
because the decoder supplies dec_clk.

============== ================================ ===============================
Neighbour      Drives the block                 Receives from the block
============== ================================ ===============================
channelizer    ch_* valid within 3.8 ns of the  --
               edge, held 0 ns after it; the
               rest of the 8.511 ns (plan A) or
               10.638 ns (plan B) cycle is the
               block's
decoder        dec_ready valid within 4.5 ns    dec_* valid 5.5 ns after the
               of the edge at the dec_clk pin,  edge at the dec_clk pin (4.5
               held 0 ns after it               ns of the 10 ns cycle left to
                                                the decoder), not changing
                                                before the edge
register port  reg_req, reg_we, reg_addr and    reg_ack, reg_irq and reg_rdata
               reg_wdata valid within 20 ns of  valid 20 ns after the edge,
               the edge, held 0 ns after it     not changing before it
============== ================================ ===============================

The channelizer's budget holds in both plans, because the port registers'
insertion differs between plans by 0.001 ns (section 2.1). The scan ports are
timed in shift only (section 5).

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
the terminal, until ANSWER equals REQUEST. An entry read just before a
register port reset may be read again after it, and the host discards the
repeat.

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

The feed points are listed in the sign-off configuration's feed file, which
``make feed-points`` writes from the routed block: 618 for VDD and 628 for
VSS, where a TopMetal1 strap of the block crosses a TopMetal2 strap of the
same net. With ideal supplies at those points, the block's own static drop
on the workload's activity (67.3 mW in plan A at the typical corner) is
0.087% on VDD (1.04 mV) and 0.036% on VSS (0.43 mV), in run signoff-H. The
block thus takes under 0.1% of each rail's 3%, and the rest is the chip's
for its grid above the feed points.

Scan has eight chains, six in core_clk and one each in dec_clk and reg_clk,
with ``scan_in[7:0]`` and ``scan_out[7:0]`` on the west edge, stitched in
layout. The chip must hold ``scan_in`` low outside shift, since the
functional modes' constraints take it as constant. Each ``scan_out`` bit is
the last register of its chain ANDed with ``scan_mode``, so it is low in
functional operation and known from reset on. The plan mux's
own flip-flops on clk_a and clk_b and the synchronizer stages are not
scanned. ``scan_en`` also drives the test pins of the 133 clock gates on
core_clk, and must be held low in functional operation.

The chains are listed below, from the scan chain list that the flow writes
with the routed block (run signoff-H). A load or unload takes as many
scan_clk cycles as the longest chain, 2,023, which is 80.9 us at the shift
mode's 40 ns period. The shift mode's SDC times every port against scan_clk
with 8 ns outside, from a named register's clock pin.

====== ========== ========= ==================================================
Chain  Clock      Registers Ports
====== ========== ========= ==================================================
0, 1   core_clk   2,022     ``scan_in[0..1]`` to ``scan_out[0..1]``, each
2      core_clk   2,023     ``scan_in[2]`` to ``scan_out[2]``
3, 4   core_clk   2,022     ``scan_in[3..4]`` to ``scan_out[3..4]``, each
5      core_clk   2,023     ``scan_in[5]`` to ``scan_out[5]``
6      dec_clk    381       ``scan_in[6]`` to ``scan_out[6]``
7      reg_clk    132       ``scan_in[7]`` to ``scan_out[7]``
====== ========== ========= ==================================================

In shift (``scan_mode`` and ``scan_en`` high) the test muxes at the clock
roots give every chain scan_clk. ``make scan-shift`` flushes all eight chains
through the routed netlist in ``make signoff`` (through the placed one in
CI). The chip's test program and ATPG patterns are not part of this
hand-off, and no fault coverage has been measured.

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
axm_demod_CORNER.spef      parasitics at slow, typ and fast (below)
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
``scan_out`` is held low by ``scan_mode`` and needs no constraint.

The flow's extraction rules hold one nominal model. The typical SPEF is that
extraction; the slow and fast SPEF are the same file with every capacitance,
to ground and coupling, and each net's total multiplied by 1.12 and 0.88,
the factors at which the sign-off command times the slow and fast corners
(its corners check says so on every run). Resistance is the extraction's at
all three corners. ``scripts/scale_spef.py`` writes the two corners, and
stops on any capacitance line that it cannot read or on a net whose total
does not equal the sum of its capacitances. On these parasitics the router's
worst slack is +0.353 ns of setup in plan A at the slow corner and +0.047 ns
of hold at the fast corner, beside the sign-off command's +0.320 and
+0.045 ns in run signoff-H.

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


8 What was not checked
======================

The checks below were left out of the block's sign-off, or ran with a
limit that the chip must know. Each is also in the README's list of
weaknesses where it is the project's own.

- Metal density: the block has no fill, and the kit's density rules were
  not run on it (section 7).
- The kit's extra DRC rules: the sign-off run leaves them out, as the
  sign-off command does above 10,000 cells. In a run of their own
  (drc-extra-4) all 272 found no marker on the layout before the tracker
  grew, and they have not run on the present layout.
- The kit's memories: every DRC run takes them as black boxes, checking
  spacing and shorts to their metal but not their insides.
- Timing with crosstalk: the router's timer and the sign-off command's time
  coupling capacitance as if grounded, with no crosstalk delay or noise
  analysis. The slow and fast corners scale the nominal extraction's
  capacitance (section 6), and resistance is not cornered.
- Dynamic supply drop and electromigration of the grid: the drop is static,
  on the workload's average activity, from ideal feed points (section 5).
  Power leaves out glitches, because its activity comes from a simulation
  without cell delays.
- Gate-level simulation with delays: the plan switch bench and all twelve
  runs of the top bench ran on the routed netlist with the layout's delays
  (SDF at the slow and fast corners) with the simulator's timing checks
  off, so setup and hold rest on static timing; the synthesized netlist has
  no run with delays.
- Equivalence of the routed netlist with the RTL was proved with
  ``scan_en`` at 0 only; the chains themselves are checked by the scan shift
  run.
- The sign-off command's register-by-register check against the RTL proved
  every output, clock, reset and macro input, and 12,120 of 12,744
  registers' next states; the other 624 compare points (the demapper's
  distance registers among them) rest on 64 random runs of 20,000 cycles
  (run signoff-H).
- Scan: no ATPG and no fault coverage; the synchronizer stages and the plan
  mux's own registers (106) are on no chain.
- The starting utilization: the floorplan holds 58.0% of its core, against
  the specification's 52%, because the outline was kept when the estimator
  and the tracker grew (README, targets).
