FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3
OPENROAD ?= openroad

.PHONY: all ci-flow vectors vectors-part vectors-top model
all: ci-flow

# reference vectors from the model
vectors: vectors-part vectors-top
vectors-part:
	$(PYTHON) model/cases_part.py
vectors-top:
	$(PYTHON) model/cases_top.py
model: vectors

# partition gsdf_part, through ORFS
PART_CONFIG := $(CURDIR)/flow/gsdf_part/config.mk
PART_WORK ?= $(CURDIR)/build/gsdf_part
PART_BASE = results/asap7/gsdf_part/base
PART_RESULTS = $(PART_WORK)/$(PART_BASE)
PART_REPORTS = $(PART_WORK)/reports/asap7/gsdf_part/base
PART_RTL ?=
# W_ROT for a study run only: the top instantiates the partition with the RTL's default
W_ROT ?=

# The platform sets DONT_USE_CELLS outright, so the list is given on make's command line.
# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN, which scan_swap.tcl swaps for SDFH.
# SDFH stays usable, so that repair may size the scan flops.
PART_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

ORFS_PART = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(PART_DONT_USE)' \
  $(if $(PART_RTL),VERILOG_FILES='$(PART_RTL)') $(if $(W_ROT),VERILOG_TOP_PARAMS='W_ROT $(W_ROT)')

.PHONY: part-synth part-floorplan part-place part-cts part-route part-final part-all
# OpenSTA reads no signed ports, which hierarchical synthesis keeps on the multipliers. Dropping
# the keyword changes nothing in a mapped netlist, where every connection has the port's width.
part-synth:
	$(ORFS_PART) $(PART_RESULTS)/1_2_yosys.v
	if grep -q -E '^ *(input|output|wire) signed ' $(PART_RESULTS)/1_2_yosys.v; then \
	  sed -i -E 's/^( *(input|output|wire)) signed /\1 /' $(PART_RESULTS)/1_2_yosys.v; fi
	$(ORFS_PART) synth
	ln -sfn $(PART_BASE)/1_2_yosys.v $(PART_WORK)/synth.v
	grep -E "Number of cells|Chip area" $(PART_REPORTS)/synth_stat.txt | tail -2

part-floorplan: part-synth
	$(ORFS_PART) floorplan
	ln -sfn $(PART_BASE)/2_floorplan.odb $(PART_WORK)/floorplan.odb

part-place: part-floorplan
	$(ORFS_PART) place
	ln -sfn $(PART_BASE)/3_place.odb $(PART_WORK)/placed.odb

part-cts: part-place
	$(ORFS_PART) cts
	ln -sfn $(PART_BASE)/4_cts.odb $(PART_WORK)/cts.odb

part-route: part-cts
	$(ORFS_PART) route
	ln -sfn $(PART_BASE)/5_route.odb $(PART_WORK)/routed.odb

part-final: part-route
	$(ORFS_PART) finish
	ln -sfn $(PART_BASE)/6_final.odb $(PART_WORK)/final.odb
	ln -sfn $(PART_BASE)/6_final.gds $(PART_WORK)/final.gds
	ln -sfn $(PART_BASE)/6_final.v $(PART_WORK)/final.v
	ln -sfn $(PART_BASE)/6_final.spef $(PART_WORK)/final.spef

part-all: part-final

# rerun one ORFS step or stage without its dependencies, e.g. make part-do-2_4_floorplan_pdn
part-do-%:
	$(ORFS_PART) do-$*

# placement checks, in the functional and the shift mode; CHECK_STAGE=global takes a database
# from global placement, before legalization
CHECK_ODB ?= $(PART_WORK)/placed.odb
CHECK_STAGE ?= detail
# log name, database, constraint files, 1 to check the layout too
check_placed = $(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/check_placed.tcl RUN_LOG_NAME_STEM=$(1) \
  CHECK_ODB=$(abspath $(2)) CHECK_SDC='$(3)' CHECK_LAYOUT=$(4) CHECK_STAGE=$(CHECK_STAGE)
.PHONY: part-check part-check-func part-check-shift part-check-selftest
part-check: part-check-func part-check-shift
part-check-func:
	$(call check_placed,check_placed_func,$(CHECK_ODB),$(CURDIR)/constraints/gsdf_part_func.sdc,1)
part-check-shift:
	$(call check_placed,check_placed_shift,$(CHECK_ODB),$(CURDIR)/constraints/gsdf_part_shift.sdc,0)

# the placement check must fail on each case: a copy of CHECK_ODB edited by the case's script,
# or the functional constraints with the case's SDC added, each with the line it must print
CHECK_CASES := $(CURDIR)/tests/cases/placement
CHECK_SELFTEST ?= $(PART_WORK)/check_selftest
CHECK_EXPECT_unclocked_register := ^check: FAIL sdc: .* unconstrained endpoints
CHECK_EXPECT_unmatched := ^check: FAIL sdc: get_pins .* matches nothing
CHECK_EXPECT_overlapping_bank := ^check: FAIL banks: .* overlaps
CHECK_EXPECT_unpowered_bank := ^check: FAIL supplies: VDD is not in one piece
part-check-selftest: $(addprefix part-check-case-,unclocked_register unmatched overlapping_bank unpowered_bank)
	echo "part-check: every case failed with its line"
part-check-case-%:
	test -n '$(CHECK_EXPECT_$*)'
	rm -rf $(CHECK_SELFTEST)/$*
	mkdir -p $(CHECK_SELFTEST)/$*
	$(if $(wildcard $(CHECK_CASES)/$*.tcl),CHECK_CASE_IN=$(abspath $(CHECK_ODB)) CHECK_CASE_OUT=$(CHECK_SELFTEST)/$*/case.odb \
	  $(OPENROAD) -exit -no_init -threads 1 $(CHECK_CASES)/$*.tcl,ln -s $(abspath $(CHECK_ODB)) $(CHECK_SELFTEST)/$*/case.odb)
	if $(call check_placed,check_case_$*,$(CHECK_SELFTEST)/$*/case.odb,$(CURDIR)/constraints/gsdf_part_func.sdc \
	  $(wildcard $(CHECK_CASES)/$*.sdc),1) > $(CHECK_SELFTEST)/$*/check.log 2>&1; then \
	  echo "part-check: the case $* passed"; exit 1; fi
	grep -E -m 1 '$(CHECK_EXPECT_$*)' $(CHECK_SELFTEST)/$*/check.log || \
	  { echo "part-check: the case $* failed without the line '$(CHECK_EXPECT_$*)'"; exit 1; }

# floorplan and placement pictures and a timing excerpt, in runs/
PICTURE = QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -no_init -threads 1 -gui $(CURDIR)/flow/common/pictures.tcl
.PHONY: part-pictures
part-pictures:
	PICTURE_ODB=$(PART_WORK)/floorplan.odb PICTURE_VIEW=floorplan PICTURE_FILE=$(CURDIR)/runs/gsdf_part_floorplan.png \
	  $(PICTURE)
	PICTURE_ODB=$(PART_WORK)/placed.odb PICTURE_VIEW=placement PICTURE_FILE=$(CURDIR)/runs/gsdf_part_placed.png \
	  $(PICTURE)
	if [ -e $(PART_WORK)/final.odb ]; then \
	  PICTURE_ODB=$(PART_WORK)/final.odb PICTURE_VIEW=routed PICTURE_FILE=$(CURDIR)/runs/gsdf_part_routed.png \
	  $(PICTURE); fi
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_report \
	  TIMING_ODB=$(PART_WORK)/placed.odb TIMING_SDC=$(CURDIR)/constraints/gsdf_part_func.sdc \
	  TIMING_REPORT=$(CURDIR)/runs/gsdf_part_placed_timing.txt

# timing excerpt of the final partition, with its extracted parasitics
.PHONY: part-report
part-report:
	$(ORFS_PART) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=final_timing_report \
	  TIMING_ODB=$(PART_WORK)/final.odb TIMING_SPEF=$(PART_WORK)/final.spef \
	  TIMING_SDC=$(CURDIR)/constraints/gsdf_part_func.sdc TIMING_REPORT=$(CURDIR)/runs/gsdf_part_final_timing.txt

# constraints and taps before routing
.PHONY: part-early
part-early:
	signoff run signoff/gsdf_part.toml --early build/gsdf_part/placed.odb --out build/h_flow_part/early

# CI takes the partition through global placement, after which the scan chains are stitched,
# and checks that database
.PHONY: part-global-place
part-global-place: part-floorplan
	$(ORFS_PART) $(PART_RESULTS)/3_3_place_gp.odb
	ln -sfn $(PART_BASE)/3_3_place_gp.odb $(PART_WORK)/global_placed.odb

ci-flow: part-global-place
	$(MAKE) --no-print-directory -j 2 part-check CHECK_ODB=$(PART_WORK)/global_placed.odb CHECK_STAGE=global

# top level
-include flow/gsdf_top/top.mk

# scan flush simulation of the netlists
-include flow/scan/scan.mk

# four-state simulation after reset, RTL and final netlists
-include flow/sim/fourstate.mk

# bounded proofs of the miss and drop counters
-include flow/formal/formal.mk

# the project's own measures: flat timing, utilization, channels, SLVT share, clock, bus plan
-include flow/measure/measure.mk
-include flow/measure/bus_plan.mk

# the own deck of corner-to-corner spacing, run by the sign-off command, and its self-test
-include flow/drc/drc.mk

# whole sign-off runs and their excerpts
-include flow/signoff/signoff.mk

# timing ECO on a routed database
-include flow/eco/eco.mk

# hand-off views for the chip integrator, and their self-test
-include flow/views/views.mk

# every result, in order, from the committed files: both levels to GDS with the ECO, their
# sign-off runs and the project's own checks (flow/signoff/stages.py). A stage is redone only
# when the content of its inputs changed; the verdicts are in build/signoff_run/summary.txt.
SIGNOFF_TABLE ?= flow/signoff/stages.py
SIGNOFF_STAMPS ?= build/stamps
SIGNOFF_OUT ?= build/signoff_run
.PHONY: signoff results
signoff:
	$(PYTHON) flow/stage.py run --table $(SIGNOFF_TABLE) --stamps $(SIGNOFF_STAMPS) --out $(SIGNOFF_OUT)

results: signoff

# the checks of every landing
.PHONY: ci
ci:
	bash .ci/steps
