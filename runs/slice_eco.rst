Slice timing ECO
================

Run slice-6 is a timing ECO on the routed ``rat_slice`` of run slice-5. It is
made by ``make slice-eco`` and saved as the results variant ``eco``, whose
``6_final`` database, GDS, netlist and SPEF are what sign-off reads by
default (``-D variant=base`` reads slice-5). Clock tree and global routing
were not run again.

Cause
-----

Slice-5 missed setup in functional mode at the slow corner by 31.3 ps on 37
endpoints. Every failing path starts at a retire slot valid flag
(``u_ret_map.slot_valid[1]``, ``[3]``, ``[5]``) and runs through the slot
packing and the retirement map read into ``fr_tag`` or the tag registers of
the release queue. The launching flags hang on an ungated leaf buffer, and
their clock arrives 36 ps after the early arrival at the capturing clock gate
clones, of which 14 ps returns as reconvergence pessimism. The data path
holds weak gates on high fanout, such as a NAND2x1 with nine loads at 233 ps
of slew::

     9   16.3250    0.2330    0.1944    0.9923 ^ _23760_/Y (NAND2x1_ASAP7_75t_L)
                                       -0.0313   slack (VIOLATED)

Hold at the fast corner was 5.6 ps, at ``wd_in[49]`` of the queue SRAM. Flat
timing at the top reads hold inside the slice 4 to 6 ps worse, so the slice
keeps more than that.

Fix
---

``flow/common/eco.tcl`` reads the slice-5 database with its routed SPEF
at both corners and sources the functional SDC after the parasitics, because
the SDC takes the mean clock arrival when it is read. Fill cells are removed
and the global router is started in incremental mode before any edit,
because the resizer's first cell swap otherwise crashes it. Setup repair uses
sizing and pin swaps with the flow's 20 ps margin. The rebuffering moves are
left out, because they need global routes for every net and stop with
RSZ-0074 on a database read from disk. Hold repair follows with ``scan_en``
and ``test_mode`` free, so that the shift paths are covered too, at the
flow's 10 ps margin. Every other cell is locked during detailed placement,
and the wires of every net on a changed cell are removed before incremental
global routing, detailed routing and fill.

The repair upsized 27 cells, swapped pins on 4 and added 14 BUFx2 hold
buffers. The 56 changed or new cells moved 3.5 um at most, and 162 nets were
routed again. The detailed router took the whole slice again from its
guides, going from 1,514 violations after the first iteration to none after
the fifth (29 min on four cores). No DRT-1231 was seen. The worst path after
the ECO::

    10   17.4   91.1  105.6  874.9 v _23493_/Y (AND2x2_ASAP7_75t_L)
    15   22.3  107.4   84.6  959.5 v place3260/Y (BUFx2_ASAP7_75t_L)
                            1380.9   data arrival time
                               1.8   slack (MET)

The ECO session read +15.6 ps after sizing. The same netlist reads +7.6 ps
with the slice-5 parasitics and +1.8 ps once routed and extracted, so the
session is about 8 ps optimistic on the nets of the resized cells, and the
new routing costs about 6 ps more. A further round needs a margin of at least
30 ps.

Results
-------

Figures are from ``signoff run signoff/rat_slice.toml -j 4`` (run slice-6,
all checks) and from its timing and layout run on slice-5. Insertion ranges
are late arrivals at the registers from the flow's stage reports.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-5
     - slice-6
   * - setup, func, SS / TT / FF (ps)
     - -31.3 / +211.2 / +289.8
     - +1.8 / +210.7 / +289.8
   * - setup TNS, func, SS (ps)
     - -440
     - 0
   * - hold, func and shift, SS / TT / FF (ps)
     - +28.6 / +16.5 / +5.6
     - +28.5 / +17.1 / +10.0
   * - setup, shift, SS (ns)
     - +5.44
     - +5.44
   * - clock latency, mean at SS (ps)
     - 183.1
     - 183.3
   * - clock skew, sign-off (ps)
     - 37.1
     - 37.1
   * - insertion at SS, range (ps)
     - 175.3 to 215.9
     - 175.6 to 216.2
   * - insertion at FF, range (ps)
     - 102.1 to 137.3
     - 102.3 to 137.6
   * - placed cells
     - 22,747
     - 22,761
   * - wire length (um)
     - 263,847
     - 263,890
   * - router violations
     - 0
     - 0
   * - DRC markers judged (stock markers)
     - not run
     - 0 (20,738)
   * - power, TT (mW)
     - 13.49
     - 13.49
   * - IR drop (%)
     - 0.41
     - 0.41

The hand-off views of slice-6 are in ``build/rat_slice/handoff_eco``
(``make slice-abstract``). The views of slice-5 in ``build/rat_slice/handoff``
are unchanged.

.. image:: rat_slice_final.png

Open items
----------

The whole sign-off run failed on two checks, neither caused by the ECO.
``structure`` finds ``test_mode`` unread, since no logic in the slice uses
that port. ``record`` finds no row for the slice among the recorded sign-off
figures. Setup at the slow corner meets by 1.8 ps only. The clock tree is
that of slice-5, so its spread of 40.6 ps and its 216 ps of insertion at SS
are still above the slice's budgets of 25 and 200 ps. The DRC deck ran on 36
of the die's 77 windows, and the other 41 were not checked. The flow's own
final report times the slice with the test inputs free, so its setup figures
include paths from ``scan_en`` to the clock gates that no sign-off mode has,
and are not sign-off figures. The top has not been built or timed against the
new views.
