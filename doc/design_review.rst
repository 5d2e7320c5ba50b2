==============================================
Axminster-DEMOD burst demodulator: plan review
==============================================

1 Result
========

The architecture plan was reviewed against the statement of work before design
work began, by working concrete cases through it. Each fault that could be
shown with a failing case is listed below with its severity, the fix that the
specification now carries (or the reason for none) and the test or run that
covers it. Rows R1 to R11 come from the first review of the plan, rows C1 to
C6 from a second review, rows D1 to D4 were found while the specification
was written and tested, and rows L1 and L2 were found in the first layout.
Rows E1 to E6 come from a review of the estimator change that closed D4,
held before its RTL was written. Its reviewer got only the requirements and
the changed estimation sections with the definitions they use, and worked
bursts of 64 to 1,024 symbols of every modulation through an integer model
of them, noiseless and at the bench's SNRs. A seventh case, two bursts
overwriting each other in a two-bank buffer, was already closed by row C1.

2 Faults
========

The faults are listed in the order they were found.

==== ================================ ======== =============================== ==========================
ID   Failing case                     Severity Fix or reason                   Covered by
==== ================================ ======== =============================== ==========================
R1   Macro rows faced their pin edges high     North row R0, south row MX, pin CI floorplan check
     to the die edge, behind Metal1            edges towards the logic band    (orientation, pin side);
     to Metal4 blockages: 2,896 SRAM                                           layout picture
     pins with no room to escape
R2   Two whole-burst banks drop one   high     Replaced by one 2,048-symbol    bench runs short and
     128-symbol burst in three at              ring (see C1)                   modulations
     the sustained rate
R3   No MODCOD while accumulating:    high     MODCOD and ANSWER read at the   bench run modulations
     32APSK rings cannot be split and          start flag, carried with the
     the M2M4 SNR has no kurtosis              burst (spec 4, 7.2)
R4   Registered dec_ready loses or    high     dec_ready drives the output     bench run backpressure
     repeats a word when ready                 registers' load enable and the
     toggles                                   read advance directly
R5   One-sided FIFO reset replays     high     Flush on either reset, abort    bench runs resets
     words 0 to 199 or releases                word from the dec_clk side
     unwritten words                           (spec 11)
R6   Datapath context fields never    high     Sweep to defaults after every   gate simulation from
     initialised: pending = 1 from             core reset; pending set only    random and all-ones
     random SRAM contents                      on acceptance, refusals counted starts; bench run requests
R7   A core reset alone moved the     high     Plan select and branch enables  bench runs resets;
     plan from B to A under traffic            reset at power-up only          plan switch test
R8   Workload figure 2000.02 from     medium   Ten bursts, bursts 3 to last    bench run workload
     dec_clk phase slip; truncation            counted, rounded
     hides a bubble
R9   Seven taps written in six        medium   Context window with staging     bench run host
     accesses read half-written by a           words and a one-cycle commit
     burst
R10  Lost end flag holds a bank or    medium   Framing rules of spec 6.2, each bench run framing
     overruns it                               case counted
R11  Locked cell ceiling of 64,000 is medium   Not changed, because the limits synthesis count in the
     three times the plan                      are locked and no tap count     runs table and README
                                               from 3 to 7 comes near 32,000.
                                               At N_TAPS = 3 the count is
                                               76,951 logic cells, 2.40 times
                                               the requirement, and the table
                                               of targets lists it as missed
C1   A 1,024-symbol burst followed by high     One 2,048-symbol ring over the  bench run modulations
     64-symbol bursts at the                   four SRAMs, interleaved by the  (long then short bursts)
     sustained rate finds no free              low address bits; a burst is
     slot from cycle 2,432; six                accepted with 1,024 free
     bursts are lost                           entries
C2   Back-to-back 64-symbol bursts    high     Finalization pipelined to take  bench run modulations
     overwrite the copied                      a burst every 64 cycles, at     (back-to-back bursts);
     accumulators while the previous           most 120 cycles of latency      estimator unit bench
     burst is finalized
C3   Three parameter sets cannot      high     16 parameter sets, reserved at  bench run backpressure
     serve the bursts held during a            the start flag; a burst without (long stall)
     decoder stall                             a set is dropped and counted
C4   An asynchronously asserted reset high     Each side synchronizes the      output buffer unit bench;
     of one side clears the FIFO               other's reset, assertion        bench runs resets
     pointers of the running side              included, clears synchronously,
     inside its setup window                   and waits for both sides
C5   Decisions on the previous        medium   Loop recursion indexed by       bench run modulations
     burst's last three symbols                symbol; corrections of the      (same terminal and mixed
     correct the next burst's first            previous burst discarded and    MODCODs back to back)
     three                                     the integrator cleared at load
C6   Nothing clears the pending flag  medium   REQUEST (datapath) and ANSWER   bench run requests
     after the host answers                    (host) bits; pending while they
                                               differ; ANSWER snapshot read
                                               with the MODCOD
D1   Slot or ring entries freed when  high     The reader prefetches only      bench run framing
     a burst is aborted while the              entries of completed bursts
     reader has already prefetched             (commit pointer)
     them
D2   A core reset acknowledged at the medium   The core serves a request only  bench runs resets and
     register port but not yet seen            after it has been seen low once reset windows; core
     by reg_clk is performed twice             after its reset and the port's  registers and register
                                               view of the reset has fallen    port unit benches
                                               and risen; reg_port re-issues
D3   The plan mux's clk_a and clk_b   low      Those flip-flops are left out   scan shift script
     flip-flops cannot shift on                of the eight chains
     scan_clk
D4   A 32APSK burst with a carrier    medium   Radii from lag-32 and lag-8     bench run frequency_offsets;
     offset of 0.002 cycles a symbol           pilot products of each ring,    estimator unit bench
     rotates its pilots by two turns;          ring phases from cross-ring
     the pilot sums cancel, the radii          products corrected by the
     collapse and the LLRs are wrong,          frequency (spec 4.1, 4.3)
     although the frequency estimate
     reaches 1/64 of the symbol rate
L1   The planned core_clk trunk with  high     core_clk is one balanced tree   clock report on the routed
     eight taps and a tree under each          from its test mux, clock gates  block, both plans
     tap cannot balance the 133 gated          inside it; the plan mux and
     branches: skew 1.28 ns and                test muxes stand at the west
     insertion 3.53 ns after the               pins (specification, clock
     tree, against 0.6 and 3.0 ns              distribution)
L2   In shift every domain runs on    medium   Delay cells on the scan_clk     sign-off, shift mode;
     scan_clk, and the registers of            inputs of the dec_clk and       clock report
     dec_clk and reg_clk lie 1.5 to 2          reg_clk test muxes level their
     ns ahead of core_clk: output              trees with core_clk in shift
     ports and the host's writes into          only (specification, clock
     the core miss hold by up to 1 ns          distribution)
E1   A burst at -0.002 cycles a       high     ``f20`` defined as the signed   bench run frequency_offsets
     symbol: the angle of D read as            angle shifted, with signed      (negative offsets); estimator
     0 to 65,535 gives f20 = 30,671            products (spec 4.2)             unit bench
     (+0.029) for -2,097, and ring
     phases off by 90 and 135 degrees
E2   A 32APSK burst at 0.002 cycles a high     UW kept in eight partial sums,  bench run frequency_offsets
     symbol and 25 to 32 dB reads              turned back by ``f20`` at       (model check of the SNR and
     ``snr_da`` of 22 to 24 dB; at             finalization (spec 4.1, 4.2)    LLR scale against the channel)
     0.0078 every burst reads 12.6 dB
     and ``llr_shift`` moves by 3,
     since the UW sum loses coherence
E3   QPSK at 12 dB, L = 64, offset    medium   Specified offset limited to     bench run frequency_offsets
     0.015: the angle of D wraps in            0.012 cycles a symbol, three    (offsets to +-0.012 at the
     24% of bursts, f20 is off by              quarters of the unambiguous     lowest SNRs)
     1/32 and the burst is lost                range (spec 4.2)
E4   Back-to-back 64-symbol 32APSK    medium   Finalization as a pipeline of   bench run modulations
     bursts: seven vectorings on one           stages of at most 64 cycles,    (back-to-back bursts);
     serial unit take 112 cycles, so           each with its own copy of its   estimator unit bench (burst
     the second burst's estimates              inputs (spec 4)                 ending on a pilot)
     come 160 cycles after its end
E5   A radius can never exceed 2,896, low      Clamp removed, radius of 12     model check of the radii
     so the clamp at 8,191 never acts          bits (spec 4.3)
     and its mutant cannot be caught
E6   Section 2.3 sends the reader to  low      Reference corrected             document only
     section 4.4 for the rebuild,
     which is in section 5.5
==== ================================ ======== =============================== ==========================
