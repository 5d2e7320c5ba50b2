=======================================================
Axminster-DEMOD burst demodulator: block specification
=======================================================

1 Design
========

Axminster-DEMOD (level ``axm_demod``) is an MF-TDMA burst demodulator for a
satellite hub chip. The hub carries two instances, one for each return-link
channelizer. The block takes matched-filtered, timing-corrected burst symbols
from its channelizer, estimates the frequency, phase, ring geometry and SNR of
each burst, equalizes and tracks the burst, and delivers 4-bit max-log LLRs to
the FEC decoder. A rate controller filters each terminal's SNR and queues
MODCOD change requests to the register port.

The block is built in IHP SG13G2 with the kit's SRAMs and hardened flat as one
level. Its core clock runs at 117.5 MHz in carrier plan A and at 94 MHz in
carrier plan B. Sustained throughput is one symbol every two core cycles
(58.75 Msym/s in plan A, 47 Msym/s in plan B).

The units are listed below in data-flow order.

============== ====================================================== ==========
Unit           Function                                               Clock
============== ====================================================== ==========
clock_reset    glitch-free plan mux, test clock muxes, reset          all
               synchronizers
burst_writer   channelizer port registers, framing, buffer            core_clk
               allocation, drop counters
burst_buffer   four 512x32 SRAMs as one 2,048-symbol ring             core_clk
estimator      UW and pilot correlation, frequency, phase, ring       core_clk
               radius and phase, data-aided and M2M4 SNR
context_ctrl   four 512x64 SRAMs, per-burst accesses, host window,    core_clk
               reset sweep
rate_ctrl      SNR filter, hysteresis thresholds, request queue       core_clk
equalizer      complex feed-forward equalizer with ``N_TAPS`` taps    core_clk
phase_tracker  derotator, slicer, phase detector, loop filter, NCO    core_clk
demapper       constellation rebuild, max-log 4-bit LLRs              core_clk
output_buffer  LLR packer, two 512x32 two-port SRAMs, decoder port    core_clk,
                                                                      dec_clk
reg_port       register port, handshake to the core, plan select      reg_clk
csr            core-side registers, counters and status               core_clk
============== ====================================================== ==========

The front end (burst writer and estimator) accepts up to one symbol per cycle
within a burst. The back end (equalizer, tracker, demapper and output packer)
reads each held burst from the buffer at one symbol every two cycles, so a
multiplier of the back end can serve two products, one in each cycle of a
symbol.

1.1 Size
--------

The requirements put the block at about 32,000 cells, with the equalizer's
tap count of 3 to 7 as the parameter that sizes it. Synthesis of the RTL at
``N_TAPS = 3``, the smallest count, gives 76,951 logic cells with buffers and
ties aside. That is 2.40 times the requirement, which the block misses. The
count of each unit is taken from the synthesized netlist, whose cell names
carry the unit's path (``scripts/unit_cells.py``). No unit is padded or cut
to meet a figure.

The measured count is broken down by unit below, beside the first plan's
estimate of 33,250 cells at five taps.

============== ========== ======== ========= ===================================
Unit           First plan Measured Registers Reason for the difference
============== ========== ======== ========= ===================================
estimator      7,000      29,029   6,245     16 parameter sets (2,450
                                             registers, section 4.5), pilot lag
                                             products on two multipliers into
                                             six complex accumulators (section
                                             4.1), and a finalization with
                                             three vectoring units, the UW turn
                                             and its own root and quotient
                                             units (section 4.6)
phase_tracker  3,500      14,379   665       four derotator and two detector
                                             multipliers, eight more that turn
                                             the symbol by the phase offsets of
                                             rings 1 and 2, three sine and
                                             cosine tables and the APSK ring
                                             thresholds
demapper       5,000      13,919   1,370     16 distance units side by side and
                                             their minimum search, so that a
                                             32APSK symbol takes two cycles
equalizer      10,500     7,233    676       three taps instead of five, near the
                                             planned 2,100 cells a tap
csr            1,200      4,365    1,065     register arrays: 16 MODCOD
                                             thresholds, nine counters, eight
                                             context staging words and the last
                                             burst's estimates
rate_ctrl      1,800      2,789    745       request queue of 16 entries, each
                                             with its terminal, MODCOD and SNR
output_buffer  1,300      2,481    777       descriptor FIFO and the read
                                             pipeline on dec_clk
context_ctrl   1,200      913      570
burst_buffer   300        820      327       one 2,048-symbol ring with its
                                             free count instead of four slots
reg_port       400        381      140
burst_writer   900        365      143
clock_reset    150        58       36
top level                 219      0         inverters and gates that synthesis
                                             moved out of the units at their
                                             borders
total          33,250     76,951   12,759
============== ========== ======== ========= ===================================

2 Burst format
==============

2.1 Symbols
-----------

A symbol is a complex sample with 12-bit two's-complement components, I in
``ch_data[23:12]`` and Q in ``ch_data[11:0]``. The channelizer scales its
output so that the outer ring lies between radius 600 and 1,400; any value
with ``|I|, |Q| < 2048`` is processed, and larger gains only cost LLR quality.

2.2 Structure
-------------

A burst has ``L`` symbols, 64 <= ``L`` <= 1,024, numbered ``k = 0 .. L-1``.
Each symbol index has one of three roles.

========== ====================================== ===========================
Role       Positions                              Content
========== ====================================== ===========================
unique     ``k < 16``                             QPSK point ``UW[k]`` on ring 0
word (UW)
pilot      ``k >= 16`` and ``k mod 8 = 7``        45-degree point of ring
                                                  ``PILOT_RING[j mod 4]``,
                                                  ``j = (k - 23) / 8``
data       all other positions                    data point of the MODCOD
========== ====================================== ===========================

The unique word pattern is ``UW_PATTERN = 32'h6C8E_B517``. Symbol ``k < 16``
is the ring-0 point with quadrant ``q = UW_PATTERN[2k+1:2k]``, where quadrant
0, 1, 2 and 3 are the points at 45, 135, 225 and 315 degrees.

The pilot ring sequence ``PILOT_RING`` depends on the modulation.

========== ===================
Modulation PILOT_RING[0..3]
========== ===================
QPSK       0, 0, 0, 0
8PSK       0, 0, 0, 0
16APSK     0, 1, 0, 1
32APSK     0, 1, 2, 2
========== ===================

A burst of ``L`` symbols has ``np = floor((L - 16) / 8)`` pilots and
``nd = L - 16 - np`` data symbols (42 for ``L = 64``, 882 for ``L = 1024``).

2.3 MODCOD and constellations
-----------------------------

A MODCOD is a 4-bit code. Bits 3:2 select the modulation (0 QPSK, 1 8PSK,
2 16APSK, 3 32APSK) and bits 1:0 the code rate, which only the decoder uses.
MODCOD 0 is the most robust and 15 the most efficient. The points of each
modulation lie on ``R`` rings, numbered from the inside. The nominal angles
below are those of the transmitted constellation; the demapper rebuilds radii
and ring phase offsets from each burst's estimates (section 5.5).

========== === ===== ============================ ====================
Modulation R   Ring  Points (nominal angle, deg)  Nominal radius ratio
========== === ===== ============================ ====================
QPSK       1   0     45 + 90m, m = 0..3           1
8PSK       1   0     45m, m = 0..7                1
16APSK     2   0     45 + 90m, m = 0..3           1
                1     15 + 30m, m = 0..11          2.75
32APSK     3   0     45 + 90m, m = 0..3           1
                1     15 + 30m, m = 0..11          2.84
                2     22.5m, m = 0..15             5.27
========== === ===== ============================ ====================

Every ring holds a point at 45 degrees, which the pilots use. In the
arithmetic, a point's nominal angle is the 16-bit angle ``A16 =
round(65536 * angle / 360)``, so 15 degrees is 2,731.

Each point carries a label of ``B`` bits (``B`` = 2, 3, 4, 5). With
``gray2(m) = m ^ (m >> 1)`` over two bits and ``gray3`` likewise over three,
the labels are these.

========== ===== ===============================================
Modulation Ring  Label of point ``m``
========== ===== ===============================================
QPSK       0     ``gray2(m)``
8PSK       0     ``gray3(m)``
16APSK     0     ``{2'b00, gray2(m)}``
16APSK     1     ``{(m / 4) + 1 as 2 bits, gray2(m mod 4)}``
32APSK     0     ``{3'b000, gray2(m)}``
32APSK     1     ``{(m / 4) + 1 as 3 bits, gray2(m mod 4)}``
32APSK     2     ``{(m / 4) + 4 as 3 bits, gray2(m mod 4)}``
========== ===== ===============================================

3 Arithmetic primitives
=======================

Every operation below is defined on integers, so the reference model and the
RTL agree bit for bit. ``>>>`` is an arithmetic shift right (floor), ``>>`` a
logical one, ``sat(x, lo, hi)`` clamps, and angles are 16-bit (``2^16`` is one
turn) unless they are named ``*20``, which are 20-bit (``2^20`` is one turn).
Angle sums wrap.

3.1 Vectoring
-------------

``vec(X, Y)`` returns an angle and a magnitude. The shift ``s`` is the least
value for which ``max(|X|, |Y|) >> s < 2^14``. With ``x = X >>> s`` and
``y = Y >>> s``, a negative ``x`` is negated together with ``y`` and the
angle starts at 32,768, else at 0. Then for ``i = 0 .. 13``: if ``y >= 0``,
``x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]``, else
``x - (y >>> i), y + (x >>> i), z - ATAN[i]``. The angle is ``z mod 2^16``
and the magnitude is ``x << s``, which includes the gain of 1.6468.

``ATAN = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1``.

3.2 Sine and cosine
-------------------

``C(n)`` and ``S(n)`` for a 9-bit index are ``round(2047 cos(2 pi n / 512))``
and ``round(2047 sin(2 pi n / 512))``, rounded half away from zero. The tables
are generated into ``axm_tables_pkg`` by ``scripts/gen_tables.py``. The index
of an angle is its top nine bits (``A16 >> 7`` or ``A20 >> 11``).

3.3 Decibels
------------

``L(x)`` for ``x >= 1`` is ``((256 e + m) * 771) >> 12``, where
``e = floor(log2 x)`` and ``m = ((x << 8) >> e) mod 256``. ``L(0) = 0``.
The result is in units of 1/16 dB with an error of at most 0.32 dB. An SNR is
a signed 16-bit value in 1/16 dB.

3.4 Root and quotient
---------------------

``isqrt(x)`` is ``floor(sqrt(x))`` and ``div(a, b)`` is ``floor(a / b)``, both
exact on unsigned integers.

4 Estimation
============

The estimator accumulates on the fly as each accepted symbol arrives, and its
estimates are final at most 120 cycles after the burst's last symbol. It
accepts a new burst's accumulators every 64 cycles, which is the shortest
burst, so back-to-back bursts never share accumulators. Finalization is a
pipeline of stages of at most 64 cycles each, and each stage holds its own
copy of the values that it reads, so two bursts can be in finalization at
once.

4.1 Accumulation
----------------

The accumulators and their inputs are listed below. ``(I, Q)`` is the symbol,
``sI`` and ``sQ`` the signs (+1 or -1) of the UW point's I and Q, and
``zP_j = (I + Q, Q - I)`` is pilot ``j`` turned by -45 degrees, so that the
45-degree pilot of ring ``i`` lies on the real axis at ``sqrt(2) rho_i``.
``r_j = PILOT_RING[j mod 4]`` is the ring of pilot ``j``.

Every pilot term is the product of one pilot with the conjugate of an
earlier one, so a carrier offset only turns the term by a fixed angle for
each lag, and the terms of one accumulator add coherently at any offset in
the estimator's range.

============ ============================================ ==============================
Accumulator  Per symbol                                   Symbols
============ ============================================ ==============================
P_b          ``zU = (I sI + Q sQ, Q sI - I sQ)``          UW, ``k = 2b`` and ``2b + 1``
                                                          for ``b = 0 .. 7``
T            ``I^2 + Q^2``                                UW
D            ``zP_j * conj(zP_(j-4))``                    pilots with ``j >= 4``
E_i, m_i     ``zP_j * conj(zP_(j-4))``, count 1           pilots with ``j >= 4`` and
                                                          ``r_j = i``, ``i = 0, 1``
G, m_2       ``zP_j * conj(zP_(j-1))``, count 1           32APSK pilots with
                                                          ``j mod 4 = 3``
C_1          ``zP_j * conj(zP_(j-1))``                    16APSK and 32APSK pilots
                                                          with ``r_j = 1``
C_2          ``(zP_(j-1) + zP_j) * conj(zP_(j-3))``       32APSK pilots with
                                                          ``j mod 4 = 3``
M2           ``p = (I^2 + Q^2) >> 8``                     data
M4           ``p^2``                                      data
============ ============================================ ==============================

The UW is summed in eight partial sums of two symbols, which finalization
turns back by the estimated frequency before it adds them (section 4.2).
``D`` sums the lag-32 products of every ring and ``E_0`` and ``E_1`` those of
rings 0 and 1 alone. ``G`` pairs the two ring-2 pilots of a group of four,
8 symbols apart. ``C_1`` pairs each ring-1 pilot with the ring-0 pilot 8
symbols before it, and ``C_2`` each complete ring-2 pair with its group's
ring-0 pilot, 16 and 24 symbols before it. A ring-2 pilot whose group ends
with the burst, before its pair is complete, adds to ``D`` only. Every
burst of 64 or more symbols has ``m_i >= 1`` for each of its rings.

The widths below hold every sum of a 1,024-symbol burst of full-scale
symbols. Complex accumulators have the width given for each part.

=========================== ==================
Accumulator                 Width (bits)
=========================== ==================
P_b                         15, signed
T                           28
D, E_0, E_1, G, C_1         32, signed
C_2                         31, signed
M2, M4                      25, 40
=========================== ==================

4.2 Frequency and phase
-----------------------

The frequency is ``f20 = sx(angle(vec(D))) >>> 1``, in 20-bit units a symbol,
where ``sx`` reads a 16-bit angle as a signed value from -32,768 to 32,767.
``f20`` is signed, from -16,384 to 16,383, and every product with it below is
a signed product. The estimate is unambiguous up to a 64th of the symbol rate
either side of zero. Near that edge noise can carry the angle of ``D`` across
the half turn, which puts ``f20`` off by a 32nd of the symbol rate and loses
the burst. The specified carrier offset is therefore at most 0.012 cycles a
symbol (three quarters of the unambiguous range), where a 64-symbol QPSK
burst at 12 dB kept its estimate in all of 2,000 trials of the plan review
(row E3).

The UW sum is formed from the partial sums turned to ``k = 7.5``, as the
complex sum ``P = (sum_b P_b * (C(n_b) + j S(n_b))) >>> 11`` with
``n_b = (-(f20 * (2b - 7)) mod 2^20) >> 11``. Each part of ``P`` is shifted
once, after the products are added. The UW phase ``u = angle(vec(P))`` is
then the phase at ``k = 7.5``, so the NCO starts at
``theta0_20 = (u << 4) - ((15 f20) >>> 1)``.

4.3 Rings
---------

Each ring's radius comes from the magnitude of its lag products, whose
expected value is ``2 rho_i^2`` for each product. With ``g_i`` the magnitude
of ``vec(E_0)``, ``vec(E_1)`` and ``vec(G)`` for ``i = 0, 1, 2``, the radius
is ``rho_i = isqrt(div((g_i * 19898) >> 16, m_i))``, where 19,898 is
``2^16 / (2 * 1.6468)`` and removes the vectoring gain and the factor 2.
Since no product exceeds ``2^24``, a radius is at most 2,896 and takes 12
bits. Unused rings have radius 0.

The ring phase offsets relative to ring 0 come from the angles of the
cross-ring products: ``phi_0 = 0`` and
``phi_i = angle(vec(C_i)) - ((f20 * d_i) >>> 4)`` for the used rings
``i >= 1``, where ``d_i`` is the mean lag of the products, 8 for ring 1 and
20 for ring 2.

The radii and phases so hold at every offset in the frequency range. Their
error grows as the burst shortens and the ring's own SNR falls, because a
64-symbol burst gives one or two products for each ring.

Because ``P`` is turned back by the estimated frequency, the data-aided SNR
of section 4.4 and the LLR scale hold across the range. ``C`` and ``S`` have a
gain of 2047/2048 (section 3.2), so ``|P|^2`` stays about 0.1% short of
``32 T`` and the noise term never falls below about ``32 T / 1024``. Without
noise ``snr_da`` is therefore capped at about 30 dB, and the turn within each
pair of UW symbols lowers it further. Noiseless QPSK bursts with an outer
radius of 1,400 read 30.0 dB at no offset, 29.4 dB at 0.002 cycles a symbol
and 26.3 dB at 0.012.

4.4 SNR and LLR scale
---------------------

The data-aided SNR uses the unique word: ``sig = |P|^2`` and
``noise = max(32 T - sig, 1)``, so ``snr_da = L(sig) - L(noise)``.

The blind SNR uses the second and fourth moments of the data symbols:
``X = 2 M2^2 - nd M4``; ``Y = 0`` if ``X <= 0``, else
``((X >>> 12) * QK) >> 4``; ``s = isqrt(Y)``;
``snr_bl = L(s) - L(max(M2 - s, 1))``. ``QK`` is ``round(2^16 / (2 - kappa))``
for the constellation's kurtosis ``kappa``: 65,536 for QPSK and 8PSK, 85,141
for 16APSK and 111,709 for 32APSK.

The scales that the back end uses are these, with ``bitlen(x)`` the bit count
of ``x`` (0 for 0):

=========== =====================================================
Scale       Value
=========== =====================================================
amp_shift   ``max(0, bitlen(rho_(R-1)) - 6)``
llr_shift   ``sat(floor(log2 noise) - 10 - 2 amp_shift, 0, 31)``
pd_shift    ``max(0, 2 bitlen(rho_0) - 13)``
=========== =====================================================

4.5 Per-burst parameters
------------------------

Each accepted burst reserves one of 16 parameter sets at its start flag. The
set holds the terminal, carrier, MODCOD snapshot, length, ``f20``,
``theta0_20``, the radii, the ring phase offsets and the three scales, and it
is freed when the burst's last symbol leaves the tracker. A burst that finds no
free set, or less than 1,024 free entries in the buffer, is dropped whole and
counted (section 6.2). The 16 sets cover the bursts that the buffer holds when
a long burst is followed by 64-symbol bursts at the sustained rate.

4.6 Finalization
----------------

The accumulators are captured 11 cycles after the burst's last symbol, and
finalization then runs in two stages. Stage A has three vectoring units, the
two multipliers of the UW turn, one shared multiplier and a divider that
gives three quotient bits a cycle. Stage B has one square root unit. The
steps of each stage are listed below in cycles from the stage's start.

===== ======= ==========================================================
Stage Cycles  Step
===== ======= ==========================================================
A     0-16    ``vec(D)``, ``vec(E_0)`` and ``vec(E_1)``, then ``f20``
A     2-46    ``X``, ``Y``, ``isqrt(Y)`` and ``snr_bl``
A     16-32   ``vec(G)``, ``vec(C_1)`` and ``vec(C_2)``, then ``phi_1``
              and ``phi_2``
A     16-35   ``P`` from the ``P_b`` turned back by ``f20``
A     17-47   ``(g_i * 19898) >> 16`` and its quotient by ``m_i`` for each
              ring in turn
A     35-43   ``sig``, ``noise``, ``snr_da`` and ``floor(log2 noise)``
A     35-52   ``vec(P)``, ``u`` and ``theta0_20``
B     0-40    ``rho_i``, the square root of each ring's quotient in turn
B     41      ``amp_shift``, ``llr_shift`` and ``pd_shift``, parameter set
===== ======= ==========================================================

Stage A takes 52 cycles and stage B 41, so the estimates are final 104
cycles after the last symbol. Stage A reads the captured accumulators within
52 cycles of its start, and the next burst's accumulators are captured 55
cycles after that start at the earliest. Stage B copies the results of
stage A when it starts, so stage A can take the next burst while stage B
finishes.

5 Back end
==========

5.1 Order and rate
------------------

The back end processes bursts in arrival order. It takes a burst's parameter
set once the burst's estimates are final and the previous burst's second
output has left the equalizer, reads the burst's taps, and rebuilds its
constellation. The first symbol of a burst then follows the last symbol of the
previous one by two cycles. From idle, a burst starts about 110 cycles after
its parameter set is taken. It issues one symbol every two cycles while the output FIFO has room,
and pauses without losing state when it has not.

5.2 Equalizer
-------------

With taps ``h_t`` (``t = 0 .. N_TAPS-1``, complex, 12-bit, 1.0 = 1,024) and
centre ``c = (N_TAPS - 1) / 2``, symbol ``m`` of a burst becomes
``y_m = sat((sum over t of h_t x_(m+c-t)) >>> 10, -2048, 2047)`` on each
component, where ``x_k = 0`` for ``k < 0`` or ``k >= L``. Taps never reach
into another burst. The taps are read from the terminal's context word when
the back end takes the burst's parameter set, which is at most one burst ahead
of the burst's first symbol.

5.3 Phase tracker
-----------------

The tracker derotates, decides, measures the phase error and steers its NCO.
For symbol ``m`` with NCO phase ``theta_m`` (20 bits) and index
``n = theta_m >> 11``:

1. Derotation: ``y'I = sat((yI C(n) + yQ S(n)) >>> 11, -2048, 2047)`` and
   ``y'Q = sat((yQ C(n) - yI S(n)) >>> 11, -2048, 2047)``.
2. Ring decision: with ``a = max(|y'I|, |y'Q|) + (min(|y'I|, |y'Q|) >> 1)`` and
   thresholds ``t_i = ((rho_i + rho_(i+1)) * 17) >> 5`` for ``i < R - 1``, the
   ring is the number of thresholds with ``a >= t_i``.
3. Sector decision: ``z_i`` is computed like ``y'`` with the index
   ``n_i = ((theta_m + 16 phi_i) mod 2^20) >> 11`` in place of ``n``, which
   turns ``y'`` back by the phase offset of ring ``i``, and ``z_0 = y'``
   since ``phi_0 = 0``. The sector is the point of the decided ring ``r``
   nearest to ``z_r`` in nominal angle, found by the integer tests of
   section 5.4, so it is decided against the rebuilt angles of that ring.
4. Decision point: ``d`` is the burst's rebuilt point (section 5.5) for that
   ring and sector.
5. Phase error: ``e = sat((y'Q dI - y'I dQ) >>> pd_shift, -2048, 2047)``.
6. Loop filter: ``E = 16 e``, ``I_n = I_(n-1) + (E >>> KI)`` and
   ``c_n = (E >>> KP) + I_n``, with ``KP`` and ``KI`` from the register
   TRACK_GAIN. A TRACK_GAIN write acts from the next symbol, also inside a
   burst.
7. NCO: ``theta_0 = theta0_20`` and ``theta_(m+1) = theta_m + f20 + c_(m-3)``.

The loop is closed in seven cycles, registered ends included, so the decision
on symbol ``n`` first corrects symbol ``n + 4``. The recursion in step 7 is
indexed by symbol, and holds while the back end pauses. At a burst's first
symbol the NCO is loaded, ``I`` is cleared and ``c_n = 0`` for every ``n < 0``,
so no decision of the previous burst reaches the new one. Every symbol of the
burst, UW and pilots included, is decided and steers the loop.

5.4 Sector tests
----------------

The sector is found from the signs of ``zI`` and ``zQ``, the components of
``z_r`` for the decided ring ``r``, and from integer comparisons of
``u = |zI|`` and ``v = |zQ|``, which fold the angle into the first
quadrant. Within the quadrant the folded angle ``beta`` is then in one
of the bands below; a band edge belongs to the band above it.

====================== ================================ ======================
Ring type              Band edges in the quadrant       Test for ``beta >= edge``
====================== ================================ ======================
4 points (45 + 90m)    none                             
8 points (45m)         22.5, 67.5                       ``128 v >= 53 u``,
                                                        ``53 v >= 128 u``
12 points (15 + 30m)   30, 60                           ``128 v >= 74 u``,
                                                        ``74 v >= 128 u``
16 points (22.5m)      11.25, 33.75, 56.25, 78.75       ``128 v >= 25 u``,
                                                        ``128 v >= 86 u``,
                                                        ``86 v >= 128 u``,
                                                        ``25 v >= 128 u``
====================== ================================ ======================

The folded point nearest in the band is unfolded by the signs: the point at
nominal angle ``beta`` in quadrant 0, ``180 - beta`` in quadrant 1,
``180 + beta`` in quadrant 2 and ``360 - beta`` in quadrant 3, where quadrant
0 is ``zI >= 0, zQ >= 0``, 1 is ``zI < 0, zQ >= 0``, 2 is both negative
and 3 is ``zI >= 0, zQ < 0``. A point on an axis (0, 90, 180 or 270
degrees) is the same from either side.

5.5 Constellation rebuild
-------------------------

At the start of each burst the back end rebuilds its points from the burst's
radii and ring phase offsets. Point ``m`` of ring ``i`` at nominal angle
``A16`` is ``pI = (rho_i C(n)) >>> 11`` and ``pQ = (rho_i S(n)) >>> 11``,
with ``n = ((A16 + phi_i) mod 2^16) >> 7``. The tracker's decision point is
this full-scale point.

5.6 Demapper
------------

For each data symbol the demapper scales the tracker's output and the points
by ``amp_shift``, so that the outer ring lies below radius 64:
``yn = sat(y' >>> amp_shift, -127, 127)`` and
``pn = sat(p >>> amp_shift, -127, 127)`` on each component. At that scale a
step is far below the noise at every MODCOD's operating SNR, and the
differences need nine bits. The distance to every point is
``dist = (ynI - pnI)^2 + (ynQ - pnQ)^2``, and the LLR of label bit ``b`` is
``sat((min dist over points with bit b = 1 - min dist over points with
bit b = 0) >>> llr_shift, -7, 7)``. A positive LLR favours a zero. The search
is exact over all ``2^B`` points.

6 Channelizer port and framing
==============================

6.1 Transfers
-------------

The channelizer port has no back-pressure. A symbol is transferred in each
cycle with ``ch_valid`` high; ``ch_sob`` marks the first symbol of a burst and
``ch_eob`` the last, and both may be high on one symbol. ``ch_terminal`` and
``ch_carrier`` are sampled with the start flag. Every port signal is
registered at the block edge before any logic.

6.2 Framing rules
-----------------

The burst writer applies these rules, and counts each case in the register
named.

==================================== ========================= ===============
Case                                 Action                    Counter
==================================== ========================= ===============
start flag, fewer than 1,024 free    burst dropped whole       DROP_NO_SPACE
entries or no free parameter set
start flag inside an open burst      open burst aborted and    ABORT_RESTART
                                     its entries freed; new
                                     burst starts
1,025th symbol of a burst            burst aborted, entries    ABORT_LONG
                                     freed, rest ignored
end flag before symbol 64            burst dropped, entries    DROP_SHORT
                                     freed
valid outside any burst              symbol ignored            OUTSIDE_SYMBOLS
==================================== ========================= ===============

BURSTS_IN counts every burst accepted at its start flag, including those
later aborted or dropped short. The symbols after a long abort up to the next
start flag count as outside symbols; the 1,025th symbol itself does not. A
start flag on the 1,025th symbol of an open burst is a restart
(ABORT_RESTART). A dropped burst's symbols are not counted again. A burst that
is aborted or dropped leaves no trace in the estimator, the context or the
output.

6.3 Buffer
----------

The buffer is one ring of 2,048 symbols interleaved over the four SRAMs by
the two low address bits. The writer stores each accepted symbol at once. A
read that meets a write in the same SRAM waits one cycle; the reader runs
ahead into a queue of five symbols, so this never slows the back end. An
entry is free once it is in the queue.

7 Context
=========

7.1 Context word
----------------

Each of the 512 terminals has a 256-bit context word, stored across CTX0
(bits 63:0), CTX1 (127:64), CTX2 (191:128) and CTX3 (255:192) at the
terminal's address. The host owns bits 175:0 and the datapath owns bits
255:176; each side writes only its own bits, through the SRAMs' bit masks.

=========== ======== ======== =================================================
Bits        Field    Owner    Meaning
=========== ======== ======== =================================================
24t+11:24t  TAP_RE   host     tap ``t`` (0..6) real part, 1.0 = 1,024
24t+23:     TAP_IM   host     tap ``t`` imaginary part
24t+12
171:168     MODCOD   host     current MODCOD of the terminal
172         ANSWER   host     toggled by the host to answer a request
175:173     (zero)   host     reserved, stored as committed
176         REQUEST  datapath toggled by the rate controller to raise a request
177         SNR_OK   datapath the filtered SNR holds a value
191:178     (zero)   datapath reserved
207:192     SNR_F    datapath filtered data-aided SNR, 1/16 dB
223:208     FREQ     datapath last frequency estimate, ``f20 >>> 4``
236:224     AMPL     datapath last ring-0 radius ``rho_0``
239:237     (zero)   datapath reserved
255:240     COUNT    datapath bursts of this terminal, wrapping
=========== ======== ======== =================================================

Taps ``t >= N_TAPS`` are stored and ignored. A request is pending while
REQUEST differs from ANSWER.

7.2 Accesses
------------

The context SRAMs have one port, and at most one access is made a cycle. The
kinds of access, in order of priority, are these.

==== ================== ============================================ ===========
Prio Access             When                                         Fields
==== ================== ============================================ ===========
1    reset sweep        512 cycles after every core reset            all
2    write-back         8 cycles after the final read                datapath
3    final read         when a burst's estimates are final           all
4    start read         at a burst's start flag                      CTX2 word
5    tap read           when the back end takes a parameter set      taps
6    host commit        CTX_COMMAND write                            host
7    host read          CTX_COMMAND read capture                     all
==== ================== ============================================ ===========

A waiting access keeps its place and is served in a later cycle. The start read
takes the burst's MODCOD and ANSWER bit, which travel with the burst (the
snapshot). A host commit writes all host fields of one terminal in one cycle,
so a burst sees every tap old or every tap new, and a host read captures the
whole word in one cycle. Final reads are at least 64 cycles apart, and each
write-back lands before the next final read, so the datapath's
read-modify-write of a terminal is never interleaved.

After every core reset the sweep writes every word to its default: identity
taps (tap ``c`` = 1,024, all others 0), MODCOD 0, ANSWER and REQUEST 0,
SNR_OK 0, and all other fields 0. During the sweep the channelizer port and
the host's context window count as in reset.

8 Rate control
==============

When a burst's estimates are final, the rate controller takes the final read of
the terminal's word and the burst's snapshot (MODCOD ``mc``, ANSWER ``a``).

1. Filter: ``F = snr_da`` if SNR_OK is 0, else
   ``F = F + ((snr_da - F) >>> ALPHA)``.
2. Target: with thresholds ``THR[0..15]`` and hysteresis ``HYST``, if
   ``mc < 15`` and ``F >= THR[mc+1] + HYST``, the target is the highest ``m``
   with ``THR[m] + HYST <= F``. If ``F < THR[mc] - HYST``, the target is the
   highest ``m < mc`` with ``THR[m] <= F``, or 0. Otherwise, and at
   MODCOD 0 when the SNR falls, there is none. The rising test is made
   first, and the sums ``THR[m] + HYST`` and ``THR[m] - HYST`` are exact.
3. Request: a target is queued only if no request is pending
   (``REQUEST = a``). If the 16-entry queue accepts it, REQUEST is set to
   ``not a``; if the queue is full, REQ_REFUSED counts it and REQUEST is
   unchanged.
4. Write-back: SNR_F = ``F``, SNR_OK = 1, REQUEST, FREQ, AMPL and
   COUNT + 1.

The host answers a request by committing the terminal's word with the new or
the old MODCOD and ANSWER set equal to REQUEST. Because the ANSWER bit of the
snapshot is read together with the MODCOD, a burst that started before the
answer was committed raises no second request.

9 Decoder port
==============

9.1 Transfers
-------------

The decoder port is a valid/ready interface on dec_clk. A word is transferred
at each rising edge of dec_clk with ``dec_valid`` and ``dec_ready`` both high.
``dec_ready`` drives the load enable of the port's output registers and the
FIFO's read advance directly, so the block can take its value in the same
cycle. While ``dec_valid`` is high and ``dec_ready`` low, the outputs hold.

9.2 LLR words
-------------

Each data symbol gives ``B`` LLRs, label bit ``B-1`` first. The LLRs of a
burst are packed four bits each into 32-bit words, the first in bits 3:0, and
the last word is padded with zeros. A burst gives
``W = ceil(nd B / 8)`` words (221 for a 1,024-symbol QPSK burst, 552 for
32APSK).

9.3 Descriptor
--------------

``dec_desc`` is valid with every word.

====== ======== ================================================
Bits   Field    Meaning
====== ======== ================================================
15     FIRST    first word of the burst
14     LAST     last word of the burst
13     ABORT    the burst is closed early; this word is not data
12:9   MODCOD   the burst's MODCOD
8:0    TERMINAL the burst's terminal
====== ======== ================================================

A burst reaches the decoder whole, or closed by a word with LAST and ABORT set
and zero LLRs after a core reset (section 11). The closing word carries the
MODCOD and TERMINAL of the burst that it closes.

10 Clocks and modes
===================

10.1 Clocks
-----------

The clocks are listed below.

========= ======== ============ =============================================
Clock     Source   Period (ns)  Clocks
========= ======== ============ =============================================
clk_a     pin      8.5106       plan mux branch A only
clk_b     pin      10.6383      plan mux branch B only
core_clk  plan mux as selected  all core logic, BB, CTX, OB write port
dec_clk   pin      10.0         OB read port, read pointers, decoder port
reg_clk   pin      40.0         register port, plan select
scan_clk  pin      40.0         every scan chain, in shift only
========= ======== ============ =============================================

clk_a, clk_b, dec_clk and reg_clk are asynchronous to each other. core_clk is
generated by the glitch-free plan mux from clk_a or clk_b; each branch is a
clock gate whose enable is synchronized in its own clock and held off until the
other branch's enable is seen off, and the two gated clocks are ORed. A test
mux on each functional clock root selects scan_clk while ``scan_mode`` is
high.

No core_clk phase is shorter than the phase of clk_a at the same point of the
clock network. Without delays (RTL, or a netlist without SDF) that phase is
4.255 ns, half the period of clk_a. With the layout's delays it is the plan A
phase at each clock pin, which the duty-cycle distortion of the clock path
sets. Static timing holds the pulse width that the registers need.

Register arrays that load seldom (the parameter sets, the request queue, the
point tables, the thresholds, staging words and counters, the tap banks and
the equalizer window, among others) take their clock through 133 latch-based
clock gates on core_clk, one for each word. ``scan_en`` drives the test pin of
every gate, so that every flip-flop is clocked while the chains shift. The
gates of the core registers and of the equalizer's burst parameters are also
open while the core reset is asserted, so that a reset held from power-up
loads their reset values in every simulator.

10.2 Modes
----------

The three modes are timed on one routed database.

======= ================================ ===================== ==============
Mode    Case analysis                    Clocks                Uncertainty,
                                                               setup / hold
======= ================================ ===================== ==============
plan_a  plan mux on A, scan_mode 0       clk_a, core_clk,      0.25 / 0.05 ns
                                         dec_clk, reg_clk
plan_b  plan mux on B, scan_mode 0       clk_b, core_clk,      0.30 / 0.05 ns
                                         dec_clk, reg_clk
shift   scan_mode 1, scan_en 1           scan_clk              1.2 / 0.05 ns
======= ================================ ===================== ==============

10.3 Plan switch
----------------

The plan is switched with traffic drained. The host waits until STATUS.IDLE is
set (no burst held or open, back end empty, output FIFO empty, no context
access pending), then writes PLAN. core_clk stops, and resumes on the new
clock within 12 cycles of the slower one. PLAN.A_ON and PLAN.B_ON show the
new branch alone within 12 cycles of the slower clock and three reg_clk
cycles after the PLAN write is acknowledged. The host writes PLAN again only
after PLAN.A_ON and PLAN.B_ON show the previous switch complete, since a
reversal in mid-switch can enable both branches for a moment. No core state is reset, and no
context write is lost or repeated.

11 Resets
=========

Each functional domain has its own reset, asserted asynchronously and released
through a synchronizer in the domain. A reset of one domain alone has the
effects listed below. The plan select is reset only when ``rst_core_n`` and
``rst_reg_n`` are asserted together, that is whenever both are low at once
(power-up). core_clk runs through every reset.

=========== ==================================================================
Reset       Effect
=========== ==================================================================
rst_core_n  All core state is cleared: open burst, buffer, estimator,
            parameter sets, back end, counters, request queue and core
            registers. The context is swept to its defaults (512 cycles).
            Until the sweep ends, the channelizer port ignores every symbol
            and the host's context window (CTX_TERMINAL, CTX_COMMAND and
            CTX_STAGE) waits. The output FIFO is flushed: if the decoder has
            taken the first word of a burst and not its last, it then
            receives one closing word with LAST and ABORT set. A word
            already on the decoder port is delivered before the closing word.
            A register access to the core waits until the reset ends.
rst_dec_n   The decoder port and read side are cleared, and ``dec_valid`` is
            low until the reset ends. The output FIFO is flushed, which loses
            every burst with words in it, and the core side discards the rest
            of the burst that it is writing, which alone counts in
            BURSTS_FLUSHED; the next burst reaches the decoder whole. While the reset is asserted the
            back end pauses as if the FIFO were full.
rst_reg_n   The register port is cleared and takes no request; ``reg_ack``
            and ``reg_irq`` are low. Core state, the plan and traffic are
            untouched. A new access may start in the first cycle after the
            reset ends.
=========== ==================================================================

Each side of the output FIFO learns of the other side's reset through a
synchronizer, assertion included, and clears its own pointers synchronously in
its own clock. Neither side moves until both have cleared. No port accepts a
transfer while the logic behind it is in reset.

12 Interfaces and registers
===========================

The ports, the register map and the rules for requests that meet on one
address or resource are given in the block's interface document
(Axminster-DEMOD interface, sections 1 to 4).

13 Floorplan
============

13.1 Outline and macros
-----------------------

The block is a 4:1 strip. Its channelizer port is on the north long edge, its
decoder port on the south long edge, and its clocks, register port and scan
ports on the west edge. The ten SRAMs stand in two rows along the long edges
with their pin edges facing the logic band between them. Signals are routed
on Metal1 to Metal5.

The macro rows are listed from west to east.

====== ============ =========================================================
Row    Orientation  West to east
====== ============ =========================================================
north  R0           CTX0, CTX1, BB0, BB1, channelizer pins (120 um), BB2, BB3
south  MX           decoder pins (160 um), OB0, OB1, CTX2, CTX3, logic
====== ============ =========================================================

The outline was fixed at RTL freeze from the measured area of the
synthesized cells with their scan flops and the ten SRAMs, so that cells and
macros cover 52% of the core. The core height is the square root of a
quarter of the core area, rounded to whole rows of 3.78 um, and the width
is the core area over that height, rounded to whole sites of 0.48 um. The
margin that holds the power ring is 42 sites at each side and 6 rows at the
top and bottom. The figures are listed below.

======================================== ===================
Quantity                                 Value
======================================== ===================
Cells, with scan flops                   1,174,258 um2
SRAMs (ten)                              1,220,589 um2
Core, 284 rows by 8,938 sites            4,290.24 x 1,073.52 um
Core area                                4,605,658 um2
Utilization at the floorplan             52.0%
Die                                      4,330.56 x 1,118.88 um
Die area                                 4,845,377 um2
======================================== ===================

The estimator of section 4 added about 10,000 cells after the outline was
frozen. The synthesized cells now take 1,365,718 um2 with their scan flops,
so cells and SRAMs cover 56.2% of the core at the floorplan, and the
outline stays as frozen.

13.2 Clock distribution
-----------------------

The plan mux, its two branch gates and the three test muxes stand in one
column just inside the west edge, beside the clk_a and clk_b pins, so that
both plan branches are short and equal and every tree starts at the west
edge. clk_a, clk_b and scan_clk each pass one matched buffer there, and no
other cell stands between the pins and the test muxes, so that both plans
reach core_clk through the same delay. core_clk, dec_clk and reg_clk each get
one balanced tree from their test mux, built with the register clock gates
inside it, so that the gated branches are balanced against the ungated
registers. In shift every tree runs on scan_clk, and delay cells on the
scan_clk inputs of the dec_clk and reg_clk test muxes bring those shallow
trees level with core_clk. The functional clocks do not pass them.

The limits on every clock, in plan A and in plan B, at the slow corner with
extracted wires, are listed below.

============================================== ==========
Quantity                                       Limit (ns)
============================================== ==========
Insertion delay from the block's clock pin     3.0
Skew between registers of one clock            0.6
Insertion at the port registers, plan A less   0.2
plan B (core_clk)
============================================== ==========

13.3 Power grid
---------------

The grid has Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which are the block's supply pins. The Metal5 straps cross the SRAMs'
Metal4 supply pins. They lie midway between two rails, so that their via
arrays to TopMetal1 keep clear of the rails' via stacks. TopMetal2 belongs to the chip and carries nothing of the
block. The grid is given below.

========= ============ ========= ========== ======================
Layer     Direction    Width     Pitch      Offset
                       (um)      (um)       (um)
========= ============ ========= ========== ======================
Metal1    rails        0.44      3.78       every row
Metal5    horizontal   2.2       37.8       39.69 from the core
TopMetal1 vertical     5.0       75.6       37.8 from the core
Ring      Metal5, TM1  5.0       spacing 2  4.0 outside the core
========= ============ ========= ========== ======================

The chip feeds the block from horizontal TopMetal2 straps 15 um wide, one
every 100 um for each net: VDD at y = 50 + 100k um and VSS at
y = 100 + 100k um from the die's lower edge. The block's static drop is
taken from feed points where a TopMetal1 strap of the block crosses a
TopMetal2 strap of the same net, and must stay within 3% of the supply on
each rail at the workload's activity. The chip's own drop above these points
comes on top and is the chip's share of the drop budget.

13.4 Scan
---------

Every register of the three functional domains is a scan flip-flop, except
the synchronizer stages and the plan mux's own registers, which run on clk_a
and clk_b. The registers are stitched into eight chains by location after
placement, none crossing a domain, and ``scan_en`` reaches them through a
buffer tree. Each chain starts at ``scan_in[i]`` and ends on a register with
a reset, whose output reaches ``scan_out[i]`` through an AND gate with
``scan_mode``, so that every ``scan_out`` is low in functional mode.

======== ========= ============================================
Chains   Domain    Registers
======== ========= ============================================
0 to 5   core_clk  one sixth each, in horizontal bands
6        dec_clk   all
7        reg_clk   all
======== ========= ============================================

13.5 Unit placement
-------------------

The units lie along the data flow, from the channelizer pins in the east
half of the band to the decoder and register ports at the west end. Each
unit's cells carry the unit's name after synthesis, and the floorplan gives
every unit a region of the band in the order below, sized from the unit's
cell area. The regions steer the first placement and are then released, so
that buffers, clock trees and repair may place cells anywhere. The burst
writer and the burst buffer have no region and follow the channelizer pins
and their SRAMs.

The regions are listed from east to west.

==== ================ ===============================================
No.  Unit             Place in the band
==== ================ ===============================================
1    estimator        east end, beside BB2 and BB3
2    equalizer        west of the estimator
3    rate_ctrl        near CTX1 and CTX2
4    csr              near CTX1 and CTX2
5    context_ctrl     between its four SRAMs
6    phase_tracker    west of the context controller
7    demapper         over OB0 and OB1
8    output_buffer    over OB0 and OB1, read side at the west end
9    reg_port         west end
10   clock_reset      west edge, with the clock column
==== ================ ===============================================
