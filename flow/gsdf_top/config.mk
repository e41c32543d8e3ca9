export PLATFORM = asap7
export DESIGN_NAME = gsdf_top
export DESIGN_NICKNAME = gsdf_top

TOP_FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
TOP_REPO ?= $(abspath $(TOP_FLOW_DIR)/../..)
TOP_ASAP7 = $(FLOW_HOME)/platforms/asap7

# sources: the top's RTL; gsdf_part is a black box by its Liberty view
TOP_RTL_FILES ?= $(sort $(wildcard $(TOP_REPO)/rtl/top/*.v $(TOP_REPO)/rtl/common/*.v))
export VERILOG_FILES = $(TOP_RTL_FILES)
export SDC_FILE = $(TOP_REPO)/constraints/gsdf_top_func.sdc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# parallel-prefix adders in place of the stock full-adder map, for the
# reduction tree and the saturating counters at 938 ps
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW_DIR)/synth_keep.tcl

# macros: the SRAMs' views and the partition's (abstract or stand-in, from top.mk)
TOP_SRAM_LEFS = $(TOP_ASAP7)/lef/fakeram7_64x256.lef $(TOP_ASAP7)/lef/fakeram7_256x256.lef
TOP_SRAM_LIBS = $(TOP_ASAP7)/lib/NLDM/fakeram7_64x256.lib $(TOP_ASAP7)/lib/NLDM/fakeram7_256x256.lib
export ADDITIONAL_LEFS = $(TOP_SRAM_LEFS) $(TOP_PART_LEF)
export ADDITIONAL_LIBS = $(TOP_SRAM_LIBS) $(TOP_PART_SLOW_LIB)

# corners: synthesis at SS; the flow times SS and FF
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_PART_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SRAM_LIBS) $(TOP_PART_FAST_LIB)

# floorplan: four 104.544 um partitions and three 12 um channels in a 454.2 um core, and a
# 108 um band of 84 um tile SRAMs and station rows above their 174.96 um; 1.08 um margins
# make the die 456.408 x 285.12 um, 1.60:1
export DIE_AREA = 0 0 456.408 285.12
export CORE_AREA = 1.08 1.08 455.328 284.04
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = M7

# stations, the operand root and the tile slots' registers placed by hand once
# the rows are cut around the macros (a row with placed cells is not cut);
# scan flops swapped in the floorplan, chains stitched by location after
# global placement
export POST_PDN_TCL = $(TOP_FLOW_DIR)/stations.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_place.tcl

# placement
export PLACE_DENSITY ?= 0.60
# global placement stops at 20% overflow. Run T12's placer went back to its
# state at 19.2% (GPL-0999) and its placement repair found no setup
# violation; the make signoff run of 172383b converged to 10%, spread the
# band's cells and its timing-driven buffers, and repair after placement
# ended at -259.6 ps. On that run's own input, 20% gave +2.9 ps.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
# the placer's congestion inflation cycles without converging here, at 10%
# utilization with the partitions' pins along one edge
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock trees of LVT BUFx12 for the registers alone, gated branches levelled
# with the others; the SRAMs' clock pins go on the register tree and each
# partition's on a drop that leads the registers by its insertion delay
# (pre_cts.tcl, post_cts.tcl); ctrl_clk is delayed to core_clk. The SDC is
# read again once the trees are built, then timing is repaired
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
  -no_insertion_delay -balance_levels
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export GSDF_SDC = $(TOP_REPO)/constraints/gsdf_top_func.sdc
export HOLD_SLACK_MARGIN = 10

# routing: layer reserves for the band's buses, then the final report's
# layer resistances
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route.tcl
# after the global route the partitions' clock drops and ctrl_clk are delayed
# to their targets on the route's parasitics, and only then is timing repaired
# (post_grt.tcl, balance.tcl); the partitions' clocks lag their balance point by
# 15 ps, since on run T5 their inputs from the band had less slack than their
# outputs
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export GSDF_DROP_LAG_PS = 15
# the scan enable step at the end of post_grt.tcl (scan_enable.tcl): the shift constraints,
# the slew repair's buffer and the slow corner's slew margin (%), the delay cell at the port,
# and the hold and setup margins (ps) of the scan_en paths at both corners
export SCAN_ENABLE_SDC = $(TOP_REPO)/constraints/gsdf_top_shift.sdc
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_R
export SCAN_ENABLE_SLEW_MARGIN = 10
export SCAN_ENABLE_DELAY = BUFx2_ASAP7_75t_R
export SCAN_ENABLE_HOLD_MARGIN = 20
export SCAN_ENABLE_SETUP_MARGIN = 15
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# the partition's layout joins the GDS, copied with its views by make
# top-abstract; a trial without it is run with TOP_PART_GDS empty, which lets
# gsdf_part stand without a layout like the SRAMs, whose kit has none
TOP_PART_GDS ?= $(TOP_REPO)/build/gsdf_top/abstract/gsdf_part.gds
ifneq ($(TOP_PART_GDS),)
export ADDITIONAL_GDS = $(TOP_PART_GDS)
else
export GDS_ALLOW_EMPTY = fakeram.*|gsdf_part
endif
