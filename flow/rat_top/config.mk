export DESIGN_NAME = rat_top
export DESIGN_NICKNAME = rat_top
export PLATFORM = asap7

TOP_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW_DIR := $(TOP_ROOT)/flow/rat_top
export COMMON_FLOW_DIR := $(TOP_ROOT)/flow/common
SLICE_VIEWS ?= $(TOP_ROOT)/build/rat_slice/views

# synthesis
export SYNTH_HDL_FRONTEND = slang
# the pool's bank loops run over all 640 tags, past slang's default unroll limit
export SYNTH_SLANG_ARGS = --unroll-limit=100000
# TOP_RTL names another copy of the sources, such as the B0 revision's patched copy
TOP_RTL ?= $(TOP_ROOT)/rtl
export VERILOG_FILES = $(TOP_RTL)/rat_pkg.sv \
                       $(sort $(wildcard $(TOP_RTL)/rat_top*.sv)) \
                       $(sort $(wildcard $(TOP_RTL)/rat_apb*.sv)) \
                       $(TOP_RTL)/rat_clock_gate.sv \
                       $(TOP_RTL)/rat_sync.sv \
                       $(TOP_RTL)/rat_reset_sync.sv
export SDC_FILE = $(TOP_FLOW_DIR)/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250
# the stock adder map turns the pool's population counts into ripples of full adders
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# unpacked arrays are mapped to flops before the memory passes can widen them, so that the flops keep their RTL names
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/canonicalize.tcl
export ASAP7_USE_VT = LVT
export CORNER = WC

# slice views
# rat_slice is read from its Liberty view alone, as a black box
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rat_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rat_slice_slow.lib
# the slice's layout after its timing ECO goes into the top's GDS
SLICE_GDS ?= $(TOP_ROOT)/build/rat_slice/results/asap7/rat_slice/eco/6_final.gds
export ADDITIONAL_GDS = $(SLICE_GDS)

# timing in the flow
# the flow leaves scan_en and test_mode free, so that shift paths are timed and get hold repair
export TOP_SDC = $(SDC_FILE)
export FLOW_TEST_FREE = 1
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rat_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rat_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rat_slice_typical.lib
export HOLD_SLACK_MARGIN = 10
# layer RC measured on the routed top, for the global-route estimate and the clock tree's wires on M5
export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/layer_rc.tcl
# the slice abstract of the revision against the one of the database, in the functional ECOs
export ECO_SLICE_ABSTRACT_TCL = $(TOP_FLOW_DIR)/eco_slice_abstract.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_area.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
# rows keep clear of the macro grid's 2 um halo, inside which the core grid's M5 straps stop: rows at 1.08 um left the
# rails along the slices' edges without a via up, at 37% drop (run top-5)
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
# the sign-off's feed points at the bump pads, read from the grid just built
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_sources.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# ten chains of the top's own flops on scan_in[41:32] and scan_out[41:32], each behind the test_mode gate that the RTL gives scan_out
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 600
export SCAN_FIRST_CHAIN = 32
export SCAN_OUT_GATE = test_mode
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L
export SCAN_GATE_CELL = AND2x2_ASAP7_75t_L
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
# pins take every fourth track, so the 600 decode and rename pins spread over about 115 um of the north edge instead of crowding one slice
export PLACE_PINS_ARGS = -min_distance 4 -min_distance_in_tracks
# the cells fill about a seventh of the core outside the slices, so a lower target spreads the pool and retire logic over more of the spine's horizontal tracks
export PLACE_DENSITY = 0.40
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/test_nets.tcl
# the repairs at placement and after the clock tree keep slew a quarter under the limit: on the routed top of run
# top-9, scan_en's slew came out at up to 1.33 times its placement estimate (90th percentile), and 1 - 1/1.33 is 25%
export SLEW_MARGIN = 25

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_drt.tcl
export TOP_DRT_CORES ?= 8
# The wide clock rule's M4 stubs get the router's minimum-area patch of a narrow wire, which sticks out of the wide
# wire and breaks the rect-only rule; the router never removes it (111 of 141 markers after the tenth iteration of
# run top-16's route, all on wide clock nets), so the route stops after 20 iterations and the hook after it
# (post_drt.tcl) removes those patches.
export DETAILED_ROUTE_END_ITERATION = 20
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_drt.tcl
# the first global route of the top (run top-3) took seven minutes an overflow iteration; ten iterations bound it,
# and the detailed router takes what overflow is left
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
# The antenna step after the repairs drops the global routes when the last incremental route ended with overflow, and
# the stage then stops at its parasitics estimate (EST-0005, run top-10, 45 minutes in). The kit has no diode cell,
# so the step can only check, and the antenna check after detailed routing stays.
export SKIP_ANTENNA_REPAIR = 1

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
