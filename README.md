# Rafflesia-RAT

Rafflesia-RAT is the transactional register-rename unit of an eight-thread
server core, built on the ASAP7 kit for 800 MHz. It renames two groups of four
instructions a cycle from different threads and retires up to eight a cycle.
Inside a hardware transaction it keeps no checkpoint of the map: each retired
overwrite pushes its old tag to the thread's deferred-release queue and the old
mapping to its undo log, so that a commit drains the queue to the free pool and
an abort replays the log newest-first.

The unit is built in two levels. `rat_slice` holds one thread's speculative and
retirement maps, its undo log and its deferred-release queue (two 128x64
SRAMs), and is hardened once and placed eight times. `rat_top` holds the
640-tag pool, group steering, output queues, the transaction controller and the
APB registers. The specification is in `doc/spec.rst`, the ports and registers
in `doc/interface.rst`.

![rat_top after its functional and timing ECOs and the ECO route of run top-20 (make top-picture TOP_PICTURE_VARIANT=eco TOP_PICTURE=runs/rat_top_top20.png)](runs/rat_top_top20.png)

## Release 1.0

Release 1.0 is not declared. Its condition, one clean `make signoff` that
signs off both revisions of both levels, is not met. The state, from the
runs that each row names, is below. Run top-16 built the base slice from
commit cfa197c and signed it off, and built the top from commit e6ee6f0 to
its global route. Run top-17 routed that top with the route mends of commit
63a7970. Runs top-18 to top-20 took the current RTL into it by a functional
ECO and ran its timing ECO and the ECO's route; run top-20 is the current
base top. Run b0-12 built the B0 slice at commit c34471c, and runs top-b0-3
and top-b0-4 the B0 top on run top-20's.

| level and revision | GDS | sign-off verdict | run |
|---|---|---|---|
| `rat_slice` base | yes | SIGNOFF PASS, 28 checks, shift mode with its gated registers timed; run again on the current sources after the top's sign-off, SIGNOFF PASS with the same figures (`runs/signoff_rat_slice_top20.txt`) | top-16, top-20 (`--record`) |
| `rat_slice` B0 | yes | SIGNOFF PASS, 29 checks: 292 cells added and none moved (goal at most 300), setup +3.8 ps at SS, hold +10.0 ps at FF | b0-12 (`--record`) |
| `rat_top` base, current RTL, after its functional and timing ECOs and the ECO route | yes | SIGNOFF FAIL, 27 checks pass and 2 fail: ir, the VDD drop 2.06% (14.4 mV) against 2% at one cell in the spine (VSS 1.55%); levels, since the slice's recorded sign-off predated the top's retire mend in a file that the slice's run reads; the slice's sign-off was run again after it and passes, and the top's has not been run since. Routing, DRC and LVS are clean; setup +11.9 ps (SS shift) and +13.9 ps (SS func), hold +4.5 ps (FF); every electrical limit, gatesim, equiv and the function checks pass | top-20 (`--record`) |
| `rat_top` B0 | run top-b0-3 only | not signed off: run top-b0-3's route ended clean and ABC proves its database equal to the B0 netlist, but lvs finds 4 shorts where top wires cross the B0 slices' metal in the base slice's margin (its other checks that ran pass, among them frozen, equiv, slack and electrical); run top-b0-4 routes the top around the B0 slice's abstract and ended its route with 23 markers at those obstructions, not finished | top-b0-3, top-b0-4 |

The hand-off views of the base top were written from run top-20's database
(`make handoff-top-base`), which its sign-off fails on the VDD drop; the B0
top has none. Those of the base slice were written in run top-17 (`make
handoff-slice`), and those of the B0 slice for run b0-12's database (`make
handoff-slice-b0`). Every open item of the base top and the flat checks
stands in `signoff/pending` with its figure and cause; the B0 top's state is
in its section below.

## Targets and results

Figures name the run that made them (see `runs/README.rst`). SRAM timing rests
on a typical-only view, so every slack that touches an SRAM is an estimate.

| target | limit | base revision | B0 revision | runs |
|---|---|---|---|---|
| renamed per cycle, bench workload run (full groups, each group's four instructions retired together, every thread in back-to-back transactions of 6 to 12 entries) | at least 7.99 | 8.000 | 8.000 | top-11 sign-off (slice), b0-7 |
| rename latency, ready scheduler | at most 5 cycles | 4 | 4 | top-11 sign-off (slice), b0-7 |
| lines and branches covered | 90% each | top 100% and 99.59%, slice 100% and 100% | top 100% and 99.61% | fn-4 |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | top 30 of 30 and 20 of 20; slice 30 of 30 and 20 of 20 | fn-4, top-16 sign-off (slice) |
| slice cells (planned 22,000) | 44,000 in the limits | 21,305 synthesized, 22,761 final | 292 added, none moved, goal at most 300 | slice-6, b0-12 |
| slice outline | 1.6:1, 54% starting utilization | 104.5 x 65.9 um (6,887 um2), aspect 1.587 | the same (frozen) | slice-6, b0-7 |
| slice setup and hold, every corner and mode | 0 | +8.0 ps setup (SS), +10.1 ps hold (FF); shift with gated registers timed +5,456 ps setup, +10.1 ps hold | +3.8 ps setup (SS), +10.0 ps hold (FF) | top-11, top-13 and top-16 sign-off, b0-12 sign-off (timing checks) |
| slice power at TT, bench workload | none | 13.5 mW | 13.6 mW | top-11 sign-off, b0-12 sign-off |
| slice IR drop | 1% | 0.41% | pass | slice-6, b0-7 |
| slice DRC and LVS | clean | pass | pass | top-11 sign-off, b0-7 |
| top outline | about 2:1, channels at most 12 um | 466.1 x 268.4 um (125,099 um2), 1.74:1, channels 11.7 um, spine 116 um | the same (frozen) | top-9 floorplan |
| top cells (planned 17,000) | 34,000 in the limits | 55,998 synthesized; size check passes | 8 added, none moved, 48 removed (8 flops and 40 gates), on run top-20's database | top-16, top-20 sign-off (size), top-b0-3 |
| SLVT share | at most 25% | 0% (LVT only, 247,230 cells of the unit) | not counted | top-20 (`make cells-vt`) |
| scan chains | at most 600 flops, one clock | slice 496 to 497, top 98 to 452 | slice 496 to 506, top 98 to 452 | top-20 scan shift check, b0-7, top-b0-3 |
| flat insertion delay, skew | 600 ps, 100 ps | 464.7 to 584.5 ps, skew 119.8 ps at SS; 298.7 to 406.7 ps, skew 108.0 ps at FF | not run | top-20 flat clock check |
| flat setup and hold | 0 | -37.6 ps setup (SS func, 20 endpoints), -10.8 ps hold (FF, 11 endpoints) | not run | top-20 flat timing check |
| top setup and hold, every corner and mode | 0 | +13.9 ps setup (SS func), +11.9 ps (SS shift), +4.5 ps hold (FF), after the functional and timing ECOs | not signed off | top-20 sign-off |
| top static IR drop | 2% (3% with the slice) | 2.06% (VDD, 14.4 mV, over the limit), 1.55% (VSS), fed at the bumps | not signed off | top-20 sign-off |
| top power at TT, workload | none | 139.1 mW | not signed off | top-20 sign-off |
| top DRC, LVS and routing | clean | pass | run top-b0-3: lvs finds 4 shorts into the B0 slices; run top-b0-4: 23 route markers | top-20 sign-off, top-b0-3 sign-off, top-b0-4 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's function checks (lock, design, bench
and coverage on both levels and both revisions, and mutants on the top of both
revisions), the slice flow through
global placement with the project's floorplan check and its bad case, early
sign-off of the placed slice, the top's synthesis and its early sign-off, the
four-state reset check with its bad case, and the scan stitcher's bad case.
Steps that do not depend on each other run side by side, and the B0 bench
and coverage steps are the longest of them.

| target | what it does |
|---|---|
| `make ci` | the checks above, 19 min 38 s in a clean clone at commit e699757 at low priority beside the B0 slice's ECO on four threads, 28 min 52 s at commit 63a7970 at low priority beside the top's detailed route on eight threads, and 24 min 22 s at commit 36b6c67 with nothing beside it, set by the B0 bench and coverage steps beside the B0 mutant run |
| `make signoff` | both levels from a clean checkout to GDS, the top's timing ECO, the B0 slice's ECO and views, the B0 top's ECO, `signoff run --record` on the base slice, the B0 slice, the top and the B0 top, and the project's own checks; resumes from the last saved stage |
| `make bench` | function checks of both levels, in the base revision and in B0 |
| `make b0-sources` | the B0 revision's RTL and bench in `build/b0`, from the patches in `eco/` |
| `make model` | the two Murphi models (rumur from Debian), about 12 minutes |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-eco`, `slice-abstract` | the slice flow, stage by stage, its timing ECO and its hand-off views |
| `make slice-b0` | the B0 slice as a functional ECO on the routed base slice, and its views |
| `make top-b0` | the B0 top as a functional ECO on the routed base top after its timing ECO, with the B0 slice's views |
| `make handoff`, `make handoff-slice` | the views of both revisions at both levels in `build/handoff`, or of the slice alone |
| `make top-place`, `top-cts`, `top-grt`, `top-route`, `top-finish`, `top-eco`, `top-stage-report`, `top-picture`, `top-probe-sizing`, `top-power-sources`, `top-ir-estimate`, `top-centre-demand`, `top-correlation`, `top-test-net-slew`, `top-tree-probe`, `top-tree-grt`, `top-tree-compare` | the top flow, its timing ECO on the routed database, its reports, a probe of sizing alone on a routed stage (nothing saved), the feed points of the drop analysis, an estimate of the drop on a saved stage, the routed wires across the die's centre, the global-route estimate against the routed top on the worst paths, the slew at the test nets' loads, and probes of the clock tree alone on the saved placement, at the placement estimate and on a global route, compared register by register |
| `make slice-check`, `make slice-check-case` | the slice's floorplan and scan targets, and the bad case that must fail them |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-case` | scan shift simulation of the final netlists through every chain, and its bad netlists |
| `make scan-stitch-case` | the scan stitcher on a small netlist whose chain would end on a synchronizer's first stage |
| `make flat-timing`, `flat-clock`, `cells-vt`, `cells-utilization`, `flat-cases` | flat timing and clock arrivals across the hierarchy in OpenSTA, SLVT share, utilization, and their bad cases |
| `make xcheck` | the four-state reset check in Icarus and its bad case |

Build output goes to `build/`, which can be a link to a cache folder.

The project needs these tools, all installed on the build machine:
OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`), the ASAP7
platform it ships, Verilator, Icarus Verilog, KLayout and the `signoff`
command, which is the project's sign-off. Only its SIGNOFF PASS counts as
signed off. rumur is installed from Debian by `make model`. The project's own
checks (`tests/scan`, `tests/flat`, `tests/xcheck`, `flow/common/check_floorplan.py`)
cover only what the command does not check.

## RTL freeze

RTL freeze is declared at commit 156824f: the files under `rtl/` are those of
that commit, with the change below. After freeze an RTL change needs a reason
from a report, a review or a failing test.

The tag pool's double-free flag (`rtl/rat_top_pool.sv`) is registered in two
stages: the per-lane prefetch and duplicate terms and the already-free test of
every sixteen tags are registered in the cycle of the free, and merged into the
flag one cycle later, so `DOUBLE_FREE` reaches `ERRORS` one cycle later than
before.
The reason is the sign-off command's setup report of run top-9's routed top:
its worst endpoint at the slow corner in func mode is `u_pool.double_free`
(from `u_free.lane_valid[12]`), at -98.3 ps over 19 logic levels of the
sixteen lanes' compares and the 640-bit already-free test merged into one
register.

Four more changes to the top's RTL, in both revisions, have failing tests as
their reason (commit 8e2f82c, `runs/function.rst`, run fn-4): a pool request
closed by the release of a flush is raised again after the delay, a group
that waits on a prefetch that cannot refill counts as pool pressure, retire
slots are judged by the replay-busy status of their own cycle, and an abort
or flush ignored in the last busy cycle no longer extends `sts_replay_busy`.
The B0 patch's queue lets a drain read share its cycle with a push that
completes no word (commit 639c259). A further change to the retire unit, in
both revisions, has a failing test as its reason (commit 7016c0e, run fn-5):
an abort or flush in the cycle right after one of its thread, taken or
ignored, is ignored with `EVENTS`. It was taken into run top-17's routed top
as a functional ECO (`make top-fix`, commit a27c335), not by a new layout. Every routed top figure below from run
top-11 was made with the RTL before these changes.

## Status

`MAP_ENTRIES` is 48, the top of the accepted range of 36 to 48: the slice
placed at about 350 cells a map entry, and 48 comes nearest the planned 22,000
cells (run slice-2 and slice-3). The plan's figure of about 193,000 cells in
all is corrected to about 245,000 (8 x 22,761 final slice cells and the top's
63,355 cells after its clock tree).

`rat_slice` passes every check of the sign-off command in both modes (SIGNOFF
PASS, runs slice-6 to top-16, recorded in `runs/signoff.csv`), after a
scripted timing ECO on its routed database (`make slice-eco`). Its clock tree
misses two of the plan's own budgets, which the command does not judge: its
registers' arrivals spread over 40.6 ps against 25 ps, and the latest comes
216.2 ps after its clock pin against 200 ps.

The top's current database is built in four steps on run top-17's routed top
(`runs/top_route.rst`), which was laid out from the RTL of commit 33d8459:

1. `make top-fix` takes the retire unit's mend of commit 7016c0e into the
   routed database as a functional ECO (31 gates added, 24 removed, no new
   flop; ABC proves the database equal to the netlist).
2. `make top-eco` repairs setup, hold, slew and load on that database. Its
   session ends at setup +15.1 ps and hold +10.0 ps, with no slew or load
   pin over, and 1,769 nets without wires.
3. The ECO's detailed route routes those nets beside the kept wires. Every
   clock net that has wires is fixed for the router, and each one with a
   rule carries, for the route only, a patch over each of its stored
   shapes: the router reads a stored wire at the layer's default width and
   would otherwise route signal wires into the wide clock wires' spacing.
4. The flow's report and GDS.

Run top-20 (`runs/top_route.rst`) is that route. It ended with 6 rect-only
markers, all at the three minimum-area patches that the hook after the route
drops. Runs top-18 and top-19 before it routed the same database with the
clock nets free (the router cut 21 wide clock nets) and fixed without the
patches (165 spacing markers and 2 shorts between clock and signal wires in
the sign-off's routing check). The base top's hand-off views in
`build/handoff/base` are written from run top-20's database.

The top's tree, rebuilt in run tree-1 (`runs/top_clock.rst`, the
specification's clock section), estimates clock wires at the platform's
resistance in every stage, hangs every register group on its third of the
spine, and gives 66 nets of the trunk a wide rule. The four nets into the
slices' clock pins are routed at the default width with twice the spacing,
and a hook after the route drops the router's minimum-area patches that stick
out of wide wires. The project's flat checks on run top-20's top (`make
flat-timing flat-clock`, one session at a time) fail: setup -37.6 ps at SS
in func mode (20 endpoints, from `ren_ready[1]` into the output queue's
entry clock gates) and hold -10.8 ps at FF (11 endpoints, from the decode
queue into a slice's speculative map), and a skew of 119.8 ps at SS and
108.0 ps at FF against 100 ps, from the top's earliest registers to the
slices' latest, with insertion 464.7 to 584.5 ps at SS, within 600 ps. The
sign-off times the top against the slices' Liberty views and meets every
group; both misses stand in `signoff/pending`. The other own checks (scan
shift of both levels and its bad cases, SLVT share, utilization, the flat
checks' bad cases and the four-state check) pass on that top. The
global-route estimate read about 43 ps better than the routed top in run
top-11, and the cause is not found.

`make signoff` rebuilds both levels from a clean checkout and signs them off.
It takes longer than a working session, so every stage is a file target of
the flow or is skipped once its output exists, and a stopped run resumes from
the last stage it saved. The slice reaches its views in 67 to 92 minutes on
four threads and its sign-off takes 19 to 75 minutes. The top's detailed route
needs about 31 GB on eight threads with nothing large beside it: 2 h 25 min in
run top-17; the ECO route took 1 h 10 min at 27.9 GB in run top-20. The slice's figures
repeat exactly from run to run at its fixed thread count (runs top-7 to
top-11).

Open items stand in `signoff/pending`, each with its figure and cause.

## B0 sources

The B0 revision changes the slice's queue controller and the top's begin
hold (specification, B0 revision). Its RTL and bench are kept as patches
against the base revision, so that `rtl/` and `tb/` stay as frozen and the
base database can still be rebuilt. `make b0-sources` copies `rtl/` and `tb/`
to `build/b0` and applies `eco/b0_slice.patch`, `eco/b0_top.patch` and
`eco/b0_bench.patch` there, without fuzz, so a patch that no longer fits its
file stops the target. `designs/rat_slice_b0.json` and
`designs/rat_top_b0.json` name that copy, and `signoff/rat_slice_b0.toml` and
`signoff/rat_top_b0.toml` are the sign-off configurations of B0 with the
locked limits of each level. To change B0, edit the copy in `build/b0` and
write the patches again with `diff -u` against the base files. The B0 bench
is the base bench with B0's begin hold, drains timed through the pool instead
of the begin hold, fills that count the groups still in rename, and B0's
queue cases in the drains, begin and pool runs, and a small bench of the
slice alone (`tb/rat_slice_tb.sv` in the bench patch) checks
`st_drain_done`, which the B0 top no longer reads.

## B0 slice

`make slice-b0` builds the B0 slice as a functional ECO on the routed base
slice (the variant `eco`), with the base cells' places, the pins and the
clock tree kept. It synthesizes the patched sources with the slice's
settings, finds the registers, clock-gate enables and macro inputs whose
function changed by simulation from matching register states, and copies
their cones into the database, cut at existing nets of the same function or
patched by a select on the old function. Planned gates that one library cell
can merge into their only load are merged. ABC proves the plan and, at the
end, the whole final database equal to the synthesized netlist. The gates
that lose their last load are swept. New cells are placed alone by
incremental global placement, and a planned gate that lands within
`SLICE_B0_REUSE_DISTANCE` (20 um) of a swept gate of its own master takes
that gate's name, place and orientation instead, so that the base cell stays
and only its wiring changes. The new logic is repaired on placement
parasitics with every other existing cell and net untouchable, and the
changed nets alone are routed beside the kept wires. A second pass (`make
slice-b0-size`) sizes the new cells on the extracted wires of that route to
10% under the slew limit, moves new loads off held base drivers over the
limit behind a buffer, may size a held base cell in place on a path under
`ECO_BASE_SETUP_MARGIN` (5 ps) where the sites it grows into are empty, and
routes the nets it changed again. The ECO writes the names that the frozen
check lets differ (new flops and swept gates that were not reused) into
`frozen.toml` beside the database, and `signoff/rat_slice_b0.toml` reads
them; runs that judge no layout read `signoff/rat_slice_b0.no_eco.toml`
instead.

Run b0-12 (`runs/slice_b0.rst`, commit c34471c) is the revision's current
slice. The ECO adds 292 cells and moves none: 255 gates and 10 flops of the
changed cones, 10 feed buffers, 12 repair buffers of the first pass and 5
buffers of the sizing pass. 29 more planned gates are swept base gates reused
in place. Its sign-off with `--record` reads SIGNOFF PASS (29 checks): setup
+3.8 ps at SS, hold +10.0 ps at FF, 13.63 mW. Runs b0-6 to b0-11 in the same
record trace the count from 408 cells down to 319. Its ECO route put 194
wire shapes between the base slice's core and its edge, outside every shape
of the base slice, so its abstract blocks up to 103.955 x 65.699 um where the
base slice's blocks up to 103.523 x 65.267 um (see B0 top).

## B0 top

`make top-b0` builds the B0 top as a functional ECO on the routed top after
its timing ECO (the variant `eco`), as the results variant `b0`, with the
B0 slice's views, which keep the base pins and their order. It synthesizes
the patched sources with the top's settings and finds the changed cones with
the slice's script, which drops the eight `u_thread.draining` registers
(`TOP_B0_REMOVE`) and rebuilds the hold registers' inputs, cut at existing
nets. `flow/rat_top/eco_b0.tcl` takes the removed flops out of their scan
chains, sweeps the gates left without a load, leaves the slices'
`drain_done` outputs without a load, legalizes the new cells with every
other cell locked, routes the changed nets globally in incremental mode and
repairs the new logic on their estimate. The detailed route of the changed
nets is the timing ECO's rule, with its DRT-1231 retry, and needs a 30 GB
slot. The flow's report and GDS follow, and ABC proves the final database
equal to the synthesized netlist. `signoff/rat_top_b0.toml` reads the
netlist with the base names (`1_2_yosys_named.v`) and checks a `[frozen]`
table against the base top, whose except list, the removed flops and swept
gates by group, the ECO writes into `frozen.toml`; runs that judge no layout
read `signoff/rat_top_b0.no_eco.toml`. `make signoff` builds and signs off
the B0 top after the base top's sign-off.

The B0 slice's abstract blocks more than the base slice's, whose master the
database keeps: run b0-12's ECO route put wires between the base slice's
core and its edge, where the base top has wires of its own. Before the
incremental global route, `flow/rat_top/eco_slice_abstract.tcl` turns each
part of the B0 obstruction outside the base one into a routing obstruction
over every slice and takes the wires off each top net with a shape over one
of them, so that the ECO's route routes those nets again.

Run top-b0-3 (`runs/top_b0.rst`), on run top-20's top without that step,
added 8 cells (the OR2 gates of the hold registers' inputs), moved none and
removed 48 (8 flops and 40 gates), and routed its 63 nets clean. ABC proves
its final database equal to the synthesized netlist. Its sign-off passed
every check that ran up to lvs, which found 4 shorts between top wires and
the B0 slices' metal in that margin. Run top-b0-4 is the same ECO with the
step: 96 obstructions, 165 more nets to route (228 in all), and its route
ended with 23 markers at the obstructions beside slices 1, 2 and 5. It was
not finished, and the B0 top has no signed-off database and no views.
