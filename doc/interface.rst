TXLC interface
==============

This document gives what you see at the pins and registers of TXLC, in
enough detail to verify the block from outside. The function behind the
registers (number formats, estimate, pairing, capture) is in the
*TXLC specification*.

Ports
-----

Samples are 32 bits wide, I in bits 31:16 and Q in bits 15:0, two's
complement. Every stream port is on ``core_clk``, and every register port
signal on ``reg_clk``.

.. table:: Ports

   =====  ===================  =====  ===  =========  ==========================================
   Edge   Port                 Width  Dir  Clock      Use
   =====  ===================  =====  ===  =========  ==========================================
   North  ``car1_valid``       1      in   core_clk   carrier 1 sample strobe
   North  ``car1_data``        32     in   core_clk   carrier 1 sample
   North  ``car2_valid``       1      in   core_clk   carrier 2 sample strobe
   North  ``car2_data``        32     in   core_clk   carrier 2 sample
   South  ``rx_valid``         1      in   core_clk   receive sample strobe
   South  ``rx_data``          32     in   core_clk   receive sample
   South  ``res_valid``        1      out  core_clk   residual sample strobe
   South  ``res_data``         32     out  core_clk   residual sample
   West   ``core_clk``         1      in   none       core clock, 1.0625 GHz
   West   ``core_rst_n``       1      in   async      core reset, active low
   West   ``reg_clk``          1      in   none       register clock, 200 MHz
   West   ``reg_rst_n``        1      in   async      register reset, active low
   West   ``reg_req``          1      in   reg_clk    request level
   West   ``reg_we``           1      in   reg_clk    1 for a write
   West   ``reg_addr``         16     in   reg_clk    word address
   West   ``reg_wdata``        32     in   reg_clk    write data
   West   ``reg_ack``          1      out  reg_clk    acknowledge level
   West   ``reg_rdata``        32     out  reg_clk    read data, valid while ``reg_ack`` is high
   West   ``scan_en``          1      in   core_clk   scan shift enable, 0 in functional mode
   West   ``test_mode``        1      in   static     test mode, 0 in functional mode
   West   ``scan_in``          8      in   core_clk   scan chain inputs
   West   ``scan_out``         8      out  core_clk   scan chain outputs
   =====  ===================  =====  ===  =========  ==========================================

The east edge has no pins.

Streams
-------

The streams have no back-pressure. A sample is presented for one cycle
with its strobe high. ``car1_valid`` and ``car2_valid`` must rise in the
same cycles, since both carriers come from one transmit sample strobe.
Carrier samples must be at least 8 cycles apart. At 122.88 MS/s they come
8 or 9 cycles apart, and a sample that comes sooner is dropped. Receive
samples can come in any cycle, and each gives one residual.

.. table:: Stream timing

   ===============================================  ==========================
   Figure                                           Value
   ===============================================  ==========================
   Receive sample at the pins to its residual       2 cycles
   Carrier sample to its estimate, ``D`` = 0        22 cycles
   Shortest carrier interval                        8 cycles
   Residuals per receive sample                     exactly one
   ===============================================  ==========================

A residual appears for every receive sample taken while the core is out of
reset, in the order of the receive samples. While ``CTRL.ENABLE`` is low it
equals the receive sample.

Register port
-------------

The register port is a four-phase handshake with level signals.

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable. They must stay stable until ``reg_ack`` rises.
2. The block performs the access in the core and raises ``reg_ack``. For a
   read, ``reg_rdata`` is valid from the ``reg_clk`` edge at which
   ``reg_ack`` rises until ``reg_ack`` falls. It then holds that value
   until the next access, and reads zero after ``reg_rst_n``. A write
   loads ``reg_rdata`` too when its ``reg_ack`` rises, with the value that
   the addressed register held before the write (zero for a capture
   record), and the master must ignore it.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master may raise ``reg_req`` again
   in the cycle after it sees ``reg_ack`` low.

The block takes a request at the first ``reg_clk`` edge that sees
``reg_req`` high, and the core performs the access in the second to fourth
``core_clk`` cycle after that edge. Two accesses
wait longer: a ``COEF_WRITE`` waits for a cycle in which no coefficient
word is read, and a capture read waits one cycle behind a capture write to
the same memory. ``reg_ack`` rises at the second or third ``reg_clk`` edge after the core
has performed the access, so an access that does not wait takes three or
four ``reg_clk`` cycles from the edge that takes ``reg_req`` to the edge
that raises ``reg_ack``.

Registers
---------

Addresses are word addresses, and every register is 32 bits wide.

.. table:: Register map

   ===============  =============  ======  =========================================================
   Address          Name           Access  Fields
   ===============  =============  ======  =========================================================
   0x0000           ID             R       31:8 0x54584C, 7:0 ``LANES``
   0x0001           CTRL           RW      0 ENABLE, 6:4 SET
   0x0002           ALIGN          RW      7:0 DELAY (``D``), 19:16 GAP (``G``)
   0x0003           STATUS         R/W1C   0 MISMATCH, 1 EARLY, 2 OVERFLOW, 3 UNDERRUN, 4 CLIP (sticky);
                                           8 PAIRING, 9 BUSY, 10 DONE (read only)
   0x0004           CAPTURE        W       0 START, reads as 0
   0x0005           COEF_WRITE     W       5:0 coefficient word address, reads as 0
   0x0010 + l       COEF_STAGE[l]  RW      23:12 I, 11:0 Q of lane *l*, for *l* < ``LANES``
   0x0100 + 8p + l  PRUNE[p][l]    RW      4:0 SQ, 12:8 CJ, for phase *p* < 8 and lane *l* < ``LANES``
   0x1000 + k       CAP_CAR1[k]    R       carrier 1 sample *k* of the last capture, *k* < 1,024
   0x1400 + k       CAP_CAR2[k]    R       carrier 2 sample *k*
   0x1800 + k       CAP_RES[k]     R       residual sample *k*
   ===============  =============  ======  =========================================================

Fields that are not listed read as zero and ignore writes. Addresses that
are not listed (among them ``COEF_STAGE`` and ``PRUNE`` of lanes from
``LANES`` to 7) read as zero, ignore writes, and are still acknowledged.
Every register resets to zero on ``core_rst_n``.

.. table:: Status bits

   ========  ===========================================================
   Bit       Set when
   ========  ===========================================================
   MISMATCH  ``car1_valid`` and ``car2_valid`` differ in a cycle
   EARLY     a carrier sample comes less than 8 cycles after the last
   OVERFLOW  an estimate finds the queue full, and pairing starts again
   UNDERRUN  a receive sample after the start of pairing finds the queue empty
   CLIP      the residual of a paired receive sample saturates in I or in Q
   PAIRING   pairing has started and ``CTRL.ENABLE`` is high
   BUSY      a capture is in progress
   DONE      the last capture is complete
   ========  ===========================================================

A write of 1 clears a sticky bit. A bit that is set in the same cycle as
the write that clears it stays set. Each sticky bit is set two cycles
after the pin cycle of its event (for OVERFLOW, the pin cycle from which
the estimate can be used), and a STATUS read that the core performs in
that cycle or later returns it set.

``STATUS.CLIP`` is set when the subtraction of an estimate from a receive
sample leaves the 16-bit range in I or in Q, so that the residual part was
limited to 32767 or -32768. A difference of exactly 32767 or -32768 is not
a clip. The bit is set at the clock edge that loads the clipped residual
into the ``res_data`` register. A STATUS read that the core performs in
that cycle or later returns it set. Receive samples that pass unchanged
never set it: with ``CTRL.ENABLE`` low, before pairing starts, on an
underrun, and after an overflow until pairing starts again. A core reset
clears it even when a clip comes in the same cycle. Firmware reads it as a
sign that the taps have diverged or that the receive level is too high for
adaptation.

``STATUS.CLIP`` is new in release 1.2. In release 1.1, bit 4 reads as zero
and ignores writes, like the other unlisted bits.

Releases 1.0 to 1.5 also set ``STATUS.OVERFLOW`` when the core performs a
write that clears ``CTRL.ENABLE`` in the cycle in which an estimate
arrives at a queue of two, whether or not a receive sample takes from the
queue in that cycle. From release 1.6 a clear of ``CTRL.ENABLE`` never
sets it.

When requests meet
------------------

The core performs one register access at a time, in the order of the
handshakes. The table gives the outcome wherever an access meets the
stream traffic on one register or memory.

.. table:: Outcomes

   ===========================================  ==================================================================
   Case                                         Outcome
   ===========================================  ==================================================================
   ``COEF_WRITE`` against phase reads           The write waits for a cycle with no phase read, then the access is
                                                acknowledged. Every sweep uses one consistent word per phase.
   ``COEF_WRITE`` to the active set             The new word applies from the first sweep that starts after the
                                                write. A sweep already started keeps the old word.
   Set switch against a write to that set       ``CTRL.SET`` is read at phase 0 of each sweep. Each sweep uses the
                                                set and words as they stand at its phase 0 read, so the order of the
                                                two accesses decides which words the first sweep of the new set uses.
   Pruning-table write against traffic          The entry applies from the next phase that selects it. A sweep in
                                                progress can mix old and new entries. For a clean change, write
                                                while the carrier stream pauses.
   ``ALIGN.DELAY`` change in traffic            The new delay applies from the next carrier sample taken after
                                                the access.
   ``ALIGN.GAP`` change                         Read while pairing waits to start and while a capture's residual
                                                record waits to start. Write it before ``ENABLE``.
   ``CTRL.ENABLE`` cleared and set              The queue is emptied and pairing starts again as after reset. A
                                                write that leaves ``ENABLE`` at 1 restarts nothing.
   ``CTRL.ENABLE`` cleared as an estimate       The queue is emptied and ``STATUS.OVERFLOW`` is not set (from
   arrives at a queue of two                    release 1.6).
   Capture write against a register read        The capture write goes first and the read follows one cycle later,
                                                returning the word as written.
   ``CAPTURE.START`` during a capture           The capture starts again from sample 0. The old record's last
                                                word can be lost.
   Sticky bit set against its clear             The bit stays set.
   Clip in the cycle of its clear               ``STATUS.CLIP`` stays set. A clip one cycle later sets it again
                                                after the clear.
   ===========================================  ==================================================================

Resets
------

Each reset port clears its domain's reset synchronizer asynchronously. The
domain's flip-flops take their reset values at the third edge of its own
clock after the port falls, so the clock must run during a reset. The
domain leaves reset four cycles of its clock after the port rises, and
stream samples before that point are ignored.

.. table:: Reset of one domain alone

   ================================  =================================================================
   Event                             What you see
   ================================  =================================================================
   ``core_rst_n`` alone              ``res_valid`` is low and stream samples are ignored. A receive
                                     sample at the south pins after the cycle in which ``core_rst_n``
                                     falls gives no residual. Registers, pruning table, history, ring
                                     fill count and queue are cleared, the capture's state is cleared,
                                     and the coefficient memory and the capture records keep their
                                     contents. A capture word that is being written when the reset
                                     acts may be written or lost. An access that the core performed
                                     before the reset is acknowledged with its data. A request that
                                     arrives during the reset waits without acknowledge until the core
                                     leaves reset, and is then performed. A ``COEF_WRITE`` waiting for
                                     a free cycle is performed after the reset, with the staging
                                     registers as the reset left them (zeros).
   ``reg_rst_n`` alone               ``reg_ack`` is low from the third ``reg_clk`` edge after the fall
                                     and can still rise at the first two. A request cut by the reset
                                     is performed once or not at all, never twice, and never with
                                     changed address or data. An access that the core has seen but not yet performed (a
                                     ``COEF_WRITE`` waiting for a free cycle) is dropped when the
                                     synchronized request falls, and the next request is performed
                                     with its own values. The core keeps running.
   Access in the first cycle after   Accepted and performed as in normal operation. After a
   either release                    ``reg_rst_n`` that cut an access the core had already
                                     performed, the request is taken one ``reg_clk`` edge later,
                                     while the returning acknowledge clears, and ``reg_ack``
                                     still rises within four cycles of the edge that takes it.
   ``reg_req`` held high through     Taken as a new request after the release and performed a second
   ``reg_rst_n``                     time. The master shares ``reg_rst_n`` and must hold ``reg_req``
                                     low from the fall until the register domain's release, four
                                     ``reg_clk`` cycles after the rise. A request raised earlier can
                                     take the acknowledge of the access that the reset cut.
   ================================  =================================================================

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` must be low. In scan shift
both are high, and both clock ports run at 10 ns in phase. The eight chains
shift from ``scan_in[i]`` to ``scan_out[i]``, and their lengths are given
in the run records of the stitched layout. In a scan capture cycle
``scan_en`` is low and ``test_mode`` stays high. ``scan_en`` selects the
scan inputs and opens every clock gate, and ``test_mode`` bypasses the
reset synchronizers. A gate therefore passes a capture edge only under its
functional enable.
