B0 top ECO
==========

Run top-b0-1 applies the B0 revision of the top (the begin hold of the patch
``eco/b0_top.patch``, which drops the per-thread drain state) as a
functional ECO on a routed top. ``make top-b0`` builds it as the results
variant ``b0`` from the top's database after its timing ECO (variant
``eco``). Run top-b0-1 was made up to the database before detailed route
(``make build/rat_top/results/asap7/rat_top/b0/6_0_eco.odb``). Its start is
run top-10's routed top before its timing ECO, copied into the variant
``eco``, with the B0 slice views of run b0-6, which keep the base pins and
their order.

Cause
-----

B0 removes the eight ``u_thread.draining`` registers and the slices'
``drain_done`` inputs to them, and the begin hold becomes
``hold <= in_txn_next | replaying_next``. The slice's ECO script found
changed and added endpoints and refused a netlist that drops a register,
since the slice's revision dropped none. Its netlist reader also read no
part select, which the top's netlist has on the slices' scan inputs.

Fix
---

``eco_cones.py`` now drops the registers that ``ECO_REMOVE`` names (the
top gives ``u_thread.draining*``), and takes no net that such a register
reaches as a cut or as the old function of a patch. A pattern that matches
no dropped register stops the script, and so does a dropped register that
no pattern names. The slice's ECO gives no pattern, so its plan is as
before. The plan rebuilds the eight ``hold`` inputs with one OR2 each, cut
at 16 existing nets, and ABC proves it.

``flow/rat_top/eco_b0.tcl`` is the top's own ECO step. It takes each
removed flop out of its scan chain: the next flop's scan path, with its
hold buffers, takes the removed flop's scan input net. Gates left without a
load are swept back to the slices' ``drain_done`` pins, whose nets stay
without a load. The new cells are placed at the centre of their pins and
legalized with every other cell locked. The changed nets lose their wires
and are routed globally in the router's incremental mode. The new logic is
repaired on the placement estimate of the changed nets, while every other
net keeps its extracted parasitics and every start cell and net is
untouchable. The step writes the chains without the removed flops and the
frozen check's names, by group, into ``frozen.toml``.

Results
-------

Report lines of run top-b0-1::

    registers removed: 8
    planned database proved equal to the netlist by ABC at every changed and added endpoint
    new flops: 0, new cells: 8, new nets: 8, cut at existing nets: 16, endpoints rewired: 8
    eco_b0: chain 40, hold35806/A takes _001414_ past u_thread.draining\[2\]$_SDFF_PN0_
    eco_b0: 56 cells removed, of which 48 gates without a load
    eco_b0: cells added 8, moved 0, resized 0, removed 56
    eco_b0: nets to route 73
    eco_cones: ABC proves every endpoint of the database equal to the netlist's

.. list-table::
   :header-rows: 1

   * - figure
     - start (run top-10, routed, before its timing ECO)
     - run top-b0-1, before detailed route
   * - setup WNS, TNS, func, SS (ps)
     - -64.9, -1,855.1 (116 endpoints)
     - -64.9, -1,855.1 (116 endpoints)
   * - hold WNS, TNS, func, FF (ps)
     - -13.6, -46.1 (14 endpoints)
     - -13.6, -46.1 (14 endpoints)
   * - worst new path, setup SS and hold FF (ps)
     - 
     - +564.6 (``u_thread.hold[6]``), +31.7 (``u_thread.hold[2]``)
   * - pins over the slew or capacitance limit
     - 42, 0
     - 42, 0
   * - cells added, moved, resized, removed
     - 
     - 8 OR2, 0, 0, 56 (8 flops, 48 gates)
   * - scan chains 32 to 41 (flops)
     - 450 (nine chains), 98
     - 450 (six chains), 447, 448, 447, 98
   * - nets to route, with all pins inside their guides
     - 
     - 73
   * - runtime, memory
     - 
     - 30 s and 1.7 GB (plan), 3.6 min and 4.3 GB (ECO step)

Timing figures are from the ECO step's session, both corners, functional
mode, with the start database's SPEF and the changed nets estimated. Every
miss is on a base path, the same before and after the edit. The sign-off of
run top-10's routed top read setup -59.6 ps and hold -13.6 ps, and its
timing ECO, whose variant ``eco`` is what ``make top-b0`` starts from, read
+16.2 ps and +10.0 ps in its session. The repair found nothing to do on the
new paths.

The end check of ``eco_cones.py`` (``ECO_CHECK=1``) proves the database
before detailed route equal to the B0 netlist as synthesized, by
simulation and ABC's ``iprove`` (1.4 minutes). Run on the start database,
it fails with eight changed and eight removed endpoints.

Run on run b0-6's inputs (the base slice's database after its timing ECO and
the B0 slice's netlist), the changed script writes the same plan and the
same renamed netlist, byte for byte, as the script before the change, and
the same plan as run b0-6.

Not run or not checked
----------------------

The detailed route of the changed nets, the flow's report and GDS, the end
check on the final database, the hand-off views and the sign-off of
``signoff/rat_top_b0.toml`` were not run, since the detailed route takes a
30 GB slot of its own. The routing rule is the timing ECO's, with its
DRT-1231 retry, and was only expanded with ``make -n``.

Run top-10's SPEF names its scan enable nodes after their buffers, so more
than 1,000 of its nodes were not found (STA-1652) and those nets were left
without parasitics in this session. The names were fixed after run top-10 and do not
affect the functional paths timed here.

The frozen check of ``signoff/rat_top_b0.toml``, run alone with run
top-b0-1's database before detailed route in place of the final one, could
not run: Yosys refused run top-10's start netlist, in which a scan enable
buffer and its output net share a name (``scan_en_branch_319``), the fault
fixed after run top-10. It has not judged the ECO's list of names.

The synthesized netlist needed no register renamed to the base names, so
``1_2_yosys_named.v`` equals ``1_2_yosys.v``.

Run top-b0-2
------------

Run top-b0-2 is the same ECO on run top-11's top after its timing ECO
(variant ``eco``), with run b0-7's B0 slice views, in run top-11's clone
(``make top-b0-synth`` and the target ``6_0_eco.odb``). Its first attempt
stopped in the hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'b0_cell_0/Y'.

The new OR2 drives a thread's hold register, which the script had made
untouchable with every other existing cell, and the hold repair may only buffer
in front of a load that it can touch. The registers that new cells drive are
now touchable for the hold repair, and the second attempt ended::

    eco_b0: 8 nets, 8 cells, 8 endpoints rewired, 8 flops to remove
    eco_b0: 60 cells removed, of which 52 gates without a load
    eco_b0: cells added 12, moved 0, resized 0, removed 60
    eco_b0: nets to route 77

The twelve new cells are the eight OR2 and four hold buffers. Chains 38 to 40
went from 450 flops to 447, 448 and 447, the other seven unchanged. In the
session, setup read -28.7 ps at SS before and after the ECO (15 endpoints,
all base paths of run top-11's routed top), and hold at FF went from -1.5 ps
(one base endpoint, the ``ret_flush[7]`` input) through -10.9 ps after the
edit to -0.8 ps after the repair. The detailed route, the finish, the end
check and the sign-off of the B0 top were not run: the route needs a 30 GB
slot that the base top's sign-off left no time for.

Run top-b0-3
------------

Run top-b0-3 is the B0 top's ECO on run top-20's routed top after its timing
ECO (variant ``eco``), with run b0-12's B0 slice views, in run top-20's
clone (``make top-b0-eco``, commit 7d87634; the B0 synthesis of the current
sources was already there). The plan and the ECO::

    new flops: 0, new cells: 8, new nets: 8, cut at existing nets: 16, shared within the plan: 0, endpoints rewired: 8
    eco_b0: 8 nets, 8 cells, 8 endpoints rewired, 8 flops to remove
    eco_b0: 48 cells removed, of which 40 gates without a load
    eco_b0: cells added 8, moved 0, resized 0, removed 48
    eco_b0: nets to route 63

The eight new cells are the OR2 gates of the hold registers' inputs; no hold
buffer was needed. Chains 37 and 39 went from 452 flops to 448, the others
unchanged. In the session, after the edit with the changed nets estimated,
setup read +14.8 ps and hold +4.5 ps, with no slew or load pin over.

The detailed route fixed the 1,198 clock nets that have wires and patched the
74 of them that have a rule (commit 7d87634). It read 263, 10, 2, 1 and 1
violations and none after the sixth iteration: 49 min for the router, 51 min
for the step, at 27.5 GB peak, with the base top's sign-off beside it until
memory ran short and it was stopped. No fixed net was changed; 63 nets
were routed that had no wires and 2 routed nets changed their wires. The
finish and GDS took 11 minutes, and the end check then read::

    eco_cones: every endpoint of the database equals the netlist's on 3 sets of patterns
    eco_cones: ABC proves every endpoint of the database equal to the netlist's

Its sign-off (``signoff run signoff/rat_top_b0.toml -j 6 --record``, beside
the base top's) passed lock, size, structure, design, placement, crossings,
grid, frozen, equiv, electrical, parasitics, slack and corners, and lvs
found 4 shorts::

    FAIL  lvs          6 of 7 items passed, 1082 s
            fail shorts: 4 shorts: net32704 to scan_out[10] to scan_out[11] to the inside of gen_slice[4].u_slice,
            net26568 to net26668 to net26669 to net26672, net27148 to the inside of gen_slice[2].u_slice,
            net35602 to net413 to net435 to net452

The run was then stopped. The database's slices carry the master of the
start, the base slice's abstract, whose obstruction ends at 103.523 x
65.267 um of the slice's 104.544 x 65.880 um, and the base top routed
wires of its own in that margin. The B0 slice's abstract (run b0-12) blocks
up to 103.955 x 65.699 um: its ECO route put 194 wire shapes between the
base slice's core and its edge (none of the base slice's shapes lies there),
and the GDS of the B0 top places the B0 slice's metal under the top's wires.
The B0 top's ECO now compares the two abstracts
(``flow/rat_top/eco_slice_abstract.tcl``, commit 334fa2b): each part of the
new obstruction outside the old one becomes a routing obstruction over every
slice (96, two strips on six layers of eight slices), and each top net with
a shape over one of them loses its wires before the incremental global route
(165 nets in a trial session on run top-20's database).

Run top-b0-4
------------

Run top-b0-4 is run top-b0-3 again with that step (``make top-b0-eco``,
commit 334fa2b, the same clone), beside the base top's sign-off. The ECO
read the same plan and edits as run top-b0-3 (8 cells added, none moved, 48
removed), removed the wires of the 165 nets over the new obstructions, and
left 228 nets to route.

The route read 5,528 violations after its first iteration, 298 after the
second, then fell slowly: 134 after the sixth, 94 after the seventeenth, and
29, 25 and 23 after the last three (20 iterations in 1 h 6 min, 29.4 GB
peak, with the base top's sign-off beside it until memory ran short and it
was stopped, three times). The 23 markers of its report are 20 shorts and 3
spacing markers, most between a net and the new obstructions, all on the
strips beside slices 1, 2 and 5 (at x 226.8 um and 342.9 um); the nets
were not traced to see why they cross a strip. The route's database was
saved (``6_1_fill.odb``), and the finish, the end check and the sign-off
were not run: the base top's sign-off took the rest of the session. The
first candidate to try next is to route only the nets over the strips again
with the strips widened by the kit's wide-metal spacing, or to keep the B0
slice's ECO route inside the base slice's routed extent instead.
