Run eco-probe: detailed routing beside kept wires
=================================================

Both ECOs had given up routing the changed nets alone. Run top-11's timing
ECO read 5,402,947 violations after the router's first iteration on the top
(34 GB) and was stopped; the B0 slice's ECO had stopped with DRT-1231 in run
b0-3. Both then routed every signal net again, which lost what the ECO had
gained: setup -30.2 ps at the top after a session that read +14.0 ps (run
top-11), and -40.4 ps on unchanged base paths of the B0 slice (run b0-7).
This probe asked whether the router keeps wires at all on a database read
from disk, and what made the top's route explode.

Set-up
------

The base slice of this session's ``make signoff`` clone (commit c1eebce,
the slice's detailed route ``5_2_route.odb``, 23,100 routed nets) was
copied, and ``flow/common/route_probe.tcl`` run on it through the slice's
flow settings on four threads (``make slice-route-probe`` now runs the same
script): every hundredth signal net (228 nets) loses its wires between
``global_route -start_incremental`` and ``-end_incremental``, and
``detailed_route`` runs to at most eight iterations. The DEF before and
after the route is compared net by net with ``flow/common/def_wire_diff.py``
(each net's wire statements as a set, so that the order of writing does not
count; it fails on a file without a NETS section, seen on a one-line file).

Results
-------

.. list-table::
   :header-rows: 1

   * - probe
     - violations after iteration 0, 1, 2, 3 ...
     - time
     - kept nets unchanged
   * - keep: 228 nets unrouted
     - 834, 74, 20, 0
     - 12 min 36 s (12 min 2 s again)
     - 22,828 of 22,872 (44 changed)
   * - wide: the same, and two clock nets routed again at three times the
       width and twice the spacing
     - 1,046, 214, 168, 32, 8, 8, 0
     - 14 min 18 s
     - not compared (the first version of the script wrote no DEF)
   * - extracted: ``extract_parasitics`` run in a session on the same
       database, written, and the probe run on that copy
     - 1,727,670 at the end of iteration 0
     - stopped then
     - 
   
No DRT-1231 was seen in either finished probe. The router keeps the wires
of a database read from disk: it skips every net with wires in its first
three iterations and later touched only 44 nets beside the violations.

The extraction is the cause of the explosion. OpenRCX orders every net's
wires again in the database before it extracts: the same net ``_00000_``
is written as 23 separate pieces before and as 7 chained paths with stacked
vias after, and the database grew from 46.1 MB to 67.9 MB with the stored
parasitics. Read back, those wires gave 1.7 million violations on the slice
against 834. The top's timing ECO (``flow/rat_top/eco.tcl``) extracted its
parasitics in its own session and wrote the ECO database from that session,
so its route started from reordered wires; the slice's ECOs read the final
report's SPEF and had never extracted.

Changes
-------

- ``flow/rat_top/eco.tcl`` reads the final report's ``6_final.spef`` (written
  by the flow from the same database, before it extracts) at both corners
  instead of extracting, and estimates changed nets with the top's own
  fitted layer RC (``flow/rat_top/layer_rc.tcl``).
- ``flow/rat_top/eco_route.tcl`` routes only the nets without wires again;
  ``ECO_ROUTE_ALL=1`` keeps the full reroute of run top-11. The retry on
  DRT-1231 in ``flow/top.mk`` stays.

Not done in this run: the probe did not run on the top. The B0 slice's ECO
routes the changed nets alone since run b0-8 (``runs/slice_b0.rst``), where
no DRT-1231 came; the cause of run b0-3's DRT-1231, which came without any
extraction, was not found.
