TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_REPO := $(abspath $(TOP_FLOW_DIR)/../..)
TOP_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TOP_OPENROAD ?= $(TOP_FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
TOP_YOSYS ?= $(TOP_FLOW_HOME)/../tools/install/yosys/bin/yosys
# threads of the top's sessions, fixed, since a run repeats exactly only at a fixed count
TOP_THREADS ?= 12
TOP_BUILD ?= $(TOP_REPO)/build/gsdf_top
TOP_RESULTS = $(TOP_BUILD)/results/asap7/gsdf_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/gsdf_top/base
TOP_TECH_LEF = $(TOP_FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# the platform's list is replaced on make's command line: DFFHQx4 has no scan
# twin, and SDFH stays usable so that repair may size the scan flops
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# partition views: the abstract of the placed partition once it exists, else a stand-in
TOP_PART_RTL ?= $(TOP_REPO)/rtl/part/gsdf_part.v
TOP_PART_BUILD ?= $(TOP_REPO)/build/gsdf_part
TOP_PART_ODB ?= $(firstword $(wildcard $(addprefix $(TOP_PART_BUILD)/,final.odb routed.odb cts.odb placed.odb)))
TOP_PART_SDC ?= $(TOP_REPO)/constraints/gsdf_part_func.sdc
TOP_PART_SIZE ?= 104.544 174.96
TOP_ABSTRACT_DIR ?= $(TOP_BUILD)/abstract
TOP_STANDIN_DIR ?= $(TOP_BUILD)/standin
ifneq ($(wildcard $(TOP_ABSTRACT_DIR)/gsdf_part.lef),)
TOP_PART_LEF = $(TOP_ABSTRACT_DIR)/gsdf_part.lef
TOP_PART_SLOW_LIB = $(TOP_ABSTRACT_DIR)/gsdf_part_slow.lib
TOP_PART_FAST_LIB = $(TOP_ABSTRACT_DIR)/gsdf_part_fast.lib
else
TOP_PART_LEF = $(TOP_STANDIN_DIR)/gsdf_part.lef
TOP_PART_SLOW_LIB = $(TOP_STANDIN_DIR)/gsdf_part_slow.lib
TOP_PART_FAST_LIB = $(TOP_STANDIN_DIR)/gsdf_part_fast.lib
endif

TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_BUILD) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  TOP_REPO=$(TOP_REPO) TOP_PART_LEF=$(TOP_PART_LEF) \
  TOP_PART_SLOW_LIB=$(TOP_PART_SLOW_LIB) TOP_PART_FAST_LIB=$(TOP_PART_FAST_LIB) \
  $(if $(TOP_RTL_FILES),TOP_RTL_FILES='$(TOP_RTL_FILES)')

.PHONY: top-standin top-abstract top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-budget top-final top-report top-images top-early top-clean top-congestion

# stand-in views from the partition's ports
top-standin: $(TOP_STANDIN_DIR)/gsdf_part.lef
$(TOP_STANDIN_DIR)/gsdf_part.lef: $(TOP_PART_RTL) $(TOP_FLOW_DIR)/standin.tcl
	mkdir -p $(TOP_STANDIN_DIR)
	$(TOP_YOSYS) -q -p "read_verilog -sv -lib $(TOP_PART_RTL); write_verilog -blackboxes $(TOP_STANDIN_DIR)/gsdf_part_ports.v"
	TECH_LEF=$(TOP_TECH_LEF) TOP_PART_PORTS=$(TOP_STANDIN_DIR)/gsdf_part_ports.v \
	  TOP_PART_SIZE='$(TOP_PART_SIZE)' TOP_STANDIN_DIR=$(TOP_STANDIN_DIR) \
	  $(TOP_OPENROAD) -exit -no_init -threads 1 $(TOP_FLOW_DIR)/standin.tcl

# abstract of the placed partition, one corner a session; its inputs are timed
# at, and limited to, TOP_PART_PIN_SLEW ps of slew
TOP_PART_PIN_SLEW ?= 100
top-abstract:
	test -f '$(TOP_PART_ODB)'
	mkdir -p $(TOP_ABSTRACT_DIR)
	for corner in slow typ fast; do \
	  TOP_PART_ODB=$(TOP_PART_ODB) TOP_PART_SDC=$(TOP_PART_SDC) TOP_CORNER=$$corner TOP_PART_PIN_SLEW=$(TOP_PART_PIN_SLEW) \
	  TOP_ABSTRACT_DIR=$(TOP_ABSTRACT_DIR) TOP_PLATFORM=$(TOP_FLOW_HOME)/platforms/asap7 \
	  $(TOP_OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/abstract.tcl || exit 1; \
	done
	# the layout that goes with the views, from the same run
	rm -f $(TOP_ABSTRACT_DIR)/gsdf_part.gds
	if [ '$(notdir $(TOP_PART_ODB))' = final.odb ]; then cp -L $(TOP_PART_BUILD)/final.gds $(TOP_ABSTRACT_DIR)/gsdf_part.gds; fi

top-synth: $(TOP_PART_LEF)
	$(TOP_ORFS) synth
	ln -sf $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	grep -E "Number of cells|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -2

top-floorplan: top-synth
	$(TOP_ORFS) floorplan
	ln -sf $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_ORFS) place
	ln -sf $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb

# the clock trees, routing and the final views; each stage's database is linked
top-cts: top-place
	$(TOP_ORFS) cts
	ln -sf $(TOP_RESULTS)/4_cts.odb $(TOP_BUILD)/cts.odb

# global route and detailed route are stages of their own, so that a run
# stopped in the detailed route keeps its global route
top-grt: top-cts
	$(TOP_ORFS) grt
	ln -sf $(TOP_RESULTS)/5_1_grt.odb $(TOP_BUILD)/grt.odb

# the detailed route keeps the top's M1 to M3 off the partitions' cores (route_keepout.tcl)
top-route: top-grt
	PRE_DETAIL_ROUTE_TCL=$(TOP_FLOW_DIR)/route_keepout.tcl $(TOP_ORFS) route
	ln -sf $(TOP_RESULTS)/5_route.odb $(TOP_BUILD)/routed.odb

# the ECO stage, the last repair, on the routed database (flow/eco, doc/eco.rst).
# The final stage runs in the flow variant eco, which holds only the ECO's
# database as 5_route.odb and the route's constraints; its do- targets skip
# the dependency chain, which would rebuild the flow in that variant
# Each routing round repairs the last one's result, until one leaves no
# negative slack and no slew violation: on run T11 one round took setup at SS
# from -35.2 to -2.4 ps and the slew violations from 20 to 1. A last round of
# threshold voltage swaps alone (ECO_REPAIR = vt) follows, which keeps every
# wire. Each round's verdict compares with the routed top before the first
# round; a routing round may end worse than that, since the next one starts
# from it, and the last round may not.
TOP_ECO_OUT ?= $(TOP_BUILD)/eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/asap7/gsdf_top/eco
# The clock step buffers clock pins over 50 ps at SS (sign-off's
# limit is 60 ps at TT). The setup margin is what the second round of the run
# of da1ffe3 lost between the repair's estimate and the extraction (+0.3 to
# -12.0 ps), and the slew margin covers the two pins that sign-off read over
# their limit after it where the ECO read 0.0 ps of slew slack (321.1 ps
# against 320 ps, and a partition input at 100 ps against 100 ps)
TOP_ECO_REPAIR ?= clock design hold setup
TOP_ECO_HOLD_MARGIN ?= 5
TOP_ECO_SETUP_MARGIN ?= 15
TOP_ECO_SLEW_MARGIN ?= 10
# Round 1 on that run lost 55.7 ps the same way, and a trial of it with the
# clock step and these margins 62.9 ps (+15.0 to -47.9 ps). On run T13 rounds
# 1 to 3 gave -41.4, -0.7 and +11.0 ps at SS, and round 3 left one pin 0.9 ps
# over its slew limit. On run R6 (four rounds) they gave -33.7, -8.8, -13.3 and
# -21.4 ps at SS and +5.4, -0.3, -4.0 and -7.0 ps hold at FF: each routing
# round re-routes 8 to 11 times the nets that it changes, and paths that it did
# not touch move. Hence two routing rounds; a vt round on R6's round 2 ended
# at +4.3 ps at SS and +5.3 ps hold at FF on its extraction (doc/eco.rst)
TOP_ECO_ROUNDS ?= 2
# The rounds time the partitions by a view held to their port budgets
# (flow/measure/budget_view.tcl): the abstract lets the top spend the slack
# inside the partition, and on T13 the flat check found window inputs at up to
# 331.5 ps against 300 ps on paths with 330 ps of slack
TOP_ECO_BUDGET_VIEW = $(TOP_ECO_OUT)/budget_view/gsdf_part_slow.lib
top-eco: top-route
	rm -rf $(TOP_ECO_OUT) $(TOP_ECO_RESULTS)
	$(MAKE) --no-print-directory -C $(TOP_REPO) measure-budget-view MEASURE_VIEW_IN=$(TOP_ABSTRACT_DIR)/gsdf_part_slow.lib \
	  MEASURE_VIEW_OUT=$(TOP_ECO_BUDGET_VIEW)
	database=$(TOP_RESULTS)/5_route.odb; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  $(MAKE) --no-print-directory -f $(TOP_REPO)/flow/eco/eco.mk eco ECO_DESIGN=gsdf_top \
	    ECO_ODB=$$database ECO_OUT=$(TOP_ECO_OUT)/round$$round ECO_THREADS=$(TOP_THREADS) \
	    ECO_ABSTRACT=$(TOP_ABSTRACT_DIR) ECO_PART_SLOW_LIB=$(TOP_ECO_BUDGET_VIEW) ECO_REPAIR='$(TOP_ECO_REPAIR)' \
	    ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	    ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_BASELINE=$(TOP_ECO_OUT)/round1/eco_before.tcl \
	    ECO_ALLOW_WORSE=1 || exit 1; \
	  database=$(TOP_ECO_OUT)/round$$round/eco.odb; \
	  if [ -e $(TOP_ECO_OUT)/round$$round/eco_clean ]; then break; fi; \
	done; \
	$(MAKE) --no-print-directory -f $(TOP_REPO)/flow/eco/eco.mk eco ECO_DESIGN=gsdf_top \
	  ECO_ODB=$$database ECO_OUT=$(TOP_ECO_OUT)/vt ECO_THREADS=$(TOP_THREADS) \
	  ECO_ABSTRACT=$(TOP_ABSTRACT_DIR) ECO_PART_SLOW_LIB=$(TOP_ECO_BUDGET_VIEW) ECO_REPAIR=vt \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_BASELINE=$(TOP_ECO_OUT)/round1/eco_before.tcl \
	  ECO_ALLOW_WORSE=0 || exit 1; \
	database=$(TOP_ECO_OUT)/vt/eco.odb; \
	cp $$database $(TOP_ECO_OUT)/eco.odb; \
	cp $${database%.odb}.v $(TOP_ECO_OUT)/eco.v
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	cp $(TOP_ECO_OUT)/eco.odb $(TOP_ECO_RESULTS)/5_route.odb

# The budget round (flow/eco/budget.tcl): threshold voltage swaps alone on the ECO's result that
# bring each partition port within its budget as the flat check judges it (make measures). The
# ECO's view holds only the max side of the budgets, at one input slew, and on run R7 the flat
# check found window inputs at up to 300.4 ps against 300 ps and result outputs down to -62.9 ps
# against -50 ps. The ECO's own sessions (flow/eco/eco.tcl, as for its vt round) extract the
# database before the swaps, and after them check that no wire changed, extract it again and
# judge it; the flat check, in func at SS and FF on the first extraction, gives each port's figure
# (MEASURE_PORT_FIGURES). The margin keeps each figure that far inside its budget on the round's
# own timing; the watch is how close to its budget a figure must be for a swap to be judged by it
TOP_BUDGET_OUT ?= $(TOP_BUILD)/budget
TOP_BUDGET_RESULTS = $(TOP_BUILD)/results/asap7/gsdf_top/budget
TOP_BUDGET_MARGIN ?= 3
TOP_BUDGET_WATCH ?= 20
TOP_BUDGET_SDC = $(TOP_REPO)/constraints/gsdf_top_func.sdc
TOP_BUDGET_SESSION = timeout 7200 $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(TOP_BUDGET_OUT)/orfs NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_REPO=$(TOP_REPO) TOP_PART_LEF=$(TOP_ABSTRACT_DIR)/gsdf_part.lef \
  TOP_PART_SLOW_LIB=$(TOP_ECO_BUDGET_VIEW) TOP_PART_FAST_LIB=$(TOP_ABSTRACT_DIR)/gsdf_part_fast.lib
TOP_BUDGET_ECO = $(TOP_BUDGET_SESSION) ECO_ODB=$(TOP_ECO_OUT)/eco.odb ECO_SDC=$(TOP_BUDGET_SDC) \
  ECO_OUT=$(TOP_BUDGET_OUT) ECO_REPAIR=vt ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_ROUTE_PASSES=0 \
  ECO_BASELINE= ECO_ALLOW_WORSE=0 RUN_SCRIPT=$(TOP_REPO)/flow/eco/eco.tcl
top-budget: top-eco
	rm -rf $(TOP_BUDGET_OUT) $(TOP_BUDGET_RESULTS)
	mkdir -p $(TOP_BUDGET_OUT)
	$(TOP_BUDGET_ECO) ECO_STEP=before run RUN_LOG_NAME_STEM=eco_before
	for corner in ss ff; do \
	  MEASURE_PORT_FIGURES=$(TOP_BUDGET_OUT)/figures-$$corner.tsv $(MAKE) --no-print-directory -C $(TOP_REPO) \
	    measure-flat-func-$$corner MEASURE_RESULTS=$(TOP_BUDGET_OUT) MEASURE_TOP_NETLIST=$(TOP_ECO_OUT)/eco.v \
	    MEASURE_TOP_SPEF=$(TOP_BUDGET_OUT)/eco_before.spef > $(TOP_BUDGET_OUT)/flat-func-$$corner.log 2>&1 & \
	done; wait
	$(TOP_BUDGET_SESSION) BUDGET_ODB=$(TOP_ECO_OUT)/eco.odb BUDGET_SPEF=$(TOP_BUDGET_OUT)/eco_before.spef \
	  BUDGET_SDC=$(TOP_BUDGET_SDC) BUDGET_OUT=$(TOP_BUDGET_OUT) \
	  BUDGET_FIGURES='ss $(TOP_BUDGET_OUT)/figures-ss.tsv ff $(TOP_BUDGET_OUT)/figures-ff.tsv' \
	  BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) BUDGET_WATCH=$(TOP_BUDGET_WATCH) \
	  BUDGET_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) BUDGET_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  run RUN_SCRIPT=$(TOP_REPO)/flow/eco/budget.tcl RUN_LOG_NAME_STEM=budget
	$(TOP_BUDGET_ECO) ECO_STEP=route run RUN_LOG_NAME_STEM=eco_route
	mkdir -p $(TOP_BUDGET_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_BUDGET_RESULTS)/5_route.sdc
	cp $(TOP_BUDGET_OUT)/eco.odb $(TOP_BUDGET_RESULTS)/5_route.odb

top-final: top-budget
	$(TOP_ORFS) FLOW_VARIANT=budget do-finish do-gds
	ln -sf $(TOP_BUDGET_RESULTS)/6_final.odb $(TOP_BUILD)/final.odb
	ln -sf $(TOP_BUDGET_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds
	ln -sf $(TOP_BUDGET_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	ln -sf $(TOP_BUDGET_RESULTS)/6_final.spef $(TOP_BUILD)/final.spef

# timing excerpt of a stage in runs/, e.g. make top-report TOP_STAGE=5_route
TOP_STAGE ?= 3_place
TOP_STAGE_VIEWS = 3_place:placed:placement 4_cts:cts:placement 5_1_grt:grt:global_route \
  5_route:routed:extraction 6_final:final:extraction
TOP_STAGE_VIEW = $(subst :, ,$(filter $(TOP_STAGE):%,$(TOP_STAGE_VIEWS)))
# the final stage runs in the flow variant budget (top-final); TOP_FINAL_VARIANT and TOP_FINAL_ODB
# name the final that is reported
TOP_FINAL_VARIANT ?= budget
TOP_FINAL_ODB ?= $(TOP_BUILD)/final.odb
TOP_STAGE_VARIANT = $(if $(filter 6_final,$(TOP_STAGE)),$(TOP_FINAL_VARIANT),base)
top-report:
	test -n '$(TOP_STAGE_VIEW)'
	mkdir -p $(TOP_REPO)/runs
	$(TOP_ORFS) run FLOW_VARIANT=$(TOP_STAGE_VARIANT) RUN_SCRIPT=$(TOP_FLOW_DIR)/report.tcl RUN_LOG_NAME_STEM=report_$(TOP_STAGE) \
	  TOP_STAGE=$(TOP_STAGE) TOP_PARASITICS=$(word 3,$(TOP_STAGE_VIEW)) \
	  TOP_REPORT=$(TOP_REPO)/runs/gsdf_top_$(word 2,$(TOP_STAGE_VIEW))_timing.txt

top-images:
	mkdir -p $(TOP_REPO)/runs
	for view in floorplan:floorplan:$(TOP_BUILD)/floorplan.odb placement:placed:$(TOP_BUILD)/placed.odb \
	    placement:final:$(TOP_FINAL_ODB); do \
	  kind=$${view%%:*}; rest=$${view#*:}; \
	  QT_QPA_PLATFORM=offscreen TOP_VIEW=$$kind TOP_RESOLUTION=0.4 TOP_AREA= \
	  TOP_ODB=$${rest#*:} TOP_IMAGE=$(TOP_REPO)/runs/gsdf_top_$${rest%%:*}.png \
	  $(TOP_OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/image.tcl || exit 1; \
	done

top-early:
	cd $(TOP_REPO) && signoff run signoff/gsdf_top.toml --early $(TOP_BUILD)/placed.odb --out $(TOP_BUILD)/early

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects

# trial global route of the placed top and its congestion map, with the
# router's final table in runs/gsdf_top_congestion.txt, and that of the
# flow's global route when it has run
TOP_GRT_LOG ?= $(TOP_BUILD)/logs/asap7/gsdf_top/base/5_1_grt.log
top-congestion:
	mkdir -p $(TOP_REPO)/runs
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_BUILD)/placed.odb TOP_REPORT=$(TOP_REPORTS)/congestion_trial.rpt \
	  TOP_IMAGE=$(TOP_REPO)/runs/gsdf_top_congestion.png \
	  $(TOP_OPENROAD) -exit -no_init -threads $(TOP_THREADS) $(TOP_FLOW_DIR)/congestion.tcl \
	  > $(TOP_REPORTS)/congestion_trial.log 2>&1 || (tail -20 $(TOP_REPORTS)/congestion_trial.log; exit 1)
	( echo "# made by make top-congestion (flow/gsdf_top/congestion.tcl) from $(patsubst $(TOP_REPO)/%,%,$(TOP_BUILD))/placed.odb"; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_REPORTS)/congestion_trial.log ) > $(TOP_REPO)/runs/gsdf_top_congestion.txt
	if [ -f $(TOP_GRT_LOG) ]; then \
	  ( echo; echo "# the flow's global route of the top after the clock tree, from $(patsubst $(TOP_BUILD)/%,%,$(TOP_GRT_LOG))"; \
	    sed -n '/Final congestion report/,/Total wirelength/p' $(TOP_GRT_LOG) ) >> $(TOP_REPO)/runs/gsdf_top_congestion.txt; fi
