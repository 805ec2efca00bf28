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

![rat_top as detailed-routed in run top-17, before its timing ECO (make top-picture TOP_PICTURE_VARIANT=base)](runs/rat_top_top17.png)

## Release 1.0

Release 1.0 is not declared. Its condition, one clean `make signoff` that
signs off both revisions of both levels, is not met. The state, from the
runs that each row names, is below: run top-16 built the slice from commit
cfa197c and signed it off, and built the top, from commit e6ee6f0, to its
global route; run top-17 routed that top with the route mends of commit
63a7970 and ran its timing ECO (commit d5127a6); run top-11's clone built
from commit c54c011.

| level and revision | GDS | sign-off verdict | run |
|---|---|---|---|
| `rat_slice` base | yes | SIGNOFF PASS, 28 checks, shift mode with its gated registers timed | top-16 (`--record`) |
| `rat_slice` B0 | yes | run b0-12: 292 cells added, none moved (goal at most 300); its sign-off failed frozen on a list that named 29 reused gates, and the run with the cut list is still to come; setup +3.8 ps at SS, hold +10.0 ps at FF | b0-12 (`--record`, not ended) |
| `rat_top` base, RTL of commit 33d8459, as routed | yes | not signed off: timing groups read setup -10.4 ps (3 endpoints), hold -12.6 ps (49 endpoints), 36 slew pins and 1 load pin over; clocks pass (port skew 32.4 ps); lock, size, structure, design, placement, crossings, grid, lvs, equiv, macros and power pass; routing finds no open or short and fails only on 5 markers of the three nets that the ECO unroutes; the other checks were not run to their end | top-17 |
| `rat_top` base, current RTL, after the retire unit's functional ECO and the timing ECO | no | not judged: the ECO sessions repaired setup to +15.1 ps and hold to +10.0 ps with no slew or load pin over; its detailed route, one call started without the nets of the two pins that earlier routes stopped on, passed the seventh iteration where earlier routes stopped and was stopped by the kernel for lack of memory in its tenth, with a CI run beside it; its second start could not end within the session | top-18 |
| `rat_top` base, RTL before commit 8e2f82c | yes | SIGNOFF FAIL: setup -30.2 ps (18 endpoints), hold -1.0 ps (1 endpoint), 26 slew pins at SS; flat clock and flat timing fail | top-11 (`--record`) |
| `rat_top` B0 | no | not built: its ECO starts from the base top after its timing ECO | top-b0-2 |

Run top-11 was not one clean `make signoff`. It rebuilt the top from run
top-10's saved placement in the same clone, and its last steps were run by
their own targets after `make signoff` was stopped (`runs/top_route.rst`).
The hand-off views of the tops were not written from the current RTL. Those of
the base slice were written in run top-17 (`make handoff-slice`), and those of
the B0 slice for run b0-11's database (`make handoff-slice-b0`). Every open item stands in
`signoff/pending` with its figure and cause.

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
| slice power at TT, bench workload | none | 13.5 mW | 13.6 mW | top-11 sign-off, b0-11 sign-off |
| slice IR drop | 1% | 0.41% | pass | slice-6, b0-7 |
| slice DRC and LVS | clean | pass | pass | top-11 sign-off, b0-7 |
| top outline | about 2:1, channels at most 12 um | 466.1 x 268.4 um (125,099 um2), 1.74:1, channels 11.7 um, spine 116 um | the same (frozen) | top-9 floorplan |
| top cells (planned 17,000) | 34,000 in the limits | 55,998 synthesized; size check passes | 12 added, 60 removed (before route, RTL before commit 8e2f82c) | top-16, top-17 sign-off of the routed top, top-b0-2 |
| SLVT share | at most 25% | 0% (LVT only) | not built | top-11 |
| scan chains | at most 600 flops, one clock | slice 496 to 497, top 98 to 450 | slice 496 to 506, top 98 to 450 | top-11 scan shift check, b0-7, top-b0-2 |
| flat insertion delay, skew | 600 ps, 100 ps | 504.4 to 639.6 ps, skew 135.2 ps at SS; 328.9 to 454.8 ps, skew 125.9 ps at FF (RTL before commit 8e2f82c; not run on the current RTL's top; its sign-off clocks check reads a mean arrival of 461.3 ps and a skew of 60.9 ps at SS as routed) | not built | top-11 flat clock check, top-17 |
| flat setup and hold | 0 | -32.4 ps setup (SS func, 41 endpoints), -12.8 ps hold (FF, 9 endpoints), RTL before commit 8e2f82c; not run on the current RTL's top | not built | top-11 flat timing check |
| top setup and hold, every corner and mode | 0 | RTL of commit 33d8459 as routed: -10.4 ps setup (SS func, 3 endpoints), -12.6 ps hold (FF, 49 endpoints); after the timing ECO: not judged (its session read +15.1 ps setup and +10.0 ps hold before its route) | not built | top-17 |
| top static IR drop | 2% (3% with the slice) | 1.75% (VDD), 1.49% (VSS) fed at the bumps, RTL before commit 8e2f82c; not judged on the current RTL's top | not built | top-11 sign-off |
| top power at TT, workload | none | 139.2 mW, RTL before commit 8e2f82c; the power check passes on run top-17's routed top (RTL of commit 33d8459), figure not read | not built | top-11 sign-off, top-17 |
| top DRC, LVS and routing | clean | RTL of commit 33d8459 as routed: LVS passes; routing finds no open or short, and fails only on 2 spacing and 3 rect-only markers of the three clock nets that the timing ECO unroutes; DRC not run; RTL before commit 8e2f82c: routing failed on 1 M6 short and 10 width errors of the wide clock trunk | not built | top-11 sign-off, top-17 |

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
PASS, runs slice-6 to top-13, recorded in `runs/signoff.csv`), after a
scripted timing ECO on its routed database (`make slice-eco`). Its clock tree
misses two of the plan's own budgets, which the command does not judge: its
registers' arrivals spread over 40.6 ps against 25 ps, and the latest comes
216.2 ps after its clock pin against 200 ps.

Runs top-13 and top-14 are `make signoff` in clean clones (commits eb9e4b9
and 7857537) on new machines: each rebuilt the slice to SIGNOFF PASS with
`--record` and the same figures as run top-11, and neither reached the top's
detailed route inside its working session (the slice 2 h 35 min to 2 h 54 min
to its views, the top's global route 2 h 30 min in run top-13), so the top's
figures below are still run top-11's. Run top-14 found why the global
route's hold repair takes about an hour (`runs/top_route.rst`): the clock
tree stage estimated clock wires with M5's resistance, so its own session
saw the clock about 30% earlier than every later session (on one path,
capture at 359.3 ps in its session and 517.8 ps read again, fast corner);
its 2,187 hold buffers worked on a clock that the global route, the ECO and
sign-off never see, and the global route's repair started again from
-76.1 ps on 826 endpoints. The tree builder's late arrivals at the slow
corner were 482 to 551 ps with M5's resistance and 580 to 697 ps with the
platform's, for nearly the same tree; the routed tree of run top-11 read
639.6 ps after its ECO's reroute. With the platform's resistance alone the
tree stage's hold repair stopped at -99.95 ps after 1,903 buffers.

Run tree-1 rebuilt the top's tree against the estimate that later stages keep
(`runs/top_clock.rst`, the specification's clock section): the tree stage
now estimates clock wires at the platform's resistance, three register feeds
on the root hang every group on its third of the spine, and 66 shared, tap,
group and first-level nets take a wide rule (three times the width) that the
estimates and the router both follow. On the same placement the top's
registers spread 65.4 ps at the placement estimate (the tree before: 136.9 ps)
and 60.3 ps on the global routes (437.3 to 497.6 ps, slow corner), the plan's
60 ps. Those figures come from probes of the tree alone; the tree stage's hold
repair, the slice pins and the routed tree were not measured in run tree-1.

Run top-15, a clean `make signoff` at commit a50b564 with run tree-1's tree
pulled in before the top's tree stage, rebuilt the slice to SIGNOFF PASS
(`--record`, `runs/signoff.csv` unchanged; 1 h 32 min to its views on this
machine) and the B0 slice to SIGNOFF OPEN on its cell goal alone (321). With
the rebuilt tree the top's tree stage took 7 minutes and its hold repair
(1,789 buffers) now holds in the global route's estimate: the global route's
hold repair started from -30.1 ps on 306 endpoints (run top-14: -76.1 ps on
826) and ended at +10.0 ps with 94 buffers, and the stage took 62 minutes
instead of 2 h 2 min. Its setup repair stopped at -42.5 ps (with its 11 ps
margin) on a scan input path from `scan_in[12]` to a slice, whose buffer
chain crosses the die. Its detailed route (twelve threads) was down to 57
violations after 21 iterations when the kernel stopped it for lack of memory
(49.0 GB resident, against 30.1 GB in run top-11), so run top-15 has no
routed top, ECO or top sign-off (`runs/top_route.rst`).

Run top-16 built the top with the RTL of commit 8e2f82c on a new machine.
The stages before detailed routing took 50 minutes (global route overflow 0,
no clock net lost its wide rule; setup +15.0 ps and hold +0.9 ps at SS at the
placement estimate). On eight threads the detailed route stayed at 28.3 GB or
less and was down to 129 violations after 13 iterations (1 h 58 min) when the
kernel stopped it for lack of memory, with the B0 slice's ECO and a CI run
beside it. So run top-16 has no routed top with the current RTL; the detailed
route needs about 28 GB with no more than about 15 GB of other work beside
it (`runs/top_route.rst`).

Run top-17 routed run top-16's global-routed top again (`runs/top_route.rst`).
Most of what run top-16's route had left were rect-only markers on the wide
clock nets: the router's minimum-area patches of short M4 stubs, sized for the
default width, stick out of the 72 nm wires, and the nets into the slices' 24
nm clk pins narrowed on M5 itself (run ndr-probe, a route of the wide nets
alone). The four slice clock nets are now routed at the default width with
twice the spacing, the route stops after 20 iterations, and a hook after the
route drops the patches that stick out of wide wires (commit 63a7970). On
eight threads the route took 2 h 25 min at 30.8 GB and ended with 77 markers,
72 of them such patches (26 dropped); the timing ECO unroutes the nets of the
others. The routed top reads setup -10.4 ps and hold -12.6 ps in sign-off's
timing groups, and its clocks check passes (port skew 32.4 ps, against 77.2 ps
in run top-11). The timing ECO's session repaired setup to +15.1 ps and hold
to +10.0 ps with 618 changed cells and unrouted 1,647 nets, but its detailed
route stopped twice with DRT-1231 on pins of cells that it had not touched,
and each retry is a whole route again, so the top after its ECO has no final
database yet and neither top is signed off with the current RTL. The B0 top,
which starts from that database, was not built.

Run top-18 took the retire unit's mend of commit 7016c0e into run top-17's
routed top as a functional ECO (`make top-fix`: 31 new gates, 24 removed, no
new flop, proved equal to the netlist by ABC), and ran the timing ECO on that
database, which now also sizes drivers over the load limit and buffers loads
over the slew limit behind gates without a larger size: its session ends at
setup +15.1 ps and hold +10.0 ps with no slew or load pin over. A route in two
calls, the second from the first's saved database, stopped in the second with
DRT-0206 on a wide clock net, so the route is one call again, started without
the nets of the two pins that earlier routes stopped on with DRT-1231; it
passed the iteration where they had stopped, and was stopped by the kernel for
lack of memory in its tenth, with a CI run beside it. Its second start could
not end within the session, so the top after its ECO still has no final
database (`runs/top_route.rst`).

`rat_top` was last built to the end in run top-11, from run top-10's saved
placement with the test nets named apart from their buffers
(`runs/top_route.rst`). The naming fix let every check of the sign-off command
run: structure, equivalence, crossings, gate-level simulation, power and
parasitics now pass. The timing ECO (`make top-eco`) repaired setup from -43.4
ps to +14.0 ps, hold from -28.1 ps to +10.0 ps and slew from 85 pins to one in
its session, but its detailed route of the changed nets beside the kept wires
read 5.4 million violations after the router's first iteration, so every
signal net was routed again from its global guides. That reroute lost the
gain, as in run top-6: the sign-off command reads setup -30.2 ps, hold -1.0 ps
and 26 slew pins at the slow corner, and the project's flat checks read setup
-32.4 ps, hold -12.8 ps, and a flat insertion of 639.6 ps with a skew of 135.2
ps, since a rerouted clock net made the control unit's registers late. The top
is not signed off.

The 5.4 million violations came from the ECO's own session, which extracted
the parasitics itself; extraction orders every net's wires again in the
database (1.7 million violations on the routed slice against 834 without it,
run eco-probe). The ECO now reads the final report's SPEF and routes only the
changed nets. In run top-12 (`runs/top_route.rst`) that route read 5,607
violations after its first iteration and 711 after its second, then stopped
with DRT-1231 on an unchanged register's scan input; the retry that unroutes
such a pin's net failed on the pin's name, which is fixed but has not run.
The ECO's route of the changed nets alone is the open item that the rest
waits on.

The global-route estimate read about 43 ps better than the routed top in run
top-11 (64 ps in run top-10), with the layer RC fitted to run top-9's routed
top; the cause is not found.

`make signoff` rebuilds both levels from a clean checkout and signs them off.
It takes longer than a working session, so every stage is a file target of
the flow or is skipped once its output exists, and a stopped run resumes from
the last stage it saved. In run top-10 the slice (four threads) reached its
hand-off views in 67 minutes and its sign-off (six) took about 19 minutes;
the top (twelve) took 25 minutes to its clock tree, 45 minutes for its global
route, 71 minutes for detailed routing and 8 for the fill and GDS. In run
top-11 the global route took 82 minutes (63 of them in hold repair),
detailed routing 53 minutes (30.1 GB), and the ECO's full reroute about 60
minutes. The slice's figures repeat exactly from run to run at its fixed
thread count (runs top-7 to top-11).

Open items stand in `signoff/pending`, each with its figure. `make handoff`
writes the slice's views of both revisions (run b0-6), and fails at its end
on the B0 top, which has no final database; the base top's views were not
built from run top-11.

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
patched by a select on the old function. ABC proves the plan and, at the
end, the whole final database equal to the synthesized netlist. New cells
are placed alone by incremental global placement and repaired on placement
parasitics with every existing cell and net untouchable; the changed nets
alone are routed beside the kept wires, and a second pass (`make
slice-b0-size`) sizes the new cells on the extracted wires of that route,
moves new loads off held base drivers over the slew limit behind a buffer,
and routes the nets it changed again. `SLICE_B0_ROUTE_ALL=1` routes every
signal net again instead, as runs b0-4 to b0-7 did. The ECO writes the names that the frozen
check lets differ (new flops and swept gates) into `frozen.toml` beside the
database, and `signoff/rat_slice_b0.toml` reads them; runs that judge no
layout read `signoff/rat_slice_b0.no_eco.toml` instead.

In run b0-6 (`runs/slice_b0.rst`) the ECO added 408 cells (358 gates of the
B0 cones, 10 flops, 23 feed buffers, 17 repair buffers), moved none and
swept 125, against the goal of at most 300 added and moved. The sign-off
command's equiv and rtl checks find the final netlist equal to the B0
netlist as synthesized and to the B0 RTL, and frozen, lvs, drc, routing,
power and ir pass. Its full run read SIGNOFF FAIL on four misses: setup
-12.8 ps and 14 pins up to 9.1 ps over the slew limit, all on base paths and
nets whose wires the full reroute lengthened, the cell goal, and gatesim's
`drains` run from two power-up states. The first three are rows in
`signoff/pending`, and runs of those checks alone read each of them open
against its row. The `drains` miss came from the bench, whose fills renamed
past a transaction's size and left the pool short from those states. The B0
bench now counts its fills, and gatesim passes on run b0-6's netlists from
every state.

The B0 sources now stop the drain by pointer compares instead of a count,
proved equal to run b0-6's sources by Yosys at every register and output. In
run b0-7, the B0 slice rebuilt with them and signed off with `--record`, the
ECO added 322 cells (280 gates, 10 flops, 20 feed buffers, 12 repair
buffers), moved none and swept 127. The sign-off reads SIGNOFF FAIL: 25
checks pass (gatesim, bench, mutants, coverage, equiv, rtl, frozen, lvs, drc,
routing, power and ir among them), setup reads -40.4 ps at SS (57 endpoints)
and slew is over the limit on 9 pins at SS and 6 at TT and FF, all on base
paths that the ECO's full reroute lengthened, and the cell goal misses by 22.

Run b0-8 (`runs/slice_b0.rst`) routes the changed nets alone, after a probe
showed that the router keeps the wires of a database read from disk
(`runs/eco_probe.rst`). The first pass added 318 cells, rerouted 1,145 nets
(642 of them unchanged nets beside its violations, against 22,806 in run
b0-7) and left -91.8 ps and 37 slew pins on the new logic only; the sizing
pass added 3 buffers and sized 6 of the ECO's cells. Its sign-off (without `--record`,
stopped before DRC ended) reads setup -0.5 ps at SS on one base path,
`u_ret_map.slot_valid[2]` to `fr_tag[77]` (+8.0 ps in the base slice), hold
+10.1 ps, no pin over the slew limit, and passes lock, placement, equiv,
frozen, lvs, crossings, clocks and sdc. 321 cells are added against the
goal of 300. The B0 slice is not signed off.

The sizing pass now also lets go the held base cells on paths under 5 ps in
its session (`ECO_BASE_SETUP_MARGIN`) for sizing in place: a cell that grows
keeps its origin, and takes its old size back unless the sites it grows into
are empty, so that no base cell moves. In run b0-9, built by `make signoff`
from a clean clone, it sized one base cell (`_23709_`, OR5x1 to OR5x2) and
took the session from +1.2 ps to +8.3 ps; the sign-off with `--record` reads
setup +6.8 ps at SS (`u_ret_map.slot_valid[2]` to `fr_tag[73]`), hold
+10.1 ps at FF, and 321 cells added, none moved, against the goal of 300,
which stays in `signoff/pending`.

With the queue's drain rule of commit 639c259 the B0 slice was built again in
run top-16. Its sizing pass stopped on a base cell that it had grown without
room (ODB-0368, mended in commit 117b6a3), and the sign-off of the next build
failed on five pins over the slew limit behind new drivers that have no larger
size (369 ps at `b0_cell_177/A2`). With those loads behind buffers (commit
e699757) the sign-off with `--record` reads SIGNOFF OPEN: 28 checks pass,
setup +4.9 ps at SS, hold +10.1 ps at FF, 13.64 mW, and 375 cells are added,
none moved, against the goal of 300, which stays in `signoff/pending`.

Run b0-10 built the B0 slice again from run top-16's netlist with a plan whose
gates are merged into their loads where one library cell does both, feed
buffers counted after the sweep and placed by their drivers, new flops sized
to the scan twins of larger flops, and the sizing pass's buffers beside held
drivers: 332 cells added (296 gates, 10 flops, 11 feed, 11 repair and 4 sizing
buffers), none moved. Its sign-off failed on 4 pins over the slew limit on the
discard feed's net; the sizing pass run again with its drivers sized to 10%
under the limit (commit 485dfa0) cleared them in its session without a cell,
and the final database's sign-off, run on its timing, frozen and goal checks
alone, finds no pin over the limit, setup +1.4 ps at SS and hold +10.0 ps at
FF. Run b0-11 built it at commit 485dfa0, whose plan patches a new flop's
data on the new tail function, and is the revision's current slice: 319 cells
added (284 gates, 10 flops, 10 feed, 11 repair and 4 sizing buffers), none
moved, still over the goal. Its sign-off with `--record` reads SIGNOFF OPEN:
28 checks pass and the cell goal alone is open (`runs/slice_b0.rst`). Run b0-12 builds the same plan with 29 planned gates
placed as swept base gates of their own master, kept where they stood
(commit 8df2b99): 292 cells added (255 gates, 10 flops, 10 feed, 12 repair
and 5 sizing buffers), none moved. Its frozen list named the reused gates,
which the frozen check fails, and commit a847b7c leaves them out.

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

In run top-b0-1 (`runs/top_b0.rst`), on run top-10's routed top, the ECO
added 8 cells, moved none and removed 56 (8 flops and 48 gates). Chains 38
to 40 went from 450 flops to 447, 448 and 447. The new paths read +564.6 ps
of setup at SS and +31.7 ps of hold at FF in the ECO's session, and ABC
proves the database before detailed route equal to the B0 netlist. In run
top-b0-2, on run top-11's final top, it added 12 cells (8 OR2 and 4 hold
buffers), moved none and removed 60 (8 flops and 52 gates), with 77 nets to
route, after a fix that lets the hold repair buffer in front of the
registers that new cells drive. The detailed route, the finish and the
sign-off of the B0 top were not run in either.

