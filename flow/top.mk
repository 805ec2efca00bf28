TOP_STAGES := synth floorplan place cts route finish

# the platform assigns DONT_USE_CELLS itself, so the list is given on the command line; DFFHQx4 has no scan twin
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_VIEWS ?= $(CURDIR)/build/rat_slice/views
TOP_CORES ?= 4

TOP_FLOW = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/rat_top/config.mk \
	WORK_HOME=$(CURDIR)/build/rat_top \
	NUM_CORES=$(TOP_CORES) \
	SLICE_VIEWS=$(SLICE_VIEWS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: $(addprefix top-,$(TOP_STAGES)) top-grt top-eco top-route-resume top-power-sources top-ir-estimate \
	top-clock-path top-clock-root-split top-clock-wide top-clock-trunk-route top-correlation top-test-net-slew top-picture \
	top-report top-stage-report top-clean

top-synth top-floorplan top-place: top-%:
	$(TOP_FLOW) $*

# stages after placement start from the database that the stage before saved
top-cts top-route: top-%:
	$(TOP_FLOW) do-$*

# global route alone, from the saved clock tree, where a change is judged before detailed routing
top-grt:
	$(TOP_FLOW) do-grt

# the stock final report's metrics take hours at the top; timing is read by sign-off and the flat scripts
# the flow's own file targets from synthesis to routing: each stage runs only where its saved database is missing or
# older than its inputs
top-route-resume:
	$(TOP_FLOW) route

top-finish:
	$(TOP_FLOW) SKIP_REPORT_METRICS=1 do-finish do-gds

# timing ECO on the routed top, saved as a variant of its own and finished by the flow's report and GDS steps
TOP_RESULTS = build/rat_top/results/asap7/rat_top/base
TOP_ECO = eco
TOP_ECO_RESULTS = build/rat_top/results/asap7/rat_top/$(TOP_ECO)
# the router's result depends on its thread count, so the ECO runs at a fixed one
TOP_ECO_CORES ?= 12
# The slice's ECO (run slice-6) read +15.6 ps in its session and +1.8 ps at sign-off, so the top's takes 15 ps of
# setup margin for the estimated parasitics of the nets it changes.
TOP_ECO_SETUP_MARGIN ?= 15
TOP_ECO_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_ECO) NUM_CORES=$(TOP_ECO_CORES)

# B0 revision: the patched sources synthesized with the top's own settings against the B0 slice's views, which keep
# the base pins and their order
TOP_B0 = b0
TOP_B0_RTL ?= $(CURDIR)/build/b0/rtl
TOP_B0_VIEWS ?= $(CURDIR)/build/rat_slice/handoff_$(SLICE_B0)
TOP_B0_RESULTS = build/rat_top/results/asap7/rat_top/$(TOP_B0)
TOP_B0_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_B0) TOP_RTL=$(TOP_B0_RTL) SLICE_VIEWS=$(TOP_B0_VIEWS) \
	SLICE_GDS=$(CURDIR)/$(SLICE_WORK)/results/asap7/rat_slice/$(SLICE_B0)/6_final.gds

.PHONY: top-b0 top-b0-synth top-b0-eco

top-b0: top-b0-synth top-b0-eco

top-b0-synth:
	test -f $(TOP_B0_RTL)/rat_top_thread.sv
	test -f $(TOP_B0_VIEWS)/rat_slice_slow.lib
	$(TOP_B0_FLOW) synth

# registers, clock gates, slice pins and outputs of the synthesized netlist that differ from the timing ECO's database,
# found and cut at existing nets of the same function by the slice's ECO script; B0 drops the eight drain flops,
# which the plan removes
TOP_B0_REMOVE = u_thread.draining*

$(TOP_B0_RESULTS)/1_2_yosys.v:
	$(MAKE) top-b0-synth

$(TOP_B0_RESULTS)/eco_plan.tsv: $(TOP_ECO_RESULTS)/6_final.odb $(TOP_B0_RESULTS)/1_2_yosys.v
	$(TOP_B0_FLOW) run ECO_SOURCE=$(CURDIR)/$(TOP_ECO_RESULTS) ECO_PLAN=$(CURDIR)/$@ ECO_REMOVE="$(TOP_B0_REMOVE)" ECO_PREFIX=b0 \
	  ECO_HOLD="scan_en=0 test_mode=0" ECO_SKIP_OUTPUTS="scan_out*" RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py \
	  RUN_LOG_NAME_STEM=6_0_cones
	test -f $@

# the plan on the timing ECO's database: the removed flops leave their chains, dead gates go, the new cells are placed
# and legalized alone, the changed nets are routed globally and the new logic is repaired on their estimate
TOP_REPORTS = build/rat_top/reports/asap7/rat_top/base

$(TOP_B0_RESULTS)/6_0_eco.odb: $(TOP_B0_RESULTS)/eco_plan.tsv $(TOP_ECO_RESULTS)/6_final.odb \
	$(TOP_ECO_RESULTS)/6_final.spef
	$(TOP_B0_FLOW) run ECO_SOURCE=$(CURDIR)/$(TOP_ECO_RESULTS) ECO_PLAN=$(CURDIR)/$< ECO_PREFIX=b0 \
	  ECO_FREE_OUTPUTS=drain_done ECO_CHAINS=$(CURDIR)/$(TOP_REPORTS)/scan_chains.txt \
	  RUN_SCRIPT=$(CURDIR)/flow/rat_top/eco_b0.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

# the detailed route of the changed nets (the rule above, 30 GB), the flow's report and GDS with the B0 slice's layout,
# and the final database proved against the synthesized netlist
top-b0-eco: $(TOP_B0_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_B0_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_B0_RESULTS)/6_1_fill.sdc
	$(TOP_B0_FLOW) SKIP_REPORT_METRICS=1 do-6_final.sdc do-6_report do-gds
	$(TOP_B0_FLOW) run ECO_SOURCE=$(CURDIR)/$(TOP_B0_RESULTS) ECO_CHECK=1 ECO_PREFIX=b0 ECO_HOLD="scan_en=0 test_mode=0" \
	  ECO_SKIP_OUTPUTS="scan_out*" RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py RUN_LOG_NAME_STEM=6_2_cones_check

# Functional ECO of the base revision on a top routed from older RTL: the current sources are synthesized as a variant
# of their own, and their changed cones go into the routed database as B0's do. The timing ECO then starts from its
# database (TOP_ECO_SOURCE=$(TOP_FIX_RESULTS)/6_0_eco.odb) and routes its nets with its own. A top laid out from the
# current sources needs none of this.
TOP_FIX = fix
TOP_FIX_RESULTS = build/rat_top/results/asap7/rat_top/$(TOP_FIX)
TOP_FIX_FLOW = $(TOP_FLOW) FLOW_VARIANT=$(TOP_FIX)

.PHONY: top-fix top-fix-synth

top-fix: $(TOP_FIX_RESULTS)/6_0_eco.odb

top-fix-synth:
	$(TOP_FIX_FLOW) synth

$(TOP_FIX_RESULTS)/1_2_yosys.v:
	$(MAKE) top-fix-synth

$(TOP_FIX_RESULTS)/eco_plan.tsv: $(TOP_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/1_2_yosys.v
	$(TOP_FIX_FLOW) run ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS) ECO_PLAN=$(CURDIR)/$@ ECO_PREFIX=fix \
	  ECO_HOLD="scan_en=0 test_mode=0" ECO_SKIP_OUTPUTS="scan_out*" RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py \
	  RUN_LOG_NAME_STEM=6_0_cones
	test -f $@

$(TOP_FIX_RESULTS)/6_0_eco.odb: $(TOP_FIX_RESULTS)/eco_plan.tsv $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef
	$(TOP_FIX_FLOW) run ECO_SOURCE=$(CURDIR)/$(TOP_RESULTS) ECO_PLAN=$(CURDIR)/$< ECO_PREFIX=fix \
	  ECO_CHAINS=$(CURDIR)/$(TOP_REPORTS)/scan_chains.txt RUN_SCRIPT=$(CURDIR)/flow/rat_top/eco_b0.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

# repair, legalization of the changed cells and their global routes; nets without wires in the source, such as those
# of a functional ECO, are estimated
TOP_ECO_SOURCE ?= $(TOP_RESULTS)/6_final.odb
$(TOP_ECO_RESULTS)/6_0_eco.odb: $(TOP_ECO_SOURCE) $(TOP_RESULTS)/6_final.spef
	$(TOP_ECO_FLOW) run ECO_SOURCE=$(CURDIR)/$< ECO_SPEF=$(CURDIR)/$(TOP_RESULTS)/6_final.spef \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_DRC_REPORT=$(CURDIR)/$(TOP_REPORTS)/5_route_drc.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/rat_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

# Detailed routing of the nets without wires, and fill, for the timing ECO and the B0 ECO. On run top-9's routed top
# the router held 19 GB at a tenth of its first iteration and grew by about 4 GB a minute (run eco-1), so this step
# needs a slot of its own.
# An ECO's detailed route can stop with DRT-1231 when a worker's box holds a pin of a net but none of its access points
# (runs top-17 and top-18: in the seventh iteration, on pins of cells that the ECO had not touched). The nets of the
# pins that the log names then lose their wires in a copy of the attempt's input, and the route runs again from that
# copy. Pins that earlier routes of the same ECO named can be listed in TOP_ECO_UNROUTE_PINS, so that the first attempt
# starts without their nets' wires.
# A route split in two calls, the second from the first's saved database, stopped in run top-18 with DRT-0206 (a wide
# clock net's pin not reached after the second call's fourth iteration), so the route is one call.
TOP_ECO_UNROUTE_PINS ?=
TOP_ROUTE_FLOW_$(TOP_ECO) = $(TOP_ECO_FLOW)
TOP_ROUTE_FLOW_$(TOP_B0) = $(TOP_B0_FLOW) NUM_CORES=$(TOP_ECO_CORES)
TOP_VARIANTS = build/rat_top/results/asap7/rat_top

TOP_ECO_ROUTES = $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_B0_RESULTS)/6_1_fill.odb

$(TOP_ECO_ROUTES): $(TOP_VARIANTS)/%/6_1_fill.odb: $(TOP_VARIANTS)/%/6_0_eco.odb
	dir=$(CURDIR)/$(TOP_VARIANTS)/$*; \
	logs=build/rat_top/logs/asap7/rat_top/$*; \
	rm -f $$dir/6_0_eco_unrouted_*.odb $(CURDIR)/$@; \
	input=$(CURDIR)/$<; \
	unroute() { \
	  $(TOP_ROUTE_FLOW_$*) run ECO_UNROUTE_INPUT=$$input ECO_UNROUTE_PINS_FILE=$$2 \
	    ECO_UNROUTE_OUTPUT=$$dir/6_0_eco_unrouted_$$1.odb \
	    RUN_SCRIPT=$(CURDIR)/flow/rat_top/eco_unroute.tcl RUN_LOG_NAME_STEM=6_0_eco_unroute_$$1; \
	  test -f $$dir/6_0_eco_unrouted_$$1.odb && input=$$dir/6_0_eco_unrouted_$$1.odb; \
	}; \
	if test -n "$(TOP_ECO_UNROUTE_PINS)"; then unroute 0 $(CURDIR)/$(TOP_ECO_UNROUTE_PINS) || exit 1; fi; \
	for attempt in 1 2 3 4; do \
	  $(TOP_ROUTE_FLOW_$*) run ECO_ROUTE_INPUT=$$input RUN_SCRIPT=$(CURDIR)/flow/rat_top/eco_route.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_route_$$attempt; \
	  test -f $@ && break; \
	  pins=$$(grep -o 'Pin [^ ]* does not have access point' $$logs/6_0_eco_route_$$attempt.log \
	    | awk '{print $$2}' | sort -u | tr '\n' ' '); \
	  test -n "$$pins" || break; \
	  echo "$$pins" > $$dir/6_0_eco_unroute_pins_$$attempt.txt; \
	  unroute $$attempt $$dir/6_0_eco_unroute_pins_$$attempt.txt || break; \
	done
	test -f $@

top-eco: $(TOP_ECO_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/6_1_fill.sdc
	$(TOP_ECO_FLOW) SKIP_REPORT_METRICS=1 do-6_final.sdc do-6_report do-gds

# feed points of the sign-off's drop analysis, from the saved floorplan's grid; the floorplan stage writes the same
# file after pdngen
TOP_POWER_SOURCES = $(TOP_RESULTS)/rat_top.power.toml

top-power-sources: $(TOP_POWER_SOURCES)

$(TOP_POWER_SOURCES): $(TOP_RESULTS)/2_floorplan.odb flow/rat_top/bumps.tcl flow/rat_top/power_sources.tcl
	$(TOP_FLOW) run POWER_SOURCES_ODB=$(CURDIR)/$< POWER_SOURCES=$(CURDIR)/$@ \
	  RUN_SCRIPT=$(CURDIR)/flow/rat_top/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources

# estimate, nothing saved: static drop of a saved stage at the cell powers of a sign-off power run, with the slices at
# their own run's power, fed at the floorplan's feed points, and its map
TOP_IR_STAGE ?= 3_place
TOP_IR_VARIANT ?= base
TOP_IR_POWER ?= build/signoff/rat_top/power/instances.tsv
TOP_IR_SLICE_REPORT ?= build/signoff/rat_slice/report.json
TOP_IR_OUT ?= build/rat_top/ir/$(TOP_IR_VARIANT)_$(TOP_IR_STAGE)
# the routed and placed databases of a reference run, whose clock tree, repair and hold buffers a placed stage lacks
TOP_IR_LATER ?=
TOP_IR_LATER_BASE ?=
TOP_IR_RESULTS = build/rat_top/results/asap7/rat_top/$(TOP_IR_VARIANT)

top-ir-estimate:
	$(TOP_FLOW) FLOW_VARIANT=$(TOP_IR_VARIANT) run IR_DATABASE=$(CURDIR)/$(TOP_IR_RESULTS)/$(TOP_IR_STAGE).odb \
	  IR_POWER=$(abspath $(TOP_IR_POWER)) IR_SLICE_REPORT=$(abspath $(TOP_IR_SLICE_REPORT)) \
	  IR_SOURCES=$(CURDIR)/$(TOP_IR_RESULTS)/rat_top.power.toml IR_OUT=$(abspath $(TOP_IR_OUT)) \
	  $(if $(TOP_IR_LATER),IR_LATER=$(abspath $(TOP_IR_LATER)) IR_LATER_BASE=$(abspath $(TOP_IR_LATER_BASE))) \
	  RUN_SCRIPT=$(CURDIR)/flow/rat_top/ir_estimate.tcl RUN_LOG_NAME_STEM=$(TOP_IR_STAGE)_ir_estimate
	python3 flow/rat_top/ir_map.py $(TOP_IR_OUT) $(TOP_IR_OUT)/drop.png "$(TOP_IR_VARIANT) $(TOP_IR_STAGE)"

# picture of a saved stage
TOP_PICTURE ?= runs/rat_top_final.png
TOP_PICTURE_STAGE ?= 6_final
TOP_PICTURE_VARIANT ?= base

top-picture:
	QT_QPA_PLATFORM=offscreen $(TOP_FLOW) FLOW_VARIANT=$(TOP_PICTURE_VARIANT) run PICTURE=$(CURDIR)/$(TOP_PICTURE) \
	  PICTURE_STAGE=$(TOP_PICTURE_STAGE) PICTURE_WIDTH=1200 RUN_SCRIPT=$(CURDIR)/flow/rat_top/picture.tcl RUN_LOG_NAME_STEM=6_picture
	magick $(TOP_PICTURE) -colors 32 PNG8:$(TOP_PICTURE)

top-clean:
	$(TOP_FLOW) clean_all

# timing, clock arrivals and cells of a saved stage, one session a corner
TOP_STAGE ?= 6_final

top-stage-report:
	for corner in slow fast; do \
	  $(TOP_FLOW) run CORNERS=$$corner REPORT_STAGE=$(TOP_STAGE) RUN_SCRIPT=$(CURDIR)/flow/rat_top/report_stage.tcl \
	    RUN_LOG_NAME_STEM=$(TOP_STAGE)_report_$$corner || exit 1; \
	done

# clock paths from the port to the slice pins and the top's earliest and latest flops, stage by stage, on a routed
# database with its SPEF, one session a corner
# The slice's flow views give its clock pin the whole tree's 362 fF, which puts the routed slice pins 400 ps late, so
# these sessions read the hand-off views, as the routed top's flow and sign-off do.
CLOCK_PATH_VIEWS ?= $(CURDIR)/build/rat_slice/handoff_eco
CLOCK_PATH_VARIANT ?= base
CLOCK_PATH_STAGE ?= 6_final
CLOCK_PATH_CORNERS ?= slow fast
CLOCK_PATH_RESULTS = build/rat_top/results/asap7/rat_top/$(CLOCK_PATH_VARIANT)
CLOCK_PATH_SPEF ?= $(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE).spef
CLOCK_PATH_ECO ?=
CLOCK_PATH_LOG ?= $(CLOCK_PATH_STAGE)_clock_path

top-clock-path:
	for corner in $(CLOCK_PATH_CORNERS); do \
	  $(TOP_FLOW) SLICE_VIEWS=$(CLOCK_PATH_VIEWS) FLOW_VARIANT=$(CLOCK_PATH_VARIANT) run CORNERS=$$corner \
	    CLOCK_PATH_ODB=$(CURDIR)/$(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE).odb \
	    CLOCK_PATH_SPEF=$(abspath $(CLOCK_PATH_SPEF)) $(if $(CLOCK_PATH_ECO),CLOCK_PATH_ECO=$(abspath $(CLOCK_PATH_ECO))) \
	    RUN_SCRIPT=$(CURDIR)/flow/rat_top/clock_path.tcl RUN_LOG_NAME_STEM=$(CLOCK_PATH_LOG)_$$corner || exit 1; \
	done

# estimate, nothing saved: the same paths after the clock root split, each arm of the slice H-tree on a clone of
# the root, with the extracted wires of the routed top divided between the clones
CLOCK_SPLIT_SPEF = $(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE)_root_split.spef

top-clock-root-split:
	python3 flow/rat_top/clock_spef.py --spef $(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE).spef --out $(CLOCK_SPLIT_SPEF) \
	  --split clock_root_net:slice_clock_west:A:clock_root_west --split clock_root_net:slice_clock_east:A:clock_root_east
	$(MAKE) top-clock-path CLOCK_PATH_SPEF=$(CLOCK_SPLIT_SPEF) CLOCK_PATH_ECO=flow/rat_top/clock_root_split.tcl \
	  CLOCK_PATH_LOG=$(CLOCK_PATH_STAGE)_clock_root_split

# estimate, nothing saved: the same paths with the resistance of the trunk nets halved, as wires of twice the width
# on the same routes would have it; capacitance is left as extracted unless a second factor is given
CLOCK_WIDE_NETS ?= clock_trunk_0_net clock_trunk_1_net clock_trunk_2_net clock_trunk_3_net
CLOCK_WIDE_NAME ?= wide
CLOCK_WIDE_SCALE ?= 0.5
CLOCK_WIDE_SPEF = $(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE)_$(CLOCK_WIDE_NAME).spef

top-clock-wide:
	python3 flow/rat_top/clock_spef.py --spef $(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE).spef --out $(CLOCK_WIDE_SPEF) \
	  $(foreach net,$(CLOCK_WIDE_NETS),--scale $(net)=$(CLOCK_WIDE_SCALE))
	$(MAKE) top-clock-path CLOCK_PATH_SPEF=$(CLOCK_WIDE_SPEF) CLOCK_PATH_LOG=$(CLOCK_PATH_STAGE)_clock_$(CLOCK_WIDE_NAME)

# the trunk step that run clock-4 proposed for the timing ECO, through the incremental global route on a copy,
# nothing saved (the tree stage now gives the shared nets their wide rule itself): whether the trunk
# nets get guides under their rule
top-clock-trunk-route:
	$(TOP_FLOW) SLICE_VIEWS=$(CLOCK_PATH_VIEWS) FLOW_VARIANT=$(CLOCK_PATH_VARIANT) run CLOCK_PATH_ODB=$(CURDIR)/$(CLOCK_PATH_RESULTS)/$(CLOCK_PATH_STAGE).odb \
	  CLOCK_PATH_ECO=$(CURDIR)/flow/rat_top/eco_clock_trunk.tcl RUN_SCRIPT=$(CURDIR)/flow/rat_top/clock_trunk_route.tcl \
	  RUN_LOG_NAME_STEM=$(CLOCK_PATH_STAGE)_clock_trunk_route

# probes of the tree, nothing saved in the flow: the tree stage's tree alone on the saved placement, without its timing
# repair, then read at the placement estimate (make top-tree-probe TREE_PROBE_NAME=x), and such a probe's database
# routed globally and read on its global routes (make top-tree-grt TREE_PROBE_FROM=x TREE_PROBE_NAME=y); each writes
# its report to build/rat_top/tree_probe_NAME.txt and every register's arrival to a CSV, and make top-tree-compare
# compares two of them register by register. TREE_PROBE_ARGS passes more variables, such as TREE_PROBE_PRE_CTS or
# TREE_PROBE_PRE_GRT naming a copy of a hook to try.
TREE_PROBE_NAME ?= tree
TREE_PROBE_FROM ?= tree
TREE_PROBE_ARGS ?=
TREE_PROBE_CORES ?= 2
TREE_PROBE_OUT = $(CURDIR)/build/rat_top/tree_probe_$(TREE_PROBE_NAME)

.PHONY: top-tree-probe top-tree-grt top-tree-compare

top-tree-probe top-tree-grt: top-tree-%:
	$(TOP_FLOW) NUM_CORES=$(TREE_PROBE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/rat_top/tree_$*.tcl \
	  RUN_LOG_NAME_STEM=tree_probe_$(TREE_PROBE_NAME) TREE_PROBE_NAME=$(TREE_PROBE_NAME) TREE_PROBE_FROM=$(TREE_PROBE_FROM) \
	  TREE_PROBE_CSV=$(TREE_PROBE_OUT).csv $(TREE_PROBE_ARGS) > $(TREE_PROBE_OUT).log 2>&1
	grep -E '^(tree probe|clk |  |    )' $(TREE_PROBE_OUT).log | grep -v '^ *\[' > $(TREE_PROBE_OUT).txt

TREE_COMPARE ?= tree tree_grt

top-tree-compare:
	python3 flow/rat_top/tree_compare.py $(foreach name,$(TREE_COMPARE),build/rat_top/tree_probe_$(name).csv)

# placed timing in both modes at the slow corner
top-report:
	for mode in func shift; do \
	  $(TOP_FLOW) run REPORT_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/rat_top/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_$$mode || exit 1; \
	done

# probe, nothing saved: setup at the slow corner before and after a sizing-only repair of a saved routed stage
top-probe-sizing:
	$(TOP_FLOW) run CORNERS=slow REPORT_STAGE=$(TOP_STAGE) RUN_SCRIPT=$(CURDIR)/flow/rat_top/probe_sizing.tcl \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_probe_sizing

# horizontal wires across the die's centre line, between the slice rows' inner edges of the 116 um spine
TOP_DEMAND_STAGE ?= 6_final

top-centre-demand:
	python3 flow/rat_top/centre_demand.py $(TOP_RESULTS)/$(TOP_DEMAND_STAGE).def --spine 76.14 192.24 --at 180 233.064 290

# correlation of the global-route estimate with the routed top on the worst routed paths, then the comparison
TOP_CORRELATION_DIR ?= $(CURDIR)/build/rat_top/correlation
TOP_CORRELATION_PATHS ?= 20

top-correlation:
	for side in routed estimate; do \
	  $(TOP_FLOW) run CORRELATION_SIDE=$$side CORRELATION_DIR=$(TOP_CORRELATION_DIR) \
	    CORRELATION_PATHS=$(TOP_CORRELATION_PATHS) RUN_SCRIPT=$(CURDIR)/flow/rat_top/correlate.tcl \
	    RUN_LOG_NAME_STEM=correlation_$$side || exit 1; \
	done
	$(PYTHON_EXE) flow/rat_top/correlate.py $(TOP_CORRELATION_DIR) $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.def

# slew at the scan_en and test_mode loads of a saved stage, in both corners, with the placement estimate or the
# stage's own SPEF
TOP_SLEW_DB ?= $(CURDIR)/$(TOP_RESULTS)/3_place.odb
TOP_SLEW_SIDE ?= estimate
TOP_SLEW_DIR ?= $(CURDIR)/build/rat_top/test_net_slew

top-test-net-slew:
	mkdir -p $(TOP_SLEW_DIR)
	for corner in slow fast; do \
	  $(TOP_FLOW) run CORNERS=$$corner SLEW_DB=$(TOP_SLEW_DB) SLEW_SIDE=$(TOP_SLEW_SIDE) \
	    SLEW_FILE=$(TOP_SLEW_DIR)/$(TOP_SLEW_SIDE)_$$corner.txt RUN_SCRIPT=$(CURDIR)/flow/rat_top/test_net_slew.tcl \
	    RUN_LOG_NAME_STEM=test_net_slew_$$corner || exit 1; \
	done
