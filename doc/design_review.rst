Design review
=============

The plan was reviewed before design work by three independent reads that had only the requirements
and the plan. Each read worked concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Every finding below was shown with a failing case, and the plan was changed as
stated. The last column names the bench run (``tb/``, cases in ``tests/cases/``) or flow run that
covers the finding.

.. table:: Findings

   ====  ==================================================  ========  ===================================================  ==========================================
   No.   Failing case                                        Severity  Fix                                                  Covered by
   ====  ==================================================  ========  ===================================================  ==========================================
   R1    The solver for slot s runs inside slot s-1 and     serious   A commit makes a pending set. The solver takes it    bench run ``settings_tti``: w2 and
         sees only the weights applied at boundary s-1, so            when it starts a solve, and the set travels with     modulation change at a boundary, compared
         a w2 change committed for slot s gives taps and h1           the tap bank it fills.                               with the model over the slot after it
         for the old w2.
   R2    One applied settings copy serves units up to 45     serious   Every unit switches to a slot's settings when it     bench run ``settings_tti``: mask and
         chips apart. A change from 0x7FFF with 16QAM to              reaches that slot's first chip. Each slot carries    modulation change, words per code and
         0x001F with QPSK slices symbol 159 of the old                its own record (mask, modulation, gain, bank,        symbol checked against the model
         slot as QPSK over 5 codes.                                   scrambling state).
   R3    Gating everything but the slot timer at the         serious   ``est_in`` stays ungated. The solver's gate follows  bench run ``idle_active``: 3 active, 3
         boundary where the mask goes to zero strands                 its pending work. Every other gate closes only once  idle and 3 active slots. Also gives the
         symbols 157 to 159 in the lanes, starves the first           its unit holds no chip of an allocated slot.         idle activity for power.
         active slot of estimates and a solve, and can
         freeze a handshake.
   R4    2560 mod 6 = 4, so chips 2556 to 2561 form one      serious   The batch grid restarts at each slot's first chip    bench run ``boundaries``: different
         batch with one tap bank and chips 2560 and 2561              and the last batch of a slot is short.               estimates in consecutive slots, chips
         get the old taps.                                                                                                 2550 to 2570 and 5110 to 5130 of both
                                                                                                                           streams against the model
   R5    A register reset clears the commit toggle and the   serious   The core ignores the toggle until a register reset   bench runs ``reset_core``, ``reset_smp``,
         core sees an edge. After a core reset alone the              has been released for three cycles. After a core     ``reset_reg``: each reset alone in
         outcome depends on the parity of the commit count.           reset the core takes the synchronized toggle as its  mid-traffic after odd and even commit
                                                                      reference, stays idle until the next commit and      counts, with a transfer in the first
                                                                      the register file shows CORE_RESET.                  cycle after release
   R6    The core capturing settings at the boundary can     serious   The core copies a committed set within a few cycles  bench run ``commit_writes``: the code
         catch a later write half applied (0x7FFE then                and acknowledges. Settings writes are not            mask written on every register cycle
         0x0000 seen as 0x7F00).                                      acknowledged while a commit is in flight.            after a commit
   R7    No source for the scrambling code, the 16QAM        serious   A SCRAMBLE register. Estimates are the channel of a  model run of the residual power with
         slicer amplitude or the noise variance. A 3 dB               unit-energy chip, the solver stores stream one's     16QAM, and bench run ``scramble_qam``
         amplitude error leaves stream one at -8 dB in the            symbol gain with each bank, and the noise variance   with two scrambling codes
         residual.                                                    is the 65th estimate word.
   R8    A 520 um spine leaves two 20 um gaps beside         serious   Spine of at least 560 um with 40 um beside and       global route after macro, pin and
         ``u_taps`` with about 95 tracks for 106 nets, end            above ``u_taps``, 40 um of rows beyond each end      capture-flop placement, overflow read
         macros had a 15 um outer gap, and the first cut              macro, the soft-symbol FIFO in the channel above     beside ``u_taps`` and in the north
         summed to 1,916 um against 1,900.                            ``u_ws1``, first cut 1,960 by 1,870 um.              channels, base and ECO pin sets
   R9    An enable flop clocked with its gate arrives 0.9    serious   Enable flops are ordinary balanced leaves of the     skew script and ``report_clock_skew`` on
         to 1.6 ns before the lane flops, against 0.6 ns              ungated tree.                                        ``clk_core`` after the tree, and the
         of skew, and its scan neighbours need 1 ns of hold                                                                clock-gating checks of every gate
         repair.
   R10   A window from 5 chips before to 4 after the output  minor     Window from 2 chips before to 7 after. Latency       model estimate of the worst latency
         chip reaches half of a chip's energy for a path at           budget 45 chips worst case against 48.               before the RTL, and
         6 chips. The latency table left out the wait for a                                                                ``stream2_latency_chips`` in the bench
         running batch.                                                                                                    run ``workload``
   R11   ``sym_ready`` held low for about 480 chips lets     minor     Samples are dropped from the overrun point to the    bench run ``backpressure``: sticky
         the writes overtake unread chips with no sign.               next slot boundary, the slot is aborted and a        OVERRUN bit and recovery at the
                                                                      sticky status bit is set. The plan said "from the    following slot
                                                                      next slot boundary", which cannot protect the
                                                                      current slot when the hold-off starts mid-slot.
   ====  ==================================================  ========  ===================================================  ==========================================
