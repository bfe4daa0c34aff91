Blencathra-EQ interface
=======================

This is what you see at the ports and registers of ``blencathra_eq``. Every data port is registered
at the pin, so an input goes straight into a flop and an output comes straight from one. The
arithmetic behind the soft symbols and the slot timing are in ``plan.rst``.

Ports
-----

.. table:: Ports

   ==================  ====  =====  ==========  =========================================================
   Port                Dir   Bits   Clock       Meaning
   ==================  ====  =====  ==========  =========================================================
   clk_core            in    1                  core clock, 75 MHz
   clk_smp             in    1                  sample clock, 30.72 MHz
   clk_reg             in    1                  register clock, 25 MHz
   rst_core_n          in    1      async       core reset, active low
   rst_smp_n           in    1      async       sample-side reset, active low
   rst_reg_n           in    1      async       register reset, active low
   smp_valid           in    1      clk_smp     a sample beat is on ``smp_data``
   smp_data            in    32     clk_smp     sample, I in 31:16, Q in 15:0
   smp_slot            in    1      clk_smp     first beat of a slot
   smp_frame           in    1      clk_smp     first beat of a frame (with ``smp_slot``)
   est_valid           in    1      clk_core    estimate word offered
   est_data            in    32     clk_core    estimate word
   est_last            in    1      clk_core    last word of an estimate set
   est_ready           out   1      clk_core    estimate word accepted
   sym_valid           out   1      clk_core    soft-symbol word offered
   sym_data            out   32     clk_core    soft value, I in 31:16, Q in 15:0
   sym_stream          out   1      clk_core    0 for stream one, 1 for stream two
   sym_code            out   4      clk_core    channelization code, 1 to 15
   sym_last            out   1      clk_core    last word of a symbol of this stream
   sym_ready           in    1      clk_core    soft-symbol word accepted
   reg_req             in    1      clk_reg     register request
   reg_we              in    1      clk_reg     write when 1, read when 0
   reg_addr            in    8      clk_reg     word address
   reg_wdata           in    32     clk_reg     write data
   reg_ack             out   1      clk_reg     request done, for one cycle
   reg_rdata           out   32     clk_reg     read data, valid with ``reg_ack``
   test_mode           in    1                  test mode, 0 in operation
   scan_en             in    1                  scan shift enable, 0 in operation
   scan_in             in    16                 scan chain inputs
   scan_out            out   16                 scan chain outputs
   ==================  ====  =====  ==========  =========================================================

Samples
~~~~~~~

A beat is taken at every rising edge of ``clk_smp`` with ``smp_valid`` high. There is no
backpressure. Four beats make a chip, in the order antenna 0 phase 0, antenna 0 phase 1, antenna 1
phase 0, antenna 1 phase 1. You raise ``smp_slot`` and ``smp_frame`` only on the first beat of a
chip. The block counts the beats of a chip afresh from every beat with ``smp_slot``, so beats lost
to an overrun or a reset never shift the beats of later slots. Beats before the first ``smp_slot``
after a reset are dropped. If a slot start comes more than 75,000 core cycles after the one before,
because a reset or a pause of the samples has swallowed a marker, the block aborts that slot and
every later one until your next beat with ``smp_frame`` and sets MARKER. At the chip rate the beats
arrive at 15.36 MHz, so ``smp_valid`` is high on about every other cycle. The block accepts beats on
every cycle for short bursts, for example while a backlog builds up.

Channel estimates
~~~~~~~~~~~~~~~~~

A word moves at a rising edge of ``clk_core`` where ``est_valid`` and ``est_ready`` are both high. An
estimate set is 65 words, and ``est_last`` marks the 65th. If ``est_last`` comes on an earlier word,
the set is discarded at that word and the next word starts a new set. If the 65th word lacks
``est_last``, the set is discarded with every word up to and including the next word with
``est_last``. Either way the estimate error bit is set. The words of a discarded set have already
overwritten part of the stored estimates, so no solve starts until you send a complete set. A commit
with a nonzero code mask made meanwhile waits for it, and the slots keep their sets. A commit with a
zero code mask needs no estimates and is taken at the next cutoff as usual. ``est_ready`` is low
during a core reset and while the solver reads the estimates at the start of a solve, which takes
under 200 cycles. It also drops between the words of a set, because the words are written into the
memory at most every other cycle, so a set moves at about two cycles a word (126 cycles for 65
words offered back to back). The solver takes the newest complete set at the next cutoff
(``plan.rst``, Slot control).

Soft symbols
~~~~~~~~~~~~

A word moves at a rising edge of ``clk_core`` where ``sym_valid`` and ``sym_ready`` are both high.
While ``sym_valid`` is high and ``sym_ready`` low, the word and its flags are held. Each symbol of an
active slot gives one word per allocated code and stream, in increasing code order, and ``sym_last``
marks the word of the highest allocated code. Within one stream the words leave in symbol order. The
order between the streams is free, except that the stream-two words of a symbol never leave before its
stream-one words.

Next to an aborted slot some words leave with values that are not specified. These are the
stream-two words of the last symbol before the aborted slot, and in the slot after it the words of
the first symbol and the stream-two words of the second. The stream-one words of the last symbol
before an aborted slot are specified. Where the aborted slot lost its first chips, they are computed
from the samples that the chip buffers still hold, 512 chips earlier (``plan.rst``, Overrun).

The words carry no slot or symbol number. You place them by counting symbols, 160 to each active
slot, from the first word after a core reset, which is the first word of symbol 0 of the first
active slot. An aborted slot ends after a number of whole symbols that no port shows, and a dropped
slot or a slot after lost markers gives no words. After OVERRUN, MARKER or a sample-side reset you
therefore cannot tell from the ports where the next slot's words begin, and you must discard every
word taken since the earliest of these that applies:

- the sample-side reset or the pause of the samples,
- 20 register cycles before the last STATUS read that showed OVERRUN and MARKER clear.

The count is valid again from the first word after the next core reset.

Register port
~~~~~~~~~~~~~

You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and hold them until
``reg_ack`` is high. ``reg_ack`` is high for one cycle, at the earliest in the cycle after the
request is first seen. In the cycle after ``reg_ack`` you may present the next request or lower
``reg_req``. Read data is valid while ``reg_ack`` is high. Reads and writes to addresses that are not
listed below are acknowledged, writes are ignored and reads return 0.

Registers
---------

.. table:: Registers

   =======  ===========  ======  ===========================================================
   Address  Name         Access  Contents
   =======  ===========  ======  ===========================================================
   0x00     ID           R       0x42455101
   0x01     CONTROL      R/W     bit 0: write 1 to commit the settings; reads 1 while a
                                 commit is in flight
   0x02     STATUS       R/W1C   sticky bits 5:0, live bits 9:8 (below)
   0x04     MODULATION   R/W     bit 0: stream one is 16QAM when 1, QPSK when 0
   0x05     CODE_MASK    R/W     bits 14:0: bit b allocates code b + 1
   0x06     SCRAMBLE     R/W     bits 17:0: scrambling register X at chip 0 of a frame
   0x08     W00          R/W     stream one, transmit antenna 0, complex Q1.14
   0x09     W01          R/W     stream one, transmit antenna 1, complex Q1.14
   0x0A     W10          R/W     stream two, transmit antenna 0, complex Q1.14
   0x0B     W11          R/W     stream two, transmit antenna 1, complex Q1.14
   =======  ===========  ======  ===========================================================

Bits that the table does not name, in CONTROL, STATUS, MODULATION, CODE_MASK and SCRAMBLE, read 0
and ignore writes. Registers 0x04 to 0x0B are the settings. Their reset value is 0, and so a core
that has not been given a commit stays idle.

.. table:: STATUS bits

   ====  ============  ===========================================================================
   Bit   Name          Set when
   ====  ============  ===========================================================================
   0     CORE_RESET    the core has been reset since the bit was last cleared, and any commit
                       in flight then was dropped
   1     LATE          a commit or a complete estimate set arrived between a cutoff and the next
                       slot boundary, so it applies one slot later, or a solve was still running
                       at a slot boundary, so the old set was kept
   2     OVERRUN       samples were dropped, or a slot was dropped whole, because the chip
                       buffers had no room
   3     MARKER        an ``smp_slot`` beat did not fall on a slot boundary, or a slot start came
                       more than 75,000 core cycles after the one before
   4     EST_ERROR     an estimate set was discarded, and no solve starts until a complete set
   5     FAULT         the solver met a pivot below 1 and replaced it
   8     COMMIT_BUSY   live: a commit is in flight
   9     SOLVER_BUSY   live: the solver is running or holds a finished set
   ====  ============  ===========================================================================

A sticky bit is cleared by writing 1 to it. An event in the core reaches STATUS within 20 register
cycles.

Committing settings
-------------------

You write the settings registers and then write 1 to CONTROL bit 0. That write also copies the
settings into a committed set, which no reset clears. The core copies the committed set into its
pending set within a few core cycles of the synchronized commit and acknowledges, which clears
COMMIT_BUSY. The solver takes the pending set at the next cutoff, 10,000 core cycles after
the start of a slot, and the set applies from the slot after it (``plan.rst``, Slot control).
Aborted and dropped slots have their cutoffs too. To reach the next slot, commit at least 40,000
core cycles before its first chip. While the core is in reset, a CONTROL write with bit 0 set is not
acknowledged, so the commit reaches the core only once it is out of reset. A commit in flight when a
core reset begins is dropped, and CORE_RESET tells you to commit again.

Where requests meet
-------------------

.. table:: Colliding requests and their outcome

   ========================================  ======================================================
   Requests                                  Outcome
   ========================================  ======================================================
   A settings write while a commit is in     The write is not acknowledged until the commit is
   flight                                    done. The committed set is the one written before the
                                             commit, and the held write lands after it.
   A commit while a commit is in flight      Held without acknowledge, like a settings write.
   A read, or a write to STATUS or a         Not held. ``reg_ack`` comes at the earliest, in the
   CONTROL write without bit 0, while a      cycle after the request is first seen.
   commit is in flight
   A commit while the core is in reset       Held without acknowledge until the register side sees
                                             the core out of reset, then taken as a commit.
   A core reset while a commit is in         The commit is dropped and CORE_RESET is set. You
   flight                                    commit again.
   Two commits between two cutoffs           The second replaces the first pending set.
   An estimate set while a solve runs        Accepted, except while the solver reads the
                                             estimates, when ``est_ready`` is low. The next cutoff
                                             takes it.
   A commit or an estimate set between a     It waits for the next cutoff and applies one slot
   cutoff and the next slot boundary         later. LATE is set.
   An estimate set whose words arrive        The cutoff waits for the set, which is taken there
   across a cutoff                           with the commit made before the cutoff. LATE is not
                                             set, and ``est_ready`` stays high while the cutoff
                                             waits. A discarded set starts no solve.
   A solve still running at a slot           The boundary sets LATE and keeps the old set, or takes
   boundary                                  a finished set still waiting from an earlier solve. The
                                             new set applies from the next boundary.
   Sample writes and regenerator reads on    Sample writes go first. Their addresses differ, so the
   chip-buffer port 0                        order is free.
   Solver writes and the bank in use         The solver waits until pass two has finished every
                                             slot that uses the bank it writes.
   Held-off soft symbols and arriving        Samples are dropped from the overrun point to the next
   samples                                   slot boundary, the slot is aborted, OVERRUN is set.
                                             Writes resume at the first ``smp_slot`` beat where the
                                             chip buffers have room for the slot's first 512
                                             chips. A slot whose start finds no room is dropped
                                             whole.
   A discarded estimate set, then a commit   The commit is acknowledged and becomes the pending
                                             set. With a nonzero code mask it waits for a complete
                                             estimate set, and the slots keep their sets. With a
                                             zero code mask it is taken at the next cutoff and
                                             applies from the slot after it. EST_ERROR is set.
   A sample-side reset or a pause of the     If the next slot start comes more than 75,000 core
   samples across a slot boundary            cycles after the one before, that slot and every later
                                             one are aborted until a beat with ``smp_frame``.
                                             MARKER is set, OVERRUN is not. These slots still
                                             have their cutoffs, so a commit or an estimate set
                                             sent in them is solved as usual.
   An aborted slot after a complete one      The stream-two words of the complete slot's last
                                             symbol leave, and their values are not specified.
                                             Its stream-one words are specified, and a chip lost
                                             at the start of the aborted slot reads as the chip
                                             512 earlier.
   A register read and a status event in     The read returns the value before or after the event.
   the same cycle                            The event is never lost.
   ========================================  ======================================================

Resets
------

.. table:: Reset of one domain alone

   ==========  ===============================================================================
   Reset       Outcome
   ==========  ===============================================================================
   rst_smp_n   The sample FIFO is emptied on both sides and the slot in progress is aborted. A
               slot is complete once its last beat has left the FIFO, about one ``clk_smp``
               and four ``clk_core`` cycles after that beat is at the pin, and a reset before
               then aborts it. Writes resume at the first ``smp_slot`` beat after the reset
               ends at which the chip buffers have room, and that beat is taken as the next
               slot. Beats lost in any number never shift the antenna and phase of later
               slots. If that beat comes more than 75,000 core cycles after the previous slot
               start, the slots are aborted until a beat with ``smp_frame``, and MARKER is
               set.
   rst_core_n  The FIFO is emptied, all core state is cleared and ``est_ready`` and
               ``sym_valid`` are low. A commit in flight is dropped. A CONTROL write with
               bit 0 set is not acknowledged until the core is out of reset, and is then taken.
               CORE_RESET is set. The core is idle until the next commit and a complete
               estimate set, and no commit is made up from the state of the toggles. The first
               slot after the reset is never aborted for a late start. Status events from just
               before the reset can be reported twice, so a sticky bit that you cleared in the
               last few register cycles before the reset can be set again.
   rst_reg_n   The registers return to their reset values and ``reg_ack`` is low. The core keeps
               its applied and pending sets and ignores the commit toggle until the reset has
               been released for seven core cycles. A commit in flight is either taken with the
               settings it was written with or dropped. The next commit is taken normally,
               however many commits came before the reset.
   ==========  ===============================================================================

The sample port takes beats from the third rising edge of ``clk_smp`` after ``rst_smp_n`` or
``rst_core_n`` is released, because its input register is held in reset until the second. A beat at
the first or second edge is dropped, and a slot marker on it is lost with its slot. On the other
ports you may start a transfer in the first cycle after the domain's reset is released.
