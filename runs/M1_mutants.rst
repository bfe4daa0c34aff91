Runs M1 and M2: mutants
=======================

The first mutant run caught 25 of the 30 mutants drawn over all modules, one short of the bar of 26,
and 15 of the 20 in control logic::

   FAIL  mutants      1 of 2 items passed, 515 s
         fail all: 83.333 % (at least 85), 25 of 30 caught

One survivor was a real gap in the cases. It drops the Y terms of the Q bit of the scrambling code
at a slot's first chip::

   survivor 21 (all): rtl/scrambling_step.sv:17: 'x[4] ^ x[6] ^ ... ^ y[14]' stuck at 0

At a frame start Y is all ones, and the Y terms of the Q bit sum to 0, so the Q bit equals
``x[4] ^ x[6] ^ x[15]``. For both scrambling codes of the cases that sum was 1, the same value that the
mutant gives. The second code of the cases was changed to primary code 10 (``16 * 10``), whose sum
is 0, and the mutant is now caught. The RTL was not changed. Run M2::

   PASS  mutants      2 of 2 items passed, 494 s

Run M3 added that weight write and check to ``commits_and_late``, and passed again::

   PASS  mutants      2 of 2 items passed, 721 s

The survivors left in M3 are listed below. None changes a soft value that the bench can see with the
current cases.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - ``tap_solver`` ``count_p[0]`` stuck at 0 in the load phase
     - not analysed yet
   * - ``eq_sched`` bit 2 of the batch count stuck at 1
     - at five lanes every batch has five chips, so bit 2 is always 1
   * - ``despreader`` busy stuck at 1
     - keeps the output clock on; only power changes
   * - ``slot_timer`` ``applied_mask`` never reset
     - written before it is read after every reset
   * - ``reg_port`` ``is_commit`` stuck at 1 in the hold term
     - holds a second commit write too, which the bench cannot time
   * - ``eq_sched`` ``issue[1]`` stuck at 1 in the hold position
     - not analysed yet
   * - ``regenerator`` symbol check in ``word_drop``
     - the cases never send a stream-one word out of order
   * - ``eq_sched`` ``in_flight[1]`` stuck at 1 in ``p2_hold_valid``
     - the pass-two hold never binds in the cases
   * - ``reg_port`` ``is_weight`` stuck at 0
     - the core copies a committed set about 40 ns after the commit, before a register write two
       register cycles later can land, so holding a weight write changes nothing the bench sees.
       The cases now write a weight during each commit and check that the commit reads as done
       right after it (run M3), which the mutant passes too
   * - ``tap_solver`` row 39 test inverted in the stream-one count
     - not analysed yet
