Blencathra-EQ block plan
========================

Blencathra-EQ is the chip-rate equalizer of an HSPA+ dual-stream MIMO handset modem. It takes two
receive antennas at two samples per chip, equalizes precoded stream one, despreads its 15 HS-DSCH
codes at SF16, regenerates stream one and subtracts it from the received samples, then equalizes and
despreads the residual for stream two. Once per slot a tap solver turns the channel estimates into the
taps of both streams. The block is one flat sky130hd design (`sky130_fd_sc_hd`) with nine SRAM
macros, closed at 75 MHz at the slow corner (ss, 1.60 V, 100 C). The top module is `blencathra_eq`.

This document is the specification that the RTL, the reference model (`model/`) and the testbench
(`tb/`) are written from. Port timing, registers and the outcome of colliding requests are in
`interface.rst`.

Data flow
---------

Samples enter a bisynchronous FIFO and are written into four chip buffers, one per antenna and
sample phase. The equalizer runs two passes over the same lanes. Pass one filters the chip buffers
with the stream-one taps. The despreader descrambles the lane outputs and takes a 16-point
Walsh-Hadamard transform, which gives the stream-one soft symbols. The regenerator slices those
symbols to their QPSK or 16QAM points, respreads and rescrambles them, convolves the chips with stream
one's precoded channel and writes received minus regenerated into two residual buffers. Pass two
filters the residual with the stream-two taps, and the despreader gives the stream-two soft symbols.

.. table:: Units

   ==================  ===========================  ===============  ==============================================
   Unit                Module                       Clock            Job
   ==================  ===========================  ===============  ==============================================
   Sample input        ``smp_in``                   smp, core        bisynchronous FIFO, chip numbering, chip-buffer
                                                                     writes, overrun guard, port-0 arbitration
   Slot timer          ``slot_timer``               core             slot records, cutoffs, set hand-over,
                                                                     scrambling state at slot start, gate requests
   Window generator    ``win_gen``                  core, eq gate    chip or residual buffer reads, sample window,
                                                                     tap broadcast
   Equalizer lane      ``eq_lane`` (x ``LANES``)    core, eq gate    one complex multiply-accumulate per cycle
   Pass scheduler      ``eq_sched``                 core, eq gate    batches, pass order, tap bank by slot
   Despreader          ``despreader``               core, out gate   descrambling, Walsh-Hadamard, code mask
   Symbol output       ``sym_out``                  core, out gate   output FIFO, valid/ready
   Regenerator         ``regenerator``              core, rgn gate   slicing, respreading, convolution, residual
   Tap solver          ``tap_solver``               core, slv gate   precoding, covariance, LDL^H, substitution
   Estimate input      ``est_in``                   core             skid buffer, estimate writes, taps port-0
                                                                     arbitration
   Register port       ``reg_port``                 reg, core        register file, commit and status crossings
   Clock and reset     ``clk_ctrl``                 all              root clock gates, reset synchronizers
   ==================  ===========================  ===============  ==============================================

Wrappers keep cells out of the units: ``sram_512x32``, ``sram_256x32``, ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), ``sync_2ff`` and ``reset_sync``.

Chips, slots and frames
-----------------------

A slot is 2560 chips and a frame is 15 slots. ``smp_slot`` marks the first beat of a slot and
``smp_frame`` the first beat of a frame. The beats of one chip arrive in the order antenna 0 phase 0,
antenna 0 phase 1, antenna 1 phase 0, antenna 1 phase 1. The group index ``q = 2a + p`` names antenna
``a`` and phase ``p`` throughout.

After a core reset the sample input drops beats until one carries ``smp_slot``. That beat starts slot
0 and chip sequence number 0. Every chip then gets a 16-bit sequence number ``seq`` that counts on
through slots and wraps. Because 2560 is a multiple of 512, chip-buffer addresses are ``seq[8:0]`` and
the chip's position in its slot is kept beside ``seq`` by counters. Slots are numbered modulo 8 (the
slot tag). A later ``smp_slot`` that does not fall on a slot boundary starts no slot and is counted in
the status register. ``smp_frame`` sets the slot's index in the frame to 0, otherwise the index counts
0 to 14 and wraps. Before the first ``smp_frame`` the index counts from 0 at the first slot. Slot
markers that are lost, because a sample-side reset or a pause of the samples spans a slot boundary,
leave the index unknown, and the slots are then aborted until the next ``smp_frame`` (see Lost slot
markers).

The beat counter that gives ``q`` counts every beat taken, the beats dropped in an overrun among
them, and after a sample-side reset it starts again at the first beat with ``smp_slot``. A loss of
any number of beats, after an overrun or a sample-side reset, therefore never shifts the antenna and
phase of the slots written after it.

Symbol ``m`` of a slot (0 to 159) holds chips ``16m`` to ``16m + 15``.

Arithmetic
----------

Every value is an integer. A complex word holds I in bits 31:16 and Q in bits 15:0, each 16-bit
two's complement. A complex product is exact, ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, and
sums are exact in a wide accumulator, so the order of accumulation never changes a result. Two
operations reduce width, each applied to I and Q alike:

- ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` with an arithmetic shift for ``s >= 1``, and ``v`` for
  ``s = 0``.
- ``satB(v)`` clamps ``v`` to the range of a B-bit two's complement number.

Equalizer
~~~~~~~~~

The samples of group ``q`` are ``x[q][n]`` for chip ``n``. The taps of stream ``s`` (0 for stream one,
1 for stream two) are ``w[s][i]`` with ``i = 10q + k`` and ``k = 0 .. 9``, so that tap ``k`` weights
the sample ``d = k - 2`` chips from the output chip. The filter spans 2 chips before the output chip
to 7 chips after it. Each lane computes::

   acc = sum over q, k of w[s][10q + k] * x[q][n + k - 2]         (exact, kept in 38 bits)
   y[s][n] = sat16(rnd(acc, 15))

The 38-bit accumulator wraps, which cannot happen for samples and taps within the ranges below. Pass
two reads the residual ``e[q][n]`` in place of ``x[q][n]``. Residual chips that lie in a slot that is
not active read as 0.

Scrambling and channelization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The downlink scrambling code is the Gold code of 3GPP TS 25.213, section 5.2.2. Two 18-bit registers
hold ``X[k] = x(i + k)`` and ``Y[k] = y(i + k)`` for chip ``i`` of the frame. Each chip steps them::

   X' = { X[0] ^ X[7], X[17:1] }
   Y' = { Y[0] ^ Y[5] ^ Y[7] ^ Y[10], Y[17:1] }
   zI = X[0] ^ Y[0]
   zQ = X[4] ^ X[6] ^ X[15] ^ Y[5] ^ Y[6] ^ Y[8] ^ Y[9] ^ Y[10] ^ Y[11] ^ Y[12] ^ Y[13] ^ Y[14] ^ Y[15]
   S[i] = (1 - 2 zI) + j (1 - 2 zQ)

At chip 0 of a frame ``Y`` is all ones and ``X`` is the value of the SCRAMBLE register, which
firmware sets to ``x(n) .. x(n + 17)`` for primary code ``n`` (``X = 18'h00001`` is code 0). The
state at the first chip of slot ``k`` of the frame is the frame-start state advanced by ``2560 k``
chips.

A new scrambling code comes into use at the next slot with frame index 0, and until then the slots
keep the code they have. After a core reset no code is in use, so the first active slot takes the
code of its set at once, with the state that belongs to its place in the frame, whatever its frame
index.

The OVSF code ``c`` of SF16 (``c = 1 .. 15``) is ``ovsf[c][i] = (-1)^popcount(rev4(c) & i)`` for chip
``i = 0 .. 15`` of a symbol, where ``rev4`` reverses the four bits. Code mask bit ``b`` allocates code
``b + 1``.

Despreader
~~~~~~~~~~

For symbol ``m`` of stream ``s``, with chips ``n = 16m + i``::

   d[s][c] = sum over i of ovsf[c][i] * y[s][n] * conj(S[n])
   soft[s][c] = sat16(rnd(d[s][c], 3))

Only codes in the slot's mask are output, in increasing code order.

Regenerator
~~~~~~~~~~~

The slicer maps each stream-one soft value of an allocated code, per component ``v``, to an integer
coordinate. QPSK gives +1 for ``v >= 0`` and -1 otherwise. 16QAM gives +3 for ``v >= 2A``, +1 for
``0 <= v < 2A``, -1 for ``-2A <= v < 0`` and -3 for ``v < -2A``, where ``A`` is the symbol gain that
the solver stored with the slot's tap bank. The sign of ``v`` is decided first, so a negative ``A``,
which a faulted solve can give, slices every 16QAM component to +3 or -3. Codes outside the mask
give 0. The regenerated chip and the residual are::

   t[n] = S[n] * sum over allocated c of ovsf[c][i] * shat[c]          (complex, 8 bits)
   r[q][n] = rnd(sum over l = 0..7 of K(n - l) * g(n - l)[0][q][l] * t[n - l], 16)
   e[q][n] = sat16(x[q][n] - r[q][n])

``g(n - l)[0]`` and ``K(n - l)`` are the stream-one channel (h1) and the ``K`` of the slot that chip
``n - l`` belongs to. ``K`` is 32768 for QPSK and 14654 for 16QAM, which is ``2^16`` times the chip
amplitude of a unit-energy symbol, ``1/2`` and ``1/sqrt(20)``, since ``S`` has magnitude ``sqrt(2)``.
``t[n]`` of a chip in a slot that is not active is 0. Nothing is rounded or saturated between the
products and the final rounding, so the order of the sum does not change ``r``.

The first seven chips of a slot reach back into the slot before, whose chips were sent with that
slot's precoding and modulation. ``K`` comes from each slot's record, and the regenerator keeps a
single h1. A slot whose tap bank is that of the active slot before it keeps that h1. When a slot
with a new h1 directly follows an active slot, the regenerator replaces h1 tap by tap in the first
eight chips of the new slot rather than keeping a second copy. In chip ``c`` it reads tap ``c`` of
each group from the memory and uses it in place of the old one, so taps ``l > c``, whose chips lie
in the previous slot, still hold the old h1. After chip 7 it holds the whole new h1 and signals this
to the slot timer, and only then may the solver overwrite h1 in the memory. At the first slot, after
an idle slot, and when a new h1 follows an aborted slot, no product of the new slot needs the old
h1, so the regenerator copies h1 in full when it enters the slot and signals once the copy is done.
If a slot is aborted before chip 7, the regenerator completes the copy from the memory, which still
holds the new h1, before it leaves the slot.

Tap solver
~~~~~~~~~~

An estimate set is 65 words. Word ``32t + 8q + l`` is the channel tap ``h[t][q][l]`` from transmit
antenna ``t`` to group ``q`` at delay ``l`` chips, as the response to a chip of unit energy. Word 64,
with ``est_last``, is the noise variance ``sigma2`` of one sample as an unsigned 32-bit number in the
units of ``|h|^2``, without any scaling for the number of codes.

``est_in`` writes the channel words into the estimates memory as they arrive, so a set that is
discarded, because ``est_last`` comes before word 64 or is missing on it, has already overwritten
part of the stored estimates. ``est_in`` therefore clears its set-complete flag at the first word of
every set and sets it again only at word 64 of a good set. Only that word writes the noise variance
register.

Every allocated code carries a symbol of unit energy spread over its 16 chips, so each code adds unit
energy to every chip of its stream, and ``h`` is the response to such a chip. The regenerator's ``K``
rests on the same normalization. With ``N`` codes in the mask of the set being solved (1 to 15), the
chip power of each stream is ``N``. The covariance below is that of the received window divided by
``N``, so the solver divides the noise variance by ``N``, rounding half up in 32 bits::

   sigma2n = floor((2 * sigma2 + N) / (2 * N))

A set with a zero mask needs no solve.

The precoding weights ``W[s][t]`` are complex Q1.14 register values. The precoded channels are::

   g[s][q][l] = sat16(rnd(W[s][0] * h[0][q][l] + W[s][1] * h[1][q][l], 14))

``g[0]`` is written to the estimates and taps memory at ``0x40 + 8q + l``.

The covariance of stream one includes both streams and that of stream two only stream two. For rows
``i = 10q + k`` and columns ``j = 10q' + k'``::

   Racc[i][j] = sum over s in the set, l in 0..7 with 0 <= l + k' - k <= 7,
                of g[s][q][l] * conj(g[s][q'][l + k' - k])
   Racc[i][i] += sigma2n                                              (real part)

The matrix is Hermitian and block Toeplitz, so only 304 entries differ. It is normalized by the
shift ``e``, the smallest ``e >= 0`` for which the largest diagonal entry shifted right by ``e`` is
below ``2^13``::

   R[i][j] = rnd(Racc[i][j], e)                    for j <= i

It is factored as ``R = L D L^H`` row by row, with ``L`` in Q3.12, ``U[i][j] = L[i][j] D[j]`` with 2
fraction bits and ``D`` with 14 fraction bits. ``L`` has three integer bits because its entries
exceed 2 once the noise variance is more than about 20 dB below the diagonal. For ``i = 0 .. 39``,
first for ``j = 0 .. i-1``::

   U[i][j] = sat16(rnd((R[i][j] << 14) - sum over k < j of U[i][k] * conj(L[j][k]), 12))
   L[i][j] = sat16(rnd(U[i][j] * rcp[j], 22 - nz[j]))        for nz[j] < 22
   L[i][j] = sat16((U[i][j] * rcp[j]) << (nz[j] - 22))       for nz[j] >= 22

then::

   D[i] = (Re R[i][i] << 14) - sum over k < i of Re(U[i][k] * conj(L[i][k]))

A ``D[i]`` below 1 is set to 1 and the solver fault bit is set. The reciprocal of ``D[i]`` uses
``nz``, the count of leading zeros of ``D[i]`` as a 32-bit number, and ``m = (D[i] << nz) >> 16``,
which lies in ``[2^15, 2^16)``. Two Newton steps from a linear start give ``rcp`` in Q2.14::

   r0 = 46261 - rnd(m * 30840, 16)
   p = rnd(m * r, 16)            repeated twice:
   r = rnd(r * (32768 - p), 14)

The taps of stream ``s`` solve ``R u = b`` with the right-hand side ``b[10q + k] = g[s][q][k - 2]``
for ``k >= 2`` and 0 for ``k < 2``, using the factors and the ``e`` of the stream's own matrix.
The forward step gives ``z`` with 2 fraction bits, and the diagonal step ``v`` and the back step
``u`` have ``31 - e`` fraction bits. Each result is kept in 24 bits per component::

   z[i] = sat24(rnd((b[i] << 14) - sum over k < i of L[i][k] * z[k], 12))      for i = 0 .. 39
   v[i] = sat24(rnd(z[i] * rcp[i], e + 3 - nz[i]))                            for nz[i] < e + 3
   v[i] = sat24((z[i] * rcp[i]) << (nz[i] - e - 3))                           for nz[i] >= e + 3
   u[i] = sat24(rnd((v[i] << 12) - sum over k > i of conj(L[k][i]) * u[k], 12))   for i = 39 .. 0
   w[s][i] = sat16(rnd(conj(u[i]), 6))

With this scaling the equalizer gives ``y = 2^10 c`` for a chip ``c`` of unit energy, less the
small bias of the MMSE filter, so that a QPSK soft value is near ``2^11`` per integer coordinate.
The ``e`` that normalized the matrix drops out of the taps, because ``u`` carries it.

The symbol gain ``A`` is the stream-one soft value of integer coordinate 1. With
``beta = Re(sum of w[0][i] * b[i]) / 2^15``, the gain of the stream-one filter for its own chip,
``A = 2 sqrt(2) rho beta``, where ``rho`` scales the integer coordinates to unit energy
(``1/sqrt(2)`` for QPSK and ``1/sqrt(10)`` for 16QAM)::

   A = sat16(rnd(Re(sum over i of w[0][i] * b[i]) * KA, 30))

``KA`` is 65536 for QPSK and 29309 for 16QAM. ``b`` is that of stream one.

A solve takes 27,832 complex multiply-accumulates and 80 reciprocals, 22,880 of the
multiply-accumulates in the two factorizations. With one multiply-accumulate a cycle, 10 cycles
for a reciprocal and a 6-cycle pipeline drain after each of the 1,803 inner loops whose result the
next one needs, a solve takes 41,348 cycles, more than the 40,000-cycle lead. The solver therefore
hides the drain by interleaving independent inner loops, for example the sums of rows ``i`` and
``i + 1``, which share no result until column ``i``. Without the drain a solve takes about 30,500
cycles. ``python3 -m model.estimate`` gives the count of each step.

Estimate scaling
~~~~~~~~~~~~~~~~

The arithmetic keeps its precision when the estimates are scaled as follows. The channel energy of
each transmit antenna, the sum of ``|h[t][q][l]|^2`` over ``q`` and ``l``, should lie between
``2^21`` and ``2^23``. At full load, with 15 codes on each stream and a pilot, the samples are then
about 3,000 to 6,000 rms per component, and the largest tap stays below about 24,000. The scaled
noise variance ``sigma2n`` should be at least 1/256 of the largest diagonal entry of ``Racc`` before
it is added, which is a ratio of received power (``N`` codes on each stream) to noise of at most
about 24 dB at one sample, whatever ``N`` is. An estimator that sees a better ratio floors ``sigma2``
there. At 30 dB ``L`` and the taps can saturate, and the solver may set the fault bit.

.. table:: Reference model at channel energy ``2^22``, both streams with the same modulation, no pilot

   ==========  ==============  ===============  ===============  ============================
   Ratio (dB)  Stream one      Stream-one MSE   Stream-two MSE   Stream one left in residual
   ==========  ==============  ===============  ===============  ============================
   12          QPSK            -10.6 dB         -13.5 dB         -25.8 dB
   12          16QAM           -10.6 dB         -11.2 dB         -11.7 dB
   18          QPSK            -14.4 dB         -19.0 dB         -28.9 dB
   18          16QAM           -14.4 dB         -16.8 dB         -20.1 dB
   24          QPSK            -17.3 dB         -23.9 dB         -29.9 dB
   24          16QAM           -17.4 dB         -21.6 dB         -24.1 dB
   ==========  ==============  ===============  ===============  ============================

The mean squared error is that of ``soft / A`` against the sent integer coordinates, relative to
their mean energy, over all 15 codes of two slots for each of three channels. Each slot has its own
channel, and every chip passes through the channel of the slot that sent it. Stream two uses the
gain of its own taps by the same formula. The stream-one power left in the residual is that of the
received stream one less ``r``, relative to the received stream one. The figures come from
``python3 -m model.quality``, and ``python3 -m model.quality range`` repeats them over the range of
channel energy and up to 30 dB.

The division of the noise variance by the code count is checked against a floating-point MMSE
filter that the model builds from the signal statistics of each simulated slot rather than from the
solver's formula. It uses the true channel and weights, ``N`` codes of unit chip energy on each
stream and the noise variance that was added. For stream two it sees the received signal less the
exact received stream one, as after ideal cancellation. Its chip estimates are divided by their bias
and despread, and the table compares their error with that of the fixed-point soft values, both
over the same symbols.

.. table:: Fixed point against the floating-point MMSE reference, QPSK, noise set by the ratio with 15 codes

   ==========  =====  ===============  ===============  ===============  ===============
   Ratio (dB)  Codes  Stream one       Reference        Stream two       Reference
   ==========  =====  ===============  ===============  ===============  ===============
   12          1      -11.7 dB         -11.7 dB         -14.5 dB         -14.5 dB
   12          4      -11.8 dB         -11.9 dB         -14.0 dB         -14.0 dB
   12          15     -10.6 dB         -10.7 dB         -13.5 dB         -13.7 dB
   18          1      -16.6 dB         -16.6 dB         -20.1 dB         -20.1 dB
   18          4      -16.3 dB         -16.4 dB         -19.6 dB         -19.7 dB
   18          15     -14.4 dB         -14.6 dB         -19.0 dB         -19.4 dB
   24          1      -21.3 dB         -21.4 dB         -25.6 dB         -25.8 dB
   24          4      -20.0 dB         -20.3 dB         -24.9 dB         -25.3 dB
   24          15     -17.3 dB         -17.9 dB         -23.9 dB         -24.9 dB
   ==========  =====  ===============  ===============  ===============  ===============

At 12 and 18 dB stream one stays within 0.2 dB of the reference and stream two within 0.5 dB. At
24 dB both stay within 1 dB, where the 30 dB estimate error and the real cancellation begin to show.
If the solver added ``sigma2`` without dividing it by ``N``, the error with 15 codes would be -7.6,
-12.0 and -15.9 dB for stream one and -10.8, -17.4 and -22.9 dB for stream two at 12, 18 and 24 dB.
That is 1.4 to 3.0 dB worse for stream one and 1.0 to 2.7 dB worse for stream two. ``python3 -m
model.quality mmse`` prints both.

Stream two is sensitive to power that the regenerator leaves in the residual and that its
covariance does not include. A pilot on code 0 at 12% of the transmit power, sent unprecoded from
both antennas, raises the mean stream-two error at 18 dB to -12.8 dB with QPSK and -12.0 dB with
16QAM, while stream one loses only 0.3 dB. For some channels at 21 dB the stream-two error is then
only about -4 dB. Codes that the mask leaves out of stream one act the same way.

Schedule and throughput
-----------------------

A batch computes ``LANES`` consecutive output chips of one pass. In each cycle every lane uses the same
tap, read from the tap memory and broadcast, and lane ``j`` takes the sample for chip ``n0 + j``, so
the window for one group slides by one sample a cycle. A batch takes 40 cycles, one per tap, in the
order ``i = 0 .. 39``. The batch grid restarts at the first chip of every slot, because all lanes
share one tap bank, so the last batch of a slot has ``2560 mod LANES`` chips (4 at six lanes).

Two passes need 80 complex multiply-accumulates per chip. At six lanes a slot takes
``2 x 427 x 40 = 34,160`` cycles with back-to-back batches, 13.3 cycles per chip. Real time at
3.84 Mcps allows ``75 / 3.84 = 19.53`` cycles per chip. The regenerator takes 12 cycles per chip,
because its three complex multipliers need three steps for each of the four 8-tap groups, so at
seven and eight lanes it, and not the lanes, sets the rate.

.. table:: Sustained throughput by lane count while a backlog of about 300 chips drains (run T1, ``make lanes-throughput``)

   =====  ================  ===============  ==========  ==========
   Lanes  Required          Required Mcps    Measured    Mcps
   =====  ================  ===============  ==========  ==========
   5      16 cycles a chip  4.7              15.99       4.69
   6      14                5.4              13.58       5.52
   7      11.43             6.6              12.12       6.19
   8      10                7.5              12.00       6.25
   =====  ================  ===============  ==========  ==========

Seven and eight lanes miss the rate of 80 multiply-accumulates a chip. Four multipliers in the
regenerator, two steps to a group, would take it to 8 cycles per chip. The block is built at five
lanes, where the lanes set the rate.

A pass-one batch at chip ``n0`` with ``c`` chips may start once chips up to ``n0 + c + 6`` have
arrived. A pass-two batch may start once the residual is written up to ``n0 + c + 6``, or up to the end
of the slot where the next slot is not active. The scheduler starts a ready pass-two batch before a
ready pass-one batch, so that the path to an older symbol's stream-two values goes first. A batch is
never interrupted.

Stream-two latency
~~~~~~~~~~~~~~~~~~

The stream-two soft values of symbol ``m`` leave within 48 chips of the arrival of its last chip.
Pass two of the last chips of symbol ``m`` reads 7 chips ahead, and those residual chips need the
stream-one decisions of symbol ``m + 1``.

.. table:: Latency budget at six lanes (first estimate; the model reports the worst case)

   ===================================================  =====
   Step                                                 Chips
   ===================================================  =====
   Samples of symbol m+1 and the 7-chip look-ahead         23
   Batch alignment (up to LANES-1 chips)                     5
   FIFO, crossing and buffer write                          1
   A running batch, then the pass-one batch                 5
   Stream-one despreading and slicing                       1
   Regenerating the first 7 chips of symbol m+1             3
   A running batch, then the last pass-two batch of m       5
   Stream-two despreading and 15 output words               2
   Total                                                   45
   ===================================================  =====

A cycle-level model of this schedule gives a worst case of 39.6 chips at six lanes (37.8, 40.9 and
33.2 chips at five, seven and eight lanes). It assumes 6 cycles from the last beat of a chip to
its buffer write, 5 cycles of lane pipeline after a batch, 4 cycles of despreading, 15 output words
of one cycle each on a shared output port, slicing 2 cycles after the last stream-one word, and 8
cycles a chip in the regenerator (40.2 chips at 12 cycles a chip), with chips arriving at 3.84 Mcps
and ``sym_ready`` high. The worst symbol repeats every three symbols, where the batch grid falls
worst against the look-ahead. ``python3 -m model.estimate`` prints these figures.

The RTL at five lanes measures 45.19 chips in the bench's workload run, 2.8 chips inside the limit.
It is slower than the model's figure because the despreader's transform and the regenerator's 12
cycles a chip add pipeline latency that the model's parameters predate.

Slot control
------------

Settings and taps change only at slot boundaries, and every unit switches when it reaches the first
chip of a slot. The slot timer keeps four slot records, and the slot with tag ``t`` uses record
``t mod 4``:

.. table:: Slot record

   ==========  =====  ==========================================================
   Field       Bits   Meaning
   ==========  =====  ==========================================================
   active      1      the code mask is not zero; otherwise the slot is skipped
   aborted     1      samples of the slot were lost, the slot was dropped whole, or it
                      follows lost slot markers; no new batch starts in it
   bank        1      tap bank of the slot
   mask        15     code mask
   qam         1      stream-one modulation, 1 for 16QAM
   gain        16     stream-one symbol gain ``A``
   scr_x       18     scrambling register X at the slot's first chip
   scr_y       18     scrambling register Y at the slot's first chip
   frame_slot  4      index of the slot in its frame
   ==========  =====  ==========================================================

Pass one, pass two and the regenerator each keep the tag of the slot that they are in or wait for,
and every batch, despread symbol and stream-one word carries the tag of its slot. Tags are compared
by their age, the number of slot starts since that slot began. The slot whose tag follows the newest
(age 7) has not started yet, and a record holds its slot up to age 3, since it is written again at
the fourth slot start after it.

When ``sym_ready`` holds the output off across four or more slot starts, a slot can reach age 4
while a unit is still in it or a symbol or word of it is still held. That slot is then treated as
aborted. The passes and the regenerator leave it once the work already under way in it has
drained, and go on to the oldest slot that still has its record. Its chips that are not yet part of a finished symbol are dropped, its finished
symbols leave with the code mask that they had when their last chip was despread, and the
regenerator drops its stream-one words. A tag that the despreader holds for such a slot, or that
the regenerator holds while it drains the slot, stays at age 4. No tag therefore reaches age 7 from
behind, and tags do not alias however many slots start during a hold.

Every unit leaves a slot once it reaches age 4 and the work under way in it has drained, so no
chip-buffer hold lies more than four slots (10,240 chips) and that drain behind the newest chip.
The 16-bit sequence distances are read as signed and span 32,768 chips, and therefore do not wrap
however long the output is held off. The slots that start after that point while the output is
still held are written, then aborted by the overrun rule, and give no output.

A set is the settings (precoding weights, modulation, code mask and scrambling code) together with
the tap bank, the symbol gain and h1 that the solver made from them. A set is applied to a slot at
its start, when its first chip is written into the chip buffers. This holds for aborted slots too,
and for a slot dropped whole the start is the beat whose chip would have been written first. A new
scrambling code comes into use as described in Scrambling and channelization.

The settings written on the register port become a pending set when they are committed. The solver
starts only at a cutoff, which the slot timer opens 10,000 core cycles after the start of every
slot, aborted and dropped slots included. A slot is 50,000 core cycles at 3.84 Mcps, so the cutoff
lies 40,000 cycles before the nominal first chip of the next slot. At a cutoff the solver takes
together the pending set, if a commit has arrived since the previous cutoff, and the newest complete
estimate set, and it starts a solve if either is new since the previous solve. Without a new commit
it solves the settings of the previous solve with the new estimates. The resulting set applies from
the next slot boundary. A commit or an estimate set that arrives after a cutoff waits for the next
cutoff. A slot for which no set has finished keeps the set of the slot before.

No solve starts at a cutoff while the set-complete flag is clear, that is after a discarded estimate
set and until the next complete one. A pending set with a nonzero code mask then waits for that
complete set, and the slots keep the sets that they have. The first cutoff after the complete set
takes it together with the pending set. A pending set with a zero code mask needs no estimates, so
it is taken at the next cutoff and applies from the slot after it. A discarded set sets EST_ERROR.

A cutoff that finds an estimate set partly written, with its first channel word in the memory and its
word 64 not yet taken, waits for that set. The pending set is taken at the cutoff as usual. The
solver decides once the set is whole or discarded. A whole set is solved with the pending set as if it
had been complete at the cutoff, and its arrival does not set LATE. A discarded set starts no solve.
The wait comes out of the 40,000 cycles left for the solve, so a set that becomes whole more than
about 5,000 cycles after the cutoff can leave the solve running at the next slot boundary, which then
sets LATE. A commit made during the wait is taken at the next cutoff and sets LATE.

The late-estimate status bit LATE is set when a commit or a complete estimate set arrives between a
cutoff and the next slot boundary, because it then applies one slot later than a sender who means it
for the next slot expects. Every commit counts, also one that replaces a set still pending. LATE is
also set when a solve is still running at a slot boundary. That slot keeps the set it has, or takes
a finished set still waiting from an earlier solve, and the new set applies from the following
boundary.

A cutoff that comes while a solve is still running, or while the solver waits for a partly written
estimate set, is passed over, so the pending set and the estimates wait for the next cutoff. A
cutoff that finds a finished set waiting for its boundary starts a solve as usual, and the finished
set still applies at that boundary unless the new solve has begun writing to the taps memory before
then, which drops the finished set in favour of the new one.

A set with a zero code mask needs no taps, so the solver finishes it at once without touching the
memories. A solve takes about 35,000 cycles and ends well before the next boundary. Settings and
estimates for a slot must therefore be complete before the cutoff in the slot before it, at least
40,000 core cycles before the slot's first sample reaches the chip buffers.

The solver writes taps into the bank that the newest applied set does not use. It waits before that
write until pass two has finished every slot that uses that bank, and it writes h1 only after the
regenerator has signalled that it holds the h1 of the newest applied active set, or after the slot
timer has released that h1 as described below. The regenerator signals within the first eight chips
of an active slot, so when the solve for slot ``k + 1`` starts at the cutoff in slot ``k``, the
regenerator already holds slot ``k``'s h1. After a core reset no set exists, so every slot is idle
until a commit and an estimate set have been taken at a cutoff and solved.

The regenerator passes over a slot that is aborted at its start, such as a slot dropped whole or one
that follows lost slot markers. If such a slot takes an active set, the regenerator signals that it
holds that set's h1 only when it enters the next slot that is active and not aborted. A solve that
starts before then cannot write its taps until that slot has started. That slot therefore keeps the
set it has and LATE is set at its start, and the new set applies from the boundary after it.

If a set with a zero code mask is applied before such a slot comes, no slot will read that set's h1.
The slot timer then releases it without the signal once the regenerator has passed every slot that
has started, and the next active set is written and applied as after any other cutoff.

Idle and clock gating
---------------------

Idle means that the code mask is zero while ``clk_core`` runs. Samples are still written and
estimates still accepted. The root of ``clk_core`` has four gates:

.. table:: Clock gate groups

   =========  =============================================  ===============================================
   Group      Units                                          Enabled while
   =========  =============================================  ===============================================
   eq         ``win_gen``, ``eq_lane``, ``eq_sched``         an active slot has arrived that pass two has not
                                                             finished
   out        ``despreader``, ``sym_out``                    the despreader holds a chip of an active slot,
                                                             or the output FIFO or output register is full
   rgn        ``regenerator``                                an active slot has arrived that the regenerator
                                                             has not finished
   slv        ``tap_solver``                                 a solve is running or waits for a partly written
                                                             estimate set, from two cycles before a cutoff
                                                             through the cutoff cycle, or a slot start takes
                                                             a finished set
   =========  =============================================  ===============================================

The solver's gate opens for every cutoff, so that the solver sees the cutoff and can take the
pending set and the estimate set there. A set that waits for the cutoff, and a finished set that
waits for the next slot start, leave the gate closed. The slot start that takes a finished set opens
the gate for one cycle, so that the solver can drop the set it has handed over. Each gate's enable
comes straight from a flop on the ungated branch, which is an ordinary balanced leaf of the tree. A
gate sits near the tree root and sees its clock about one insertion delay before the leaves, so the
enable has about 9 ns at the slow corner. A unit's gate closes only once the unit holds no chip of
an allocated slot, so the last symbols leave before the pipeline stops and no handshake is frozen in
mid-transfer. The slot timer, the register crossing, the FIFO read side with the chip-buffer writes,
and ``est_in`` run on the ungated branch.

The flow fixes the four gates at the die centre, each with its enable flop in the row below, before
the tree is built, because the tree builder otherwise moves every gate to the middle of its loads.
After the tree, delay cells go ahead of the early gates and the early leaf buffers until every
``clk_core`` flop lies within 0.4 ns of the latest at the slow corner. That keeps 0.2 ns of the
0.6 ns skew target for legalization and routing (run K3).

Memories
--------

.. table:: Memories

   ===================  ==========================================  ===========  =====================  ====================
   Memory               Macro                                       Instances    Port 0 (read/write)    Port 1 (read)
   ===================  ==========================================  ===========  =====================  ====================
   Chip buffer          ``sky130_sram_2kbyte_1rw1r_32x512_8``       u_cb0..3     sample writes,         pass-one window
                                                                                 regenerator reads
   Residual buffer      same                                        u_rb0, 1     regenerator writes     pass-two window
   Solver workspace     same                                        u_ws0, 1     solver                 solver
   Estimates and taps   ``sky130_sram_1kbyte_1rw1r_32x256_8``       u_taps       estimate writes,       lane taps
                                                                                 solver, h1 loads
   ===================  ==========================================  ===========  =====================  ====================

Chip buffer ``u_cb{q}`` holds ``x[q][n]`` at address ``n mod 512``. Residual buffer ``u_rb{a}``
holds ``e[2a + p][n]`` at address ``2 (n mod 256) + p``.

.. table:: Estimates and taps memory

   ===========  =====  =============================================
   Address      Words  Contents
   ===========  =====  =============================================
   0x00..0x3F      64  channel estimates ``h[t][q][l]``
   0x40..0x5F      32  stream-one precoded channel ``g[0][q][l]`` (h1)
   0x60..0xAF      80  tap bank 0: ``w[0][0..39]``, ``w[1][0..39]``
   0xB0..0xFF      80  tap bank 1, same layout
   ===========  =====  =============================================

The noise variance goes to a solver register, and the symbol gain of each bank to a register of the
slot timer. The regenerator reads h1 on port 0 of ``u_taps``, either in full when it enters a slot
or one tap of each group per chip in the first eight chips of a slot (see Regenerator). The solver
writes 0x40..0x5F only once the regenerator no longer needs the h1 there (see Slot control).

A macro takes its inputs at the rising edge and gives read data 0.4 to 0.5 ns after the falling edge.
Every macro input is driven from a flop. Each wrapper captures the read data in flops placed beside
the macro, before any logic, so a read presented in cycle ``c`` gives data to the logic in cycle
``c + 2``. No port reads an address in the same cycle that the other port writes it.

Resets
------

Each clock has its own active-low reset (``rst_core_n``, ``rst_smp_n``, ``rst_reg_n``), asserted
asynchronously and released through a ``reset_sync``. A reset of one domain leaves the other domains
running.

- A sample-side reset empties the sample FIFO on both sides. The slot in progress is aborted as on an
  overrun, and writes resume at the first beat with ``smp_slot`` after the reset ends at which the
  chip buffers have room (see Overrun). That beat is taken as the first chip of the next slot. If
  the reset spans a slot boundary, that beat may come more than 75,000 core cycles after the
  previous slot start, and the slots from there are aborted until a beat with ``smp_frame`` (see
  Lost slot markers).
- A core reset empties the sample FIFO on both sides and clears all core state, the set-complete
  flag of ``est_in`` among it. The register file keeps its values and shows that the core was reset.
  The core is idle until the next commit. A commit in flight when the core reset begins is dropped.
- A register reset clears the register file. The core keeps its applied and pending sets. A commit
  write also loads a committed set, which no reset clears, and the core copies that set, so a commit
  in flight at a register reset is taken as written or dropped.

The commit crosses from ``clk_reg`` to ``clk_core`` as a toggle with an acknowledge toggle. While the
core sees a register reset, and for three core cycles after either reset has ended there, the core
adopts the synchronized toggles as its reference instead of acting on them, and drops a copy that it
has already decided, so that neither reset makes a false commit or leaves the toggles unequal. After
a register reset the next commit is taken normally, however many commits came before it. While the
register side sees the core in reset, a CONTROL write with bit 0 set is not acknowledged, as for a
commit in flight, so the commit reaches the core only once it is out of reset.
Firmware learns from the sticky CORE_RESET bit that a commit may have been dropped, and commits again.

While a domain is in reset no port of that domain accepts a transfer: ``est_ready`` and ``reg_ack``
are low and samples are dropped.

Overrun
-------

A chip-buffer location may be written again only after pass one and the regenerator have finished the
chip that it holds. If a write would overwrite such a chip, because ``sym_ready`` has held the output
off, the sample input drops samples from there to the next slot boundary, marks the slot aborted and
sets the overrun status bit. Batches of the aborted slot that had started before the abort finish and
their soft symbols leave. No batch starts in it afterwards, so the output of that slot ends early, and
every unit then leaves it.

The sample input writes again at the first ``smp_slot`` beat at which the chip buffers have room for
the whole of the new slot's first 512 chips, which is once pass one and the regenerator have left
the aborted slot. A slot whose start finds no room, because the output is still held off, is dropped
whole and counted as aborted too, and OVERRUN stays set. Its start still counts, so it takes a set
that is ready and opens a cutoff like any other slot. The beat counter runs on through the dropped
beats, so the first slot written after the loss has the right antenna and phase.

The windows of the first two chips of the slot after an aborted one reach back into chips that were
never written, and the regenerator's history holds decisions of the aborted slot. The soft values of
the first symbol of that slot are therefore not specified. Nor are the stream-two values of its
second symbol, because their residual holds chips regenerated from the decisions of the first
stream-one symbol. These words still leave with their codes and flags.

The look-ahead works the other way at the end of a slot. The last stream-two symbol of a slot that is
followed by an aborted slot reads 7 residual chips of the aborted slot. They are taken as 0, as for an
idle slot, when the abort is known before that symbol's last pass-two batch starts, and otherwise they
hold whatever was written. The stream-two words of that one symbol therefore leave as usual, but
their values are not specified.

Pass one reads the chip buffers as they stand, and a location keeps the last sample written to it.
The chips that an abort drops still count as arrived, and a sample-side reset moves the arrival count
on to the next slot start, so the last pass-one batch of a complete slot starts as usual when the
next slot is aborted. If that slot lost its first chips, because an overrun or a sample-side reset
came within its first 7 chips, every window sample that was not written reads the sample 512 chips
earlier at the same location. In place of chip ``i`` of the next slot the batch then reads chip
``2048 + i`` of its own slot. The stream-one words of the last symbol are therefore specified, and so
are the stream-two words of the symbol before it, whose residual holds the last symbol's decisions.

Lost slot markers
-----------------

The slot timer counts core cycles from one slot start to the next. Every ``smp_slot`` beat that falls
on a slot boundary, and the first ``smp_slot`` beat after a sample-side reset, is a slot start, also
when the slot is dropped whole for want of room. At 3.84 Mcps slot starts come 50,000 cycles apart.

A slot start that comes more than 75,000 cycles (1.5 slots) after the previous one may follow lost
markers, after a sample-side reset or a pause of the samples that spans a slot boundary. The slot's
index in the frame and its scrambling state are then unknown. That slot and every later one are
aborted until a beat with ``smp_frame``. Their chips are still written into the chip buffers, but
each slot record is marked aborted at the slot start, so no unit processes them and they give no
output. Each of them still has its cutoff 10,000 cycles after its start, at which the solver may
start a solve, and a set that has finished before a later slot start is applied there as at any slot
start. A commit and an estimate set sent in these slots are therefore taken at the next cutoff as
usual, and a set solved in the last of them applies from the frame start that ends them. An active
set that one of these slots takes holds back the next solve (see Slot control). The beat with
``smp_frame`` starts its slot normally at frame index 0, also when it is itself the late slot start.
The rule sets MARKER and leaves OVERRUN as it is.

The first slot after a core reset has no previous start, so this rule never aborts it. Its index
counts from 0 until the first ``smp_frame`` (see Chips, slots and frames).

Deadlock freedom
----------------

Pass two never waits on the residual buffer's depth in normal operation. Pass two starts first
whenever its residual is ready, and its residual is ready about one symbol after pass one has passed
the same chips, so pass one runs at most a few symbols ahead. The regenerator's write limit of 256
chips beyond pass two is then never reached. Only ``sym_ready`` held low stops the output, and then
the overrun rule drops samples rather than letting any buffer wrap.

Size
----

At RTL freeze (commit b34ad65) the block synthesizes to 88,323 standard cells, 915,792 um2 of cell
area and 12,776 flops at five lanes (run R4). This is the planned size of the block. It is 2.3 times
the first estimate of about 38,000 cells, and no function was cut or padded to bring it nearer. Five
lanes is the smallest count accepted and the one that comes nearest the estimate. The mends of six
faults after the freeze bring it to 90,399 cells and 943,147 um2 (run R15), most of the growth in
the slot timer, the despreader and the register port.

The cells and areas are those of the synthesis unit report (``synth_units.txt``, written by
``flow/report_units.tcl``). The flops are the flip-flop cells (``dfxtp``, ``dfrtp`` and ``dfstp``)
of the same netlist before scan replacement, counted by unit. Their total is the register count of
R4's sign-off run. Areas are rounded to whole um2, and the ratio is cells over the first estimate.

.. table:: Cells by unit at RTL freeze (run R4) beside the first estimate

   ===========================================  ==============  ======  ======  ==========  =====
   Unit                                         First estimate  Cells   Flops   Area (um2)  Ratio
   ===========================================  ==============  ======  ======  ==========  =====
   Five equalizer lanes                         17,500          29,316  1,580   304,257     1.7
   Tap solver                                   4,000           19,715  1,881   170,809     4.9
   Regenerator                                  5,000           16,740  3,025   185,085     3.3
   Despreader                                   3,000           10,987  2,484   116,960     3.7
   Sample input, estimate input, symbol output  2,700           3,981   1,243   47,921      1.5
   Window generator                             2,500           2,211   778     25,707      0.9
   Pass scheduler                               none            1,861   260     15,664
   Clock and reset control, slot timer          300             1,837   510     20,916      6.1
   Register port                                1,500           1,068   439     16,746      0.7
   Nine memory wrappers                         none            585     576     11,565
   Top level                                    none            22      0       163
   Total                                        about 38,000    88,323  12,776  915,792     2.3
   ===========================================  ==============  ======  ======  ==========  =====

The first estimate gave 3,500 cells a lane and about 8,500 flops. Its units add up to 36,500 cells
at five lanes and 40,000 at the six then planned, and it had no entry for the pass scheduler or the
capture flops of the memory wrappers.

The units far over their estimate are these:

- The tap solver multiplies in 24-bit operands, the width that ``z``, ``v`` and ``u`` keep, through
  three Booth multipliers of 25-bit multiplicands into 46-bit carry-save rows (8,347 cells with
  their trees). Its Newton reciprocal takes 1,400 cells, its two rounding units 1,086 and its
  sequencer with the operation pipeline 7,830.
- The despreader holds the 16 chips of a symbol for each pass in flops, 1,152 bits at 18 bits a
  component, and reads them in pairs through 16-way multiplexers. Its two batch slots hold a 32-bit
  word from every lane (320 flops), and its Walsh-Hadamard stages widen from 19 to 23 bits.
- The regenerator keeps h1 in flops, 32 taps of 32 bits in three rotating chains (1,024 flops),
  with an 8-word queue (256 flops) for the hand-over in the first chips of a slot. It takes three
  channel taps a cycle through three complex products (3,237 cells) and two 27-row carry-save trees
  of 26 bits (3,158 cells).
- Each lane (5,864 cells) builds its complex product from three 17 by 16 bit Booth multipliers whose
  rows run the full 38 bits of the accumulator, and resolves the accumulator with two 38-bit prefix
  adders. Its four pipeline stages hold 316 flops.
- The slot timer holds four slot records of 87 bits (348 flops), the newest applied set and the
  scrambling state one slot ahead. These flops alone exceed the 300 cells estimated for it and the
  clock and reset control together.
- The sample input, estimate input and symbol output keep their FIFOs in flops: 8 words of 34 bits
  for samples, 3 of 33 for estimates and 8 of 38 for soft symbols.

In every unit the adders are built by ABC's speed script rather than as ripple chains of ``fa`` and
``ha`` cells, because the ripple chains missed 75 MHz at the slow corner (run P2). That raised the
cell area from 816,868 to 897,954 um2 (run S2).

Floorplan
---------

The macros fill most of the core, so the logic lives in a central spine and in the rows at the ends of
the macro columns. The west column holds the chip buffers and the east column the residual buffers and
the workspaces, each macro flush with its core edge. Orientations alternate so that like ports share a
channel and every port-0 control pin faces the spine.

.. table:: Macro placement (core origin at 14.26, 16.32 um)

   ========  ===============  ===========  ==================================================
   Column    Instance         Orientation  Lower-left corner (um)
   ========  ===============  ===========  ==================================================
   west      ``u_cb3``        MY           14.26, 81.53
   west      ``u_cb2``        R180         14.26, 550.73
   west      ``u_cb1``        MY           14.26, 1061.33
   west      ``u_cb0``        R180         14.26, 1530.53
   east      ``u_rb0``        R0           1592.98, 81.53
   east      ``u_rb1``        MX           1592.98, 564.53
   east      ``u_ws0``        R0           1592.98, 1047.53
   east      ``u_ws1``        MX           1592.98, 1530.53
   spine     ``u_taps``       MX           905.28, 1569.86
   ========  ===============  ===========  ==================================================

``u_taps`` sits at the north end of the spine with its read port facing south onto the lanes. It has
207.9 um of rows on each side and 40 um above. Channels between stacked macros are 66.46 um, except
in the west column, where the channel between ``u_cb2`` and ``u_cb1`` is 94.06 um and the two beside
it are 52.66 um (runs P11, G16). The middle one carries the port-0 pins of both macros and the sample bus,
about 370 nets, and the others up to 160, along 683 um to the spine. Cells placed in a
channel pulled nets straight across the neighbouring macros, where met1 to met4 have no free track,
so the channels are closed to placement. After global placement the 512 flops that capture the
macros' read data are moved back beside their ``dout`` pins and legalized there, so that every read
bit is still captured next to its macro. Repair cells that land over a macro column, other than
those wired to a macro pin or a port, are moved to the spine beside it before each legalization,
because in the channels their nets crossed the macros (run P11). The global router takes the same layer adjustments in the
channels as elsewhere, because a region adjustment takes tracks off rather than giving them back
(run G13). The column ends have 65.2 um of rows to the south and 60.3 um to the north. The rows
below each column are closed to placement as the channels are, because they open only toward the
spine and the logic placed in them routed across ``u_cb3`` and ``u_rb0`` (run P9). Only the capture
flops of the read pins on those edges are placed there, moved back with the others. The capture
flops of each closed strip form one run of a scan chain that starts and ends at the strip's
spine-side mouth. Partial placement blockages at 50% density keep the gaps beside ``u_taps`` open
for routing.

Global routing cells are 6.9 um square from the die origin, and a cell cut deeply by a macro edge
keeps almost no tracks for the pins along that edge. Every macro's north and south edges therefore cut
1.27 um into their cells, and the core edges are chosen so that the spine-side edges of the west and
east columns cut 0.46 um and 0.92 um. ``flow/macros.tcl`` places the macros by that rule and stops if an edge cuts deeper than
1.3 um.

The soft-symbol FIFO and its output register sit at the east end of the rows above ``u_ws1``, which
reach both the east and the north edge, and the first flops behind the estimate ports with their
port buffers at the west end of the rows above ``u_cb0``, beside the west pins. Those rows are kept
free during global placement. The FIFO and the estimate flops are moved there after the first global
placement, before the scan chains are stitched, and stay fixed during the second, so that the
revised budgets of the ECO are met by short wires (runs G9, G10 and P9). The rest of the estimate
input is left to the placer. The pins follow the plan's edges: samples,
``clk_smp``, ``rst_smp_n`` and channel estimates west, soft symbols east near the north end, and the
register port, test ports, the other clocks and resets south.

The outline is set by the synthesized standard-cell area at 45% utilization. Utilization is the
standard-cell area over the core area less the macro footprints.

.. table:: Outline

   ======================================================  =================
   Quantity                                                Value
   ======================================================  =================
   Standard-cell area at synthesis, five lanes             915,792 um2
   Macro area, 8 x 683.10 x 416.54 + 479.78 x 397.50       2,467,020 um2
   Core, 2 x 683.10 + 895.62 by 1,991.04                   2,261.82 x 1,991.04 um
   Area left for standard cells                            2,036,354 um2
   Starting utilization                                    45.0%
   Die, with a 14.26 um and 16.32 um routing margin        2,290.34 x 2,023.68 um
   Aspect ratio                                            1.13
   ======================================================  =================

The core height follows from the columns (four macros, three channels and the two column ends), and
the width from the utilization, rounded to a site at which the east column's spine-side edge cuts
less than 1.3 um into its GCells. The spine is 896 um wide rather than the first plan's 560 um,
because the design synthesizes to 88,323 cells rather than about 38,000 (see Size).

Read path from the macros
~~~~~~~~~~~~~~~~~~~~~~~~~

A macro gives read data 0.38 to 0.53 ns after the falling edge of its clock (typical Liberty, held to
a 10% derate), and the wrapper's capture flop sits beside the read pins. Half a cycle is 6.67 ns, so
the capture has about 6 ns less setup, uncertainty (0.4 ns) and wire. No logic is allowed between the
pin and the flop, which keeps that margin for the tree's skew and the channel wire.

Clocks and modes
----------------

.. table:: Clocks

   ========  ==========  =======================  ====================================
   Clock     Port        Frequency                Domain
   ========  ==========  =======================  ====================================
   Core      clk_core    75 MHz (13.333 ns)       everything but the items below
   Sample    clk_smp     30.72 MHz (32.552 ns)    sample FIFO write side
   Register  clk_reg     25 MHz (40 ns)           register file
   ========  ==========  =======================  ====================================

The three clocks are asynchronous. The crossings are the sample FIFO (Gray pointers through
``sync_2ff``), the commit toggle from ``clk_reg`` and its acknowledge, the status snapshot toggle and
its acknowledge, and the reset synchronizers that tell each side of the FIFO and the register crossing
that the other side is in reset. A core reset clears the FIFO write side directly. Every other side
that watches a foreign reset (the FIFO read side, and each side of the register crossing) takes it
through a ``reset_sync`` followed by a ``sync_2ff``, so that the assertion reaches its logic only
through a synchronizer, as the release does. The sample FIFO is the bisynchronous queue with two-flop
synchronizers that the thesis chapter "DFS aplicado à arquitetura HeMPS" (section 3.3) uses for
router input queues between clock domains.

.. table:: Modes

   ========  =============  ===========  ===============================
   Mode      ``test_mode``  ``scan_en``  Clocks
   ========  =============  ===========  ===============================
   func      0              0            as above
   shift     1              1            all three at 25 MHz
   capture   1              0            all three at 25 MHz
   ========  =============  ===========  ===============================

In test mode the reset synchronizers pass the reset ports straight through and ``scan_en`` forces the
clock gates on. Scan replaces every flop with a scan flop and stitches 16 chains by location. A chain
never crosses a clock domain and never ends on a synchronizer's first stage. The macros are not
tested by scan.
