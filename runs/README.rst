Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty. Placement figures use
ideal clocks and estimated wire parasitics, so they are estimates. Routed
slice figures are sign-off figures at each corner's own session; the hold
figure is the fast corner's.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - slice-1
     - rat_slice, 40 entries
     - placement
     - -11.1
     - -85.3
     - not timed
     - not routed
     - not routed
     - 18,232
     - 2,964 (synthesis)
     - `slice-placement`_
   * - slice-2
     - rat_slice, 40 entries
     - placement
     - +57.9
     - 0
     - not timed
     - not routed
     - not routed
     - 18,438
     - 3,017 (synthesis)
     - `slice-placement`_
   * - slice-3
     - rat_slice, 48 entries
     - placement
     - +73.9
     - 0
     - not timed
     - not routed
     - not routed
     - 21,253
     - 3,320 (synthesis)
     - `slice-placement`_
   * - slice-4
     - rat_slice, 48 entries
     - routed, final
     - -29.9
     - -358.6
     - see record
     - 0
     - 0
     - 22,661
     - see record
     - `slice-route`_
   * - slice-5
     - rat_slice, 48 entries
     - routed, final
     - -31.3
     - -440
     - +5.6 (FF)
     - 0
     - 0
     - 22,747
     - see record
     - `slice-route`_
   * - slice-6
     - rat_slice, ECO on slice-5
     - routed, final, full sign-off
     - +1.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 (router and sign-off)
     - 22,761
     - see record
     - `slice-eco`_
   * - top-1
     - rat_top, stock adder map
     - placement
     - -539.8
     - -28,619.5
     - not timed
     - not routed
     - not routed
     - 52,250
     - 30,304 (synthesis)
     - `top-placement`_
   * - top-2
     - rat_top, balanced counts, no adder map
     - placement
     - -5.9
     - -11.7
     - not timed
     - not routed
     - not routed
     - 58,961
     - 34,213 (synthesis)
     - `top-placement`_
   * - top-3
     - rat_top, spine 104 um, leaf-driver clock tree
     - clock tree; global route stopped
     - +8.0
     - 0
     - +15.0
     - 10,408 after 5 iterations
     - not routed
     - 63,845
     - 62,623 (cells and slices)
     - `top-route`_
   * - top-4
     - rat_top, slice clock branch, M8 opened to the global router
     - global route; detailed route stopped
     - -2.9 (global route)
     - -10.9
     - +10.0 (global route)
     - 0
     - not routed
     - 74,778 with taps
     - 63,302 (cells and slices)
     - `top-route`_
   * - top-5
     - rat_top, detailed route of top-4's global route
     - routed, GDS, full sign-off (FAIL)
     - -89.3
     - -609 (sign-off), -694.6 (flat)
     - -18.5 (FF)
     - 0
     - 0 router, DRC pass, 5 LVS shorts
     - 74,778 with taps
     - 63,302 (cells and slices)
     - `top-route`_
   * - top-6
     - rat_top, scripted ECO on top-5, every net rerouted
     - routed, GDS, partial sign-off
     - -234.3
     - -1,864 (sign-off), -2,133.0 (flat)
     - -23.6 (FF)
     - 0
     - 0 router; LVS pass
     - see record
     - see record
     - `top-route`_
   * - top-7
     - rat_top, make signoff from a clean clone, 104 um spine; slice rebuilt
     - slice signed off (PASS); top stopped in global routing
     - slice +8.0
     - slice 0
     - slice +10.1 (FF)
     - top 102 at the first global route
     - not routed
     - see record
     - see record
     - `top-route`_
   * - top-8
     - rat_top, make signoff from a clean clone, 116 um spine; slice rebuilt
     - slice signed off (PASS); top globally routed, in detailed routing
     - -18.4 (top, global-route estimate, SS); slice +8.0
     - -56.9 (top, estimate)
     - +10.0 (top, estimate, after 1,293 hold buffers); slice +10.1 (FF)
     - 0
     - not routed
     - see record
     - 125,099 (top die)
     - `top-route`_
   * - top-9
     - rat_top, make signoff from a clean clone, 116 um spine; slice rebuilt
     - slice signed off (PASS); top routed (0 violations), GDS, SIGNOFF FAIL, then OPEN with the pending rows updated
     - -98.3 (top, SS func); slice +8.0
     - -318.1 (top sign-off), -362.4 (flat)
     - -1.8 (top, FF); slice +10.1 (FF)
     - 0
     - 0 (router); sign-off DRC pass
     - see record
     - 125,099 (top die)
     - `top-route`_
   * - ir-1
     - rat_top, run top-9's netlist with the grid's two added M6 pairs and 1.8 um M8 and M9 straps
     - placement; static drop estimated at 2.20% (VDD) and 1.49% (VSS) with run top-9's later cells
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - run top-9's
     - 125,099 (top die)
     - `top-ir`_
   * - clock-1
     - rat_top, clock tree script (intermediate) on top-9's placement
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - see record
     - 125,099 (top die)
     - `top-clock`_
   * - clock-2
     - rat_top, clock tree script on top-9's placement
     - global route
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - see record
     - 125,099 (top die)
     - `top-clock`_
   * - clock-3
     - rat_top, clock tree script as committed, on top-9's placement
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - see record
     - 125,099 (top die)
     - `top-clock`_
   * - clock-4
     - rat_top, clock paths of top-10's routed top, trunk ECO estimated
     - session on the routed copy
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - none changed
     - 125,099 (top die)
     - `top-clock-insertion`_
   * - tree-1
     - rat_top, clock tree rebuilt, on a top placed with the slice's placement views
     - global route of the tree alone
     - not timed
     - not timed
     - not timed
     - 64 (as before the rebuild)
     - not routed
     - see record
     - 125,099 (top die)
     - `top-clock`_
   * - eco-1
     - rat_top, timing ECO on a copy of top-9
     - repaired and legalized; detailed route stopped for memory
     - -12.2 (session estimate, SS func)
     - -12.2 (estimate)
     - +10.0 (estimate, FF)
     - not reported
     - not routed
     - 252 changed
     - see record
     - `top-eco`_
   * - top-10
     - rat_top, all closure changes, clean make signoff on a new machine
     - routed, final; timing ECO repaired and legalized, its detailed route stopped
     - -59.5 (flat, SS func, before the ECO); +16.2 (ECO session estimate)
     - -2,693.4 (flat, before the ECO)
     - -13.6 (flat, FF, before the ECO); +10.0 (ECO estimate)
     - 11 at global route, 0 after detailed routing
     - 0 (router)
     - see record
     - 125,099 (top die)
     - `top-route`_, `top-clock`_
   * - b0-1
     - rat_slice B0, functional ECO on the base slice, new cells in a room by the queue macro
     - detailed route stopped (1,186 violations after nine iterations)
     - not timed
     - not timed
     - not timed
     - not reported
     - not routed
     - 401 added
     - not read
     - `slice-b0`_
   * - b0-2
     - rat_slice B0, new cells spread by incremental global placement
     - routed, final
     - -352.4
     - not read
     - +10.0
     - not reported
     - 0
     - 384 added
     - 2,984.5 (cells)
     - `slice-b0`_
   * - b0-3
     - rat_slice B0, feed buffers and repair on placement parasitics
     - detailed route stopped (DRT-1231)
     - +18.0 (estimate)
     - not timed
     - -8.2 (estimate)
     - not reported
     - not routed
     - 409 added
     - not read
     - `slice-b0`_
   * - b0-4
     - rat_slice B0, every signal net routed again
     - routed, final
     - -186.0
     - not read
     - not read
     - not reported
     - 0
     - 409 added
     - not read
     - `slice-b0`_
   * - b0-5
     - rat_slice B0, plan proved by ABC
     - plan only, stopped for the second repair
     - not timed
     - not timed
     - not timed
     - not reported
     - not routed
     - 358 gates planned
     - not read
     - `slice-b0`_
   * - b0-6
     - rat_slice B0, second repair on global routes
     - routed, final
     - -12.8
     - -113.1
     - +8.2
     - not reported
     - 0
     - 408 added, 23,040 placed
     - 2,988.6 (cells)
     - `slice-b0`_
   * - b0-7
     - rat_slice B0, drain stop by pointer compares, rebuilt by make signoff
     - routed, final, full sign-off (FAIL)
     - -40.4
     - -799
     - +4.1
     - not reported
     - 0
     - 322 added
     - 2,978.4 (cells)
     - `slice-b0`_
   * - eco-probe
     - rat_slice, detailed route of a routed database with 228 nets unrouted
     - probe, nothing saved
     - not timed
     - not timed
     - not timed
     - not reported
     - 834 after iteration 0, 0 after iteration 3; 1,727,670 after iteration 0 on an extracted copy
     - 22,828 of 22,872 kept nets unchanged
     - not read
     - `eco-probe`_
   * - b0-8
     - rat_slice B0, changed nets routed beside kept wires, sizing pass
     - routed, final, sign-off to sdc (no record)
     - -0.5
     - -0.5
     - +10.1
     - not reported
     - 0
     - 321 added
     - not read
     - `slice-b0`_
   * - top-13
     - both levels, clean ``make signoff`` on a new machine
     - slice signed off; top in detailed route at the session's end
     - +6.0 (top, global-route estimate)
     - 0 (top, estimate)
     - not read
     - not reported
     - not routed (top)
     - 295 hold buffers at global route
     - not read
     - `top-route`_
   * - top-14
     - both levels, clean ``make signoff`` on a new machine; tree stage probes
     - slice signed off; top global-routed (295 hold buffers, -10.35 ps hold left, 2 h 2 min), in detailed route at the record
     - -42.1 to +11.1 (top, global-route estimate, setup repair)
     - not read
     - -62.8 (tree database read again, FF); +14.9 on the same path in the tree stage's session; -76.1 at the global route's hold repair
     - 51 (first global route)
     - not routed (top)
     - 2,187 hold buffers at the tree stage
     - not read
     - `top-route`_
   * - top-15
     - both levels, clean ``make signoff`` on a new machine, the top with run tree-1's tree
     - slice signed off, B0 slice open on its cell goal (321); top global-routed (94 hold buffers, +10.0 ps, 62 min); detailed route stopped for lack of memory at 49.0 GB after 21 iterations (57 violations)
     - -86.8 to -42.5 (top, global-route estimate, setup repair with 11 ps margin)
     - not read
     - -60.4 at the tree stage's hold repair (1,789 buffers to +10.0); -30.1 at the global route's (94 buffers to +10.0)
     - 11 (first global route)
     - 57 after 21 iterations, route not finished
     - 1,789 hold buffers at the tree stage
     - not read
     - `top-route`_
   * - top-16
     - both levels on a new machine, the top with the RTL mends of run fn-4 and detailed routing on eight threads
     - slice signed off with the new shift constraints; B0 slice open on its cell goal alone (375); top global-routed in 50 min (overflow 0), detailed route on eight threads down to 129 violations after 13 iterations at 28.3 GB, stopped by the kernel for lack of memory with other work beside it
     - +7.1 (top, global-route repair, 11 ps margin); +15.0 at SS re-read at the placement estimate
     - 0 (placement estimate)
     - -68.6 at the tree stage's hold repair (2,346 buffers to +10.0); +0.9 at SS re-read after the global route
     - 0
     - 129 after 13 iterations, route not finished
     - 55,998 synthesized, 64,887 after the global route
     - not read
     - `top-route`_
   * - ndr-probe
     - rat_top, the 74 nets with a non-default rule alone, routed on run top-16's global route
     - three detailed-route iterations, patch removal, two more iterations
     - not timed
     - not timed
     - not timed
     - not read
     - 200 (198 rect-only) after three iterations; after the patches were dropped, no rect-only marker, 16 minimum-area markers at stubs read at the default width
     - 74 nets
     - not read
     - `top-route`_
   * - top-17
     - rat_top, run top-16's global route routed again with the slice clock nets at the default width and wide-wire patches dropped
     - detailed-routed (20 iterations), filled, reported, GDS; timing ECO session done, its route stopped twice with DRT-1231 (third attempt not ended)
     - -10.4 (sign-off, SS, as routed); +15.1 (ECO session, 15 ps margin)
     - -17.6 (sign-off, as routed)
     - -12.6 (sign-off, FF, 49 endpoints, as routed); +10.0 (ECO session)
     - 0 (run top-16's global route)
     - 77 after 20 iterations (72 rect-only patches, 26 dropped after the route); ECO route 252 after 6 iterations, then DRT-1231
     - not counted (618 changed or new in the ECO session)
     - not read
     - `top-route`_
   * - b0-9
     - rat_slice B0, sizing pass with base cells sized in place
     - routed, final, full sign-off (``--record``)
     - +6.8
     - 0
     - +10.1
     - not reported
     - 0
     - 321 added
     - not read
     - `slice-b0`_
   * - b0-10
     - rat_slice B0, run top-16's netlist, merged plan, feeds after the sweep, sizing to 10% under the slew limit
     - routed, final; sign-off stopped after its timing groups, then timing, frozen and goals on the final database
     - +1.4 (sign-off, SS func)
     - 0
     - +10.0
     - not reported
     - 0 (route of the sizing pass)
     - 332 added
     - not read
     - `slice-b0`_
   * - b0-11
     - rat_slice B0, run b0-10's flow with a new flop's data patched on the new tail function, commit 485dfa0
     - routed, final, SIGNOFF OPEN on the cell goal alone
     - +4.5 (sign-off, SS func)
     - 0
     - +10.0
     - not reported
     - 0 (route of the sizing pass)
     - 319 added
     - not read
     - `slice-b0`_
   * - b0-12
     - rat_slice B0, run b0-11's plan with planned gates reusing swept gates of their own master in place, commit c34471c
     - routed, final, SIGNOFF PASS (``--record``)
     - +3.8 (sign-off, SS func)
     - 0
     - +10.0
     - not reported
     - 0 (route of the sizing pass)
     - 292 added
     - not read
     - `slice-b0`_
   * - top-18
     - rat_top, run top-17's routed top with the retire unit's functional ECO and the timing ECO, ECO route with the clock nets free
     - ECO route (20 iterations), filled, reported, GDS; sign-off stopped after 14 checks
     - -63.0 (sign-off, SS func, on 21 cut clock nets); +15.1 (ECO session)
     - -813.5 (sign-off)
     - -44.4 (sign-off, FF); +10.0 (ECO session)
     - not read
     - 281 after 20 iterations (240 rect-only, 41 spacing, all on clock nets); lvs: 21 clock nets open, 1 short
     - 621 changed or new in the ECO session
     - not read
     - `top-route`_
   * - top-19
     - rat_top, run top-18's ECO database routed again with every clock net that has wires fixed, commit 2a97acc
     - ECO route (18 iterations), filled, reported, GDS; sign-off of parasitics, slack, electrical and lvs
     - +13.7 (sign-off, SS func)
     - 0
     - +4.4 (sign-off, FF)
     - not read
     - 3 after 18 iterations (rect-only, on a clock net that the ECO unrouted); routing check: 165 markers between fixed clock nets and signal nets (2 shorts)
     - 621 changed or new in the ECO session
     - not read
     - `top-route`_
   * - drc-width-probe
     - rat_top, run top-19's database, the router's checker over a 20 x 20 um window
     - probe, nothing saved
     - not timed
     - not timed
     - not timed
     - not routed
     - 14 with the clock wires as stored or fixed, 57 with the wires of nets with a rule patched to their width (43 beside a clock wire)
     - not counted
     - not read
     - `top-route`_
   * - top-20
     - rat_top, run top-18's ECO database routed again with the clock nets fixed and those with a rule patched to their width, commit 7d87634
     - ECO route (18 iterations), filled, reported, GDS; full sign-off with --record: SIGNOFF FAIL (ir, levels)
     - +11.9 (sign-off, SS shift); +13.9 (SS func); -37.6 (flat)
     - 0 (sign-off); -313.4 (flat)
     - +4.5 (sign-off, FF); -10.8 (flat, FF)
     - not read
     - 6 after 18 iterations (rect-only, at the patches that the hook drops); sign-off routing, DRC and LVS clean
     - 621 changed or new in the ECO session
     - not read
     - `top-route`_
   * - top-b0-1
     - rat_top B0, functional ECO on run top-10's routed top
     - database before detailed route; not routed
     - -64.9 (session, base paths, as at the start); +564.6 (new paths)
     - -1,855.1 (as at the start)
     - -13.6 (session, FF, as at the start); +31.7 (new paths)
     - not reported (73 nets to route)
     - not routed
     - 8 added, 56 removed
     - not read
     - `top-b0`_
   * - top-11
     - rat_top, from run top-10's placement with the test nets named apart; timing ECO with every net routed again
     - routed, final, full sign-off (FAIL)
     - -30.2 (sign-off, SS func); -32.4 (flat)
     - -204.5 (sign-off), -570.1 (flat)
     - -1.0 (sign-off, FF); -12.8 (flat, FF)
     - 51 at global route, 0 after the base route, 1 left after the ECO route
     - 0 base route; 1 ECO route
     - see record
     - 125,099 (top die)
     - `top-route`_
   * - top-b0-2
     - rat_top B0, functional ECO on run top-11's final top
     - database before detailed route; not routed
     - -28.7 (session, base paths, as at the start)
     - not read
     - -0.8 (session, FF, after repair)
     - not reported (77 nets to route)
     - not routed
     - 12 added, 60 removed
     - not read
     - `top-b0`_

   * - top-b0-3
     - rat_top B0, functional ECO on run top-20's routed top after its timing ECO
     - routed (6 iterations, 0 markers), final, proved equal; sign-off stopped after lvs found 4 shorts into the B0 slices
     - +14.8 (session); sign-off slack passes
     - 0
     - +4.5 (session); sign-off slack passes
     - not reported (63 nets to route)
     - 0 after the route; lvs: 4 shorts
     - 8 added, 48 removed
     - not read
     - `top-b0`_
   * - top-b0-4
     - rat_top B0, as top-b0-3 with routing obstructions where the B0 slice's abstract reaches further, commit 334fa2b
     - ECO route (20 iterations), filled; finish, end check and sign-off not run
     - not read after the route (session as run top-b0-3)
     - not read
     - not read after the route
     - not reported (228 nets to route)
     - 23 after 20 iterations (20 shorts, 3 spacing, at the new obstructions beside slices 1, 2 and 5)
     - 8 added, 48 removed
     - not read
     - `top-b0`_

.. _slice-placement: slice_placement.rst
.. _slice-route: slice_route.rst
.. _top-placement: top_placement.rst
.. _slice-eco: slice_eco.rst
.. _top-route: top_route.rst
.. _top-ir: top_ir.rst
.. _top-eco: top_eco.rst
.. _top-clock: top_clock.rst
.. _top-clock-insertion: top_clock_insertion.rst
.. _slice-b0: slice_b0.rst
.. _top-b0: top_b0.rst
.. _eco-probe: eco_probe.rst
