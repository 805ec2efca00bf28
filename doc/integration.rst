Rafflesia-RAT integration notes
===============================

``rat_top`` is delivered as a hard block, placed once in each core. It is built
in the ASAP7 PDK for 800 MHz, has an outline of 466.1 x 268.4 um (runs top-7 to top-10, with the
116 um spine; the plan gave about 440 x 220 um), and contains eight placed copies of the slice ``rat_slice`` and
sixteen ``fakeram7_128x64`` macros. Its ports, rules and registers are given in
the interface specification and its construction in the specification. The
figures below are budgets and plan estimates where no run is named. The
slice's views of both revisions are built, and the top's are not (see
Status).

Views
-----

``make handoff`` writes the views of each revision and level into
``build/handoff/<revision>/<level>/``, where the revision is ``base`` or
``b0`` and the level is ``rat_top`` or ``rat_slice``. Both revisions are
delivered. Each level's folder holds the files below, named after the level
(shown here for the top).

=====================  ==========================  ============================
View                   File                        Content
=====================  ==========================  ============================
layout                 ``rat_top.gds``             the final layout; the top's
                                                   holds the slices' layouts,
                                                   SRAM cells empty, since the
                                                   kit has no layout for the
                                                   macro
abstract               ``rat_top.lef``             outline, pins, routing
                                                   obstructions
timing model           ``rat_top_slow.lib``,       one file a corner, each
                       ``rat_top_typical.lib``,    written in a session with
                       ``rat_top_fast.lib``        that corner alone, from the
                                                   functional SDC without the
                                                   port driver and with the
                                                   test inputs free
netlist                ``rat_top.v``               the final netlist after scan
                                                   and routing; the top
                                                   instantiates ``rat_slice``
                                                   eight times
parasitics             ``rat_top_slow.spef``,      one file a corner; the kit
                       ``rat_top_typical.spef``,   has one set of extraction
                       ``rat_top_fast.spef``       rules, so the three hold the
                                                   same extraction
constraints            ``rat_top_func.sdc``,       the block's constraints by
                       ``rat_top_shift.sdc``       mode, written by OpenSTA at
                                                   the typical corner on the
                                                   routed tree, budgets
                                                   counted from a register at
                                                   the mean clock arrival
pin order              ``rat_top_pins.txt``        each pin's direction, edge,
                                                   layer, order along the edge
                                                   and position in um
scan chains            ``rat_top_chains.txt``      each chain of the level's
                                                   own flops with its length
                                                   and flops in shift order
=====================  ==========================  ============================

Each level's Liberty and abstract come from the level's final database, and
the top is timed against the slice views of its own revision. The top's chain
file lists chains 32 to 41 and each slice's file its chains 0 to 3, which are
chains 4t to 4t+3 of slice t at the top.

The plan places ``dec_`` and ``ren_`` on the north edge, ``ret_`` and ``sts_``
on the south edge, and ``clk``, ``pclk``, the resets, APB and test ports at the
southwest corner. Signals are routed up to M7, and M8 and M9 carry power only.
The pin-order file is the reference for positions and layers.

Clocks and resets
-----------------

=============  ================================================================
Port           Drive
=============  ================================================================
``clk``        1.25 ns in functional mode, 10 ns in scan shift. The clock tap
               of the core sits at the block's southwest corner.
``pclk``       10 ns in both modes, asynchronous to ``clk``.
``rst_n``      Active low, applied and released at any time relative to
               ``clk``, with ``clk`` running, for at least eight ``clk``
               cycles.
``presetn``    Active low, applied and released at any time relative to
               ``pclk``, with ``pclk`` running, for at least eight ``pclk``
               cycles.
=============  ================================================================

Both resets are synchronized inside and act synchronously at the flops. A
reset without its clock has no effect. Either reset can be applied alone.
After a core reset the unit takes its configuration from the APB domain before
it accepts a group, so ``pclk`` must run and ``presetn`` must be high for
``dec_ready`` to rise. Retire must send nothing after a core reset until
``sts_rename_hold`` has fallen, because the slices leave reset a few cycles
after the rest of the core domain.

Port timing
-----------

The budgets give the delay outside the block in functional mode. They count
from the mean clock arrival at the block's registers. The peers (decode,
scheduler and retire) must therefore be clocked at the same insertion delay as
the block.

===================================  =====  ==========  =======================
Ports                                Dir    Outside     Inside the block
===================================  =====  ==========  =======================
``dec_`` inputs                      in     560 ps      690 ps
``dec_ready``, ``dec_thread_hold``   out    625 ps      625 ps
``ren_`` outputs                     out    625 ps      625 ps
``ren_ready``                        in     560 ps      690 ps
``ret_``                             in     680 ps      570 ps
``sts_``                             out    500 ps      750 ps
``apb_`` (``pclk``)                  both   4 ns        6 ns
===================================  =====  ==========  =======================

The 35 ps setup uncertainty comes out of the inside share. Minimum delays are 0
ps on all ports. Inputs are taken as driven by ``BUFx4_ASAP7_75t_L``, and
outputs drive a 10 fF load. In scan shift all ports have 4 ns each way against
the 10 ns clocks. The scan ports carry no timed path in functional mode, and
``rst_n`` and ``presetn`` are asynchronous inputs bounded by one core period.

Clock insertion and skew
------------------------

The insertion delay from the ``clk`` pin to every flop and SRAM, slices
included, is at most 600 ps. The plan allows 320 ps from the pin to the slice
clock pins and 200 ps inside a slice, 520 ps in all, or 546 ps with the 5% late
derate. Skew across the block is at most 100 ps. The flat clock script
(``make flat-clock``) measured on the top of run top-11, after its timing ECO:

==========  ===================  ===================  ===============
Corner      Slice clock pins     Top registers        All, and skew
==========  ===================  ===================  ===============
SS          408.5 to 425.7 ps    504.4 to 639.6 ps    135.2 ps
FF          not listed           328.9 to 454.8 ps    125.9 ps
==========  ===================  ===================  ===============

The slices add at most 185.4 ps inside (SS). These figures miss the limits
(insertion 639.6 ps, skew over 100 ps at both corners) and are not final.

Power
-----

The supplies are VDD and VSS, at the kit's 0.63 V (SS), 0.7 V (TT) and 0.77 V
(FF). The block's grid ends in a bump array on M9, which also feeds the static
IR-drop analysis. VDD bumps stand 50 um apart in x and y, with the array
centred on the die (the first at (8.064, 9.190) um on the die of run top-9),
and VSS bumps are offset from them by 25 um in both directions.
Each bump lands on a 16 um square pad. The M9 straps (1.8 um wide, against
the rule deck's 2.0 um maximum) run north to south at a 12.5 um pitch and the
M8 straps east to west at the same pitch, the rails alternating, so that a VDD
strap passes through every VDD bump's centre and two VSS straps lie under
every VSS pad. Below them, M7 straps at a 10.8 um pitch land on the slices'
M6 pins, and M6 and M5 straps at the same pitch reach the cell rails. The core
grid stops at the slices' 2 um halo, so an extra M6 pair lies on the first row
above the south slices and on the last row below the north slices, where the
regular M6 pitch left the rows fed by M5 alone. The analysis feeds each rail
at three points along each of its own straps under each pad. The floorplan
stage writes these feed points from the grid it has just built
(``flow/rat_top/power_sources.tcl``), and the sign-off configuration includes
that file. Inside the block, static IR drop is held
to 3% of the supply per rail, counted from the bumps, of which 2% is allotted
to the top and 1% to the slices. Each SRAM is taken at 3 mW in that analysis.
The block's power comes from the testbench's workload run. A slice draws 13.5
mW at the typical corner (run slice-6), of which 10.6 mW is its two SRAMs as
their Liberty gives it, more than the 3 mW each that the plan allots, so the
drop analysis keeps the Liberty's figure. The whole block draws 137.5 mW at the
typical corner (run top-5 sign-off), and its measured drop there was 36.8%,
all of it in the rows along the slices' edges, outside the core grid's reach
(see the README's status); the rest of the die stayed under 2%.

Scan
----

=================  =====  ====  ===============================================
Port               Dir    Bits  Use
=================  =====  ====  ===============================================
``scan_en``        in     1     shift enable, 0 in functional mode
``test_mode``      in     1     test mode, 0 in functional mode
``scan_in``        in     42    chain inputs
``scan_out``       out    42    chain outputs, 0 while ``test_mode`` is 0
=================  =====  ====  ===============================================

There are 42 chains of at most 600 flops. Chains 0 to 31 are the slices' (chain
k of slice t at index 4t+k), and chains 32 to 41 the top's, with the ``pclk``
domain on separate chains. The scan shift mode runs both clocks at 100 MHz,
with ``scan_en`` and ``test_mode`` at 1. The chain file gives each chain's
length.

B0 revision
-----------

The B0 revision is a later ECO of the routed base design, and both revisions
ship. Ports, pin positions, outline, power grid and clock tree are the same as
in the base revision.

For the integrator one behaviour changes. In B0 a thread may begin a
transaction while its deferred-release queue still drains, so
``sts_begin_hold`` no longer covers the drain after a commit. The rule that
retire sends no begin in the cycle after the thread's previous begin stays. New
flops join existing scan chains, and the B0 chain file gives the chain
lengths, which differ from those of the base revision. The views of B0 go to
``build/handoff/b0/`` and are timed against the same budgets.

The B0 slice (run b0-9) is the base slice with 321 cells added, none
moved and one resized in place. Its pins, pin order, outline and clock tree are the base slice's,
and its ten new flops lie on an existing clock leaf, so the abstract keeps
the base pins and the top's clock tree needs no change for it. Its chains
hold 496, 506, 496 and 497 flops (496, 496, 496 and 497 in the base slice),
the new flops in chain 1. At the slow corner its worst setup slack is
+6.8 ps (+8.0 ps in the base slice), and its worst hold slack is +10.1 ps at
the fast corner. Its power on the bench's workload is 13.63 mW at the
typical corner (13.48 mW for the base slice).

The B0 top removes the eight per-thread drain registers and their logic and
adds eight OR gates and four hold buffers (run top-b0-2, before detailed
route). The slices' ``st_drain_done`` outputs stay in place and are left
without a load. The top's chains 38 to 40 hold 447, 448 and 447 flops in
B0, against 450 in the base revision. The B0 top is not routed, so no view of
it exists.

Status
------

========================================  =====================================
Item                                      State
========================================  =====================================
port lists of ``rat_top`` and             fixed
``rat_slice``
interface specification                   written
RTL, testbench and reference model        built; RTL frozen at commit 156824f
``rat_slice``                             routed, signed off (runs slice-6
                                          to top-13)
``rat_top``                               routed, sign-off fails (run
                                          top-11); see the README's status
B0 ``rat_slice``                          routed; timing and every layout
                                          check pass (run b0-9); open on the
                                          cell goal (321 of 300)
B0 ``rat_top``                            ECO before detailed route (run
                                          top-b0-2); not routed
views of the base and B0 revisions        slice views built (runs slice-6
                                          and b0-9); top views not built
bump pitch and pad size                   set (above)
========================================  =====================================
