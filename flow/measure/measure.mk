# the project's own measures, each a short script with its results in runs/measures
MEASURE_DIR := $(CURDIR)/flow/measure
MEASURE_CASES := tests/cases/measure
MEASURE_RESULTS ?= runs/measures
MEASURE_WORK ?= build/measure
MEASURE_SELFTEST ?= $(MEASURE_WORK)/selftest
# the timer's copies of the kit's Liberty, where the sessions mend the clock gates' arcs
MEASURE_LIBERTY_COPIES ?= $(MEASURE_WORK)/liberty
MEASURE_TIMEOUT ?= 3600
MEASURE_THREADS ?= 2
MEASURE_STA ?= sta
MEASURE_OPENROAD ?= $(OPENROAD)

# inputs, relative to the repository: each level's final views. ASAP7 has one extraction set,
# so one SPEF serves both corners; a sign-off run's OUT/layout/final.v and
# OUT/parasitics/CORNER.spef may be given instead.
MEASURE_PART_DIR ?= build/gsdf_part
MEASURE_TOP_DIR ?= build/gsdf_top
MEASURE_PART_NETLIST ?= $(MEASURE_PART_DIR)/final.v
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP_DIR)/final.v
MEASURE_PART_SPEF ?= $(MEASURE_PART_DIR)/final.spef
MEASURE_TOP_SPEF ?= $(MEASURE_TOP_DIR)/final.spef
MEASURE_PART_FLOORPLAN ?= $(MEASURE_PART_DIR)/floorplan.odb
MEASURE_PART_PLACED ?= $(MEASURE_PART_DIR)/placed.odb
MEASURE_PART_FINAL ?= $(MEASURE_PART_DIR)/final.odb
MEASURE_TOP_FINAL ?= $(MEASURE_TOP_DIR)/final.odb
MEASURE_CHANNEL_ODB ?= $(MEASURE_TOP_FINAL)

# spef, or none for a run without wire delay, which its results say
MEASURE_PARASITICS ?= spef
MEASURE_FUNC_SDC ?= constraints/gsdf_top_func.sdc
MEASURE_SHIFT_SDC ?= constraints/gsdf_top_shift.sdc
MEASURE_PART_SDC ?= constraints/gsdf_part_func.sdc
MEASURE_PART_SHIFT_SDC ?= constraints/gsdf_part_shift.sdc
# the partition's port budgets by group and mode, which doc/integration.rst shows
MEASURE_BUDGETS ?= flow/measure/partition_budgets.tsv
MEASURE_BUDGET_DOC ?= doc/integration.rst

# Liberty by corner: the kit's cells in three flavours, and the SRAMs' one typical view
MEASURE_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
MEASURE_SRAM_LIBS ?= $(addprefix $(MEASURE_LIB_DIR)/,fakeram_256x64.lib fakeram7_64x256.lib fakeram7_256x256.lib)
measure_libs = $(foreach flavour,LVT RVT SLVT,$(addprefix $(MEASURE_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  SEQ_$(flavour)_$(1)_nldm_220123.lib)) $(MEASURE_SRAM_LIBS)

MEASURE_STA_RUN = timeout $(MEASURE_TIMEOUT) $(MEASURE_STA) -no_init -no_splash -threads $(MEASURE_THREADS) -exit
MEASURE_ODB_RUN = timeout $(MEASURE_TIMEOUT) $(MEASURE_OPENROAD) -no_init -threads 1 -exit

.PHONY: measures measure-flat measure-clock measure-floorplan measure-utilization measure-channels \
  measure-slvt measure-netlists measure-selftest measure-insertion measure-budget-doc measure-budget-view

measures:
	$(MAKE) --no-print-directory -k measure-floorplan measure-slvt measure-budget-doc measure-flat measure-clock \
	  measure-insertion

# flat timing and clock arrival, one session for each mode and corner, e.g. measure-flat-func-ss
MEASURE_FLAT_SESSIONS := measure-flat-func-ss measure-flat-func-ff measure-flat-shift-ss measure-flat-shift-ff
MEASURE_CLOCK_SESSIONS := measure-clock-ss measure-clock-ff
MEASURE_INSERTION_SESSIONS := measure-insertion-ss measure-insertion-ff
.PHONY: $(MEASURE_FLAT_SESSIONS) $(MEASURE_CLOCK_SESSIONS) $(MEASURE_INSERTION_SESSIONS)

measure-flat:
	$(MAKE) --no-print-directory -k $(MEASURE_FLAT_SESSIONS)

measure-clock:
	$(MAKE) --no-print-directory -k $(MEASURE_CLOCK_SESSIONS)

# clock insertion delay by group, and the clock paths of the worst paths, at SS and FF
measure-insertion:
	$(MAKE) --no-print-directory -k $(MEASURE_INSERTION_SESSIONS)

# script, mode, corner
measure_session = mkdir -p $(MEASURE_RESULTS) && \
  MEASURE_TARGET=$@ MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_OUT=$(MEASURE_RESULTS)/$(@:measure-%=%).txt \
  MEASURE_SDC='$(if $(filter func,$(2)),$(MEASURE_FUNC_SDC),$(MEASURE_SHIFT_SDC))' \
  MEASURE_PART_SDC='$(if $(filter func,$(2)),$(MEASURE_PART_SDC),$(MEASURE_PART_SHIFT_SDC))' MEASURE_BUDGETS='$(MEASURE_BUDGETS)' \
  MEASURE_LIBS='$(call measure_libs,$(if $(filter ss,$(3)),SS,FF))' MEASURE_LIBERTY_COPIES='$(MEASURE_LIBERTY_COPIES)' \
  MEASURE_PARASITICS=$(MEASURE_PARASITICS) \
  MEASURE_PART_NETLIST='$(MEASURE_PART_NETLIST)' MEASURE_TOP_NETLIST='$(MEASURE_TOP_NETLIST)' \
  MEASURE_PART_SPEF='$(MEASURE_PART_SPEF)' MEASURE_TOP_SPEF='$(MEASURE_TOP_SPEF)' \
  $(MEASURE_STA_RUN) $(MEASURE_DIR)/$(1)

$(MEASURE_FLAT_SESSIONS): measure-flat-%:
	$(call measure_session,flat_timing.tcl,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)))

$(MEASURE_CLOCK_SESSIONS): measure-clock-%:
	$(call measure_session,clock_arrival.tcl,func,$*)

$(MEASURE_INSERTION_SESSIONS): measure-insertion-%:
	$(call measure_session,insertion.tcl,func,$*)

# the partition's slow view with its judged ports held to their budgets, which the top's ECO
# times the partitions by, with its record beside it
MEASURE_VIEW_IN ?= $(MEASURE_TOP_DIR)/abstract/gsdf_part_slow.lib
MEASURE_VIEW_OUT ?= $(MEASURE_WORK)/budget_view/gsdf_part_slow.lib
measure-budget-view:
	mkdir -p $(dir $(MEASURE_VIEW_OUT))
	MEASURE_TARGET=$@ MEASURE_OUT=$(MEASURE_VIEW_OUT:.lib=.txt) MEASURE_MODE=func MEASURE_CORNER=ss \
	  MEASURE_PART_SDC='$(MEASURE_PART_SDC)' MEASURE_BUDGETS='$(MEASURE_BUDGETS)' MEASURE_LIBS='$(call measure_libs,SS)' \
	  MEASURE_LIBERTY_COPIES='$(MEASURE_LIBERTY_COPIES)' MEASURE_PARASITICS=spef \
	  MEASURE_PART_NETLIST='$(MEASURE_PART_NETLIST)' MEASURE_PART_SPEF='$(MEASURE_PART_SPEF)' \
	  MEASURE_VIEW_IN='$(MEASURE_VIEW_IN)' MEASURE_VIEW_OUT='$(MEASURE_VIEW_OUT)' $(MEASURE_STA_RUN) $(MEASURE_DIR)/budget_view.tcl

# the budget table in the integration notes against the table file
measure-budget-doc:
	mkdir -p $(MEASURE_RESULTS)
	MEASURE_TARGET=$@ MEASURE_OUT=$(MEASURE_RESULTS)/budget-doc.txt MEASURE_BUDGETS='$(MEASURE_BUDGETS)' \
	  MEASURE_BUDGET_DOC='$(MEASURE_BUDGET_DOC)' $(MEASURE_STA_RUN) $(MEASURE_DIR)/budget_doc.tcl

# the budget table check as every landing runs it, without a layout: the integration notes must
# hold the table that the table file gives, and a copy of the notes with one figure changed must
# fail it. Results go to MEASURE_WORK, not runs/
MEASURE_BUDGET_DOC_CHECK ?= $(MEASURE_WORK)/budget_doc_check
.PHONY: measure-budget-doc-check
measure-budget-doc-check:
	rm -rf $(MEASURE_BUDGET_DOC_CHECK)
	mkdir -p $(MEASURE_BUDGET_DOC_CHECK)
	$(MAKE) --no-print-directory measure-budget-doc MEASURE_RESULTS=$(MEASURE_BUDGET_DOC_CHECK)/doc
	sed '0,/^     - 300 \/ 0$$/s//     - 250 \/ 0/' $(MEASURE_BUDGET_DOC) > $(MEASURE_BUDGET_DOC_CHECK)/other_figure.rst
	! cmp -s $(MEASURE_BUDGET_DOC) $(MEASURE_BUDGET_DOC_CHECK)/other_figure.rst
	! $(MAKE) --no-print-directory measure-budget-doc MEASURE_RESULTS=$(MEASURE_BUDGET_DOC_CHECK)/other_figure \
	  MEASURE_BUDGET_DOC=$(MEASURE_BUDGET_DOC_CHECK)/other_figure.rst > $(MEASURE_BUDGET_DOC_CHECK)/other_figure.log 2>&1
	grep -q '^FAIL .*other_figure.rst does not hold the budget table' $(MEASURE_BUDGET_DOC_CHECK)/other_figure/budget-doc.txt
	echo "measure-budget-doc-check: the notes hold the table; a copy with one figure changed fails"

# utilization of the partition and channels between its instances in the top
measure-floorplan:
	$(MAKE) --no-print-directory -k measure-utilization measure-channels

measure-utilization:
	mkdir -p $(MEASURE_RESULTS)
	MEASURE_TARGET=$@ MEASURE_OUT=$(MEASURE_RESULTS)/utilization.txt MEASURE_ODB='$(MEASURE_PART_FLOORPLAN)' \
	  MEASURE_LATER_ODB='placement $(MEASURE_PART_PLACED) end $(MEASURE_PART_FINAL)' \
	  $(MEASURE_ODB_RUN) $(MEASURE_DIR)/utilization.tcl

measure-channels:
	mkdir -p $(MEASURE_RESULTS)
	MEASURE_TARGET=$@ MEASURE_OUT=$(MEASURE_RESULTS)/channels.txt MEASURE_ODB='$(MEASURE_CHANNEL_ODB)' \
	  $(MEASURE_ODB_RUN) $(MEASURE_DIR)/channels.tcl

measure-slvt:
	mkdir -p $(MEASURE_RESULTS)
	MEASURE_TARGET=$@ MEASURE_OUT=$(MEASURE_RESULTS)/slvt.txt \
	  MEASURE_ODB='gsdf_part $(MEASURE_PART_FINAL) gsdf_top $(MEASURE_TOP_FINAL)' \
	  $(MEASURE_ODB_RUN) $(MEASURE_DIR)/slvt.tcl

# netlists, and with MEASURE_ESTIMATE=1 parasitics estimated from placement, of two databases,
# for runs before the final views exist
MEASURE_PART_VIEW_ODB ?= $(MEASURE_PART_PLACED)
MEASURE_TOP_VIEW_ODB ?= $(MEASURE_TOP_DIR)/placed.odb
MEASURE_TOP_ABSTRACT_LIB ?= $(MEASURE_TOP_DIR)/abstract/gsdf_part_slow.lib
MEASURE_ESTIMATE ?=
measure_views = MEASURE_ODB=$(1) MEASURE_VERILOG=$(MEASURE_WORK)/$(2).v MEASURE_LIBS='$(3)' \
  MEASURE_PLATFORM=$(FLOW_HOME)/platforms/asap7 $(if $(MEASURE_ESTIMATE),MEASURE_SPEF=$(MEASURE_WORK)/$(2)_estimated.spef) \
  $(MEASURE_ODB_RUN) $(MEASURE_DIR)/views.tcl
measure-netlists:
	mkdir -p $(MEASURE_WORK)
	$(call measure_views,$(MEASURE_PART_VIEW_ODB),gsdf_part,$(call measure_libs,SS))
	$(call measure_views,$(MEASURE_TOP_VIEW_ODB),gsdf_top,$(call measure_libs,SS) $(MEASURE_TOP_ABSTRACT_LIB))

# each measure must fail on a bad input: a database edited at run time, constraints that slow
# one path or stop a clock gate, parasitics of one net only, a budget table or document that is
# edited, or a missing file. A case passes when its measure fails with the expected line.
# name, make target and variables, expected line
measure_case = start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(2) MEASURE_RESULTS=$(MEASURE_SELFTEST)/$(1) > $(MEASURE_SELFTEST)/$(1).log 2>&1; then \
    echo "FAIL $(1): the measure passed" >> $(MEASURE_SELFTEST)/selftest.txt; \
  elif line=$$(grep -h -m1 -E '$(3)' $(MEASURE_SELFTEST)/$(1)/*.txt); then \
    echo "PASS $(1), $$(($$(date +%s) - start)) s: $$line" >> $(MEASURE_SELFTEST)/selftest.txt; \
  else \
    echo "FAIL $(1): it failed without the line '$(3)'" >> $(MEASURE_SELFTEST)/selftest.txt; \
  fi
measure_edit = MEASURE_EDIT_IN=$(1) MEASURE_EDIT_OUT=$(MEASURE_SELFTEST)/$(2).odb \
  $(MEASURE_ODB_RUN) $(MEASURE_CASES)/$(2).tcl

measure-selftest:
	rm -rf $(MEASURE_SELFTEST)
	mkdir -p $(MEASURE_SELFTEST) $(MEASURE_RESULTS)
	echo "# flow/measure/measure.mk (make measure-selftest)" > $(MEASURE_SELFTEST)/selftest.txt
	$(call measure_edit,$(MEASURE_PART_FLOORPLAN),extra_bank)
	$(call measure_edit,$(MEASURE_CHANNEL_ODB),moved_partition)
	$(call measure_edit,$(MEASURE_PART_FINAL),all_slvt)
	$(call measure_case,utilization_extra_bank,measure-utilization MEASURE_PART_FLOORPLAN=$(MEASURE_SELFTEST)/extra_bank.odb,^FAIL utilization at the floorplan)
	$(call measure_case,utilization_missing,measure-utilization MEASURE_PART_FLOORPLAN=$(MEASURE_SELFTEST)/missing.odb,could not run: no readable file .*missing.odb)
	$(call measure_case,channels_moved_partition,measure-channels MEASURE_CHANNEL_ODB=$(MEASURE_SELFTEST)/moved_partition.odb,^FAIL the channel east of u_part1)
	$(call measure_case,channels_missing,measure-channels MEASURE_CHANNEL_ODB=$(MEASURE_SELFTEST)/missing.odb,could not run: no readable file .*missing.odb)
	$(call measure_case,slvt_all_slvt,measure-slvt MEASURE_PART_FINAL=$(MEASURE_SELFTEST)/all_slvt.odb,^FAIL gsdf_part has)
	$(call measure_case,slvt_missing,measure-slvt MEASURE_TOP_FINAL=$(MEASURE_SELFTEST)/missing.odb,could not run: no readable file .*missing.odb)
	$(call measure_case,flat_slow_input,measure-flat-func-ss \
	  MEASURE_FUNC_SDC='$(MEASURE_FUNC_SDC) $(MEASURE_CASES)/slow_partition_input.tcl',^FAIL u_part1 operand inputs max .* at op_valid is above)
	awk -F '\t' -v OFS='\t' '$$1 == "operand inputs" { $$3 = 100 } { print }' $(MEASURE_BUDGETS) > $(MEASURE_SELFTEST)/small_budget.tsv
	$(call measure_case,flat_small_budget,measure-flat-func-ss MEASURE_BUDGETS=$(MEASURE_SELFTEST)/small_budget.tsv \
	  MEASURE_PART_SDC='$(MEASURE_PART_SDC) $(MEASURE_CASES)/small_operand_budget.tcl',^FAIL u_part0 operand inputs max .* is above 100 ps)
	awk -F '\t' -v OFS='\t' '$$1 == "window inputs" { $$4 = 10 } { print }' $(MEASURE_BUDGETS) > $(MEASURE_SELFTEST)/other_figure.tsv
	$(call measure_case,flat_budget_other_figure,measure-flat-func-ss \
	  MEASURE_BUDGETS=$(MEASURE_SELFTEST)/other_figure.tsv,could not run: the budget table gives 10 ps min for win_)
	awk -F '\t' '$$1 != "reset"' $(MEASURE_BUDGETS) > $(MEASURE_SELFTEST)/no_reset.tsv
	$(call measure_case,flat_budget_missing_port,measure-flat-func-ss \
	  MEASURE_BUDGETS=$(MEASURE_SELFTEST)/no_reset.tsv,could not run: port rst_n is in 0 groups of the budget table)
	awk -F '\t' -v OFS='\t' '$$1 == "operand inputs" { $$5 = "not loaded" } { print }' $(MEASURE_BUDGETS) \
	  > $(MEASURE_SELFTEST)/false_reason.tsv
	$(call measure_case,flat_budget_false_reason,measure-flat-func-ss \
	  MEASURE_BUDGETS=$(MEASURE_SELFTEST)/false_reason.tsv,could not run: u_part0/.* reaches .*which loads its value in func)
	sed '0,/^     - 300 \/ 0$$/s//     - 250 \/ 0/' $(MEASURE_BUDGET_DOC) > $(MEASURE_SELFTEST)/other_figure.rst
	$(call measure_case,budget_doc_other_figure,measure-budget-doc \
	  MEASURE_BUDGET_DOC=$(MEASURE_SELFTEST)/other_figure.rst,^FAIL .*other_figure.rst does not hold the budget table)
	sed 's/pin("win_data\[64\]")/pin("win_data_64")/' $(MEASURE_VIEW_IN) > $(MEASURE_SELFTEST)/view_without_pin.lib
	$(call measure_case,budget_view_missing_pin,measure-budget-view MEASURE_VIEW_IN=$(MEASURE_SELFTEST)/view_without_pin.lib \
	  MEASURE_VIEW_OUT=$(MEASURE_SELFTEST)/budget_view_missing_pin/gsdf_part_slow.lib,could not run: no pin win_data.64. in)
	sed 's/timing_type : setup_rising;/timing_type : setup_falling;/' $(MEASURE_VIEW_IN) > $(MEASURE_SELFTEST)/view_without_setup.lib
	$(call measure_case,budget_view_no_setup,measure-budget-view MEASURE_VIEW_IN=$(MEASURE_SELFTEST)/view_without_setup.lib \
	  MEASURE_VIEW_OUT=$(MEASURE_SELFTEST)/budget_view_no_setup/gsdf_part_slow.lib,could not run: no setup constraint on )
	awk '/^\*D_NET/ && nets++ { exit } { print }' $(MEASURE_PART_SPEF) > $(MEASURE_SELFTEST)/one_net.spef
	$(call measure_case,flat_partition_one_net,measure-flat-func-ss MEASURE_PARASITICS=spef \
	  MEASURE_PART_SPEF=$(MEASURE_SELFTEST)/one_net.spef,could not run: [0-9]+ nets with loads have no or only part)
	$(call measure_case,flat_missing_spef,measure-flat-func-ss MEASURE_PARASITICS=spef \
	  MEASURE_PART_SPEF=$(MEASURE_SELFTEST)/missing.spef,could not run: no readable file .*missing.spef)
	$(call measure_case,flat_stopped_clock_gate,measure-flat-shift-ss \
	  MEASURE_SHIFT_SDC='$(MEASURE_SHIFT_SDC) $(MEASURE_CASES)/stopped_clock_gate.tcl',^FAIL [0-9]+ of [0-9]+ registers and SRAMs of u_part2 have no clock)
	$(call measure_case,clock_late_register,measure-clock-ss \
	  MEASURE_FUNC_SDC='$(MEASURE_FUNC_SDC) $(MEASURE_CASES)/late_port_register.tcl',^FAIL u_part2 port register u_part2/u_accum/result_valid)
	$(call measure_case,clock_missing_spef,measure-clock-ss MEASURE_PARASITICS=spef \
	  MEASURE_TOP_SPEF=$(MEASURE_SELFTEST)/missing.spef,could not run: no readable file .*missing.spef)
	$(call measure_case,insertion_missing_spef,measure-insertion-ss MEASURE_PARASITICS=spef \
	  MEASURE_TOP_SPEF=$(MEASURE_SELFTEST)/missing.spef,could not run: no readable file .*missing.spef)
	if grep -q '^FAIL' $(MEASURE_SELFTEST)/selftest.txt; then \
	  echo "FAIL measure self-test" >> $(MEASURE_SELFTEST)/selftest.txt; status=1; \
	else \
	  echo "PASS measure self-test: every measure failed on its bad inputs" >> $(MEASURE_SELFTEST)/selftest.txt; status=0; \
	fi; \
	cp $(MEASURE_SELFTEST)/selftest.txt $(MEASURE_RESULTS)/selftest.txt; cat $(MEASURE_RESULTS)/selftest.txt; exit $$status

# the scan_en check of the flat shift timing must fail on bad inputs: scan_en held at 1 by the
# constraints, its hold broken at the port, its setup broken into u_part1, and scan_en
# endpoints behind a stopped clock gate. A case passes when the check fails with its line.
MEASURE_SCAN_ENABLE_SELFTEST ?= $(MEASURE_WORK)/scan_enable_selftest
.PHONY: measure-scan-enable-selftest
measure-scan-enable-selftest: MEASURE_SELFTEST = $(MEASURE_SCAN_ENABLE_SELFTEST)
measure-scan-enable-selftest:
	rm -rf $(MEASURE_SELFTEST)
	mkdir -p $(MEASURE_SELFTEST)
	echo "# flow/measure/measure.mk (make measure-scan-enable-selftest)" > $(MEASURE_SELFTEST)/selftest.txt
	$(call measure_case,scan_enable_held,measure-flat-shift-ss \
	  MEASURE_SHIFT_SDC='$(MEASURE_SHIFT_SDC) $(MEASURE_CASES)/scan_enable_held.tcl',^FAIL scan_en is held at 1 in shift)
	$(call measure_case,scan_enable_early,measure-flat-shift-ff \
	  MEASURE_SHIFT_SDC='$(MEASURE_SHIFT_SDC) $(MEASURE_CASES)/scan_enable_early.tcl',^FAIL scan_en hold slack in top is negative)
	$(call measure_case,scan_enable_late_partition,measure-flat-shift-ss \
	  MEASURE_SHIFT_SDC='$(MEASURE_SHIFT_SDC) $(MEASURE_CASES)/scan_enable_late_partition.tcl',^FAIL scan_en setup slack in u_part1 is negative)
	$(call measure_case,scan_enable_stopped_clock_gate,measure-flat-shift-ss \
	  MEASURE_SHIFT_SDC='$(MEASURE_SHIFT_SDC) $(MEASURE_CASES)/stopped_clock_gate.tcl',^FAIL [0-9]+ of [0-9]+ scan_en endpoints in u_part2 have no)
	cat $(MEASURE_SELFTEST)/selftest.txt; ! grep -q '^FAIL' $(MEASURE_SELFTEST)/selftest.txt
