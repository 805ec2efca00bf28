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

![rat_slice after its timing ECO](runs/rat_slice_final.png)

`rat_slice` is signed off (SIGNOFF PASS, run slice-6). `rat_top` is routed
and has a GDS, and its full sign-off run fails (run top-5). See the status
below and `runs/`.

## Targets and results

Figures name the run that made them (see `runs/README.rst`). SRAM timing rests
on a typical-only view, so every slack that touches an SRAM is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| renamed per cycle, workload | at least 7.99 | 8.000 | slice-6 sign-off, bench workload |
| rename latency, ready scheduler | at most 5 cycles | 4 | slice-6 sign-off, bench workload |
| lines and branches covered | 90% each | pass at both levels | slice-6 sign-off, top coverage check |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 at both levels | fn-3 |
| slice cells (planned 22,000) | 44,000 in the limits | 21,305 synthesized, 22,761 final | slice-6 |
| slice outline | 1.6:1, 54% starting utilization | 104.5 x 65.9 um (6,887 um2), 54.3% at floorplan | slice-3, slice-6 |
| slice setup and hold, every corner and mode | 0 | +1.8 ps setup (SS), +10.0 ps hold (FF) | slice-6 sign-off |
| slice clock insertion and skew | 200 ps and 25 ps planned | 175.6 to 216.2 ps, spread 40.6 ps (SS) | slice-6 |
| slice power, IR drop | 1% drop | 13.5 mW, 0.41% | slice-6 sign-off |
| slice DRC and LVS | clean | pass | slice-6 sign-off |
| top outline | about 2:1, channels at most 12 um | 466.1 x 256.0 um (119,310 um2), channels 11.7 um; 466.1 x 268.4 um (125,099 um2) with the 116 um spine | top-3, top-8 floorplan |
| top cells (planned 17,000) | 34,000 in the limits | 54,901 synthesized; size check passes | top sign-off, size check |
| SLVT share | at most 25% | 0% (LVT only) | slice-6, top-5 |
| scan chains | at most 600 flops, one clock | slice 496 to 497, top 98 to 443 | slice-6, scan shift check |
| flat insertion delay, skew | 600 ps, 100 ps | 463.4 to 706.1 ps, skew 242.7 ps at SS (routed top) | top-5, flat clock check |
| flat setup and hold | 0 | -89.3 ps setup (SS func), -18.5 ps hold (FF) | top-5, flat timing check |
| top setup and hold, every corner and mode | 0 | -89.3 ps setup (SS), -18.5 ps hold (FF) | top-5 sign-off |
| top static IR drop | 2% | 36.8% (VDD), 33.1% (VSS), in the rows along the slices' edges | top-5 sign-off |
| top DRC and LVS | clean | router 0 violations; LVS 5 shorts into slice metal | top-5 sign-off |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing its
packages. It runs the sign-off command's function checks (lock, design, bench
and mutants) on the top level and the slice's bench, the slice flow through
global placement with the project's floorplan check and its bad case, early
sign-off of the placed slice, the top's synthesis and its early sign-off, and
the four-state reset check with its bad case.

| target | what it does |
|---|---|
| `make ci` | the checks above, about 27 minutes on 15 cores |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run --record` on each, and the project's own checks; resumes from the last saved stage |
| `make bench` | function checks of both levels |
| `make model` | the two Murphi models (rumur from Debian), about 12 minutes |
| `make slice-place`, `slice-cts`, `slice-route`, `slice-final`, `slice-eco`, `slice-abstract` | the slice flow, stage by stage, its timing ECO and its hand-off views |
| `make top-place`, `top-cts`, `top-route`, `top-finish`, `top-eco`, `top-eco-route`, `top-stage-report`, `top-picture` | the top flow, its scripted ECO on the routed database and its reports; `SLICE_VIEWS` names the slice views it reads |
| `make slice-check`, `make slice-check-case` | the slice's floorplan and scan targets, and the bad case that must fail them |
| `make scan-shift-slice`, `scan-shift-top`, `scan-shift-case` | scan shift simulation of the final netlists through every chain, and its bad netlists |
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
that commit. After freeze an RTL change needs a reason from a report, a review
or a failing test.

## Status

`MAP_ENTRIES` is 48, the top of the accepted range of 36 to 48: the slice
placed at about 350 cells a map entry, and 48 comes nearest the planned 22,000
cells (run slice-2 and slice-3). The plan's figure of about 193,000 cells in
all is corrected to about 245,000 (8 x 22,761 final slice cells and the top's
63,355 cells after its clock tree).

`rat_slice` passed every check of the sign-off command in both modes (SIGNOFF
PASS, run slice-6), after a scripted timing ECO on its routed database
(`make slice-eco`). Its figures are recorded in `runs/signoff.csv`. Its clock
tree misses two of the plan's own budgets, which the command does not judge:
its registers' arrivals spread over 40.6 ps against 25 ps, and the latest
comes 216.2 ps after its clock pin against 200 ps.

`rat_top` is placed, has its clock tree, and is routed with no router
violations (run top-5: detailed routing of run top-4's global route, 2 h 20
min on twelve threads). Its GDS holds the eight ECO'd slices. The sign-off
command ran in full in both modes and fails on setup (-89.3 ps, 61 endpoints),
hold (-18.5 ps at the fast corner), slew (145 pins, worst 541 ps at five clock
leaf buffers of one long branch to the north I/O strip), port skew (181 ps),
static IR drop (36.8%), LVS (5 shorts into slice metal), the slice's LEF
(the top was floorplanned with the placed slice's abstract) and the rtl
comparison (the pool's arrays are named by other indices in the synthesized
netlist). Each miss and its cause is in `signoff/pending` and
`runs/top_route.rst`, and the run's lines in `runs/signoff_rat_top.txt`. The
other 22 checks pass, among them DRC, routing, equiv, gatesim, crossings,
power (137.5 mW) and mutants.

The project's own checks on the routed top (run top-5) agree: flat setup
-89.3 ps at the slow corner (TNS -694.6 ps, with paths from the pool into the
slices' registers at -51.9 ps that the slice's Liberty view folds in), flat
hold -18.5 ps at the fast corner, and flat clock insertion 463.4 to 706.1 ps
with 242.7 ps of skew at the slow corner, both over their limits at the
output queue registers on the slow north-strip branch; the slices' registers
arrive at 473.0 to 538.7 ps. SLVT share is 0%, and the scan shift simulation
passes all 42 chains of the routed netlist.

`make top-eco` is the scripted ECO for these misses on the routed database:
it reads the routed DEF with the hand-off LEF, splits the slow clock branches,
repairs slew, setup (by sizing) and hold, moves the cells out of the rows
within 2 um of the slices, and routes every signal net again from the kept
guides (`make top-eco-route` restarts that step from the saved database).
Its result (run top-6) is routed clean and has a GDS, and a partial sign-off
run found LVS and the slice LEF mended, but setup worse (-234.3 ps, 52
endpoints, one pool-to-slice net now at 894 ps of slew), hold -23.6 ps, 301
pins over the slew limit, and the IR analysis stopped on cells whose supply
pins the DEF read had left on no net (now connected by
`flow/common/supply_connect.tcl`, not rerun). Its clock split brought flat
insertion to 613.4 ps and skew to 143.1 ps. The routed top of run top-5
therefore stays the variant that `signoff/rat_top.toml` judges (`variant`).

Two fixes for a rebuilt top are in the flow but not yet in a routed top: the
top's synthesis now maps the unpacked arrays to flops before memory widening
(`flow/rat_top/canonicalize.tcl`), so that every flop keeps its RTL name; the
rtl check passed on that synthesized netlist alone (7 of 7 items, see
`runs/top_route.rst`). The floorplan starts the rows 2.16 um from the slices
and is made with the hand-off views.

`make signoff` rebuilds both levels from a clean checkout and signs them off.
It takes longer than a working session, so every stage is a file target of
the flow or is skipped once its output exists, and a stopped run resumes from
the last stage it saved. In run top-8 the slice (four threads) reached its
hand-off views in about 70 minutes and its sign-off (six) took 18 minutes,
and the top (twelve) reached its global route about 50 minutes later; the top's detailed
routing took 2 h 20 min in run top-5. Run top-7 (a clean clone) rebuilt the
slice, which passed its sign-off, but its top, with a 104 um spine, left 102
overflows at the first global route in the spine's centre and was stopped.
With the spine at 116 um (run top-8, a clean clone on a new machine) the
rebuilt slice passed its sign-off again with the same figures, and the top's
global route ended with no overflow and an estimated setup slack of
-18.4 ps; its detailed routing was under way, with no result, when this
record was written. The top's figures in the table above are still those of
runs top-3 to top-5 (104 um spine).

Open items stand in `signoff/pending`, each with its figure. The B0 revision
and the hand-off views of either revision are not built.
