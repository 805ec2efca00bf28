include = ["signoff/rat_slice.limits.toml", "$frozen_names"]
design = "designs/rat_slice_b0.json"

# B0 revision of the slice: RTL and bench from make b0-sources, the database from the B0 ECO on the routed
# slice of the base revision
[vars]
variant = "b0"
# runs that judge no layout, before the ECO has run, point at signoff/rat_slice_b0.no_eco.toml
frozen_names = "build/rat_slice/results/asap7/rat_slice/$variant/frozen.toml"

[files]
# the B0 netlist as synthesized, with the base database's names for registers that synthesis named apart, as the ECO
# step writes it
synth = "build/rat_slice/results/asap7/rat_slice/$variant/1_2_yosys_named.v"
odb = "build/rat_slice/results/asap7/rat_slice/$variant/6_final.odb"
gds = "build/rat_slice/results/asap7/rat_slice/$variant/6_final.gds"

# the signed-off base revision's slice is the start: outline, pins and their order stay, and so do every placed cell
# and the clock tree but for what the ECO adds to them or sweeps
[frozen]
start = "build/rat_slice/results/asap7/rat_slice/eco/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
# the except list comes from the ECO step, which writes the names of the flops it adds to a clock leaf and of the
# gates it sweeps, as it finds them, into frozen.toml beside the database
reason = "the flops are B0's new registers, added as sinks of an existing clock leaf; every other name is a gate of the base revision's cones of the changed registers and queue macro pins that lost its last load when the ECO rewired those endpoints, and was removed"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["flow/rat_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rat_slice/shift.sdc"]

# slice side of the top's paths: every input and output is registered inside,
# and the top keeps at most half a period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# the slice's clock gates take scan_en alone, and its scan outputs need no gate, since the top gates every
# scan_out with test_mode; the port stays so that the slice has the scan interface of the plan
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the slice's scan interface and has no load inside the slice; the top gates scan_out with it"

# the B0 top keeps no drain state and leaves st_drain_done unread, so a bench of the slice alone checks it
[[extra_bench]]
top = "rat_slice_tb"
files = ["build/b0/tb/rat_slice_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=drain_done"]
