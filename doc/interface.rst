Rafflesia-RAT interface
=======================

Rafflesia-RAT is the register-rename unit of one core. It renames two groups of
up to four instructions each cycle, one group on each decode port, and takes
retirement of up to eight instructions a cycle. This document gives every port
and register of ``rat_top`` and the outcome of every case in which requests
meet on one thread, tag or memory. It is written so that a testbench can be
built from it alone.

Cycle numbers below count rising edges of ``clk``. A transfer on a port
"happens in cycle c" when its signals are sampled at the rising edge that ends
cycle c.

Parameters
----------

======================  ======  ==============================================
Name                    Value   Meaning
======================  ======  ==============================================
``THREADS``             8       hardware threads, one slice each
``MAP_ENTRIES``         48      names per thread (32 architectural, 16 microcode)
``NAME_W``              6       width of a name
``TAGS``                640     physical tags, ``TAG_W`` = 10
``GROUP``               4       slots per group, three sources and one
                                destination each
log and queue depth     512     entries per thread
======================  ======  ==============================================

At reset, name n of thread t maps to tag ``t*48 + n`` in both the speculative
and the retirement map of that thread. The other 256 tags are free.

Ports
-----

Vectors that carry one field per slot are packed with slot s of port p at index
``4*p + s``. A field of width w for that slot is at ``[(4*p+s)*w +: w]``.
Source k of that slot is at index ``(4*p+s)*3 + k``. A per-port field of width
w is at ``[p*w +: w]``. A retire slot i uses index i, and a per-thread signal
uses index t.

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ==================================================
Port           Dir    Width  Function
=============  =====  =====  ==================================================
``clk``        in     1      core clock, 800 MHz
``rst_n``      in     1      core reset, active low, synchronized inside
``pclk``       in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``    in     1      APB reset, active low, synchronized inside
``scan_en``    in     1      scan shift enable, 0 in functional mode
``test_mode``  in     1      scan test mode, 0 in functional mode
``scan_in``    in     42     scan chain inputs
``scan_out``   out    42     scan chain outputs, 0 while ``test_mode`` is 0
=============  =====  =====  ==================================================

Decode
~~~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``dec_valid``          in     2      a group is offered on port p
``dec_thread``         in     6      thread of the group, 3 bits per port
``dec_epoch``          in     2      the thread's flush epoch as decode knows it
``dec_slot_valid``     in     8      slot holds an instruction
``dec_dst_valid``      in     8      slot writes a destination
``dec_dst_name``       in     48     destination name, 6 bits per slot
``dec_src_valid``      in     24     source is used
``dec_src_name``       in     144    source name, 6 bits per source
``dec_ready``          out    2      port p accepts a group in this cycle
``dec_thread_hold``    out    8      decode should hold thread t
=====================  =====  =====  ==========================================

Rename output
~~~~~~~~~~~~~

=====================  =====  =====  ==========================================
Port                   Dir    Width  Function
=====================  =====  =====  ==========================================
``ren_valid``          out    2      a renamed group is offered on port p
``ren_thread``         out    6      thread of the group
``ren_epoch``          out    2      the epoch the group entered with
``ren_stale``          out    2      the group was inside the unit when its
                                     thread was flushed
``ren_slot_valid``     out    8      as accepted
``ren_dst_valid``      out    8      as accepted (only with the slot valid)
``ren_dst_tag``        out    80     new tag of each destination
``ren_src_tag``        out    240    tag of each source
``ren_ready``          in     2      the scheduler takes the group on port p
=====================  =====  =====  ==========================================

Retire
~~~~~~

===================  =====  =====  ==============================================
Port                 Dir    Width  Function
===================  =====  =====  ==============================================
``ret_valid``        in     8      retire slot i is used
``ret_thread``       in     24     thread of slot i
``ret_name``         in     48     destination name of slot i
``ret_tag``          in     80     the tag that rename gave that destination
``ret_squash``       in     8      slot i discards its instruction
``ret_begin``        in     8      thread t begins a transaction
``ret_commit``       in     8      thread t commits its transaction
``ret_abort``        in     8      thread t aborts its transaction, or flushes
``ret_flush``        in     8      thread t flushes without ending a transaction
``sts_begin_hold``   out    8      retire must not send ``ret_begin[t]``
``sts_abort_req``    out    8      the unit asks retire to abort thread t
``sts_abort_cause``  out    8      1: log capacity, 0: tag pool pressure
``sts_replay_busy``  out    8      an abort or flush of thread t is in progress
``sts_rename_hold``  out    1      rename is held for lack of free tags
===================  =====  =====  ==============================================

APB
~~~

``apb_paddr`` (12), ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata`` (32), ``apb_pstrb`` (4), ``apb_pprot`` (3) are inputs and
``apb_prdata`` (32), ``apb_pready``, ``apb_pslverr`` outputs, as in APB4. They
are timed by ``pclk``. ``apb_pprot`` is ignored.

Rename
------

Transfers
~~~~~~~~~

A group is accepted on port p in every cycle in which ``dec_valid[p]`` and
``dec_ready[p]`` are both 1. ``dec_ready`` is a register output and does not
depend on ``dec_valid``. A group with no valid slot is accepted and renamed
like any other. A renamed group leaves port p in every cycle in which
``ren_valid[p]`` and ``ren_ready[p]`` are both 1. While ``ren_valid[p]`` is 1
and ``ren_ready[p]`` is 0, every ``ren_`` field of port p holds, except that
``ren_stale[p]`` may rise (see flushes).

Each group leaves on the port on which it entered. On one port, groups leave in
the order in which they were accepted. Between the two ports no order is kept.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A group accepted in cycle a, with ``ren_ready`` held at 1 and nothing for it to
wait on, is valid on ``ren_`` in cycle a+4. One that waits a cycle behind a
group of its own thread on the other port is valid in a+5. With groups of
different threads on the two ports, ``ren_ready`` held at 1, enough free tags
and no flush, both ports accept a group in every cycle, so eight instructions
are renamed per cycle.

Renaming a group
~~~~~~~~~~~~~~~~

The slots of a group are renamed in slot order, as if one after another:

* Source k of slot s gets the tag of its name from the latest slot before s in
  the same group that writes that name. With no such slot, it gets the tag that
  the thread's speculative map holds for the name.
* Destination of slot s gets a new tag from the pool. The speculative map
  then maps the name to that tag. Where two slots of a group write one name,
  the later one is left in the map.
* A slot without ``dec_slot_valid`` is ignored: its destination takes no tag
  and writes nothing. Its ``ren_dst_tag`` and ``ren_src_tag`` fields, and the
  source tags of any source whose ``dec_src_valid`` bit is 0, are 0.
  ``ren_dst_tag`` of a valid slot without a destination is 0.
* A name at or above ``MAP_ENTRIES`` is a protocol error that is not flagged.
  A source with such a name gets tag 0, and such a destination takes a tag
  but writes no map entry.

Back-to-back groups of one thread see each other: the second reads the map as
the first left it.

New tags are taken from a shared pool of all threads. Which free tag a
destination gets is not specified. A tag is never given out while it is
mapped, queued, held by a renamed instruction that has not retired or been
squashed, or given to another destination.

When rename waits
~~~~~~~~~~~~~~~~~

A group at the head of a port waits, and the port accepts no more than one
further group, in any cycle in which one of these holds:

* the thread's flush or abort is in progress (``sts_replay_busy[t]``), unless
  the group is stale;
* the group's epoch differs from the unit's epoch for the thread, so that its
  flush has not yet arrived on ``ret_``, unless it is stale;
* fewer free tags are prefetched than the group's valid destinations, counting
  port 0's group first when both go in one cycle;
* ``sts_rename_hold`` is 1;
* the other port holds an older group of the same thread (see protocol
  errors);
* the configuration registers have not yet been sent to the core domain after
  a reset.

``dec_ready[p]`` falls in the cycle after the first cycle in which a group
waits on port p, and the one group that may be accepted in that cycle is kept
behind it. ``dec_ready[p]`` rises again once both have gone on. No group is
ever dropped. The scheduler's ``ren_ready`` never makes a group wait inside
the unit beyond the room of the port's output queue: when the queue is full,
``dec_ready`` falls.

Retirement
----------

Retire has no ready signal. Each cycle it may send up to eight slots, at most
four of one thread, and a begin, commit, abort or flush per thread.

A slot with ``ret_squash`` 1 returns its tag to the pool. It changes no map and
may be for any thread, in any state. The core sends a squash slot for every
renamed instruction that it discards, including those of stale groups.

A slot with ``ret_squash`` 0 retires the instruction that wrote ``ret_name``
with ``ret_tag``. The thread's retirement map then maps the name to
``ret_tag``, and the tag that it mapped before (the old tag) is released:

* outside a transaction the old tag returns to the pool;
* inside a transaction the old tag is pushed to the thread's deferred-release
  queue, and the pair (name, old tag) to its undo log.

Slots of one thread in one cycle are applied in slot order: a slot that
retires a name written by an earlier slot of the same cycle releases that
slot's tag.

A non-squash slot whose name is at or above ``MAP_ENTRIES`` changes no map and
forwards nothing to later slots. Its own ``ret_tag`` is released in place of
an old tag, to the pool or, inside a transaction, to the queue and log.

Transactions
~~~~~~~~~~~~

In one cycle, ``ret_begin[t]`` is applied before that thread's slots, and
``ret_commit[t]``, ``ret_abort[t]`` and ``ret_flush[t]`` after them.

Begin
  The thread enters a transaction. ``sts_begin_hold[t]`` is 1 from the next
  cycle until the transaction has ended and, after a commit, until its queue
  has drained. In the B0 revision the hold ends with the transaction, or after
  an abort with the release, and a begin while the queue drains is taken.
  Every begin on ``ret_``, taken or ignored, makes ``sts_begin_hold[t]`` 1 in
  the next cycle.

Commit
  The thread leaves the transaction. Every tag in its deferred-release queue
  returns to the pool, four a cycle while at most two threads are draining or
  replaying (see sharing). The undo log is emptied at once. In B0 the tags
  that a transaction begun during the drain pushes stay in the queue until
  that transaction commits.

Abort
  Inside a transaction, the log is replayed newest entry first, four entries a
  cycle. Each entry maps its name back to its old tag in the retirement map,
  and returns to the pool the tag that it displaces. A log entry whose name is
  at or above ``MAP_ENTRIES`` changes no map, and the replay returns its tag to
  the pool. Then the retirement map is copied into the speculative map, and
  the thread is released. The entries that the transaction pushed to the queue
  are discarded, since their tags are back in the map. Outside a transaction
  an abort is a plain flush. In B0 the entries of earlier transactions that
  are still draining stay in the queue and drain.

Flush
  The retirement map is copied into the speculative map, and the thread is
  released. The log, the queue, a drain in progress and the transaction state
  are left as they are. A mispredicted branch inside a transaction is handled
  so, and the transaction continues.

``sts_replay_busy[t]`` is 1 from the cycle after the abort or flush is on
``ret_`` until the thread is released. ``dec_thread_hold[t]`` follows it.
While it is 1, retire must send no slot of thread t other than squash slots.
The core sends an abort or flush only once every instruction of the thread
older than the flush point has retired, in that cycle or before. It sends no
further abort or flush of the thread while ``sts_replay_busy[t]`` is 1, nor in
the cycle right after one, when the busy bit is not yet visible to it. Such an
event is a protocol error (``EVENTS``). Its epoch flip and stale marks are
applied as for any flush, but it starts no replay or copy of its own, so the
thread's maps are those that the first event leaves. Sent in the last busy
cycle, it leaves ``sts_replay_busy[t]`` and ``dec_thread_hold[t]`` to fall at
the release as they would without it.

Flush epoch and stale groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit keeps one epoch bit per thread, 0 at reset, and flips it when it takes
an abort or flush of the thread. Let f be the cycle in which ``ret_abort[t]``
or ``ret_flush[t]`` is 1. Every group of thread t whose epoch equals the unit's
epoch before the flip, that was accepted in cycle f+1 or earlier, and that has
not left ``ren_`` by the end of cycle f+1, is stale. A stale group is renamed
and leaves with ``ren_stale`` 1. Its destinations take new tags, which the core
must squash, but it never writes the speculative map, and its source tags are
not specified. The mark stays through later flushes, so a group is never taken
for current because the epoch has wrapped.

A group that is not stale and whose epoch differs from the unit's arrived ahead
of its flush. It waits until the flush has been taken and the thread released,
then renames against the restored map.

Decode flips its epoch for thread t in the cycle f in which the flush is on
``ret_``, and withdraws every group of the old epoch that it has not yet
handed over. It sends no group of the old epoch after cycle f, and no group of
the new epoch before cycle f+1. A group that arrives ahead of its flush is
therefore a protocol error of the core, and the wait above only keeps it from
writing the map. The wait cannot tell two flushes apart, so a second flush
while such a group waits would let it pass as current.

Sharing the drain and replay ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Drains and replays return tags to the pool through two shared ports of four
tags. Each cycle the two ports go to two threads that need them, replays before
drains and round robin among threads of one kind. While two or fewer threads
drain or replay, each moves four entries a cycle. With three or more they take
turns.

Deferred-release queue and undo log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each thread has 512 entries of log and of queue. A transaction that retires a
513th overwriting instruction is a protocol error (``LOG_OVERFLOW``). The entry
is not kept in log or queue, and its old tag is lost to the pool until reset.
When the log's free entries fall below ``LOG_RESERVE``, the unit requests a
capacity abort (``sts_abort_req[t]`` with ``sts_abort_cause[t]`` 1). The
request follows the log count and ``LOG_RESERVE`` in every cycle, so it is
raised again in the cycle after it closes while the free entries are still
below ``LOG_RESERVE``, and a write of ``LOG_RESERVE`` can raise or close it.
The core must stop retiring the thread's transactional instructions within the
reserve.

Both memories are single-port macros. Pushes and drain reads of one queue never
meet in the base revision, since a thread cannot begin while it drains. In B0
they meet when a transaction begins during the drain, with these outcomes in
one cycle:

==================================  ===========================================
Requests                            Outcome
==================================  ===========================================
push that completes a word, and     the push is taken and the drain reads in a
drain read                          later cycle
push into staging only, or one      both are taken
that a full queue drops, and
drain read
abort and drain read                the abort's reload of the word at the
                                    committed end takes the macro, and the
                                    drain reads in a later cycle
push, drain read and reload         cannot meet: the reload is in the cycle
                                    after the abort, when the thread is
                                    replay-busy and sends no slot that pushes
replay and drain read               the replay goes on and the drain waits
==================================  ===========================================

The drain stops at the end of the committed entries, so it never frees a tag
that the open transaction pushed, and an abort leaves the committed entries
to drain. A thread's queue holds at most 512 entries of all its transactions
together. In B0 a push that finds it full is dropped from the queue alone
(``LOG_OVERFLOW``), and its tag is lost to the pool if the transaction
commits.

Tag pool and transaction controller
-----------------------------------

The pool holds every tag that nobody owns. ``FREE_COUNT`` is its size.
``sts_rename_hold`` is 1 while ``FREE_COUNT`` is below ``HOLD_LEVEL``, and
rename of both ports then waits. The pool is also under pressure while a group
waits for tags that no prefetch slot can supply, because every bank with an
empty slot has no free tag (see the specification, Tag pool). This can happen
with ``FREE_COUNT`` above ``HOLD_LEVEL`` when nearly every free tag lies in one
bank, and it holds no rename. If the pressure lasts for ``ABORT_DELAY`` cycles,
or ``FREE_COUNT`` falls below ``ABORT_LEVEL``, the unit requests an abort
(``sts_abort_req[t]`` with cause 0) of the thread with the most log entries,
the lowest index on a tie. Only threads in a transaction, not replaying and
without a pool request of their own open are eligible, and only if the largest
log is not empty. A thread
with a capacity request open is eligible for the pool request, and then shows
cause 1. One such request is open at a time. It is closed by the thread's next
commit, abort or release from a replay, and the core ignores a request for a
transaction that has already ended. A thread whose request closes while its
transaction stays open, as at the release of a flush, is eligible again. The
delay count starts again when the request closes or the pressure ends.

With every thread at rest the pool holds 256 tags. ``HOLD_LEVEL`` must be
set at or below that, because a higher level holds rename for good while every
log is empty, and the controller then has nothing to abort.

A free of a tag that is already free (in the pool, or freed twice in one cycle)
sets ``DOUBLE_FREE`` and is otherwise ignored: ``FREE_COUNT`` stays exact.
With f the cycle in which the tag reaches the pool on its free lane, four
cycles after its retire or squash slot is on ``ret_``, the bit is set in
``ERRORS`` from cycle f+3. A read of ``ERRORS`` whose snapshot is taken in
cycle f+3 or later returns it, and one taken in cycle f+2 or earlier does not.

Protocol errors
---------------

Each sets a sticky bit in ``ERRORS`` and has the outcome given.

=====================  =======================================================
Error                  Outcome
=====================  =======================================================
``SAME_THREAD``        Groups of one thread are accepted on both ports in one
                       cycle, or one is accepted while an older group of its
                       thread waits on the other port. The older group renames
                       first, and of two accepted in one cycle port 0's. A
                       waiting group goes before any newer group of its thread.
``BEGIN_HELD``         A begin while ``sts_begin_hold[t]`` is 1, or in the
                       cycle after the thread's previous begin (the hold is not
                       yet visible to retire then). The begin is ignored: the
                       thread's slots are applied as before it.
``LOG_OVERFLOW``       See the log. The entry is dropped.
``DOUBLE_FREE``        See the pool. The free is ignored, and the bit is in
                       ``ERRORS`` from the third cycle after the one in
                       which the free reaches the pool.
``RETIRE``             A non-squash slot of a thread in a cycle in which its
                       ``sts_replay_busy`` bit is 1, the last such cycle
                       included, or a fifth slot of one thread in one
                       cycle. The slot is
                       ignored: no map changes and no tag is freed. Squash
                       slots count toward the four slots of their thread.
``EVENTS``             Commit and abort of one thread in one cycle: the abort
                       is taken and the commit ignored. An abort or flush while
                       the thread is busy, or in the cycle after its previous
                       abort or flush: see transactions. Abort and flush of
                       one thread in one cycle are taken as the abort, without
                       an error. A commit or begin while a flush of the thread
                       is in progress is handled as at any other time.
=====================  =======================================================

A commit outside a transaction does nothing.

Resets
------

``rst_n`` resets the core domain: maps, pool, log and queue pointers,
controller and pipelines. Groups inside the unit are lost. ``presetn`` resets
the APB domain. Each reset is synchronized to its own clock and may be applied
alone.

While the core domain is in reset, ``dec_ready``, ``ren_valid``, ``sts_`` and
``dec_thread_hold`` outputs are 0, except ``sts_rename_hold``, which is 1.
Retire inputs are ignored. While the APB domain is in reset, from at most four
``pclk`` cycles after ``presetn`` falls, ``dec_ready`` is 0 and
``sts_rename_hold`` is 1 as well. After either reset ends, every configuration
register is sent to the core domain again. ``dec_ready`` stays 0 and
``sts_rename_hold`` 1 until that is done.

A core reset clears ``ERRORS`` and leaves the configuration registers as they
are. An APB reset alone returns the configuration registers to their defaults
and leaves ``ERRORS`` as it is. An APB access that needs the core domain (reads
of core status, writes to ``ERRORS``) while the core is in reset completes with
``apb_pslverr`` 1 and read data 0.

APB registers
-------------

Every access completes in two or more ``pclk`` cycles (``apb_pready`` may be
held low). Offsets not listed read 0 and ignore writes without an error.
Writes to RO registers are ignored without an error. ``apb_pstrb`` selects the
bytes written. ``apb_paddr[1:0]`` is ignored. A configuration write completes
without waiting for the core domain, unless an earlier configuration transfer
is still under way, and then it waits for that transfer. With no other
transfer between the domains under way and no further configuration write
right after it, the core uses the new value from at most three ``pclk`` cycles
after the write completes. Otherwise the configuration is sent, with every
value written so far, once the channel is free and no configuration write is
selected.

========  ===============  ======  ==========  =================================
Offset    Name             Access  Reset       Content
========  ===============  ======  ==========  =================================
0x000     ``ID``           RO      0x52415401  fixed identification
0x004     ``HOLD_LEVEL``   RW      24          [9:0] rename holds below this
0x008     ``ABORT_LEVEL``  RW      12          [9:0] abort request below this
0x00C     ``ABORT_DELAY``  RW      256         [15:0] cycles of pool pressure
0x010     ``LOG_RESERVE``  RW      32          [9:0] free log entries kept,
                                               must be at most 512
0x020     ``FREE_COUNT``   RO      256         [9:0] tags in the pool (core)
0x024     ``ERRORS``       RW1C    0           sticky protocol errors (core)
0x028     ``TXN``          RO      0           [7:0] in transaction, [15:8]
                                               draining, [23:16] replay busy (core)
0x040+4t  ``LOG_COUNT``    RO      0           [9:0] log entries of thread t (core)
========  ===============  ======  ==========  =================================

``ERRORS`` bits: 0 ``SAME_THREAD``, 1 ``BEGIN_HELD``, 2 ``LOG_OVERFLOW``, 3
``DOUBLE_FREE``, 4 ``RETIRE``, 5 ``EVENTS``. A write to ``ERRORS`` clears, of
the bits written as 1, exactly those that a read started at the same ``pclk``
edge would return. A bit set later stays set.

Core registers are read from a snapshot taken in the core domain when the
access starts. With no other transfer under way between the domains and no
configuration waiting to be sent, the access starts at the ``pclk`` edge that
ends its setup phase. Otherwise the access starts at the first ``pclk`` edge,
from that one on, at which no earlier transfer is under way between the domains
and no configuration is waiting to be sent. The snapshot holds the core
registers of the ``clk`` cycle that ends at the third ``clk`` edge after the
edge at which the access starts.
