=============================================
Axminster-DEMOD burst demodulator: interface
=============================================

1 Ports
=======

Every port is registered at the block edge, with no logic between the pin and
its register, except ``dec_ready``. Inputs are driven by ``sg13g2_buf_2``
(data) and ``sg13g2_buf_8`` (clocks and resets). The ports are listed below.

=============== === ===== ========= ==========================================
Port            Dir Width Clock     Function
=============== === ===== ========= ==========================================
clk_a           in  1               plan A reference, 117.5 MHz
clk_b           in  1               plan B reference, 94.0 MHz
dec_clk         in  1               decoder clock, 100 MHz
reg_clk         in  1               register port clock, 25 MHz
scan_clk        in  1               scan shift clock, 25 MHz
rst_core_n      in  1     async     core reset, active low
rst_dec_n       in  1     async     decoder-side reset, active low
rst_reg_n       in  1     async     register port reset, active low
ch_valid        in  1     core_clk  symbol valid
ch_data         in  24    core_clk  symbol, I in 23:12, Q in 11:0
ch_sob          in  1     core_clk  first symbol of a burst
ch_eob          in  1     core_clk  last symbol of a burst
ch_terminal     in  9     core_clk  terminal, sampled with ``ch_sob``
ch_carrier      in  3     core_clk  carrier, sampled with ``ch_sob``
dec_valid       out 1     dec_clk   LLR word valid
dec_ready       in  1     dec_clk   decoder takes the word
dec_llr         out 32    dec_clk   eight 4-bit LLRs
dec_desc        out 16    dec_clk   burst descriptor
reg_req         in  1     reg_clk   access request
reg_we          in  1     reg_clk   write (1) or read (0)
reg_addr        in  12    reg_clk   register address (32-bit registers)
reg_wdata       in  32    reg_clk   write data
reg_ack         out 1     reg_clk   access complete
reg_rdata       out 32    reg_clk   read data, valid with ``reg_ack``
reg_irq         out 1     reg_clk   interrupt, level
scan_mode       in  1     static    test clocking and reset control
scan_en         in  1     scan_clk  shift enable
scan_in         in  8     scan_clk  chain inputs
scan_out        out 8     scan_clk  chain outputs
=============== === ===== ========= ==========================================

The channelizer port's transfers and framing are given in the block
specification (Axminster-DEMOD block specification, section 6), and the
decoder port's in section 9.

2 Register port
===============

2.1 Handshake
-------------

An access is a four-phase handshake on reg_clk. The host raises ``reg_req``
with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable. The block raises
``reg_ack`` once the access is complete, with ``reg_rdata`` valid for a read.
The host then drops ``reg_req``, and the block drops ``reg_ack``. The host
starts no new access until ``reg_ack`` is low. Addresses select 32-bit
registers; an unused address reads zero and ignores writes, and unused bits
of a register read zero.

Addresses 0x000 and 0x001 are served in the reg_clk domain. Every other
address is forwarded to the core domain through a synchronized request and
acknowledge, with address and data held while the request is high.

2.2 Accesses and resets
-----------------------

The outcome of an access that meets a reset is fixed as follows.

========================================= ====================================
Case                                      Outcome
========================================= ====================================
core register access while the core is in the access waits, and is performed
reset or sweeping the context             once after the reset ends (context
                                          window registers CTX_TERMINAL,
                                          CTX_COMMAND and CTX_STAGE: after
                                          the sweep)
core reset while a forwarded access waits the access is performed once after
for its acknowledge                       the reset ends, unless its read data
                                          were already taken, in which case it
                                          stands as performed before the reset
core reset starting within three reg_clk  the access is performed once after
cycles before a forwarded request rises   the reset ends
rst_reg_n asserted during an access       the access is dropped from the port.
                                          A forwarded access that the core has
                                          not yet performed when it sees the
                                          reset is dropped there too, and one
                                          that it has performed stands
rst_reg_n asserted during a forwarded     the command completes in the core,
context command whose memory access has   without an acknowledge
begun
rst_reg_n asserted during a REQ_POP read  the head entry stays in the queue
                                          unless the core saw the access
                                          complete first
rst_reg_n asserted as a forwarded request the core takes the request with the
rises                                     write flag, address and data that
                                          the host gave, or not at all
access in the first cycle after           accepted, and answered with its own
rst_reg_n ends                            data. A forwarded one starts once
                                          the core has dropped the access that
                                          the reset cut
rst_dec_n asserted during an access       none; the access is performed once
========================================= ====================================

The register port learns of a core reset through a synchronizer, up to three
reg_clk cycles after the reset begins, and then withdraws a forwarded request
and raises it again once the reset has ended. The core registers return the
port's view of the core reset to core_clk, and after their own reset they
serve no request until that view has shown the reset begin and end. A request
that the port raised before it saw the reset is therefore served only once,
after it has been raised again.

The core registers learn of a register port reset through a reset
synchronizer and a synchronizer in core_clk, within three core_clk cycles.
From then until the reset has ended and the cut access is gone, they hold
the acknowledge high. The port raises no request after its reset until it
has seen the acknowledge low, so every acknowledge answers the request that
raised it. This needs core_clk to run at least twice as fast as reg_clk,
which both plans do. The port's write flag, address and data have no reset,
and change only in idle, a reg_clk cycle or more after the request has
fallen.

The port reset and the falling request reach the core registers through two
flops each, and show at most one cycle apart. The core therefore removes a
REQ_POP entry one cycle after the request falls, and only if the port reset
has not shown by then. An entry whose read the host saw acknowledged just
before a port reset may thus be read again after it, and no entry is lost.

3 Registers
===========

3.1 Map
-------

The registers are listed below. RO registers ignore writes, and WO registers
read zero. Counters are 32-bit, wrap, and are cleared by a write of any value.

======= ================ ==== ====================================================
Address Name             Type Fields
======= ================ ==== ====================================================
0x000   ID               RO   32'h41584D31
0x001   PLAN             RW   0 PLAN_B (plan select, reset at power-up only);
                              4 A_ON, 5 B_ON (RO, the plan mux's branches)
0x002   CONFIG           RO   3:0 N_TAPS; 15:8 parameter sets (16)
0x003   STATUS           RO   0 IDLE; 1 READY (context sweep done);
                              2 REQ_NONEMPTY; 3 REQ_FULL; 8:4 REQ_COUNT;
                              16 BURST_OPEN; 17 BACK_END_BUSY; 18 FIFO_EMPTY
0x004   IRQ_ENABLE       RW   0 request queue not empty; 1 drop event
0x005   IRQ_STATUS       W1C  0 REQ_NONEMPTY (RO level); 1 DROP (sticky)
0x006   TRACK_GAIN       RW   4:0 KP (3); 12:8 KI (8)
0x007   SNR_FILTER       RW   3:0 ALPHA (3); 31:16 HYST (8), unsigned,
                              1/16 dB
0x008   BURSTS_IN        CNT  bursts accepted
0x009   BURSTS_OUT       CNT  bursts whose last word entered the output FIFO
0x00A   DROP_NO_SPACE    CNT  bursts dropped for buffer space or parameter set
0x00B   DROP_SHORT       CNT  bursts ended before 64 symbols
0x00C   ABORT_RESTART    CNT  bursts aborted by a start flag
0x00D   ABORT_LONG       CNT  bursts aborted at the 1,025th symbol
0x00E   OUTSIDE_SYMBOLS  CNT  valid symbols outside any burst
0x00F   REQ_REFUSED      CNT  requests refused by a full queue
0x010   BURSTS_FLUSHED   CNT  bursts cut by an output FIFO flush
0x020+m THR[m]           RW   15:0 threshold of MODCOD m, signed, 1/16 dB
                              (reset ``-32 + 24 m``)
0x030   REQ_POP          RO   read returns the queue head, which leaves the queue
                              once the access completes: 31 VALID;
                              19:16 TARGET; 15:12 CURRENT; 11:9 CARRIER;
                              8:0 TERMINAL; an empty queue reads 0
0x031   REQ_SNR          RO   15:0 filtered SNR of the entry last popped
0x040   CTX_TERMINAL     RW   8:0 terminal of the context window
0x041   CTX_COMMAND      WO   0 COMMIT (host fields from the staging words);
                              1 CAPTURE (whole word into the staging words)
0x048+w CTX_STAGE[w]     RW   staging word ``w`` = context bits ``32w+31:32w``
0x050   LAST_BURST       RO   8:0 terminal; 11:9 carrier; 15:12 MODCOD;
                              26:16 length
0x051   LAST_SNR         RO   15:0 data-aided SNR; 31:16 blind SNR
0x052   LAST_FREQ        RO   ``f20``, sign-extended
0x053   LAST_RADII       RO   12:0 ``rho_0``; 28:16 ``rho_1``
0x054   LAST_RADIUS2     RO   12:0 ``rho_2``
======= ================ ==== ====================================================

The LAST registers describe the burst whose estimates were final last.
STATUS.IDLE and STATUS.FIFO_EMPTY do not count a word waiting on the decoder
port.
``reg_irq`` is ``(IRQ_ENABLE[0] and REQ_NONEMPTY) or (IRQ_ENABLE[1] and
DROP)``. DROP is set by every event that counts in DROP_NO_SPACE, DROP_SHORT,
ABORT_RESTART, ABORT_LONG or BURSTS_FLUSHED.

A CTX_COMMAND write is acknowledged only once its SRAM access is done, so a
read of CTX_STAGE after a capture returns the captured word. A COMMIT with
both bits set commits and does not capture.

4 Requests that meet
====================

Where two requests meet on one address or resource, the outcome is fixed as
listed, or the order is stated to be free.

======================================== =====================================
Meeting                                  Outcome
======================================== =====================================
host commit and a burst's start read of  served by priority (start read
one terminal, both waiting               first); a commit served earlier is
                                         seen by the start read
host commit between a burst's final read the write-back changes only datapath
and its write-back                       fields, so the host's fields stand
host capture and a write-back of one     the capture returns the word as it is
terminal                                 when the capture is served; either
                                         order is possible and both are legal
tap read of a burst and a host commit    all taps old or all taps new
counter increment and a clear by write   the clear wins; the counter reads 0
DROP set and a W1C write in one cycle    the set wins
REQ_POP read and a push                  the read returns the old head; a
                                         push in the cycle that the entry
                                         leaves is refused only if the queue
                                         was full before
two bursts of one terminal               each final read sees the previous
                                         burst's write-back
PLAN write while not idle                performed; the outcome for traffic in
                                         flight is not defined, and the host
                                         must wait for STATUS.IDLE
======================================== =====================================
