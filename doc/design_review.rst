Design review
=============

The plan was reviewed before design work by three independent reads that had only the requirements
and the plan. Each read worked concrete cases through it: ordinary operation, limits and mode
changes, and budgets. Findings R1 to R11 were each shown with a failing case, and the plan was changed
as stated. R12 to R17 came from a later read of the plan and the RTL, with the cases worked on paper.
One of them (R14) needed no change, and the others changed the plan as stated. R18 to R20 came from
working the cases of R12 and R13 further, and changed the plan as stated. The last column names
the bench run (``tb/``, cases in ``tests/cases/``), model run or flow run that covers the finding.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The solver for slot s runs inside slot s-1 and sees only the weights applied at boundary s-1, so a w2 change committed for slot s gives taps and h1 for the old w2.
     - serious
     - A commit makes a pending set. The solver takes it when it starts a solve, and the set travels with the tap bank it fills.
     - Bench run ``slot_changes``: w2 and modulation change at a boundary, compared with the model over the slot after it.
   * - R2
     - One applied settings copy serves units up to 45 chips apart. A change from 0x7FFF with 16QAM to 0x001F with QPSK slices symbol 159 of the old slot as QPSK over 5 codes.
     - serious
     - Every unit switches to a slot's settings when it reaches that slot's first chip. Each slot carries its own record (mask, modulation, gain, bank, scrambling state).
     - Bench run ``slot_changes``: the change from 0x7FFF with 16QAM to 0x001F with QPSK, every word per code and symbol checked against the model.
   * - R3
     - Gating everything but the slot timer at the boundary where the mask goes to zero strands symbols 157 to 159 in the lanes, starves the first active slot of estimates and a solve, and can freeze a handshake.
     - serious
     - ``est_in`` stays ungated. The solver's gate follows its pending work. Every other gate closes only once its unit holds no chip of an allocated slot.
     - Bench run ``idle_active``: 2 active, 2 idle and 2 active slots, every word against the model. It also gives the idle activity for power.
   * - R4
     - 2560 mod 6 = 4, so chips 2556 to 2561 form one batch with one tap bank, and chips 2560 and 2561 get the old taps.
     - serious
     - The batch grid restarts at each slot's first chip, and the last batch of a slot is short.
     - Bench run ``slot_changes``: different estimates in consecutive slots, every chip around both boundaries of both streams against the model.
   * - R5
     - A register reset clears the commit toggle and the core sees an edge. After a core reset alone the outcome depends on the parity of the commit count.
     - serious
     - The core ignores the toggle until a register reset has been released for three cycles. After a core reset the core takes the synchronized toggle as its reference, stays idle until the next commit, and the register file shows CORE_RESET.
     - Bench runs ``reset_core``, ``reset_smp`` and ``reset_reg``: each reset alone in mid-traffic, after odd and even commit counts, with a transfer in the first cycle after release.
   * - R6
     - The core capturing settings at the boundary can catch a later write half applied (0x7FFE then 0x0000 seen as 0x7F00).
     - serious
     - The core copies a committed set within a few cycles and acknowledges. Settings writes are not acknowledged while a commit is in flight.
     - Bench run ``commits_and_late``: the code mask written on every register cycle after a commit.
   * - R7
     - No source for the scrambling code, the 16QAM slicer amplitude or the noise variance. A 3 dB amplitude error leaves stream one at -8 dB in the residual.
     - serious
     - A SCRAMBLE register. Estimates are the channel of a unit-energy chip, the solver stores stream one's symbol gain with each bank, and the noise variance is the 65th estimate word.
     - Model run ``python3 -m model.quality`` (stream one left in the residual with 16QAM), and bench run ``slot_changes`` with two scrambling codes.
   * - R8
     - A 520 um spine leaves two 20 um gaps beside ``u_taps`` with about 95 tracks for 106 nets, end macros had a 15 um outer gap, and the first cut summed to 1,916 um against 1,900.
     - serious
     - Spine of at least 560 um with 40 um beside and above ``u_taps``, 40 um of rows beyond each end macro, the soft-symbol FIFO in the channel above ``u_ws1``, first cut 1,960 by 1,870 um.
     - Global route after macro, pin and capture-flop placement: overflow beside ``u_taps`` and in the north channels, with the base and the ECO pin sets.
   * - R9
     - An enable flop clocked with its gate arrives 0.9 to 1.6 ns before the lane flops, against 0.6 ns of skew, and its scan neighbours need 1 ns of hold repair.
     - serious
     - Enable flops are ordinary balanced leaves of the ungated tree.
     - Skew script (``make check-core_skew``, runs K3 and K4) and ``report_clock_skew`` on ``clk_core`` after the tree, and the clock-gating checks of every gate.
   * - R10
     - A window from 5 chips before to 4 after the output chip reaches half of a chip's energy for a path at 6 chips. The latency table left out the wait for a running batch.
     - minor
     - Window from 2 chips before to 7 after. Latency budget 45 chips worst case against 48.
     - Model estimate ``python3 -m model.estimate`` before the RTL, and ``stream2_latency_chips`` in bench run ``workload``.
   * - R11
     - ``sym_ready`` held low for about 480 chips lets the writes overtake unread chips with no sign.
     - minor
     - Samples are dropped from the overrun point to the next slot boundary, the slot is aborted and a sticky status bit is set. The plan said to drop from the next slot boundary, which cannot protect the current slot when the hold-off starts mid-slot.
     - Bench run ``backpressure``: sticky OVERRUN bit and recovery at a following slot.
   * - R12
     - ``sym_ready`` low from chip 1,000 fills the chip buffers by about chip 1,500, and a sample reset in mid-slot also loses chips. Resuming before the consumers have left the slot overwrites unread chips, and a loss that is not a multiple of four beats puts later samples into the wrong antenna and phase buffers.
     - serious
     - The slot is aborted at the overrun or reset and every unit leaves it. Writes resume at the first ``smp_slot`` beat with room for the new slot's first 512 chips, a slot whose start finds no room is dropped whole, and the beat counter restarts at every ``smp_slot`` beat.
     - Bench run ``backpressure``: ``sym_ready`` held low from late in one slot into the second slot after it, so that the next slot is aborted after its first chips and the one after it is dropped whole, then recovery. Bench run ``reset_smp``: a sample reset that loses a number of beats that is not a multiple of four. The later active slots are checked word for word, but for the words that the abort leaves open.
   * - R13
     - The solver starts whenever it is idle. Estimates complete 49,000 cycles before slot k start a solve, so settings committed 45,000 cycles before miss slot k. A commit and estimates 39,000 cycles before keep slot k's taps, but the new h1 replaces the old one and slot k is cancelled with the precoding of slot k+1.
     - serious
     - Solves start only at a cutoff 10,000 cycles after each slot's first chip is written, which takes the pending set and the newest estimate set together. Anything later waits for the next cutoff and sets LATE.
     - Bench run ``commits_and_late``: estimates 49,000 and a commit 45,000 cycles before a boundary take effect there. A commit and estimates 39,000 cycles before keep the old set with its h1, set LATE and apply one slot later. Bench run ``straddled_set``: an estimate set whose words arrive across a cutoff is taken there without LATE.
   * - R14
     - Idle from slot 2 of a frame to slot 8 would leave the scrambling generators of the gated despreader and regenerator behind, and estimates sent while idle would write the noise variance into an unclocked register.
     - none
     - No change. The slot timer keeps the scrambling state of each slot record on the ungated branch, and ``est_in`` keeps the noise variance and the set-complete flag.
     - Bench run ``idle_active``: active in slot 1 of a frame, idle in slots 2 to 7 with the estimates sent there before the commit, active in slot 8, every word against the model.
   * - R15
     - After one commit both toggles are 1. A register reset alone clears the request and hangs every later commit, a core reset alone sees the request as a new commit, and a commit written during a core reset is never acknowledged. After two commits the same resets pass.
     - serious
     - The core adopts the synchronized toggles for three cycles after either reset. A commit written while the core is in reset is held without acknowledge until the core is out of reset, and a commit in flight at a core reset is dropped and shown by CORE_RESET.
     - Bench run ``reset_reg``: register resets after one and after two commits, each followed by a commit that must be taken. Bench run ``reset_core``: a core reset after one commit and no false commit at the next cutoff, and a commit written during a core reset that is acknowledged only after it and then taken.
   * - R16
     - With ``N`` codes each stream's chip power is ``N`` times that of one code, but the covariance adds the channel once. With 15 codes and the noise variance of one code's power the taps are solved for 0 dB against a true 11.8 dB, and a model written from the same formula agrees with the RTL.
     - serious
     - Every code puts unit energy on every chip and ``h`` is the response to such a chip. The estimator sends the noise variance unscaled, and the solver adds ``sigma2 / N`` to the diagonal, with ``N`` the number of codes in the mask.
     - Model run ``python3 -m model.quality mmse``: the fixed-point error against a floating-point MMSE filter built from the signal statistics, for 1, 4 and 15 codes. Every bench run with a solved set, and ``slot_changes`` with 5 and 15 codes.
   * - R17
     - When the precoding changes between slots k and k+1, the regenerator takes the new h1 at the first chip of slot k+1, so residual chips 0 to 6 of that slot apply it to chips sent in slot k.
     - minor
     - Each product uses the h1 and ``K`` of the slot of its stream-one chip. The regenerator replaces h1 tap by tap in the first eight chips of the new slot, so the taps that reach into the previous slot keep its h1, and the solver overwrites h1 in the memory only after chip 7.
     - Bench run ``slot_changes``: the weight of the second antenna changes sign and the modulation changes between active slots, and stream two of the new slot's first symbols is compared with the model.
   * - R18
     - A set that ends early or runs long is discarded, but its words are already in the estimates memory. A commit after it is solved at the next cutoff from a mix of two channel estimates and the older noise variance.
     - serious
     - ``est_in`` clears its set-complete flag at the first word of every set and sets it only at word 64 of a good set, which alone writes the noise variance. No solve starts while the flag is clear, so a pending set waits and the slots keep their sets.
     - Bench run ``reset_smp``: a set that runs long after a good one, then a commit before the cutoff. The slot after it keeps its set, EST_ERROR is set, and no solve starts at the next two cutoffs. The next complete set comes in a later slot with a second commit and is solved with it.
   * - R19
     - A sample reset or a pause of the samples that spans a slot boundary swallows that slot's marker. The next marker starts a slot with the index and scrambling state of the lost one, so every slot up to the next frame is descrambled with the wrong code phase.
     - serious
     - The slot timer counts core cycles between slot starts. A start more than 75,000 cycles after the one before aborts that slot and every later one until a beat with ``smp_frame``, and sets MARKER.
     - Bench run ``reset_smp``: a sample reset from chip 1,200 of one slot to chip 100 of the next. The slot after that starts 82,500 cycles after the last start and is aborted with MARKER set and OVERRUN clear. A commit and an estimate set sent in it are solved at its cutoff, and the frame start after it takes them and is checked word for word but for the words left open by the abort.
   * - R20
     - The last stream-two symbol of a slot reads 7 residual chips of the next slot. When that slot is aborted, those chips are 0 or the regenerator's output depending on when the abort is known, so the symbol has no fixed value.
     - minor
     - The stream-two words of that symbol leave with their codes and flags, and their values are not specified. The bench checks their codes and flags and not their values.
     - Bench run ``backpressure``: ``sym_ready`` held low from chip 2,300 of an active slot, so that the next slot is aborted after its first chips. Every word of the first slot is checked, the last stream-two symbol for its codes and flags only. Bench run ``straddled_set``: a sample reset right after the marker of the next slot, whose lost chips pass one reads as the chips 512 earlier, with the stream-one words of the last symbol checked.
