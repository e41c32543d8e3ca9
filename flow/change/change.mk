# Not part of make signoff or CI: the layout of the present RTL is built from synthesis, with
# the scan enable step in the top's global route (flow/gsdf_top/scan_enable.tcl). This stage and
# its scripts run at commit a6d6f3d, where the Makefile includes this file.
# The change order on the signed-off top (doc/change_order.rst). The RTL stays at release 1.1.
# On the final layout of 1.1 the stage repairs the scan enable tree of the shift mode, routes
# again the nets whose pins changed, runs timing ECO rounds only where its check finds negative
# slack or a slew violation, then finishes and streams the result, in the flow variant change
CHANGE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHANGE_START ?= $(TOP_BUILD)/final.odb
CHANGE_START_SDC ?= $(TOP_RESULTS)/5_route.sdc
CHANGE_OUT ?= $(TOP_BUILD)/change
CHANGE_RESULTS = $(TOP_BUILD)/results/asap7/gsdf_top/change
CHANGE_THREADS ?= $(TOP_THREADS)
CHANGE_TIMEOUT ?= 7200
CHANGE_FUNC_SDC ?= $(TOP_REPO)/constraints/gsdf_top_func.sdc
CHANGE_SHIFT_SDC ?= $(TOP_REPO)/constraints/gsdf_top_shift.sdc

# The scan enable step (flow/change/scan_enable.tcl) in the shift mode, at the slow and fast
# corners: loads over their slew limit less CHANGE_SCAN_SLEW_MARGIN % move behind new
# CHANGE_SCAN_BUFFER cells, and a chain of CHANGE_SCAN_DELAY cells at the port holds the scan_en
# paths with CHANGE_SCAN_HOLD_MARGIN ps, while setup keeps CHANGE_SCAN_SETUP_MARGIN ps; margins
# as the ECO stage's. The router's repair passes after its incremental pass, as in the ECO
CHANGE_SCAN_ENABLE ?= $(CHANGE_DIR)/scan_enable.tcl
CHANGE_SCAN_BUFFER ?= BUFx4_ASAP7_75t_R
CHANGE_SCAN_SLEW_MARGIN ?= 10
CHANGE_SCAN_DELAY ?= BUFx2_ASAP7_75t_R
CHANGE_SCAN_HOLD_MARGIN ?= 10
CHANGE_SCAN_SETUP_MARGIN ?= 15
CHANGE_ROUTE_PASSES ?= 28

# The check times the routed result in func and shift at both corners on its extraction, with the
# partitions by the budget view of the base's ECO stage. Where func shows negative slack or a
# slew violation, an ECO round (flow/eco) runs with the base's repairs and margins, up to
# CHANGE_ECO_ROUNDS, each checked again. The clock step is left out: the clock tree is frozen
CHANGE_PART_SLOW_LIB ?= $(TOP_ECO_BUDGET_VIEW)
CHANGE_ECO_ROUNDS ?= 2
CHANGE_ECO_REPAIR ?= design hold setup
CHANGE_ECO_HOLD_MARGIN ?= $(TOP_ECO_HOLD_MARGIN)
CHANGE_ECO_SETUP_MARGIN ?= $(TOP_ECO_SETUP_MARGIN)
CHANGE_ECO_SLEW_MARGIN ?= $(TOP_ECO_SLEW_MARGIN)

# The finish reads its own hook: the start is a final database, whose M8 and M9 mesh the base's
# final report doubled already, and doubling it again would add straps to the supply pins
CHANGE_FINAL_REPORT_TCL ?= $(CHANGE_DIR)/pre_final_report.tcl

# the cells of the start that the change removed or moved, for sign-off's frozen check, which
# signoff/gsdf_top.toml includes; the stage's figures against the start
CHANGE_FROZEN ?= $(TOP_REPO)/signoff/gsdf_top_frozen.toml
CHANGE_FIGURES ?= $(CHANGE_OUT)/frozen.txt

# an OpenROAD session of the flow: $(1) the script, $(2) the log's name, $(3) its variables
change_session = timeout $(CHANGE_TIMEOUT) $(MAKE) --no-print-directory -C $(TOP_FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(CHANGE_OUT)/orfs NUM_CORES=$(CHANGE_THREADS) \
  DONT_USE_CELLS='$(TOP_DONT_USE)' TOP_REPO=$(TOP_REPO) TOP_PART_LEF=$(TOP_PART_LEF) \
  TOP_PART_SLOW_LIB=$(CHANGE_PART_SLOW_LIB) TOP_PART_FAST_LIB=$(TOP_PART_FAST_LIB) \
  CHANGE_LIBERTY=$(CHANGE_OUT)/liberty $(3) run RUN_SCRIPT=$(CHANGE_DIR)/$(1).tcl RUN_LOG_NAME_STEM=change_$(2)
# the check: $(1) database, $(2) mode, $(3) its constraint files, $(4) extraction, $(5) folder
change_check = $(call change_session,check,$(2)_$$(basename $(5)),CHANGE_ODB=$(1) CHANGE_MODE=$(2) \
  CHANGE_SDC='$(3)' CHANGE_SPEF=$(4) CHANGE_CHECK=$(5))
# the scan session: $(1) its folder, $(2) more variables
change_scan = $(call change_session,scan,scan,CHANGE_START=$(CHANGE_START) CHANGE_SPEF=$(CHANGE_OUT)/start/change.spef \
  CHANGE_SCAN_SDC='$(CHANGE_SHIFT_SDC)' CHANGE_SDC='$(CHANGE_FUNC_SDC)' CHANGE_OUT=$(1) \
  CHANGE_SCAN_ENABLE=$(CHANGE_SCAN_ENABLE) CHANGE_SCAN_BUFFER=$(CHANGE_SCAN_BUFFER) \
  CHANGE_SCAN_SLEW_MARGIN=$(CHANGE_SCAN_SLEW_MARGIN) CHANGE_SCAN_DELAY=$(CHANGE_SCAN_DELAY) \
  CHANGE_SCAN_HOLD_MARGIN=$(CHANGE_SCAN_HOLD_MARGIN) CHANGE_SCAN_SETUP_MARGIN=$(CHANGE_SCAN_SETUP_MARGIN) \
  CHANGE_ROUTE_PASSES=$(CHANGE_ROUTE_PASSES) $(2))
# the comparison with the start: $(1) the patched database, $(2) except list, $(3) figures
change_except_header = \# made by make top-change (flow/change/frozen.tcl) and written again by each run: the cells of \
  the start that the change order removed or moved
change_frozen = CHANGE_START=$(CHANGE_START) CHANGE_FINAL=$(1) CHANGE_EXCEPT=$(2) CHANGE_FIGURES=$(3) \
  CHANGE_EXCEPT_HEADER='$(change_except_header)' \
  timeout $(CHANGE_TIMEOUT) $(TOP_OPENROAD) -exit -no_init -threads 1 $(CHANGE_DIR)/frozen.tcl

.PHONY: top-change change-selftest
top-change: top-final
	for file in $(CHANGE_START) $(CHANGE_START_SDC) $(CHANGE_SCAN_ENABLE) $(CHANGE_PART_SLOW_LIB); do \
	  test -f $$file || { echo "top-change could not run: no file $$file"; exit 1; }; done
	rm -rf $(CHANGE_OUT) $(CHANGE_RESULTS) $(TOP_BUILD)/logs/asap7/gsdf_top/change \
	  $(TOP_BUILD)/reports/asap7/gsdf_top/change $(TOP_BUILD)/objects/asap7/gsdf_top/change
	mkdir -p $(CHANGE_OUT)

	# the start's extraction, which the scan session reads, and its timing in shift
	$(call change_check,$(CHANGE_START),shift,$(CHANGE_SHIFT_SDC),$(CHANGE_OUT)/start/change.spef,$(CHANGE_OUT)/start)

	# the scan enable step and the incremental route of the nets whose pins changed
	$(call change_scan,$(CHANGE_OUT)/scan)

	# the check in both modes; ECO rounds in func where it needs them
	database=$(CHANGE_OUT)/scan/scan.odb; \
	for round in $$(seq 0 $(CHANGE_ECO_ROUNDS)); do \
	  check=$(CHANGE_OUT)/check$$round; \
	  $(call change_check,$$database,func,$(CHANGE_FUNC_SDC),$$check/change.spef,$$check) || exit 1; \
	  $(call change_check,$$database,shift,$(CHANGE_SHIFT_SDC),$$check/change.spef,$$check) || exit 1; \
	  func_verdict=$$(cat $$check/func.verdict) && shift_verdict=$$(cat $$check/shift.verdict) || exit 1; \
	  echo "top-change: check $$round: func $$func_verdict; shift $$shift_verdict"; \
	  if [ "$$func_verdict" = clean ] && [ "$$shift_verdict" = clean ]; then break; fi; \
	  if [ "$$shift_verdict" != clean ]; then \
	    echo "top-change: shift $$shift_verdict, which the ECO rounds in func do not repair"; exit 1; fi; \
	  if [ $$round -eq $(CHANGE_ECO_ROUNDS) ]; then \
	    echo "top-change: func $$func_verdict after $$round ECO rounds"; exit 1; fi; \
	  next=$$((round + 1)); \
	  $(MAKE) --no-print-directory -f $(TOP_REPO)/flow/eco/eco.mk eco ECO_DESIGN=gsdf_top \
	    ECO_ODB=$$database ECO_OUT=$(CHANGE_OUT)/eco$$next ECO_THREADS=$(CHANGE_THREADS) ECO_SDC='$(CHANGE_FUNC_SDC)' \
	    ECO_ABSTRACT=$(TOP_ABSTRACT_DIR) ECO_PART_SLOW_LIB=$(CHANGE_PART_SLOW_LIB) ECO_REPAIR='$(CHANGE_ECO_REPAIR)' \
	    ECO_HOLD_MARGIN=$(CHANGE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(CHANGE_ECO_SETUP_MARGIN) \
	    ECO_SLEW_MARGIN=$(CHANGE_ECO_SLEW_MARGIN) ECO_BASELINE=$(CHANGE_OUT)/eco1/eco_before.tcl \
	    ECO_ALLOW_WORSE=$$([ $$next -lt $(CHANGE_ECO_ROUNDS) ] && echo 1 || echo 0) || exit 1; \
	  database=$(CHANGE_OUT)/eco$$next/eco.odb; \
	done; \
	mkdir -p $(CHANGE_RESULTS) && cp $$database $(CHANGE_RESULTS)/5_route.odb
	cp $(CHANGE_START_SDC) $(CHANGE_RESULTS)/5_route.sdc

	# fill, final report and the GDS, as the base's final stage, with the change's hook
	$(TOP_ORFS) FLOW_VARIANT=change PRE_FINAL_REPORT_TCL=$(CHANGE_FINAL_REPORT_TCL) do-finish do-gds

	# the except list of the frozen check and the stage's figures against the start
	$(call change_frozen,$(CHANGE_RESULTS)/6_final.odb,$(CHANGE_OUT)/frozen_except.toml,$(CHANGE_FIGURES))
	cp $(CHANGE_OUT)/frozen_except.toml $(CHANGE_FROZEN)
	for kind in odb gds v spef; do ln -sf $(CHANGE_RESULTS)/6_final.$$kind $(CHANGE_OUT)/final.$$kind; done
	cat $(CHANGE_FIGURES)

# Each session of the stage must fail on a bad input, with its line: the scan session without
# its step's script, and with a step that swaps a cell of the start; the check on a missing database, on a clock that reaches no register and,
# by its verdict, on a setup uncertainty that no path meets; the comparison with the start on a
# copy of it with one cell of the logic moved, and on a missing database. The cases read the
# start and, for the check, its extraction
CHANGE_SELFTEST ?= $(CHANGE_OUT)/selftest
CHANGE_SELFTEST_SPEF ?= $(basename $(CHANGE_START)).spef
CHANGE_CASES = $(TOP_REPO)/tests/cases/change
# $(1) case, $(2) command, $(3) the line it must print when it fails
change_case = if { $(2); } > $(CHANGE_SELFTEST)/$(1).log 2>&1; then \
    echo "FAIL $(1): it passed" >> $(CHANGE_SELFTEST)/selftest.txt; \
  elif line=$$(grep -h -m1 -E '$(3)' $(CHANGE_SELFTEST)/$(1).log); then \
    echo "PASS $(1): $$line" >> $(CHANGE_SELFTEST)/selftest.txt; \
  else \
    echo "FAIL $(1): it failed without the line '$(3)'" >> $(CHANGE_SELFTEST)/selftest.txt; \
  fi
# the cases' commands (a line break in a variable's definition is a space)
change_case_scan = $(call change_scan,$(CHANGE_SELFTEST)/$(1),CHANGE_SPEF=$(CHANGE_SELFTEST_SPEF) CHANGE_SCAN_ENABLE=$(2))
change_case_check = $(call change_check,$(1),func,$(CHANGE_FUNC_SDC) $(2),$(CHANGE_SELFTEST_SPEF),$(CHANGE_SELFTEST)/$(3))
change_case_tight = $(call change_case_check,$(CHANGE_START),$(CHANGE_CASES)/tight.sdc,tight) && \
  grep -q '^clean' $(CHANGE_SELFTEST)/tight/func.verdict
change_case_frozen = $(call change_frozen,$(CHANGE_SELFTEST)/$(1).odb,$(CHANGE_SELFTEST)/$(1).toml,$(CHANGE_SELFTEST)/$(1).txt)
change-selftest:
	rm -rf $(CHANGE_SELFTEST)
	mkdir -p $(CHANGE_SELFTEST)
	echo "# flow/change/change.mk (make change-selftest) on $(CHANGE_START)" > $(CHANGE_SELFTEST)/selftest.txt
	$(call change_case,scan_missing_step,$(call change_case_scan,missing_step,$(CHANGE_SELFTEST)/missing.tcl),change scan could not run: no readable file .*missing.tcl)
	$(call change_case,scan_swapping_step,$(call change_case_scan,swapping_step,$(CHANGE_CASES)/swapping_step.tcl),^Error: .*moved or resized 1 )
	$(call change_case,check_missing_odb,$(call change_case_check,$(CHANGE_SELFTEST)/missing.odb,,missing_odb),change check could not run: no readable file .*missing.odb)
	$(call change_case,check_unclocked,$(call change_case_check,$(CHANGE_START),$(CHANGE_CASES)/unclocked.sdc,unclocked),macro clock pins have no clock)
	$(call change_case,check_tight,$(change_case_tight),^change: not clean: slow setup)
	CHANGE_CASE_IN=$(CHANGE_START) CHANGE_CASE_OUT=$(CHANGE_SELFTEST)/moved_cell.odb \
	  $(TOP_OPENROAD) -exit -no_init -threads 1 $(CHANGE_CASES)/moved_cell.tcl > $(CHANGE_SELFTEST)/moved_cell_edit.log 2>&1
	$(call change_case,frozen_moved_cell,$(call change_case_frozen,moved_cell),^change: FAIL 1 cells of the start changed .* moved)
	$(call change_case,frozen_missing,$(call change_case_frozen,missing),change frozen could not run: no readable file .*missing.odb)
	cat $(CHANGE_SELFTEST)/selftest.txt; ! grep -q '^FAIL' $(CHANGE_SELFTEST)/selftest.txt
