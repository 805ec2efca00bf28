include = ["signoff/rat_top.limits.toml", "$power_sources"]
design = "designs/rat_top.json"
patience = 4

# hand-off views of the routed slice; early checks may point at the placed slice's views
# the routed top after its timing ECO (make top-eco); -D variant=base signs off the top as routed
[vars]
slice_views = "build/rat_slice/handoff_eco"
variant = "eco"
# feed points of the drop analysis, written from the floorplan's grid (make top-power-sources); runs that judge no
# layout point at signoff/rat_top.unplaced.toml
power_sources = "build/rat_top/results/asap7/rat_top/base/rat_top.power.toml"
# after a functional ECO of the routed top (make top-fix), the current sources as synthesized, with the database's
# register names: build/rat_top/results/asap7/rat_top/fix/1_2_yosys_named.v
synth = "build/rat_top/results/asap7/rat_top/base/1_2_yosys.v"

[files]
synth = "$synth"
odb = "build/rat_top/results/asap7/rat_top/$variant/6_final.odb"
gds = "build/rat_top/results/asap7/rat_top/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/rat_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rat_top/shift.sdc"]

# functional mode never selects a scan input, but the first flop of each chain
# still times its SI pin: the core chains get half a period, the APB chain 4 ns
[[timing.port]]
name = ["scan_in[41]"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "rat_slice"
lef = "$slice_views/rat_slice.lef"
gds = "build/rat_slice/results/asap7/rat_slice/eco/6_final.gds"
lib = { slow = "$slice_views/rat_slice_slow.lib", fast = "$slice_views/rat_slice_fast.lib", typical = "$slice_views/rat_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement"

# bits 31:24 of the read data carry only ID (0x52), whose zero bits are tied; no other register has a field above
# bit 23 (interface specification, APB registers)
[[allow]]
what = "constant_output"
names = ["apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "bits 31:24 of apb_prdata read only ID's fixed 0x52 and 0 elsewhere; no register has a field there"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "apb_pstrb[2]", "apb_pstrb[3]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
         "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and every writable field lies in bits 15:0, so the byte offset, the upper strobes and upper write data have no use; apb_pprot is ignored (interface specification, APB registers)"

# clock-domain crossings (specification, APB and clock-domain crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_core.acknowledge", "u_apb_core.config_valid", "u_apb_regs.request"]
reason = "four-phase request and acknowledge of the APB handshake, and the core's configuration flag, each through rat_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first"]
reason = "core reset input, synchronized to clk by rat_reset_sync"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.first"]
reason = "APB reset input, synchronized to pclk by rat_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.reset_out_n", "u_core_reset_sync.reset_out_n"]
reason = "each domain keeps a synchronized copy of the other's reset"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.select", "u_apb_regs.log_reserve", "u_apb_regs.hold_level", "u_apb_regs.clear_mask",
        "u_apb_regs.command", "u_apb_regs.abort_level", "u_apb_regs.abort_delay"]
reason = "held stable in pclk while the request is up; the core domain takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.snapshot"]
to = ["u_apb_regs.apb_prdata"]
reason = "the core's snapshot is held while acknowledge is up; the APB domain reads it only on the synchronized acknowledge"
