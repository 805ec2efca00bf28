Rafflesia-RAT specification
===========================

Rafflesia-RAT is the register-rename unit of one core of an eight-thread
server processor. There is one unit per core, 32 in the chip. Each cycle it
renames two groups of up to four instructions, each group from a different
thread, and retires up to eight instructions, at most four of one thread.

Inside a hardware transaction the unit takes no checkpoint of the map. When an
instruction that overwrites a name retires inside a transaction, the tag that
it displaces goes to the thread's deferred-release queue instead of the pool,
and the old mapping (name and tag) goes to the thread's undo log. A commit
drains the queue to the pool at four tags a cycle. An abort replays the log
newest entry first at four entries a cycle, restoring the retirement map and
freeing the displaced tags, and then copies the retirement map into the
speculative map.

The unit is built in the ASAP7 PDK for 800 MHz at the slow corner (SS, 0.63 V,
100 C). What is seen at the ports and registers, and the outcome wherever
requests meet on one thread, tag or memory, is specified in the interface
specification. This document describes how the unit is built. Areas, cell
counts, delays and power given here are plan estimates or budgets, marked as
such, until runs replace them. None has been measured yet.

Parameters
----------

The parameters live in ``rtl/rat_pkg.sv``.

=================  =====  =====================================================
Name               Value  Meaning
=================  =====  =====================================================
``THREADS``        8      threads, one slice each
``MAP_ENTRIES``    48     names per thread, 32 architectural and 16 microcode
                          temporaries (sizing parameter, see cell estimates)
``NAME_W``         6      width of a name
``TAGS``           640    physical tags, ``TAG_W`` = 10
``GROUP``          4      slots per group, ``SRCS`` = 3 sources a slot
``PORTS``          2      decode and rename ports
``RETIRE``         8      retire slots a cycle
``BANKS``          8      pool banks, ``BANK_TAGS`` = 80 (bank = tag mod 8)
``ENTRY_W``        16     log and queue entry, name [15:10] and tag [9:0]
``WORDS``          128    words of a 128x64 macro, four entries a word
``ENTRIES``        512    log or queue entries per thread
``PTR_W``          9      entry pointer
``OCC_W``          10     occupancy, 0 to 512
``SLICE_CHAINS``   4      scan chains in a slice
``TOP_CHAINS``     10     scan chains in the top, ``CHAINS`` = 42 in all
=================  =====  =====================================================

At reset, name n of thread t maps to tag ``t*MAP_ENTRIES + n`` in both maps of
that thread, and the other tags are free.

Levels and partitioning
-----------------------

The unit has two levels. The slice ``rat_slice`` holds the state of one thread.
It is hardened once and placed eight times. The top ``rat_top`` holds what the
threads share and the eight slice instances.

================  =============================================================
Level             Contents
================  =============================================================
``rat_slice``     speculative and retirement maps of ``MAP_ENTRIES`` x 10 bits
                  in flops, the dependency check within a group, the
                  retirement map update, the undo log and the deferred-release
                  queue (one 128x64 macro each) with their staging registers,
                  the queue controller module, and the free FIFO ahead of the
                  drain and replay port
``rat_top``       decode input registers and credits, the tag pool, steering,
                  the output mux chain and output queues, the retire input
                  register and slot selection, the free-bus merge, the drain
                  and replay arbiter, per-thread transaction state (begin hold,
                  replay busy, epochs, stale marks), the transaction
                  controller, the APB registers and crossings, and the reset
                  synchronizers
================  =============================================================

The top ties the input ``slice_thread`` of slice t to t. It selects only the
reset values of the maps.

Rename pipeline
---------------

A group passes four registers between ``dec_`` and ``ren_``. With cycle a the
cycle in which the group is accepted on ``dec_``:

=====  =====  ======  ==================================  =====================
Cycle  Stage  Level   Work                                Register at the end
=====  =====  ======  ==================================  =====================
a      D1     top     transfer on ``dec_``, credit count  decode input register
                                                          with one skid entry,
                                                          by the north edge
a+1    D2     top     wait checks, tag assignment from    slice input register
                      the prefetched tags, stale mark,
                      steering to the slice of the
                      group's thread
a+2    D3     slice   map read, dependency check within   slice output register
                      the group, map write
a+3    D4     top     output mux chain along the spine    output queue
a+4           top     group valid on ``ren_``
=====  =====  ======  ==================================  =====================

A group that nothing makes wait is valid on ``ren_`` in cycle a+4. A group that
waits one cycle in D2 behind a group of its own thread on the other port is
valid in a+5. There is no spare stage, because a fifth register would put such
a group at a+6, beyond the limit of five cycles.

Groups wait only in D2, held in the decode input register. The reasons are
listed in the interface specification under "When rename waits". Stages after
D2 do not stall. A group that leaves D2 reaches the output queue two cycles
later, whatever ``ren_ready`` does, because the credit count keeps room for it.

``dec_ready`` is a register output. When a group starts to wait in D2,
``dec_ready`` falls in the next cycle, and the group that may be accepted in the
cycle of the first wait is kept in the skid entry. Each port's credit count
covers the groups between D1 and the output queue. The output queue has five
entries a port. With ``ren_ready`` held at 1, one group sits at the queue head
and three are between D1 and the queue at the end of each cycle, and the group
that the registered ``dec_ready`` lets in next must also find room, so five
entries let a port accept a group in each cycle.

D3 reads the speculative map, resolves sources against earlier slots of the
group, and writes the map, all in one cycle. Back-to-back groups of one thread
therefore read in D3 the map as the previous group left it, and no bypass is
needed. Source k of slot s takes the new tag of the latest earlier slot of the
group that writes the same name, or else the map entry. A name at or above
``MAP_ENTRIES`` reads 0 and is not written. The slice computes all twelve
source tags whatever the source valid bits are, and the top sets the fields of
invalid slots and sources to 0. Thread, epoch, stale mark, slot valids and new
tags travel beside the slice in a pipeline of the top and join the source tags
in D4.

Each group leaves on the port on which it entered. The output mux chain runs
along the spine past the eight slices, one chain a port, because the spine's
horizontal routing (M2, M4 and M6) cannot carry wide buses to one point.

Tag pool
--------

The pool keeps the free tags as a 640-bit bitmap in eight banks of 80 tags.
Each bank has two prefetch slots, sixteen in all. In every cycle a bank refills
each of its slots that is empty or whose tag a destination takes in that cycle.
The first slot takes the bank's lowest free tag (find-first) and the second its
highest (find-last). A bank with one free tag fills one slot only. A refilled
tag leaves the bitmap at the end of the cycle and is valid in its slot from the
next cycle.

In D2 the destinations of port 0's group, then those of port 1's, take valid
prefetched tags in bank order, starting from a bank pointer that rotates past
the last bank used so that the banks are drawn evenly. A group waits when fewer
prefetched tags are valid than it has valid destinations, counting port 0's
group first when both go in one cycle.

A slot is refilled in the cycle in which its tag is taken. A slot refilled only
when it was empty at the start of a cycle serves a destination every other
cycle, so sixteen such slots give exactly eight tags a cycle with no margin. In
simulation that rule gave 7.992 instructions a cycle and a latency of six in
the workload, because banks with up to 144 free tags in the pool still ran
down to zero to three free tags each. The same-cycle refill costs about three
gate levels after the D2 decision on the path to the bitmap. The slots' valid
bits, ranks and total for the next cycle are computed for each of the four
outcomes of the decision (neither port, port 0, port 1, both), and the
decision only selects among them.

A bank that runs dry leaves its two slots empty and the other banks go on. Note
that a group with n destinations needs valid slots in at least half as many
banks, rounded up. When nearly every free tag sits in one bank, a group of
three or four destinations waits although ``FREE_COUNT`` is above
``HOLD_LEVEL``. Tags deferred by an open transaction then come back only by its
commit or abort, so the wait can last for good. The pool therefore flags when
no empty slot can refill (every bank with an empty slot has an empty bitmap),
and rename flags when a port head that could otherwise go alone waits for
tags. The controller registers the two together as a starved prefetch and
treats it as pool pressure, as below.

``FREE_COUNT`` counts the bitmap and the valid prefetch slots. It is a
population count built from balanced adder trees and registered in two stages
(the count of each bank, then the sum of the banks and the slot total), so it
lags the pool by exactly two cycles and stays exact on a double free. A
running counter would need to know, for each of sixteen free lanes, whether its
tag was already free, which is a 640-entry lookup per lane. A free of a tag that is set in the bitmap or held in
a prefetch slot, or of one tag on two lanes in one cycle, sets ``DOUBLE_FREE``
and is otherwise ignored.

The double-free checks take two register stages. At the end of the cycle in
which a free is on its lane at the pool (cycle f, R5 for a retire or squash
slot), each lane's compare with the prefetch slots, each lane's compare with
the lanes below it and the test against the bitmap of every sixteen tags are
registered. In cycle f+1 they are merged into the pool's flag, and in cycle
f+2 the flag sets the sticky bit, so ``DOUBLE_FREE`` is set in ``ERRORS`` from
cycle f+3, which is r+7 for a slot on ``ret_`` in cycle r. The checks are
split because in one stage they formed the top's deepest path, 19 logic levels
in the routed top of run top-9.

The 640 tags hold the 384 tags mapped at any time (eight threads of 48 names)
and 256 for renamed instructions that have not retired and for deferred
releases. Because every deferred release holds one of those 256 tags, the
queues and logs of all threads together can hold at most 256 entries in
legal operation, half of one thread's 512. The capacity abort and
``LOG_OVERFLOW`` therefore only guard against a faulty core. Background on the map-table organization and on how throughput
depends on the number of rename registers is given in "Low-cost register
renaming by iterative reuse of storage resources", section 1.
The tag-reuse scheme of section 2 of that paper is not used in this design.

Retire pipeline and free lanes
------------------------------

With cycle r the cycle in which a slot or event is on ``ret_``:

=====  =====  ======  ==========================================================
Cycle  Stage  Level   Work
=====  =====  ======  ==========================================================
r      R1     top     retire input register by the south edge
r+1    R2     top     slot-select mask and filtered events for each slice,
                      sent with the names and tags of all eight slots through
                      the south channels
r+2    R3     slice   retirement map update in slot order, old tags to the free
                      lanes or to queue and log staging
r+3    R4     top     free-lane merge into the pool's lane registers
r+4    R5     top     bitmap update at the end of the cycle, first stage of the
                      double-free checks
=====  =====  ======  ==========================================================

In R2 the top selects, for each slice, the slots that are valid, not squash, of
its thread, among the first four of that thread in the cycle, whose thread was
not replay-busy in R1. Replay-busy is the ``sts_replay_busy`` bit of the slot's
own cycle on ``ret_``, registered with the slot, because the busy register may
fall at the end of that cycle. It flags ``RETIRE`` for the others. Begin while held or in
the cycle after the thread's previous begin is dropped and flagged
(``BEGIN_HELD``), and commit with abort in one cycle becomes abort alone
(``EVENTS``). An abort or flush that reaches R1 while its thread is replay-busy
(``sts_replay_busy`` 1 in the cycle in which it was on ``ret_``), or that
follows an abort or flush of its thread on ``ret_`` in the cycle before, taken
or not, also flags ``EVENTS``. It flips the epoch and marks stale groups as any flush does, but it
is not passed to the slice, so it starts no replay or copy and leaves the
thread's busy, replay and transaction state as they were. The taken abort and
flush are registered in R1 apart from the raw events, and ``sts_replay_busy``,
``dec_thread_hold`` and the controller's eligibility are formed from the taken
ones, so an ignored event in the last busy cycle does not extend them.

In R3 the slice applies begin before the slots and commit, abort or flush after
them. For each selected slot in slot order, the old tag is the retirement map
entry, or the tag of the latest earlier slot of the cycle with the same name.
The map entry then takes the slot's tag, and the latest slot wins. Outside a
transaction the old tag goes to free lane i, inside a transaction to the queue
and, with its name, to the log.

Tags return to the pool on sixteen lanes a cycle:

* Eight retire lanes. Lane i carries the old tag of retire slot i from the
  slice that owns the slot, or the tag of squash slot i from the top, delayed
  to R4. Slices drive 0 on lanes they do not own, and the top merges the eight
  slices and its squash lanes with an OR chain along the spine.
* Two shared drain and replay ports of four tags each, granted to two slices a
  cycle, replays before drains and round robin within each kind.

While two or fewer threads drain or replay, each moves four entries a cycle.
With three or more active they take turns. A drain transfer carries the
committed entries of one word, so the two ports return at most eight tags a
cycle, and fewer when committed entries start or end inside words. When nearly
every retired tag is deferred, as in B0 with every thread in back-to-back short
transactions, rename cannot outrun the ports, and it runs below eight a cycle
unless the transactions commit whole words. Four tags a cycle for each of the
eight slices would need 32 lanes into the bitmap, which would cost more than
the rest of the top.

Transactions
------------

Each slice keeps its thread's transaction state, log, queue and replay. The top
keeps a copy of what it needs per thread: in transaction, draining (set at
commit, cleared by ``st_drain_done``), replay busy (set when it takes an abort
or flush in R1, cleared by ``st_copy_done``), the flush epoch and the begin
hold. ``st_log_count`` feeds the transaction controller and the capacity
request.

Log and queue
~~~~~~~~~~~~~

Both memories are single-port 128x64 macros without a write mask. Each holds
four 16-bit entries a word, entry k at bits [16k+15:16k], with the name in
[15:10] and the tag in [9:0] (the queue's name field is unused). Each memory has
a staging register that packs entries into full words, so a word is written
only when it is full. Up to four entries are pushed a cycle in slot order,
which completes at most one word a cycle. Pointers count entries in 9 bits and
occupancy in 10 bits, so that 512 entries are not taken for empty. The log is a
stack and the queue a circular FIFO. The queue controller is a separate module
in which the macro's write enable and address are decided in one place, because
the B0 revision changes that arbitration.

Begin and commit
~~~~~~~~~~~~~~~~

Begin sets the thread in transaction. Commit clears it, empties the log at once
and starts the drain from head to tail, staged entries included. The slice
reads ahead while its free FIFO has room and sustains four tags a cycle while
it is granted in each cycle. ``st_draining`` is 1 until the last entry has gone
to the drain port, and ``st_drain_done`` then pulses for one cycle, also for an
empty queue. The top holds the thread at begin (``sts_begin_hold``) from the
cycle after begin until the drain has ended. There is no gap after a commit,
and in the base revision pushes cannot meet drain reads. A commit outside a
transaction does nothing.

Abort and flush
~~~~~~~~~~~~~~~

An abort inside a transaction replays the log newest entry first, staged
entries first and then one macro word a cycle from the newest, four entries a
cycle. Each entry maps its name back to its old tag in the retirement map and
frees the tag that it displaces through the drain and replay port. Within a
word the entries are applied newest first with forwarding, so that an older
entry of one name displaces the tag that the newer entry restored. The queue
entries of the transaction are discarded, and nothing older. Once the log is
empty and no group of the thread is left in D3, the retirement map is copied
into the speculative map in one cycle. ``st_copy_done`` pulses in the cycle
after the copy and releases the thread at the top. Displaced tags still in the
free FIFO go on draining after the copy.

An abort outside a transaction, and a flush, copy the retirement map in the
cycle after they are taken, with no replay. A flush leaves the log, the queue, a
drain in progress and the transaction state as they are, so a mispredicted
branch inside a transaction does not end it.

The top guarantees that a replay-busy thread gets no non-squash retire slot and
no group in D3 that is not stale. The copy therefore cannot meet a rename write.

Capacity
~~~~~~~~

When the log's free entries fall below ``LOG_RESERVE``, the top requests a
capacity abort (``sts_abort_req[t]`` with ``sts_abort_cause[t]`` 1). A push
beyond 512 entries is dropped from log and queue, its old tag is lost to the
pool until reset, and ``st_log_overflow`` pulses so that the top sets
``LOG_OVERFLOW``.

Flush epochs and stale groups
-----------------------------

The core flips a per-thread epoch bit at each flush and sends it with each
group. The top keeps a copy, flipped when it takes the abort or flush in
R1, and ``dec_thread_hold[t]`` tells decode to hold the thread from the next
cycle until the thread is released.

When the top takes the flush, it marks as stale all groups of the thread that
are inside the unit with the old epoch, including one accepted in that cycle.
The mark travels with the group and leaves on ``ren_stale``. A stale group is
renamed and takes new tags, which the core squashes. A stale group that leaves
D2 after the mark carries ``rn_stale`` 1, and the slice does not write the
speculative map for it. A stale group that was already in D3 when the flush was
taken has written the map, and the copy overwrites that write before any later
group reads the map. A group
with the new epoch that arrives before the flush has been taken waits in D2
until the copy is done.

The mark is needed because the epoch is one bit. After two flushes a group from
before the first one carries the current epoch again, and only the mark keeps it
from being taken for current.

Transaction controller
----------------------

The controller at the top compares ``FREE_COUNT`` with the APB levels.

* Below ``HOLD_LEVEL``, ``sts_rename_hold`` is 1 and both ports wait.
* The pool is under pressure while the count is below ``HOLD_LEVEL`` or the
  prefetch is starved (see Tag pool). A starved prefetch holds no rename.
* If the pressure lasts for ``ABORT_DELAY`` cycles, or the count falls below
  ``ABORT_LEVEL``, it requests an abort (cause 0) of the eligible thread with
  the most log entries, the lowest index on a tie, and only if that log is not
  empty.

A thread is eligible while it is in a transaction, not replaying, not taking a
flush and without a pool request of its own open. One pool request is open at a
time. It is closed by the thread's next commit, abort or release from a
replay, and the core ignores a request for a transaction that has ended. A
request closed by the release of a flush leaves the transaction open and the
thread eligible again. The delay count restarts when the request closes or the
pressure ends. Without the rule on an empty log,
pool pressure from tags in flight alone would abort thread 0 after each abort
delay.

A capacity request is closed alike. When both causes apply to one thread, the
capacity cause is shown.

APB and clock-domain crossings
------------------------------

The APB4 registers live in the ``pclk`` domain and are listed in the interface
specification. Configuration (``HOLD_LEVEL``, ``ABORT_LEVEL``, ``ABORT_DELAY``,
``LOG_RESERVE``) crosses to ``clk`` by a four-phase request and acknowledge
handshake through ``rat_sync``, with the data held stable while the request is
up. A read of a core register (``FREE_COUNT``, ``ERRORS``, ``TXN``,
``LOG_COUNT``) requests a snapshot taken in the core domain when the access
starts, and a write to ``ERRORS`` crosses the same way. For these two accesses
``apb_pready`` stays low until the handshake is acknowledged. A configuration
write waits only while an earlier configuration transfer is under way.

The APB domain keeps a synchronized copy of the core reset. An access that
needs the core domain while that copy shows the core in reset, including one
whose handshake was under way when the reset began, completes with
``apb_pslverr`` 1 and read data 0. The core domain keeps a flag that shows its
configuration is current. The flag is cleared by the core reset and by a
synchronized copy of the APB reset, and set when the APB side has sent all
configuration registers again after a reset. Rename waits while the flag is
clear.

Every crossing and every reset input is bounded by ``set_max_delay`` of one
core period (1.25 ns) and has no hold check. No other path crosses between
``clk`` and ``pclk``.

Resets
------

Both resets are active low and synchronous at the flops, because ASAP7 has no
scan flop with an asynchronous reset. Each is synchronized to its clock by
``rat_reset_sync``. The clock must run while its reset is low, and each reset
must be held low for at least eight cycles of its clock. Either reset can be
applied alone and at any time.

The top's synchronized core reset drives each slice's ``rst_n`` from a
register, and the slice registers it once more, so the slices leave reset two
cycles after the top's logic. The top ignores ``ret_`` until the slices are out
of reset.

=================  ============================================================
Reset              Effect
=================  ============================================================
core (``rst_n``)   Maps, pool, prefetch slots, pointers, transaction state,
                   controller and both pipelines are reset and groups inside
                   the unit are lost. Log and queue macros are not cleared.
                   ``ERRORS`` is cleared, and the configuration registers keep
                   their values. After the reset the configuration registers
                   are sent again, and ``dec_ready`` stays 0 and
                   ``sts_rename_hold`` 1 until that is done.
APB (``presetn``)  The configuration registers return to their defaults, and
                   ``ERRORS`` keeps its value. The core domain is left
                   running, waits at rename until the defaults have been
                   sent, and then goes on.
=================  ============================================================

While the core domain is in reset, ``dec_ready``, ``dec_thread_hold``,
``ren_valid`` and the ``sts_`` outputs are 0, except ``sts_rename_hold``, which
is 1. While the APB domain is in reset, ``apb_pready`` and ``apb_pslverr`` are
0.

Slice boundary
--------------

The boundary is fixed in ``rtl/rat_slice.sv``. Every slice input is captured by
a register inside the slice before use, and each slice output comes straight
from a register, with no logic between register and pin. The static
``slice_thread`` is the only exception. In the table, c is the cycle in which
the top drives the slice's inputs, which the slice captures at the end of c. In
the packed vectors slot s is at ``[s*w +: w]`` and source k of slot s at
``[(3*s+k)*w +: w]`` for a field of width w, and retire slot or lane i at
``[i*w +: w]``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 12 53

   * - Port
     - Dir
     - Width
     - Valid in
     - Content
   * - ``clk``
     - in
     - 1
     -
     - core clock, pin at the middle of the pin edge
   * - ``rst_n``
     - in
     - 1
     -
     - synchronized core reset from a top register
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     -
     - the slice's four scan chains
   * - ``slice_thread``
     - in
     - 3
     - static
     - slice index, selects the reset values of the maps
   * - ``rn_valid``
     - in
     - 1
     - c (D2)
     - a group of this thread
   * - ``rn_stale``
     - in
     - 1
     - c (D2)
     - the group must not write the speculative map
   * - ``rn_dst_valid``
     - in
     - 4
     - c (D2)
     - slot valid and destination valid
   * - ``rn_dst_name``
     - in
     - 24
     - c (D2)
     - destination names
   * - ``rn_dst_tag``
     - in
     - 40
     - c (D2)
     - new tags from the pool
   * - ``rn_src_name``
     - in
     - 72
     - c (D2)
     - source names
   * - ``rn_src_tag``
     - out
     - 120
     - c+2 (D4)
     - tags of all twelve sources, valid bits not applied, may change in c+3
   * - ``rt_valid``
     - in
     - 8
     - c (R2)
     - slot i retires an instruction of this thread
   * - ``rt_name``
     - in
     - 48
     - c (R2)
     - names of all eight slots
   * - ``rt_tag``
     - in
     - 80
     - c (R2)
     - tags of all eight slots
   * - ``rt_begin``, ``rt_commit``, ``rt_abort``, ``rt_flush``
     - in
     - 1 each
     - c (R2)
     - this thread's events, filtered by the top
   * - ``fr_valid``
     - out
     - 8
     - c+2 (R4)
     - lane i carries an old tag, for one cycle
   * - ``fr_tag``
     - out
     - 80
     - c+2 (R4)
     - old tags, 0 on lanes not owned
   * - ``dr_req``, ``dr_replay``
     - out
     - 1, 1
     - registered
     - tags waiting to be handed over, and whether they come from a replay
   * - ``dr_grant``
     - in
     - 1
     - x
     - the top reads ``dr_valid`` and ``dr_tag`` in x+1
   * - ``dr_valid``
     - out
     - 4
     - x+1
     - up to four tags, 0 in any cycle not preceded by a grant
   * - ``dr_tag``
     - out
     - 40
     - x+1
     - the tags
   * - ``st_log_count``
     - out
     - 10
     - registered
     - log entries, 0 to 512, staged entries included
   * - ``st_txn``
     - out
     - 1
     - registered
     - in transaction
   * - ``st_busy``
     - out
     - 1
     - registered
     - replay or copy in progress
   * - ``st_copy_done``
     - out
     - 1
     - registered
     - pulse in the cycle after the copy, falls with ``st_busy``
   * - ``st_draining``
     - out
     - 1
     - registered
     - drain in progress
   * - ``st_drain_done``
     - out
     - 1
     - registered
     - pulse after the last entry has gone to the port
   * - ``st_log_overflow``
     - out
     - 1
     - registered
     - pulse when an entry beyond 512 is dropped

The slice has 567 signal pins and the clock pin. Grants come from a registered
arbiter and lag the request by two cycles, so a slice that has nothing left
when a grant arrives drives ``dr_valid`` 0. To sustain four tags a cycle under
a grant in each cycle, the slice keeps a small FIFO of ready words ahead of the
port and reads the macro ahead while there is room.

Memories
--------

Each slice has two ``rat_sram_128x64`` wrappers around the kit's
``fakeram7_128x64``, one for the log and one for the queue.

=====================  ========================================================
Property               Value
=====================  ========================================================
organization           128 words of 64 bits, one read or write a cycle
outline                16.72 x 21.6 um (361 um2)
signal pins            138, all on one 21.6 um edge on M4
supply pins            VDD and VSS stripes on M4
read                   data on ``rd_out`` in the cycle after the access, read
                       before write, undefined after a cycle without enable
write mask             none
timing view            typical corner only (0.7 V, 25 C)
power                  3 mW each for the power-grid analysis (requirement)
=====================  ========================================================

The kit ships no behavioural model of this macro, so the testbench uses the
project's model (``tb/models/fakeram7_128x64.sv``). Because the timing view is
typical only, slack on a macro path is an estimate and carries the 10%
derate applied to typical-only views.

Clocks and modes
----------------

========  =========================  =========================================
Clock     Period                     Note
========  =========================  =========================================
``clk``   1.25 ns (func), 10 ns      core clock, port at the top's southwest
          (shift)                    corner
``pclk``  10 ns in both modes        APB clock, asynchronous to ``clk``
========  =========================  =========================================

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Setup is
checked at SS (0.63 V, 100 C) and hold at SS and FF (0.77 V, 0 C), with 5%
on-chip variation early and late on cells and nets.

=======  =============================  =======================================
Mode     Case analysis                  Use
=======  =============================  =======================================
func     ``scan_en`` 0, ``test_mode``   normal operation at 800 MHz
         0
shift    ``scan_en`` 1, ``test_mode``   scan shift at 100 MHz on both clocks,
         1                              4 ns each way on all ports
=======  =============================  =======================================

In ``func`` no scan port carries a timed path. ``scan_in`` drives only the scan
inputs of flops, and each ``scan_out`` is gated by ``test_mode``. Clock gates
are ``ICG`` cells behind ``rat_clock_gate``, with SE on ``scan_en`` so that
gated registers shift.

The ``shift`` constraints leave ``scan_en`` free instead of holding it at 1,
because OpenSTA passes no clock edge through an ICG whose SE is a constant 1
and would leave every gated register untimed. Functional paths are then timed
at the shift period as well. In the slice ``scan_en`` has the 4 ns budget of
every port. At the top it loads flops of both clocks, which keep no phase to
each other in shift, so it is bounded to 1.25 ns like the resets, and the
flow times it to that bound.

Scan
----

Scan flops and chains are inserted by the flow after synthesis. A chain holds
at most 600 flops and stays within one level and one clock domain.

========  ======  =============  ==============================================
Level     Chains  Flops at most  Note
========  ======  =============  ==============================================
slice     4       2,400          ``clk`` only, 800 flops in the maps alone
top       10      6,000          ``clk`` chains and separate chains for the
                                 ``pclk`` domain
========  ======  =============  ==============================================

``scan_in[4*t+k]`` and ``scan_out[4*t+k]`` serve chain k of slice t, and
``scan_in[32+j]`` and ``scan_out[32+j]`` chain j of the top. A chain does not
end on the first stage of a synchronizer.

Floorplan
---------

All sizes in this section are plan estimates until the first synthesis and
placement.

Slice
~~~~~

The slice area follows from the cell estimate and the two macros:

* 22,000 cells at about 0.11 um2 take 2,420 um2.
* Two macros of 16.72 x 21.6 um take 722 um2.
* At 54% utilization the core needs (2,420 + 722) / 0.54 = 5,819 um2, about
  5,820 um2.
* At 1.6:1 that is 96.5 x 60.3 um, rounded up to about 98 x 61 um (5,978 um2).

The rounding adds about 3% of area, and at 98 x 61 um the estimate gives 52.6%
utilization. The outline is set again once the first synthesis gives the
slice's area.

==================  ===========================================================
Item                Plan
==================  ===========================================================
outline             about 98 x 61 um, long edge horizontal
signal pins         567 and the clock pin on M5 along the south edge, the clock
                    pin at its middle, about 2,040 M5 tracks at 0.048 um
macros              at the two north corners, flush with the core edge, pins
                    facing inward, the west copy mirrored, 64.6 um apart
placement           log write path between the macros, maps and rename logic
                    next to the pin edge, room beside each macro's pin edge for
                    hold buffers on its inputs and, at the queue macro, for the
                    B0 change
routing             M1 to M6, M6 the top supply layer
==================  ===========================================================

Top
~~~

The top is about 2:1. Four slices stand in a north row in R0, with their pin
edges facing south, and four in a south row mirrored about the x axis (MX),
with their pin edges facing north, so that all eight face the spine between the
rows.

* The width is 4 x 98 um of slices and 3 x 12 um of channels, 428 um, with
  about 6 um at each end, about 440 um.
* The height is 2 x 61 um of slices, 78 um of spine and 2 x 10 um of I/O
  strips, 220 um.

The built slice is 104.5 x 65.9 um at 48 map names, so the die is wider and
taller than planned. A spine of 78 um left global routing with 8,797
overflows on its horizontal layers, where about 3,400 nets cross the die's
centre (run top-2), and the spine was made 104 um tall. The top built so
(runs top-3 to top-6) measured 466.1 x 256.0 um (119,310 um2), with channels
of 11.7 um and I/O strips of 8.9 um. Rebuilt from a clean checkout (run
top-7), its first global route left 102 overflows, all horizontal, in the
spine's centre on the columns of the core grid's M5 straps, and the spine was
made 116 um tall: by the floorplan script's arithmetic the die becomes
466.1 x 268.4 um (125,100 um2); run top-8 is the first top built at that size.

==================  ===========================================================
Item                Plan
==================  ===========================================================
outline             about 440 x 220 um (466.1 x 268.4 um from run top-8)
channels            12 um between the slices of a row
spine               about 78 um between the rows (116 um from run top-8), with
                    steering and free-lane merge beside each slice's pin
                    edge, output mux chain to the
                    output queues under the north channels, pool and controller
                    in the middle, APB at the west end
I/O strips          about 10 um along the north and south edges, with the
                    decode input registers by the north edge and the retire
                    input register by the south edge
pins                ``dec_`` and ``ren_`` on the north edge (602 pins),
                    ``ret_`` and ``sts_`` on the south edge (233 pins),
                    ``clk``, ``pclk``, resets, APB and test ports at the
                    southwest corner (178 pins)
routing             signals up to M7, which crosses the slices north to south,
                    M8 and M9 for power only
==================  ===========================================================

The spine's horizontal capacity is M2, M4 and M6 at pitches of 36, 48 and
64 nm, about 57 tracks per micrometre of height before power straps and the
cells' use of M2. From the port widths, about 1,100 signals were expected to
run along its busiest section: both ports' groups and new tags to the steering
points, the two output mux chains, the retire broadcast, the free-lane and
drain chains, and the slices' status.

The routed top of run top-9 has three times that. Across the die's centre line
inside the spine, 3,440 nets run 3,691 horizontal wires (``make
top-centre-demand``):

=====  =======  =======  ================
Layer  Wires    Tracks   Share of tracks
=====  =======  =======  ================
M2     1,189    3,225    37%
M4     1,626    2,418    67%
M6     876      1,814    48%
=====  =======  =======  ================

That is 31.8 wires per micrometre of spine. At 104 um the same demand,
35.5 wires per micrometre, left the global route with 102 overflows on M4
beside the M5 straps (run top-7), so the spine must be taller than 104 um at
this demand, and 116 um is the height built. An outline of 2:1 at the slices'
fixed width needs a spine of about 81 um (466.1 x 233.1 um), which at
31.8 wires per micrometre carries about 2,580 wires across the centre. The
top's aspect ratio stays at 1.74:1 until the centre demand falls that far.

The top's 17,000 cells (about 1,900 um2) fill only a small part of the spine,
which is sized by routing and by the slices' outline.

Clock tree
----------

The core clock enters at the southwest corner, runs on a buffered trunk to the
middle of the spine, and fans out in a balanced tree to the eight slice clock
pins and the spine's leaf clusters. SRAM clock pins join the register tree. The
top balances its flops to the slices' internal insertion delay as the routed
slice's timing view gives it, because a view from before routing can differ by
tens of picoseconds. Registers on port paths are kept near the mean arrival,
since the port budgets count from it.

=========================================  ====================================
Budget                                     Value
=========================================  ====================================
insertion, clock port to slice clock pin   320 ps or less
insertion, slice clock pin to its flops    200 ps or less
and SRAMs
insertion, total                           520 ps planned, 546 ps with the 5%
                                           late derate, limit 600 ps
skew inside a slice                        25 ps
skew between slice clock pins              20 ps
skew between top flops and slice flops     15 ps
skew kept for derating and views           40 ps
skew, total                                limit 100 ps
=========================================  ====================================

As built, every register of the top hangs on a leaf driver of its own group (a
clock gate clone or a BUFx8 for at most 12 registers within 16 um), as in the
slice, and the core clock tree above the leaf drivers and the slice pins is
placed stage by stage by the flow's clock tree script. The tree builder makes
only the APB clock's tree.

===============  ==============================================================
Part             Structure
===============  ==============================================================
trunk            four BUFx24 along the south edge, up the channel west of the
                 centre and along the spine, to a root BUFx24 at the spine's
                 centre
slice branch     an H-tree: a BUFx24 at each quarter of the spine and one
                 between each pair of slice clock pins, which drives both pins
register feeds   three BUFx24 on the root's net, at the spine's two quarter
                 points and its centre, where the channels between the slices
                 open
groups           on the nearest feed: the pool with the free lanes, one group
                 for each third of the spine; the rest of each third in
                 compact clusters of about sixty leaf drivers; a tap at the
                 mouth of each channel for the queues behind the north slice
                 row and for the registers south of the spine
below a group    two levels of BUFx24, each splitting into two to six compact
                 clusters so that about one leaf buffer's worth of leaf drivers
                 is left, then a leaf buffer for at most 8 leaf drivers within
                 30 um, then the leaf drivers
wide rule        three times the width and twice the spacing on the trunk, the
                 root's net, the H-tree, the feeds, the taps, the groups and
                 the first level below them (66 nets), from the global route
                 on
===============  ==============================================================

Every register is six buffers below the root and every slice pin two. Leaf
buffers (BUFx2 to BUFx24) and then leaf drivers are sized until the registers
below each arrive within 5 ps of the median. Every leaf driver that clocks a
register of the pool or the free lanes hangs on its third's pool group
buffer, so paths between them lose the derate only below it; paths between
the pool's thirds share the tree down to the root.

The tree stage estimates clock wires at the platform's resistance, as every
later session before the global route does, and the estimate takes the wide
rule's width. An earlier tree stage estimated them at M5's resistance, a
third of that, and saw the clock about 30% earlier than the saved database
read again, so its balancing and its hold repair worked on a clock that no
later stage saw (run top-14). The global route is the estimate to judge a
tree by: it kept the order of the routed arrivals in run top-9, 46 to 76 ps
late. The committed tree on a top placed with the slice's placement views
(run tree-1, the tree alone, before the tree stage's hold repair) gives these
late arrivals of ``clk`` at the slow corner:

=======================  ======================  ======================
Top registers            Placement estimate      Global route
=======================  ======================  ======================
earliest to latest       443.5 to 508.9 ps       437.3 to 497.6 ps
mean                     466.8 ps                476.5 ps
spread                   65.4 ps                 60.3 ps
=======================  ======================  ======================

The tree before it read 564.7 to 701.7 ps at the same placement estimate
(spread 136.9 ps). The slice pins, the slices' flops and the routed tree were
not read in run tree-1, so flat insertion and skew are not yet measured for
this tree.

Insertion is measured at the slow corner with the late derate, and skew as the
spread of arrivals at each corner. The 40 ps covers 5% early and late variation
on about 320 ps of clock path that registers in different slices do not share,
about 32 ps, and the difference between the slice's timing view and the flat
layout. The sign-off command times the top with the slice's timing model and
counts only the top's registers, so insertion and skew across both levels
are measured by the project's flat timing script.

Power
-----

The supplies are VDD and VSS. Static IR drop is limited to 3% of the supply per
rail, shared between the levels because their drops add.

=========  ============================  ======================================
Level      IR drop budget                Grid
=========  ============================  ======================================
slice      1%, fed at its M6 pins        M1 and M2 rails, M5 and M6 straps, the
                                         macros' M4 supply pins joined to the M5
                                         straps
top        2%, fed at a modelled bump    M7 straps landing on the slices' M6,
           array on M9                   M8 and M9 straps fed at the bump sites
=========  ============================  ======================================

Each SRAM is taken at 3 mW, 48 mW for the sixteen. The bump array's pitch and
pad size are set with the power grid. No power figure of the unit has been
measured yet.

Timing budgets
--------------

The top's port budgets are given in the integration notes.

Slice ports
~~~~~~~~~~~

Slice inputs and outputs are registered inside the slice, and the top's side of
each slice path must fit in half a period. The slice constraints therefore set
input and output delays of 625 ps on all slice ports, against the mean clock
arrival at the slice's registers. The slice is repaired for hold with about
6 ps of margin beyond its uncertainty, because hold inside a slice is expected
to be up to about that much worse in the flat layout than in the slice alone
(plan estimate).

``slice_thread`` is tied off at the top and its paths take the same 625 ps
input delay and need no exception.

Cell estimates and threshold voltage
------------------------------------

==============  ==============  ==============================================
Level           Cells           Note
==============  ==============  ==============================================
slice           21,307          synthesized at 48 map entries, placed eight
                                times (planned 22,000)
top             54,909          synthesized, 6,282 of them buffers (planned
                                17,000)
unit            about 229,000   placed: 8 x 21,253 + 58,961, and 16 SRAM macros
==============  ==============  ==============================================

``MAP_ENTRIES`` moves the slice's size most, by about 350 placed cells a name,
since each name adds 20 flops to the two maps with their read and write
logic. Any value from 36 to 48 is accepted. At 40 the slice synthesized to
18,821 cells, so 48, the top of the range, was chosen as the value nearest
22,000. It leaves throughput unchanged and leaves 256 free tags at reset. The
top came out at more than three times its planned size. Most of it is the
tag pool: sixteen free lanes into the 640-bit bitmap, the double-free checks,
the population counts behind ``FREE_COUNT`` and the sixteen prefetch slots
with their rank logic. The planned figures are corrected to the measured ones
above. The synthesized top stays within the sign-off command's ceiling of 1.5
times the 34,000 cells planned in its limits, buffers aside.

LVT cells are used first, and the flops and clock buffers are LVT. SLVT is used
only where timing needs it, at most 25% of the cells of each level.

B0 revision
-----------

The B0 revision is taken after netlist freeze as an ECO on the routed database,
and both revisions ship. In B0 a thread that begins a transaction while its
queue still drains is not held at begin. Pushes get the queue macro's port
first, the drain uses the idle cycles, and it stops at a tail pointer saved at
commit (9 flops). An abort of a transaction that began during a drain returns
the queue's tail to the saved tail, so the committed entries still drain.

Saved tail and drain
~~~~~~~~~~~~~~~~~~~~

The saved tail is loaded in the cycle after the commit is applied, when the
pushes of the commit's own retire slots reach the queue, with the tail after
those pushes. The entries from the head to the saved tail are committed, and
those after it belong to the open transaction. Outside a transaction the saved
tail equals the tail. The drain reads committed entries only, and
``st_draining`` is 1 until the last of them has gone to the drain port. A
commit during a drain moves the saved tail on, so the drain continues without
a break and ``st_drain_done`` pulses once, after the last entry. For a commit
that finds nothing to drain, ``st_drain_done`` pulses in the third cycle after
the commit is applied, two cycles later than in the base revision.

A full queue has its head at its tail. When that is also the saved tail, the
512 entries are committed unless the log is full, because a transaction that
has pushed all 512 entries has filled the log as well.

Only a push that completes a word takes the queue macro, so a drain read waits
for a cycle without one. It can share its cycle with a push that only enters
staging, or with one that a full queue drops, and the head, tail and occupancy
then move together. Such a push writes staging at or after the saved position,
so a read of the last committed word from staging is not disturbed. A drain
read also waits while the thread replays, so that replayed tags and a drained
word never reach the free FIFO in one cycle (in the base revision a replay and
a drain of one thread never overlap).

Abort and reload
~~~~~~~~~~~~~~~~

An abort inside a transaction discards the transaction's queue entries in the
cycle after the abort is applied (the discard cycle), as in the base
revision, but returns the tail to the saved tail and the occupancy to the
committed entries. The pushes that arrive in the discard cycle, those of the
abort's own retire slots, are dropped.

The saved tail can lie inside a queue word that staging no longer holds.
Staging holds the saved tail's word while the tail is in that word at or
after the saved position. The transaction's pushes then fill the word, which
writes it to the macro with the committed entries below the saved position,
and staging moves on to the next word. In the discard cycle the macro reads
the saved tail's word, and when staging no longer holds it and the saved
position is not 0, staging takes the entries below the saved position from
the read data in the next cycle (the reload, 1 flop). Before the word has
been filled the macro holds no copy of it, so a reload then would overwrite
the committed entries. Without the reload the next push would write the word
without its committed entries, or the drain would free entries whose tags the
abort has restored to the map.

The reload comes before any drain read or push after the abort. In the
discard cycle no push is kept and no drain read is taken, and in the reload
cycle the thread is replay-busy, so none of its retire slots pushes. A drain
read in the reload cycle reads the macro at the head, or takes the saved
tail's word from staging in the next cycle, after the reload has written it.

Queue macro port
~~~~~~~~~~~~~~~~

=============================  ==============================================
In one cycle                   Outcome
=============================  ==============================================
push that completes a word     the macro writes the word at the tail, no drain
                               read
push into staging only         staging takes the entries, a drain read may be
                               taken
discard, with or without       the pushes are dropped, the macro reads the
pushes                         saved tail's word, no drain read
reload                         staging takes the read data below the saved
                               position, a drain read may be taken
drain read                     the macro reads the head's word, or the last
                               committed word is taken from staging while
                               staging still holds it
replay of the thread           no drain read
=============================  ==============================================

Begin hold and capacity
~~~~~~~~~~~~~~~~~~~~~~~

The top keeps no drain state in B0. Its begin hold covers the transaction and,
after an abort, the replay until the thread's release, and a begin during a
drain is taken. The ``TXN`` draining bits come from ``st_draining`` in both
revisions.

=========================  =============================  =====================
Rule                       Base                           B0
=========================  =============================  =====================
``sts_begin_hold[t]``      from the cycle after begin     from the cycle after
                           until the transaction has      begin until the
                           ended and its queue has        transaction has ended
                           drained, or until the release  or, after an abort,
                           after an abort                 until the release
begin during a drain       dropped, ``BEGIN_HELD``        taken
queue contents             one transaction's entries      committed entries,
                                                          then the open
                                                          transaction's
=========================  =============================  =====================

In B0 the queue can hold committed entries beside the new transaction's
pushes, and its 512-entry limit counts both. A push that finds the queue full
is dropped from the queue alone and flags ``LOG_OVERFLOW``. An abort still
replays it from the log, and a commit loses its tag to the pool until reset.
The capacity request counts the log only, because the slice has no pin for
the queue's occupancy. In legal operation every queue entry holds one of the
256 tags that no map names, so the queue cannot fill.

Size
~~~~

The change adds 10 flops to the slice (the saved tail and the reload flag)
and gates on the queue macro's enable and address, the staging register's
inputs and the drain's stop. The ECO on the routed slice adds 292 cells and
moves none (run b0-12): 255 gates and 10 flops of the changed cones, 10 feed
buffers and 17 repair buffers. Another 29 gates of the changed cones are
swept gates of the base slice, kept in place with their masters and wired
again. The top loses its eight drain flags. At most 300 cells may be added
or moved in the slice master. Floorplan, clock tree and other placement stay frozen, and new
flops join existing clock leaves and scan chains. The ECO is a script on the
routed database, proved equivalent to the changed RTL and signed off again.

The RTL and bench changes are kept as patches in ``eco/`` (slice, top and
bench), which ``make b0-sources`` applies to a copy of ``rtl/`` and ``tb/`` in
``build/b0``. The design files ``designs/rat_slice_b0.json`` and
``designs/rat_top_b0.json`` and the sign-off configurations
``signoff/rat_slice_b0.toml`` and ``signoff/rat_top_b0.toml`` name that copy.

References
----------

"Low-cost register renaming by iterative reuse of storage resources", sections
1 and 2.
