Function checks
===============

The sign-off command's function checks were run on the top level with
``signoff run signoff/rat_top.toml -j 6 --only lock,design,bench,coverage,mutants``
(run fn-1, on the RTL of commit e2a5c03) and again with mutants after the bench
was extended (run fn-2, commit 956965c, with the pool edits of a42a220 in the
tree).

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - renamed per cycle
     - latency max
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - fn-1
     - 12 of 12
     - 8.000
     - 4
     - 100%
     - 99.6%
     - 26 of 30
     - 19 of 20
   * - fn-2
     - 12 of 12
     - 8.000
     - 4
     - not run
     - not run
     - 29 of 30
     - 19 of 20

Run fn-1 left five survivors. Three were answered with better tests in fn-2:
three concurrent drains timed against a lone drain (the second grant's order
term), groups of one thread waiting in the head and skid entries of both ports
(the skid age), and lane-0 pushes committed at once on thread 4 (the drain's
pending check). Two remain, and neither can be shown from the ports by inputs
that the specification allows:

* The core copy of ``LOG_RESERVE`` resetting to 40 instead of 32. The copy is
  overwritten by the configuration transfer that follows every reset, while
  rename waits, and it only feeds the capacity request, which needs more than
  472 log entries, while a legal log holds at most 256.
* ``slot_valid[6]`` stuck at 1 in the pool's take logic. ``taken[k]`` is only
  used as ``!slot_valid[k] | taken[k]``, so no output can change. The proof
  did not finish in its minute on the 640-bit bitmap.

Run fn-3 answered the first of these and the two survivors of the slice's own
draw (run slice-6) with better tests. The argument above for ``LOG_RESERVE``
was wrong: with ``presetn`` held low across a core reset, rename waits for as
long as the APB side is held, the core copy stays at its reset value and
retire goes on. The core reset run now fills a transaction's log to 476 and
481 entries in that window and checks that the capacity request comes at 481
and not at 476. The errors run sends groups whose every name is out of range,
with one name written by slots 0 to 2 and read by every later source, so that
a forwarded out-of-range source must still read tag 0. The drains run times a
64-entry replay started during three 48-entry drains against the same replay
alone, because a replay takes the free ports before any drain. In the current
draw ``slot_valid[6]`` is no longer drawn.

.. list-table::
   :header-rows: 1

   * - run
     - draw
     - caught, all
     - caught, control
   * - fn-3
     - ``rat_top``
     - 30 of 30
     - 20 of 20
   * - fn-3
     - ``rat_slice``
     - 30 of 30
     - 20 of 20

Run fn-3 used ``signoff run --only design,bench,coverage,mutants`` on the top
(coverage: lines 100%, branches 99.59%) and ``--only design,bench,mutants`` on
the slice. The slice's coverage check was not run on the new bench.

The RTL simulation of the twelve runs takes 14 to 16 s. Gate-level simulation
and equivalence of the slice passed in its sign-off (run slice-6), which ran
the bench of fn-2.

Run fn-4
--------

Run fn-4 added four tests for defects of the top's controller, retire input
and thread state, each written before its mend and seen to fail on the RTL of
commit cfa197c (a build of that RTL with the new bench):

.. list-table::
   :header-rows: 1

   * - test (run)
     - before the mend
     - after
   * - request closed by a flush's release, ``ABORT_DELAY`` 40 (pool)
     - no request in 1,000 cycles
     - raised again 41 cycles after the release
   * - every free tag in one bank, ``FREE_COUNT`` above ``HOLD_LEVEL`` (pool)
     - no request, the four-destination group never renamed
     - request 260 cycles after the group (``ABORT_DELAY`` 256), group renamed
       after the abort
   * - non-squash slot in every replay-busy cycle (errors)
     - ``FREE_COUNT`` one high, a mapped tag handed out again
     - every slot ignored, ``RETIRE`` set
   * - ignored abort or flush swept over a replay (errors)
     - ``sts_replay_busy`` fell one cycle after ``sts_begin_hold``
     - both fall at the release

The bank test builds its state from the bench's own traffic: 88 rounds (B0:
104) of one group of thread 1 inside a transaction, retired up to the first tag
of the fullest bank, flushed and squashed. Its first form waited a fixed time
between rounds and never finished in B0, because the pool's bank pointer turns
every cycle and every round then met it in the same phase; the rounds now start
in every phase. The model takes an ignored abort or flush as an epoch flip with
``EVENTS`` and nothing more.

With the mended RTL the top's bench and coverage pass (lines 100%, branches
99.59%), as do the slice's (100%, 100%) and the B0 top's, whose coverage was
measured for the first time (lines 100%, branches 99.61%). The one branch
missed at the top is the saturation of the controller's delay count at 65,535.
The top's mutant run catches 30 of 30 and 20 of 20, and CI's B0 mutant run on
the same commit passed.

Run fn-5
--------

Run fn-5 added one test for the retire unit's filter of aborts and flushes,
written before the mend and seen to fail on the retire unit of commit a3cd3d4
(a Verilator build of that RTL with the new bench and the model's rule). The
errors test sweeps an ignored event through the busy window of an abort of a
transaction and of a flush inside one, and follows it in the next cycle with
the other kind, in four sweeps.

.. list-table::
   :header-rows: 1

   * - test (run)
     - before the mend
     - after
   * - abort or flush in the cycle after one ignored in the last busy cycle
       (errors)
     - taken in all four sweeps: ``sts_replay_busy`` rose again two cycles
       after the ignored event, and the test ran into its watchdog
     - ignored with ``EVENTS``, ``sts_replay_busy`` falls with the begin hold
       after an abort and stays down, transaction state kept

The errors test's watchdog is 60,000 cycles. With the mend, every test of both
revisions passed in one local Verilator run each, and CI at commit a27c335
read the top's lines at 100% and branches at 99.59% (B0: 100% and 99.61%),
with 30 of 30 and 20 of 20 mutants caught at the top of both revisions. The
branch left is the controller's delay count saturating at 65,535, as before.
