SLICE_WORK ?= build/rat_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rat_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/rat_slice/base

# the platform assigns DONT_USE_CELLS itself, so the list is given on the command line
# DFFHQx4 is barred because it has no scan twin
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_CORES ?= 4

SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rat_slice/config.mk \
	WORK_HOME=$(SLICE_WORK) \
	NUM_CORES=$(SLICE_CORES) \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_STAGES := synth floorplan place cts route final

.PHONY: $(addprefix slice-,$(SLICE_STAGES)) slice-route-probe slice-eco slice-abstract slice-report slice-stage-report slice-picture slice-check slice-check-case slice-clean

slice-synth slice-floorplan slice-place: slice-%:
	$(SLICE_FLOW) $*

# stages after placement start from the database that the stage before saved, so that a changed hook reruns only
# its own stage and the ones after it
slice-cts slice-route: slice-%:
	$(SLICE_FLOW) do-$*

slice-final:
	$(SLICE_FLOW) do-finish do-gds

# timing ECO on the routed slice, saved as a variant of its own and finished by the flow's report and GDS steps
SLICE_ECO = eco
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/asap7/rat_slice/$(SLICE_ECO)

slice-eco: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef
	$(SLICE_FLOW) FLOW_VARIANT=$(SLICE_ECO) run ECO_SOURCE=$(CURDIR)/$(SLICE_RESULTS) ECO_SDC=$(CURDIR)/flow/rat_slice/func.sdc \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_ECO_RESULTS)/6_1_fill.sdc
	$(SLICE_FLOW) FLOW_VARIANT=$(SLICE_ECO) do-6_final.sdc do-6_report do-gds

# B0 revision: the patched sources synthesized with the slice's own settings, the changed registers' fan-in cones
# copied into the signed-off database, placed alone with every other cell locked, routed net by net, and finished by
# the flow
SLICE_B0 = b0
SLICE_B0_RTL ?= $(CURDIR)/build/b0/rtl
SLICE_B0_RESULTS = $(SLICE_WORK)/results/asap7/rat_slice/$(SLICE_B0)
SLICE_B0_FLOW = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_B0) SLICE_RTL=$(SLICE_B0_RTL) ECO_SOURCE=$(CURDIR)/$(SLICE_ECO_RESULTS) \
	ECO_PLAN=$(CURDIR)/$(SLICE_B0_RESULTS)/eco_plan.tsv

# 0: the changed nets alone routed beside the kept wires, then the sizing pass (run b0-8); 1: every signal net routed
# again (runs b0-4 to b0-7), which lengthened unchanged base paths
SLICE_B0_ROUTE_ALL ?= 0

# a planned gate may take over a swept gate of its own master this close (um) to where the placer put it: 5 um
# gave 6 of the 127 swept gates to run b0-11's plan, 20 um gave 29 and 30 um 56
SLICE_B0_REUSE_DISTANCE ?= 20

.PHONY: slice-b0 slice-b0-synth slice-b0-eco slice-b0-size slice-b0-views

slice-b0: slice-b0-synth slice-b0-eco slice-b0-views

slice-b0-synth:
	test -f $(SLICE_B0_RTL)/rat_slice_queue.sv
	$(SLICE_B0_FLOW) synth

# registers, clock gates, macro pins and outputs of the synthesized netlist that differ from the database's, by
# random simulation from matching register states; every new cell's cone is cut where the database has the same
# function, ABC proves the plan, and the ECO step sweeps what is left without a load; the detailed route runs in a
# session of its own, and the final database is simulated and proved against the netlist again at the end
slice-b0-eco: $(SLICE_ECO_RESULTS)/6_final.odb $(SLICE_ECO_RESULTS)/6_final.spef
	$(SLICE_B0_FLOW) run ECO_HOLD="scan_en=0 test_mode=0" ECO_SKIP_OUTPUTS="scan_out*" \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py RUN_LOG_NAME_STEM=6_0_cones
	$(SLICE_B0_FLOW) run ECO_SDC=$(CURDIR)/flow/rat_slice/func.sdc ECO_CHAINS=$(CURDIR)/$(SLICE_REPORTS)/scan_chains.txt \
	  ECO_ROUTE_ALL=$(SLICE_B0_ROUTE_ALL) ECO_REUSE_DISTANCE=$(SLICE_B0_REUSE_DISTANCE) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/eco_netlist.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(SLICE_B0_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_netlist_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_B0_RESULTS)/5_route.sdc
	cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_B0_RESULTS)/6_1_fill.sdc
	$(SLICE_B0_FLOW) do-6_final.sdc do-6_report do-gds
	test "$(SLICE_B0_ROUTE_ALL)" = 1 || $(MAKE) slice-b0-size
	$(SLICE_B0_FLOW) run ECO_SOURCE=$(CURDIR)/$(SLICE_B0_RESULTS) ECO_CHECK=1 ECO_HOLD="scan_en=0 test_mode=0" \
	  ECO_SKIP_OUTPUTS="scan_out*" RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py RUN_LOG_NAME_STEM=6_2_cones_check

# second pass with the changed nets alone routed: the ECO's cells sized on their extracted wires, the resized cells'
# nets routed again beside the others, and the flow's report and GDS again
# Held base cells on paths under ECO_BASE_SETUP_MARGIN (ps) in the session may be sized in place: run b0-8's session
# read +1.2 ps where its sign-off read -0.5 ps on a base path, so the margin is about three times that gap.
ECO_BASE_SETUP_MARGIN ?= 5
slice-b0-size:
	$(SLICE_B0_FLOW) run ECO_SDC=$(CURDIR)/flow/rat_slice/func.sdc RUN_SCRIPT=$(CURDIR)/flow/common/eco_size_new.tcl \
	  ECO_BASE_SETUP_MARGIN=$(ECO_BASE_SETUP_MARGIN) RUN_LOG_NAME_STEM=6_0_size
	$(SLICE_B0_FLOW) do-6_final.sdc do-6_report do-gds

slice-b0-views:
	$(MAKE) slice-abstract SLICE_VARIANT=$(SLICE_B0)

# the variant that the views and stage reports read
SLICE_VARIANT ?= $(SLICE_ECO)

# abstract and timing views of the routed slice, one session a corner, from an SDC without the port driver
# the top is built against the views of the base variant in handoff, which stay as they are
SLICE_HANDOFF ?= $(SLICE_WORK)/handoff_$(SLICE_VARIANT)
SLICE_VARIANT_RESULTS = $(SLICE_WORK)/results/asap7/rat_slice/$(SLICE_VARIANT)

slice-abstract: $(SLICE_VARIANT_RESULTS)/6_final.odb $(SLICE_VARIANT_RESULTS)/6_final.spef
	mkdir -p $(SLICE_HANDOFF)
	for corner in slow fast typical; do \
	  $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT) run CORNERS=$$corner TIMING_VIEW=1 VIEW_DIR=$(CURDIR)/$(SLICE_HANDOFF) \
	    RUN_SCRIPT=$(CURDIR)/flow/rat_slice/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	done
	ls $(SLICE_HANDOFF)/rat_slice.lef $(foreach corner,slow fast typical,$(SLICE_HANDOFF)/rat_slice_$(corner).lib)

# timing, clock arrivals and cells of a saved stage, one session a corner
# stages before the final one are in the base variant (SLICE_VARIANT=base)
SLICE_STAGE ?= 6_final

slice-stage-report:
	for corner in slow fast; do \
	  $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT) run CORNERS=$$corner REPORT_STAGE=$(SLICE_STAGE) \
	    RUN_SCRIPT=$(CURDIR)/flow/rat_slice/report_stage.tcl RUN_LOG_NAME_STEM=$(SLICE_STAGE)_report_$$corner || exit 1; \
	done

# picture of the final layout
SLICE_PICTURE ?= runs/rat_slice_final.png

slice-picture:
	QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT) run PICTURE=$(CURDIR)/$(SLICE_PICTURE) PICTURE_WIDTH=640 \
	  RUN_SCRIPT=$(CURDIR)/flow/rat_slice/picture.tcl RUN_LOG_NAME_STEM=6_picture
	magick $(SLICE_PICTURE) -colors 32 PNG8:$(SLICE_PICTURE)

# placed timing in both modes, and a picture of the placement
slice-report:
	for mode in func shift; do \
	  QT_QPA_PLATFORM=offscreen $(SLICE_FLOW) run REPORT_MODE=$$mode RUN_SCRIPT=$(CURDIR)/flow/rat_slice/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_$$mode || exit 1; \
	done

# floorplan, pins, macros, keep-outs, scan chains and routing layers against the plan
SLICE_SETTINGS = MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SCAN_CHAINS SCAN_CHAIN_LIMIT SLICE_UTILIZATION SLICE_ASPECT
SLICE_TARGETS = --utilization 54 --aspect 1.6 --pins '*=south:M5' --middle clk \
	--macro 'u_log.*=MY@northwest' --macro 'u_queue.*=R0@northeast' \
	--chains 4 --chain-limit 600 --max-layer M6 --supply-layer M6

slice-check:
	$(SLICE_FLOW) --no-print-directory $(addprefix print-,$(SLICE_SETTINGS)) > $(SLICE_WORK)/settings.txt
	openroad -no_splash -python flow/common/check_floorplan.py $(SLICE_TARGETS) \
	  --settings $(SLICE_WORK)/settings.txt \
	  --floorplan $(SLICE_RESULTS)/2_floorplan.odb --placed $(SLICE_RESULTS)/3_place.odb

# the checker must run to its verdict on a floorplan that breaks the plan, and name each broken target
# (utilization, a pin on the north edge on M4, the west memory unmirrored, rows inside both keep-outs,
# a chain across two clocks and M7 as the top routing layer)
SLICE_CASE_FAILS = utilization pins 'macro u_log.u_macro' 'keep-out u_log.u_macro' 'keep-out u_queue.u_macro' \
	'chain 3' 'routing layer setting'

slice-check-case:
	mkdir -p $(SLICE_WORK)
	openroad -no_splash -python flow/common/check_floorplan.py $(SLICE_TARGETS) \
	  --settings tests/cases/slice_floorplan_bad.settings \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	  --floorplan tests/cases/slice_floorplan_bad.def --placed tests/cases/slice_floorplan_bad.def \
	  > $(SLICE_WORK)/check_case.log 2>&1; test $$? -eq 1
	grep '^FAIL: 7 of' $(SLICE_WORK)/check_case.log
	for item in $(SLICE_CASE_FAILS); do grep "^FAIL $$item:" $(SLICE_WORK)/check_case.log || exit 1; done

slice-clean:
	rm -rf $(SLICE_WORK)

# placement views for the top's early synthesis and checks; the hand-off views come from slice-abstract
slice-placed-views: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_WORK)/views
	for corner in slow fast typical; do \
	  $(SLICE_FLOW) run CORNERS=$$corner TIMING_VIEW=1 VIEW_DIR=$(CURDIR)/$(SLICE_WORK)/views \
	    RUN_SCRIPT=$(CURDIR)/flow/rat_slice/views_placed.tcl RUN_LOG_NAME_STEM=3_views_$$corner || exit 1; \
	done

# probe, nothing saved in the flow: the detailed route of the routed slice with one signal net in a hundred unrouted,
# and whether the other nets keep their wires; PROBE_ARGS adds PROBE_NDR_NETS=auto, or takes PROBE_DB to an extracted
# copy written by a run with PROBE_EXTRACT=1 (runs/eco_probe.rst)
PROBE_NAME ?= keep
PROBE_DIR = $(CURDIR)/$(SLICE_WORK)/probe/$(PROBE_NAME)
PROBE_ARGS ?=

slice-route-probe: $(SLICE_RESULTS)/5_2_route.odb
	$(SLICE_FLOW) run PROBE_DB=$(CURDIR)/$(SLICE_RESULTS)/5_2_route.odb PROBE_LAYERS=M2-M6 PROBE_CLOCK_LAYERS=M4-M6 \
	  PROBE_EVERY=100 PROBE_ITERS=8 PROBE_OUT=$(PROBE_DIR) $(PROBE_ARGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/route_probe.tcl RUN_LOG_NAME_STEM=probe_$(PROBE_NAME)
	test ! -f $(PROBE_DIR)/after.def || python3 flow/common/def_wire_diff.py $(PROBE_DIR)/before.def $(PROBE_DIR)/after.def
