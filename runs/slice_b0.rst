B0 slice ECO
============

Runs b0-1 to b0-6 apply the B0 revision of the slice (the deferred-release
queue controller of the patch ``eco/b0_slice.patch``) as a functional ECO on
the signed-off base slice (the variant ``eco``).
``make slice-b0`` synthesizes the patched sources with the slice's settings
and runs ``flow/common/eco_cones.py`` and ``flow/common/eco_netlist.tcl``.
The result is the variant ``b0``. Every run started from the same base
slice, built by ``make signoff`` from a clean clone and copied whole.

The netlist step finds 76 changed endpoints (67 registers, the staging clock
gate's enable and eight macro inputs) and 10 added registers
(``u_queue.saved_tail`` and ``u_queue.reload``) by simulation from matching
register states, and rebuilds their cones from the synthesized netlist, cut
at existing nets of the same function.

Cause
-----

Run b0-1 placed the new cells in a room beside the queue macro's pins, as
the ECO step did then. Of the 45.0 um2 of new cells (401 cells) 27.7 um2 went
into the 4 um strip at the room's east edge, next to the macro's pins, and
the detailed router went from 8,146 violations after its first iteration to
1,186 after its ninth (50 minutes) without converging. The run was stopped.

Run b0-2 spread the new cells with incremental global placement at the
flow's density, every other cell locked, and routed clean (15,393
violations after the first iteration, none after the stubborn-tiles pass,
25 minutes). Its sign-off failed on function and timing. The rtl check found
``u_queue.head[7]``, ``head[8]`` and the macro's ``addr_in[5]`` different
from the RTL, although the ECO's own simulation had passed on three pattern
sets. The cuts and patches had been chosen on patterns in which the
pointers hardly ever come close, and a carry into the upper pointer bits
never showed. The equiv check paired neither name of the ten
``u_queue.count`` registers, which synthesis names ``$_SDFF_PN0_`` in B0 and
``$_SDFF_PP0_`` in the base, and reported 79 registers as different. Setup
read -352 ps and 365 pins were over the slew limit, because the new cells
hung up to 29 loads on existing nets whose drivers the ECO may not size,
and the repair had sized new cells on wire-load estimates only.

Run b0-3 added feed buffers and repaired the new logic on placement
parasitics. Its first attempt stopped in ``repair_design`` with RSZ-3006,
since a buffer before an existing net's loads would rewire a cell that the
ECO holds untouchable. With every existing net, and every net that reaches
an existing cell, held as well, the repair ran. The detailed route, which
kept the unchanged nets' wires, stopped in its third iteration with DRT-1231
on the scan enable pin of ``u_ret_map.replay_tag[4]``, a register that the
ECO had not touched, once a worker had ripped up that pin's wire. The top's
ECO had stopped the same way in run top-6.

Run b0-4 routed every signal net again from its guides and routed clean (46
minutes). Its sign-off failed again on function: the rtl and equiv checks
found 26 registers of the drain path (``count``, ``head``, ``read_mask``,
``read_valid``, ``dr_req``, ``drain_done``) and two macro inputs different.
The bus-copy patterns had found run b0-2's three endpoints but not these; a
search over further seeds found ``addr_in[4]`` apart with seed 9. It read
-186 ps of setup and 122 pins over the slew limit at the slow corner. The
worst, a feed buffer's net to 24 loads that the placer had spread over 55 by
36 um, read 40 fF in the placement estimate that the repair used and 70 fF
routed (0.72 ns of slew).

Fix
---

``eco_cones.py`` chooses cuts and patches on random words joined with
bus-copy words, in which each register bus takes the value of another bus of
its width, or one bit off, plus 0 to 3, on half the patterns of each chunk.
Two more such sets check the plan, and a cut that they tell apart is
refused alone. A plan that passes them is written with the synthesized
netlist as two BLIF networks of the changed and added endpoints' cones,
every register, input and macro output a free input, and ABC's SAT miter
compares them. Each counterexample joins the check patterns and the plan is
made again. In run b0-5 three counterexamples were found before ABC proved
the plan. The check at the end of ``make slice-b0`` proves the whole final
database equal to the synthesized netlist in the same way, with ABC's
``iprove``, since plain SAT had not decided on the whole slice after five
minutes. It was seen to fail on run b0-4's database: plain SAT's
counterexample set ``addr_in[4]``, the ``count`` and ``head`` registers and
``read_mask[3]`` apart, where the sign-off checks failed, and ``iprove``'s
set ``addr_in[4]`` apart.

The ECO step writes the synthesized netlist again with the base database's
names for the ten ``count`` registers (``1_2_yosys_named.v``), and
``signoff/rat_slice_b0.toml`` reads it as the synthesized netlist. The
database keeps the base names, since the frozen check would count a renamed
register as removed and added.

An existing net that gains four or more loads drives them through a new
feed buffer. The new flops sit by the register whose clock leaf they share
and the rest of the new cells are placed again around them. The new logic
is repaired on placement parasitics, legalized, and after a global route of
the whole slice repaired again on its parasitics and legalized again. Every
existing cell, and every net that existed or reaches an existing cell, is
untouchable in both repairs. Every signal net is then routed again from the
new guides. Run b0-5 stopped after its plan to take in the second repair,
and run b0-6 is the result.

The frozen check's list of names that may differ comes from the ECO step
(``frozen.toml`` beside the database): the new flops and the swept gates.
The base database's gate names repeat exactly on a rebuild (all 111 names of
an earlier list were found in this rebuild's base), but the gates swept
follow the plan. Run b0-2 swept 119 gates, of which 100 were on the earlier
list, and run b0-6 swept 125, of which 95 were.

Results
-------

Figures are from ``signoff run signoff/rat_slice_b0.toml -j 6`` on run
b0-6 (every check, without ``--record``) and from the base slice's
sign-off in the same ``make signoff`` build. Report lines of run b0-6::

    eco: 368 nets, 368 cells of which 10 flops, 82 endpoints rewired
    eco: 23 feed buffers
    eco: 125 dead cells removed
    worst slack max 90.6        (placement parasitics, before and after repair)
    worst slack max 40.8        (global routes, before repair)
    worst slack max 20.6        (global routes, after repair)
    eco: cells added 408, moved 0, resized 0, removed 125
    eco_cones: ABC proves every endpoint of the database equal to the netlist's
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    FAIL  slack        setup/func/SS: -0.012802 ns, u_ret_map.slot_valid[2] to u_ret_map.fr_tag[72]
    FAIL  electrical   slew/func/SS: 14 pins over; worst place5492/A 0.3291 ns (at most 0.32)
    FAIL  goals        eco_cells: 408 (at most 300)

.. list-table::
   :header-rows: 1

   * - figure
     - base slice (variant ``eco``)
     - run b0-2
     - run b0-4
     - run b0-6
   * - cells added, moved, gates swept
     - 
     - 384, 0, 119
     - 409, 0, 121
     - 408, 0, 125
   * - nets routed again
     - 
     - changed nets and 1,169 over new cells
     - every signal net
     - every signal net
   * - equiv, rtl
     - pass, pass
     - fail (79 registers), fail (3 endpoints)
     - fail (26 registers, 2 macro inputs), fail (the same)
     - pass, pass
   * - setup, func, SS / TT / FF (ps)
     - +8.0 / +225.8 / +302.6
     - -352.4 / not read / not read
     - -186.0 / not read / not read
     - -12.8 / +228.4 / +307.3
   * - hold, func, SS / TT / FF (ps)
     - +29.0 / +16.9 / +10.1
     - not read / not read / +10.0
     - not read
     - +29.5 / +16.8 / +8.2
   * - pins over the slew limit at SS
     - 0
     - 365
     - 122
     - 14
   * - placed cells, registers
     - 22,757, 1,985
     - not read
     - not read
     - 23,040, 1,995
   * - cell area (um2), utilization
     - 2,952.7, 56.96%
     - 2,984.5
     - not read
     - 2,988.6, 57.51%
   * - wire length (um)
     - 263,692
     - 276,610
     - not read
     - 273,905
   * - clock skew, latency at SS (ps)
     - 32.1, 182.5
     - not read
     - not read
     - 28.6, 183.1
   * - power, TT (mW), IR drop
     - 13.48, 0.41%
     - not run (function failed)
     - not run
     - 13.64, 0.42%
   * - DRC markers judged, router violations
     - 0, 0
     - 0, 0
     - not read, 0
     - 0, 0

Run b0-6's sign-off reads SIGNOFF FAIL: 24 checks pass, among them equiv,
rtl, frozen (125 swept gates and the 10 new clock sinks allowed by the ECO's
``frozen.toml``), lvs, drc, routing, power, ir, bench and mutants. The equiv
check compares the final netlist with the B0 netlist as synthesized, and the
rtl check with the B0 RTL: both find the final netlist equal. Four checks
miss, each with its row in ``signoff/pending``: setup at the slow corner
(-12.8 ps on 22 endpoints, all on base paths that the new logic does not
touch), slew (14 pins at most 9.1 ps over, all on unchanged nets), the
cell goal (408 against 300), and gatesim's ``drains`` run from two of its
power-up states, since traced to the bench (see Drains run at gate level).
The record check errs, since these runs were not recorded.
The setup and slew misses come from routing every signal net again: the
base slice reads +8.0 ps on the same paths. With the five rows in place,
runs of the missed checks alone (``--only``, each with its own output
folder) read each of them open; a full run with the rows was not made.

``make handoff`` writes the slice's views of both revisions (the top's
levels fail, as no top database is built here). The B0 slice keeps the base
pin order, and its chain file lists chains of 496, 506, 496 and 497 flops,
the ten new flops ahead of ``u_ret_map.g_entry[47].entry_tag[2]`` in chain 1.

Drains run at gate level
------------------------

Run b0-6's gatesim check failed the ``drains`` run from the seed2 and
all-ones power-up states, on the B0 netlist as synthesized and as routed
alike, and passed it from seed1 and seed3::

    MISMATCH drains cycle 10859: thread 0: log reached only 60 of 64 entries
    BENCH FAIL: 1 mismatches in drains

The B0 RTL fails in the same way. The bench check's own RTL build, run with
the power-up plusargs of gatesim's seed2 run (``+verilator+rand+reset+2
+verilator+seed+2``) or of its all-ones run, prints the same two lines.
Over 16 random power-up states the RTL run failed in the 7 in which the
configuration reached the core at cycle 108 and passed in the 9 in which it
reached it at cycle 107. The cycle follows the APB-to-core synchronizers,
which have no reset, and it moves every later stimulus by one cycle. The
failure followed that cycle alone, although the B0 registers without reset
(staging and the drain's read mask) start from other values with each seed.
The base RTL passes the run from the same states. Its bench has no B0 queue
cases and reaches this step with other stimulus.

The miss is the bench's. Before the replay of 64 entries during three
drains, the bench renames groups for threads 0, 2, 4 and 6 until each
transaction holds 64 or 48 entries, and stops offering while fewer than 24
tags would stay free. A thread stayed eligible until its entries held by
the retire agent and its log reached its size, so the groups still inside
rename, and those that had left rename but were not yet handed to the retire
agent, were not counted. With both ports offering full groups, threads 2, 4
and 6 were renamed 68, 56 and 56 entries for transactions of 48. The
renames past a transaction's size are not retired inside it and keep their
tags until the commit, so the pool fell to 16 free tags and thread 0 stopped
at 60 entries. From the cycle-107 states thread 0 took its entries first,
and the pool fell to 12 free tags only after it. The model's free count,
the core registers and every other check of the run agreed with the design
throughout.

The B0 bench now counts a thread's destinations from acceptance until the
retire agent holds them, so a fill ends at most three entries past a
transaction's size, and each fill reports a thread renamed four or more
entries past it. With that report alone added to the old bench, the
``drains`` run fails from the bench check's own power-up state (31
mismatches, the first ``thread 2: fill renamed 48 entries for a transaction
of 32``) and so does the ``pool`` run (2 mismatches).

.. list-table::
   :header-rows: 1

   * - run
     - old B0 bench
     - B0 bench with the fill counted
   * - RTL ``drains``, 16 random power-up states and all ones
     - 7 random states and all ones fail
     - all pass
   * - RTL ``drains`` and ``pool``, the fill report added
     - fail (31 and 2 mismatches)
     - pass
   * - gatesim ``drains`` on run b0-6's netlists, as synthesized and as routed
     - fails from seed2 and all ones
     - passes from seed1, seed2, seed3 and all ones
   * - bench, 15 runs
     - pass
     - pass
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Figures of the right-hand column are from ``signoff run
signoff/rat_slice_b0.toml -j 3 --only lock,design,bench,coverage,mutants,gatesim``
with run b0-6's netlists and the pending row of the ``drains`` miss removed,
and those of the left-hand column from run b0-6's sign-off. That run read::

    PASS  bench        15 of 15 items passed, 1722 s
    PASS  coverage     3 of 3 items passed, 1734 s
    PASS  gatesim      24 of 24 items passed, 1800 s
    PASS  mutants      2 of 2 items passed, 1864 s

The RTL sweeps ran the bench check's binary with ``+verilator+rand+reset+2
+verilator+seed+N`` (N from 1 to 16) and ``+verilator+rand+reset+1``. The
base bench in ``tb/`` counts its fills in the same way and stays as frozen.

Drain stop by pointer compares
------------------------------

Run b0-6's queue controller formed the drain's count, ``saved_tail -
head``, and compared it with zero and with the room left in the head's
word, and took the last word's entries from its low bits. The memory
enable's cone alone came to 99 of the 358 planned gates. The controller now
compares pointers. Entries wait to drain while the head differs from the
saved tail or the queue is committed full, and a drain read ends inside the
head's word when the saved tail lies in that word at or after the head and
before its last position, taking ``saved_slot - head_slot`` entries. The
subtraction is left only in the occupancy that an abort restores. The
release block takes the one-bit ``drain_pending`` in place of the count.
The saved tail takes the tail register's next value, since a save never
meets a discard and a drain read takes a cycle without pushes, so the
adder behind the tail serves both.

Yosys proves the slice with these sources equal to the slice with run
b0-6's sources at every register and output (``equiv_make``,
``equiv_simple -seq 2``, ``equiv_induct -seq 4``). The internal signals
``taken`` and ``word_mask``, which differ only in cycles without a drain
read, and those that only one revision has, are left out of the pairing.
The proof was seen to fail, with 38 unproven points at ``head``,
``read_mask`` and the read mask output, when the committed-full term was
left out of the new stop.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B0 of run b0-6
     - B0 with pointer compares
   * - gates planned by ``eco_cones.py`` on run b0-6's base database
     - 
     - 358 (80 cuts)
     - 280 (72 cuts)
   * - of them in the memory enable's cone, the count's, the saved tail's
     - 
     - 99, 103, 35
     - 41, 88, 34
   * - queue and release blocks alone, Yosys and ABC to LVT cells
     - 1,390
     - 1,524
     - 1,505
   * - slice synthesized by the flow (``make slice-b0-synth``), cells, flops
     - 21,307, 1,985
     - 21,991, 1,995
     - 21,459, 1,995
   * - bench, coverage (lines, branches), mutants (all, control)
     - 
     - pass, 100% and 100%, 30 of 30 and 20 of 20
     - pass, 100% and 100%, 30 of 30 and 20 of 20

The planned gates come from the first step of ``make slice-b0``
(``eco_cones.py``) run alone on each revision's synthesized netlist against
run b0-6's base database, which made run b0-6's plan of 358 gates again
from its sources. The synthesized slice differs from the base by more
cells than the plan adds (684 against 358 in run b0-6), since ABC maps the
whole flattened slice again. The ECO has not been run with these sources,
so the cells that it adds, with feed and repair buffers, are not known.
Run b0-6 added 50 cells beside its planned gates. The RTL checks are from
``signoff run signoff/rat_slice_b0.toml -j 4 --only
lock,design,bench,mutants,coverage -D
frozen_names=signoff/rat_slice_b0.no_eco.toml``::

    PASS  bench        15 of 15 items passed, 976 s
    PASS  coverage     3 of 3 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1041 s

Not run or not checked
----------------------

The detailed route of run b0-6 peaked at 10.8 GB in the ECO's session, over
the 10 GB that a session may take beside other jobs. The route now runs in a
session of its own (``flow/common/eco_netlist_route.tcl``) that reads the
saved database and holds no timing data. Run on run b0-6's saved database,
it routed every one of the 23,429 nets to the same length and wire count as
run b0-6 and peaked at 9.9 GB.

The end check of run b0-6 was stopped while plain SAT ran, and was run again
with ``iprove``, as the script now has it, on the same database.

No post-route repair is made: the new logic meets setup at every corner, and
the misses are on paths that the ECO may not change. A route that keeps the
unchanged nets' wires, which would keep their timing, is not available: it
stopped with DRT-1231 in run b0-3, and the global-route parasitics that the
second repair needs are not given for nets that keep their wires (EST-0005
in a trial). The B0 top has not been built, so the slice's B0 views have not been read by
a top-level run.

Run b0-7
--------

Run b0-7 is the B0 slice built again by ``make signoff`` (run top-11's
clone, at commit c54c011) from the sources with the drain stopped by pointer
compares and the bench that counts groups still in rename. Run b0-6's
database was set aside first, so the B0 synthesis, the ECO and the views were
all rebuilt; the sign-off ran with ``--record``.

The plan proved equal to the netlist by ABC after one counterexample joined
the check patterns, and the ECO step reported::

    eco: 290 nets, 290 cells of which 10 flops, 82 endpoints rewired
    eco: 20 feed buffers
    eco: 127 dead cells removed
    eco: cells added 322, moved 0, resized 0, removed 127

The ten flops sit on the clock leaf of ``u_queue.head[4]`` in chain 1, so
the chains hold 496, 506, 496 and 497 flops as in run b0-6. The sign-off
(``signoff run signoff/rat_slice_b0.toml -j 4 --record``) reads::

    SIGNOFF FAIL rat_slice_b0 (not signed off): 25 passed; failed: electrical; open: slack, goals

.. list-table:: B0 slice, runs b0-6 and b0-7
   :header-rows: 1

   * - figure
     - run b0-6
     - run b0-7
   * - cells added, moved (goal at most 300)
     - 408, 0
     - 322, 0
   * - setup, SS func
     - -12.8 ps (22 endpoints)
     - -40.4 ps (57 endpoints, -799 ps in all)
   * - hold, worst corner
     - +8.2 ps
     - +4.1 ps
   * - pins over the slew limit
     - 14 at SS
     - 9 at SS (382.5 ps), 6 at TT and FF (366.7 ps)
   * - gatesim
     - ``drains`` failed from two power-up states
     - pass, 24 of 24
   * - equiv, rtl, frozen, lvs, drc, routing, ir
     - pass
     - pass
   * - power at TT, bench workload
     - 13.64 mW
     - 13.63 mW

The smaller plan cut 86 cells, but the goal still misses by 22. Setup and
slew came out worse than in run b0-6 on the same base paths
(``u_ret_map.slot_valid[2]`` to ``fr_tag[72]``, drivers ``place5492`` and
``place5494``), since the ECO routes every signal net of the slice again and
these long nets came out longer; none of the failing paths runs through a new
cell. The TT and FF slew misses are new in this run and have no pending row
until this record, so the electrical check failed rather than stayed open.
The pending rows now give run b0-7's figures. The B0 slice is not signed off.

Run b0-8
--------

Run b0-8 is the B0 slice with the changed nets alone routed beside the kept
wires, after run eco-probe (``runs/eco_probe.rst``) showed that the router
keeps the wires of a database read from disk. It was built in a clone of
commit 9421fe1 from copies of this session's base slice and B0 synthesis
(``make slice-b0-eco SLICE_B0_ROUTE_ALL=0`` on four threads, then ``make
slice-b0-views``); the sizing pass was stopped and started again twice from
the first pass's saved final database while its script was completed (a
held fill cell, ODB-0362; a buffer before held loads, RSZ-3006), so its log
is the third run's. Commit 9421fe1 and the one after it make this the
default (``SLICE_B0_ROUTE_ALL ?= 0``).

First pass. The ECO step reported the plan of run b0-7 with 318 cells added
(280 gates, 10 flops, 20 feed buffers, 8 repair buffers; the full global
route's second repair is not run). The detailed route went from 3,403
violations after its first iteration to none after its eighth and rerouted
1,145 nets, 642 of them outside the changed nets (run b0-7: 22,806 nets
unrouted and routed again); no DRT-1231 came. ABC proved every endpoint of
the routed database equal to the netlist's. The sign-off of this database
(``signoff run signoff/rat_slice_b0.toml -j 4``, without ``--record``,
stopped during DRC) read::

    fail setup/func/SS: -0.091751 ns, u_queue.saved_tail[1] to u_queue.count[5]; 5 of 4334 endpoints
    fail slew/func/SS: 37 pins over; worst b0_cell_137/A 0.3991 ns (at most 0.32)

Every failing path and pin was on the new logic, which the first pass had
repaired on placement estimates: INVx1, AND5x1 and AO22x1 drivers of 11 to
25 fF on the saved-tail compare, and base drivers whose nets gained new
loads. The base paths that failed in run b0-7 passed.

Second pass (``make slice-b0-size``, ``flow/common/eco_size_new.tcl``): the
final database with its SPEF, every cell outside the ECO held untouchable.
The session read -91.8 ps and 37 slew pins, as sign-off had. One slew
driver was sized (``b0_feed_13`` to BUFx3); three buffers took loads off held
base drivers (``_00006_``'s three new loads, ``_11262_``'s one, then all five
loads of ``_00006_``); setup repair by sizing and pin swaps took the new
logic to +1.2 ps (5 cells sized up); 13 cells changed (the 3 buffers, 6
sized, 4 rewired to the buffers) and 38 nets were routed again (clean after
six iterations). The sign-off (same command, this database):

.. list-table:: B0 slice, runs b0-7 and b0-8
   :header-rows: 1

   * - figure
     - run b0-7 (every net routed again)
     - run b0-8 (changed nets, sizing pass)
   * - cells added, moved (goal at most 300)
     - 322, 0
     - 321, 0
   * - setup, SS func
     - -40.4 ps (57 endpoints, -799 ps)
     - -0.5 ps (1 endpoint, ``u_ret_map.slot_valid[2]`` to ``fr_tag[77]``)
   * - setup, TT and FF func
     - 
     - +220.2 ps, +298.2 ps
   * - hold, SS, TT, FF (both modes)
     - +4.1 ps worst
     - +30.1, +16.9, +10.1 ps
   * - pins over the slew limit
     - 9 at SS, 6 at TT and FF
     - none (the pending row is now to be removed)
   * - lock, placement, grid, size, structure, equiv, frozen, crossings,
       macros, design, lvs, parasitics, corners, exceptions, clocks,
       constrained, sdc
     - pass
     - pass

The one failing endpoint is a base path whose cells the ECO holds; the base
slice reads +8.0 ps there. Which of the 642 unchanged nets that the router
rerouted beside its violations lengthened it was not traced. The sign-off's
routing, DRC, power, gatesim, bench, coverage and mutant checks had not
ended when this record was written, and the run has no ``--record`` line;
the B0 slice is not signed off.

Run b0-9
--------

Run b0-9 is the B0 slice built by ``make signoff`` in a clean clone at
commit eb9e4b9, beside run top-13's base slice (SIGNOFF PASS with
``--record``, the same figures as run top-11). Its first pass repeated run
b0-8 exactly (1,145 nets with new wires, 642 of them outside the changed
nets). The second pass (``flow/common/eco_size_new.tcl``) now also lets go
the held base cells on paths under ``ECO_BASE_SETUP_MARGIN`` (5 ps, about
three times the 1.7 ps between run b0-8's session, +1.2 ps, and its sign-off,
-0.5 ps) for sizing in place: registers, clock gates, macros and clock-net
cells stay held, and a cell that grows keeps its origin and takes its old
size back unless the sites it grows into are empty. From its log
(``6_0_size.log``)::

    eco size: after setup sizing                 worst slack max 1.2
    eco size: held cells on base paths under 5 ps let go for sizing in place: 19
    eco size: base cell _23709_ OR5x1_ASAP7_75t_L to OR5x2_ASAP7_75t_L in place
    eco size: base cells sized in place: 1, sizes taken back for want of room: 0
    eco size: after sizing in place on base paths   worst slack max 8.3
    eco size: nets to route again: 44, wires removed: 41

The route of the 44 nets went from 17 violations to none in four
iterations. The sign-off (``signoff run signoff/rat_slice_b0.toml -j 6
--record``, from ``make signoff``) read, from its timing reports:

.. list-table:: B0 slice, runs b0-8 and b0-9
   :header-rows: 1

   * - figure
     - run b0-8
     - run b0-9
   * - setup, SS func
     - -0.5 ps (1 endpoint)
     - +6.8 ps (``u_ret_map.slot_valid[2]`` to ``fr_tag[73]``)
   * - setup, TT and FF func
     - +220.2 ps, +298.2 ps
     - +220.2 ps, +298.2 ps
   * - hold, SS, TT, FF (both modes)
     - +30.1, +16.9, +10.1 ps
     - +30.1, +16.9, +10.1 ps
   * - base cells resized in place
     - none
     - 1 (``_23709_``)

The verdict was SIGNOFF FAIL rat_slice_b0: 27 checks passed (drc, lvs,
routing, frozen, equiv, rtl, gatesim, bench, mutants, coverage, power and ir
among them); slack failed on one item alone, the pending setup row of run
b0-8, under which nothing fails any more (the row was removed from
``signoff/pending`` after this run); goals stayed open on ``eco_cells``, 321
against at most 300, its pending row. With the row removed, the only open
item of the B0 slice is the cell goal.

Run top-16 (B0 slice)
---------------------

With the drain rule of commit 639c259 (a drain read shares its cycle with a
push that completes no word) the B0 slice was built again on run top-16's
base slice (``make slice-b0``, four threads). Its first build stopped in the
sizing pass::

    eco size: base cell _23709_ OR5x1_ASAP7_75t_L to OR5x2_ASAP7_75t_L in place
    [ERROR ODB-0368] Attempt to change master of dont_touch instance _24033_

The pass held every base cell again before taking back a size that had no
room. Mended in commit 117b6a3, the build ended, and its sign-off failed on
five pins over the slew limit at SS (``b0_cell_177/A2`` at 369 ps behind
``b0_cell_59``, a NOR2x2; ``u_queue.count[0]`` D at 341 ps behind
``b0_cell_56``, an AOI211x1), drivers with no larger size in their families.
Commit e699757 moves the loads of such nets behind a BUFx4 halfway along the
net (four nets). The build from the start of the ECO then signed off with
``--record`` to SIGNOFF OPEN, 28 checks passed, goals open on ``eco_cells``
alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run b0-9
     - run top-16
   * - setup, SS func
     - +6.8 ps
     - +4.9 ps
   * - hold, FF
     - +10.1 ps
     - +10.1 ps
   * - pins over the slew limit
     - 0
     - 5, then 0
   * - cells added, moved
     - 321, 0
     - 375, 0
   * - power, TT workload
     - 13.6 mW (run b0-7)
     - 13.64 mW
   * - timed endpoints
     - not read
     - 11,433 (shift's gated registers timed)

The 375 cells are 308 gates and 10 flops of the changed cones, 24 feed
buffers, 16 repair buffers of the first pass and 17 of the sizing pass. The
cell goal of 300 stays in ``signoff/pending``.

Run b0-10
---------

Run b0-10 is run top-16's B0 slice built again from the same B0 netlist and
timing ECO database (``make slice-b0-eco``, four threads) with commits
1423466 and d7d0349, to find where its 375 cells came from and cut them.

The plan's gates come from the netlist one for one, and synthesis mapped
them for delay. Where a planned gate's loads are all planned gates and one
library cell has the function of the gate and its load over their inputs
(six at most, matched by truth table over every pin order), the two become
that cell. The B0 RTL was left as it is. Six formulations of the queue that
keep its behaviour were planned on the plan step alone: the occupancy as the
pointers' distance, the drain's stop without its redundant terms, both, the
occupancy update split in two, the stop and the discard's occupancy from one
distance from head to saved tail, and that with the head moved to the saved
tail or the next word. They planned 303, 326, 340, 324, 420 and 393 gates
before merging, against 308, since ABC maps each variant's queue afresh.
Yosys's ``equiv_simple`` proved the last two equal to the patch's queue at
every register; the others were not proved and none was simulated.

Feed buffers went on every existing net with four or more new loads counted
before the sweep, which takes about as many loads off the pointer and count
registers' outputs: of run top-16's 24 feed nets, 11 gained four or more
loads in all. The feeds now follow the sweep and sit by their drivers. The
new flops take SDFHx2 and SDFHx3 (the scan twins of DFFHQNx2 and x3) where
they drive many loads, and the sizing pass buffers a held driver's new
loads beside the driver rather than at their centre, where run top-16's
four such nets took a second buffer. From its logs::

    planned gates merged into one cell with their only load: 308 before, 296 after
    new flops: 10, new cells: 296, new nets: 306, cut at existing nets: 78, shared within the plan: 1, endpoints rewired: 82
    planned database proved equal to the netlist by ABC at every changed and added endpoint
    eco: 127 dead cells removed
    eco: 11 feed buffers
    [INFO RSZ-0039] Resized 4 instances.
    [INFO RSZ-0038] Inserted 11 buffers in 6 nets.
    eco: cells added 328, moved 0, resized 0, removed 127
    eco: 1187 nets with other wires than at the start, 669 of them outside the changed nets
    eco size: before                  worst slack max -42.6, 63 slew violations
    eco size: slew drivers sized up: 5      (two saved-tail flops to SDFHx2)
    eco size: load splits: 4
    eco size: base cells sized in place: 1, sizes taken back for want of room: 1
    eco size: after sizing in place on base paths   worst slack max 2.8, 2 slew violations
    eco_cones: ABC proves every endpoint of the database equal to the netlist's

.. list-table::
   :header-rows: 1

   * - cells added (none moved)
     - run top-16
     - run b0-10
   * - gates of the changed cones
     - 308
     - 296
   * - flops
     - 10
     - 10 (``reload`` and ``saved_tail[0:1]`` at SDFHx2)
   * - feed buffers
     - 24
     - 11
   * - buffers of the first pass's repair
     - 16
     - 11
   * - buffers of the sizing pass
     - 17
     - 4
   * - all
     - 375
     - 332

The sign-off of this database (``signoff run signoff/rat_slice_b0.toml -j 3``,
every check, no ``--record``) was stopped after 50 minutes, once its timing
groups had ended: lock, grid, placement, size, structure, design, frozen,
lvs, macros, equiv, routing, crossings, parasitics, corners, slack, rtl,
power, ir, clocks, constrained, exceptions and sdc passed; electrical failed
on 4 pins over the slew limit at SS in both modes, all loads of the discard
feed's net (``b0_cell_108/B1`` at 326.0 ps, ``b0_cell_149/A1`` at 325.7 ps
against 320 ps); bench, gatesim, mutants, coverage, drc and goals had not
ended. The sizing session had left 2 pins over. It had sized the feed
(``b0_feed_2``) to BUFx4 on its wires before, then the setup repair sized
its loads up, and the net was routed again after the pass.

Commit 485dfa0 sizes the ECO's drivers against the limit less
``SLEW_MARGIN`` (10%), before the load splits and again after the setup
repair. ``make slice-b0-size`` alone, on this database, sized ``b0_feed_2``
from BUFx4 to BUFx10 in four steps and two more saved-tail flops to SDFHx2,
added no cell, and left no pin over in its session (setup +2.5 ps); the
database is this run's result, still 332 cells added and none moved.

The sign-off of the final database was run on its timing, frozen and goal
checks alone (``signoff run signoff/rat_slice_b0.toml -j 4 --only
timing,frozen,goals``, no ``--record``): frozen, electrical (no pin over the
slew limit), parasitics, corners, slack, exceptions, clocks, constrained and
sdc passed; goals failed on ``eco_cells`` (332, its pending row) and could
not read the die area and aspect, which the checks left out measure. The
function, layout and deck checks were not run on the final database; the
sizing pass's end check (``6_2_cones_check``) proves it equal to the netlist
by ABC.

.. list-table:: B0 slice, final databases
   :header-rows: 1

   * - figure
     - run top-16
     - run b0-10
   * - setup, SS func
     - +4.9 ps
     - +1.4 ps
   * - setup, TT and FF func
     - 
     - +220.2 ps, +298.4 ps
   * - hold, SS, TT, FF
     - +10.1 ps at FF
     - +29.6, +16.9, +10.0 ps
   * - pins over the slew limit
     - 0
     - 0
   * - cells added, moved
     - 375, 0
     - 332, 0

The plan of commit a5a5d96 (a new flop's data patched on the new tail
function) comes to 284 gates on the same netlist and has not been built, so
its feed, repair and sizing buffers are not known. The cell goal of 300
stays in ``signoff/pending``.

Run b0-11
---------

Run b0-11 is the B0 slice built again from the same netlist and timing ECO
database at commit 485dfa0 (``make slice-b0-eco``, four threads), with the
plan of commit a5a5d96, where a new flop's data is patched on the new tail
function. It is the first B0 slice that the committed flow builds as it
stands, so it is this revision's result. From its logs::

    planned gates merged into one cell with their only load: 296 before, 284 after
    new flops: 10, new cells: 284, new nets: 294, cut at existing nets: 73, shared within the plan: 1, endpoints rewired: 82
    eco: 10 feed buffers
    eco: cells added 315, moved 0, resized 0, removed 127
    eco size: slew drivers sized up: 5
    eco size: load splits: 4
    eco size: base cells sized in place: 1, sizes taken back for want of room: 1
    eco size: after sizing in place on base paths   worst slack max 4.8, 2 slew violations
    eco_cones: ABC proves every endpoint of the database equal to the netlist's

A comparison of the final database with the timing ECO's reads 319 cells
added (284 gates, 10 flops, 10 feed buffers, 11 repair buffers of the first
pass and 4 buffers of the sizing pass) and none moved; one base cell
(``_23709_``, OR5x1 to OR5x2) is sized in place. The two slew pins of the
sizing session are estimates: the sign-off's electrical check, on the
extracted database, finds no pin over the limit.

.. list-table:: B0 slice, final databases
   :header-rows: 1

   * - figure
     - run b0-10
     - run b0-11
   * - setup, SS, TT, FF func
     - +1.4, +220.2, +298.4 ps
     - +4.5, +220.8, +298.7 ps
   * - hold, SS, TT, FF
     - +29.6, +16.9, +10.0 ps
     - +30.4, +16.9, +10.0 ps
   * - pins over the slew limit
     - 0
     - 0
   * - cells added, moved
     - 332, 0
     - 319, 0

Its sign-off (``signoff run signoff/rat_slice_b0.toml -j 4 --record``, 75
minutes beside the top's ECO route) reads SIGNOFF OPEN: 28 checks pass,
among them bench, coverage, mutants, gatesim, equiv, frozen, routing, drc,
lvs and power (13.63 mW), and goals is open on ``eco_cells`` alone::

    OPEN  goals        4 of 5 items passed, 0 s
            fail eco_cells: 319 (at most 300)
    SIGNOFF OPEN rat_slice_b0 (not signed off): 28 passed; open: goals

The cell goal of 300 is not met, and stays in ``signoff/pending``. The
planned gates and flops alone come to 294, so 300 would need a smaller
change to the queue's cones, not fewer buffers.


Run b0-12
---------

Run b0-12 is the B0 slice built again from run b0-11's netlist and timing
ECO database (``make slice-b0-eco SLICE_CORES=3``) at commit c34471c, with
run b0-11's plan of 284 gates unchanged. Its 292 added cells meet the goal
of at most 300.

Cause
~~~~~

The plan's gates and flops come to 294 of run b0-11's 319 cells, so fewer
buffers alone could not meet the goal. The plan itself was not made
smaller. Its new logic (164 inputs, 86 outputs) was mapped again by ABC
against every allowed ASAP7 cell at unit cost, with the real area as a
tie-break. ``amap`` after ``dch`` gave 290 to 299 cells, ``map -a`` 307 to
317 and ``&nf`` 315 to 341, against 284 after the plan's own merging. None
was taken. The sweep removes 127 gates of the old cones, and 114 of the
planned gates have a swept gate of the same master.

Fix
~~~

A planned gate that the placer puts within ``SLICE_B0_REUSE_DISTANCE``
(20 um) of a swept gate of its own master takes that gate's name, origin
and orientation, nearest pairs first. The base cell then stays where it was
with its master, and only its wiring changes, so it is neither added nor
moved. The reused gates are fixed while the other new cells are placed
again around them. The first pass's repair may size a reused gate and
buffer its nets, and the sizing pass treats it as a cell of the ECO
(``eco_reused.txt`` beside the database). A matching distance of 5 um
found 6 pairs on this plan, 20 um 29 and 30 um 56. The 29 reused gates
(8 AO21x1, 4 INVx1, 3 NOR2x1 and 14 of eleven other masters) lie 0.4 to
20.0 um from where the placer had put them, 8.9 um at the median. From the
logs::

    new flops: 10, new cells: 284, new nets: 294, cut at existing nets: 73, shared within the plan: 1, endpoints rewired: 82
    eco: 10 feed buffers
    eco: swept gates reused in place: 29 of 127
    [INFO RSZ-0038] Inserted 12 buffers in 6 nets.
    eco: cells added 287, moved 0, resized 0, removed 127, reused in place 29
    eco: 962 nets with other wires than at the start, 464 of them outside the changed nets
    eco size: slew drivers sized up: 15
    eco size: load splits: 5
    eco size: held cells on base paths under 5 ps let go for sizing in place: 0
    eco size: after sizing in place on base paths   worst slack max 5.0, 4 slew violations
    eco_cones: ABC proves every endpoint of the database equal to the netlist's

The sweep's list for the frozen check first kept the reused names, and the
sign-off failed frozen on them (``29 frozen.except names that match no
change``), since a reused gate keeps its place and master. Commit 3e58478
leaves them out. The list of this database was cut by the same rule to 108
names (10 flops and 98 removed gates).

Results
~~~~~~~

A comparison of the final database with the timing ECO's reads 292 cells
added and none moved or resized: 255 gates and 10 flops of the changed
cones, 10 feed buffers, 12 repair buffers of the first pass and 5 buffers
of the sizing pass. The other 29 gates of the plan are the reused base
cells.

.. list-table:: B0 slice, final databases
   :header-rows: 1

   * - figure
     - run b0-11
     - run b0-12
   * - setup, SS, TT, FF func
     - +4.5, +220.8, +298.7 ps
     - +3.8, +222.2, +299.5 ps
   * - hold, SS, TT, FF
     - +30.4, +16.9, +10.0 ps
     - +28.9, +16.9, +10.0 ps
   * - pins over the slew limit
     - 0
     - 0
   * - base cells sized in place
     - 1 (``_23709_``)
     - none
   * - swept gates reused in place
     - none
     - 29
   * - cells added, moved
     - 319, 0
     - 292, 0

The sign-off started on the first frozen list failed frozen on the 29
reused names alone, and its placement item found no other change than the
98 removed gates. Its log ends after bench, without a verdict. A first
sign-off on the cut list was stopped by a memory watchdog
beside the top's routes. The second (``signoff run
signoff/rat_slice_b0.toml -j 3 --record``, 1 h 41 min beside the top's ECO
route) reads SIGNOFF PASS::

    PASS  frozen       6 of 6 items passed, 88 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rat_slice_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=13.63 period_ns=1.25 setup_slack_ns=0.003793 hold_slack_ns=0.00997 ... eco_cells=292

The worst setup path at SS (``u_ret_map.slot_valid[2]`` to ``fr_tag[77]``)
runs through base cells alone. It reads 0.7 ps less than in run b0-11,
where the sizing session had sized ``_23709_`` on it in place. This
session read +5.0 ps, at the margin, so it let no base cell go.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The four slew pins of the sizing session are estimates on nets whose loads
the pass moved behind new buffers, and the sign-off's electrical check finds
no pin over the limit. The frozen list of this database was cut by the rule
of commit 3e58478, not written by it, and the ECO has not been run again
from the start with that commit. The matching distance was not swept for
timing, and the ABC mappings were counted on the plan step alone and never
built. The detailed routes peaked at 9.5 GB (9.7 GB in run b0-11).
