FOURSTATE_WORK ?= $(CURDIR)/build/fourstate
FOURSTATE_FOLDER = $(abspath $(FOURSTATE_WORK))
FOURSTATE_RTL ?= $(CURDIR)/rtl
FOURSTATE_PART_NETLIST ?= $(CURDIR)/build/gsdf_part/final.v
FOURSTATE_TOP_NETLIST ?= $(CURDIR)/build/gsdf_top/final.v
FOURSTATE_CELLS ?= $(FOURSTATE_FOLDER)/cells.v
FOURSTATE_LEVELS ?= part top
FOURSTATE_RESULT ?= $(CURDIR)/runs/fourstate.txt
FOURSTATE_TIMEOUT ?= 600
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys

FOURSTATE_BENCHES = $(CURDIR)/tb/fourstate
FOURSTATE_CASES = $(CURDIR)/tests/cases/fourstate
FOURSTATE_MODELS = $(CURDIR)/tb/models/ICGx1_ASAP7_75t_R.v $(wildcard $(CURDIR)/tb/models/fakeram*.v)
FOURSTATE_PLATFORM = $(FLOW_HOME)/platforms/asap7
FOURSTATE_LIBS = $(foreach family,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(FOURSTATE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))

# shell globs, expanded when the recipe runs
FOURSTATE_PART_RTL = $(abspath $(FOURSTATE_RTL))/common/*.v $(abspath $(FOURSTATE_RTL))/part/*.v
FOURSTATE_TOP_RTL = $(FOURSTATE_PART_RTL) $(abspath $(FOURSTATE_RTL))/top/*.v
FOURSTATE_PART_PATH = $(abspath $(FOURSTATE_PART_NETLIST))
FOURSTATE_TOP_PATH = $(abspath $(FOURSTATE_TOP_NETLIST))
FOURSTATE_CELLS_PATH = $(abspath $(FOURSTATE_CELLS))

# cell models from Liberty, written at run time; the clock gate's is tb/models' own.
# they start every flop at X and carry X through Verilog's operators.
$(FOURSTATE_FOLDER)/cells.v:
	@test -n "$(FOURSTATE_LIBS)" || { echo "fourstate: no Liberty files in $(FOURSTATE_PLATFORM)"; exit 1; }
	mkdir -p $(FOURSTATE_FOLDER)
	@echo "fourstate: cell models from $(words $(FOURSTATE_LIBS)) Liberty files"
	@$(YOSYS) -q -p "$(foreach lib,$(FOURSTATE_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# build and run one bench in its own folder: $(1) folder, $(2) part or top, $(3) run name, $(4) sources.
# it passes when vvp ends with status 0 and the bench has printed its PASS line.
define fourstate_run
( rm -rf $(FOURSTATE_FOLDER)/$(1) && mkdir -p $(FOURSTATE_FOLDER)/$(1) && cd $(FOURSTATE_FOLDER)/$(1) && \
  start=$$(date +%s) && \
  if ! timeout $(FOURSTATE_TIMEOUT) $(IVERILOG) -g2012 -o sim.vvp -s fourstate_$(2)_tb $(4) \
    $(FOURSTATE_BENCHES)/fourstate_$(2)_tb.sv > build.log 2>&1; then \
    grep -m 5 . build.log; echo "FOURSTATE FAIL gsdf_$(2) $(3): the build failed" | tee sim.log; exit 1; fi; \
  timeout $(FOURSTATE_TIMEOUT) $(VVP) -n sim.vvp +run=$(3) > sim.log 2>&1; status=$$?; \
  if [ $$status = 124 ]; then echo "FOURSTATE FAIL gsdf_$(2) $(3): no end within $(FOURSTATE_TIMEOUT) s" >> sim.log; fi; \
  grep -E '^fourstate:|FOURSTATE (PASS|FAIL)' sim.log; \
  echo "fourstate: gsdf_$(2) $(3): built and run in $$(($$(date +%s) - start)) s"; \
  test $$status = 0 && grep -q '^FOURSTATE PASS' sim.log )
endef

# the bench's verdict and its port lines, for the result file: $(1) folder
define fourstate_lines
sed -n -E 's/^fourstate: /  /p; s/^.*(FOURSTATE (PASS|FAIL) )/  \1/p' $(FOURSTATE_FOLDER)/$(1)/sim.log
endef

# a netlist's name in the repository, and the file it links to
define fourstate_name
$(patsubst $(CURDIR)/%,%,$(1))$$(link=$$(readlink $(1)); test -n "$$link" && echo " (link to $$link)")
endef

.PHONY: fourstate-rtl fourstate-netlist fourstate-selftest
fourstate-rtl:
	@failed=0; \
	$(call fourstate_run,rtl_part,part,rtl,$(FOURSTATE_PART_RTL) $(FOURSTATE_MODELS)) || failed=1; \
	$(call fourstate_run,rtl_top,top,rtl,$(FOURSTATE_TOP_RTL) $(FOURSTATE_MODELS)) || failed=1; \
	test $$failed = 0

# the top runs with the partition's netlist in each of its four instances
fourstate-netlist: $(FOURSTATE_CELLS_PATH)
	@for netlist in $(if $(filter part top,$(FOURSTATE_LEVELS)),$(FOURSTATE_PART_PATH)) \
	  $(if $(filter top,$(FOURSTATE_LEVELS)),$(FOURSTATE_TOP_PATH)); do \
	  test -s $$netlist || { echo "fourstate: no netlist $$netlist"; exit 1; }; done
	@failed=0; \
	$(if $(filter part,$(FOURSTATE_LEVELS)),$(call fourstate_run,netlist_part,part,netlist, \
	  $(FOURSTATE_CELLS_PATH) $(FOURSTATE_MODELS) $(FOURSTATE_PART_PATH)) || failed=1;) \
	$(if $(filter top,$(FOURSTATE_LEVELS)),$(call fourstate_run,netlist_top,top,netlist, \
	  $(FOURSTATE_CELLS_PATH) $(FOURSTATE_MODELS) $(FOURSTATE_PART_PATH) $(FOURSTATE_TOP_PATH)) || failed=1;) \
	{ echo "# made by make fourstate-netlist (flow/sim/fourstate.mk, benches tb/fourstate/fourstate_part_tb.sv and fourstate_top_tb.sv)"; \
	  echo "# Icarus Verilog, cells from the ASAP7 Liberty by Yosys, no delays; inputs quiet, rst_n low in cycles 0 to 3"; \
	  $(if $(filter part,$(FOURSTATE_LEVELS)),echo "gsdf_part netlist $(call fourstate_name,$(FOURSTATE_PART_PATH))"; \
	  $(call fourstate_lines,netlist_part);) \
	  $(if $(filter top,$(FOURSTATE_LEVELS)),echo "gsdf_top netlist $(call fourstate_name,$(FOURSTATE_TOP_PATH)) with $(patsubst $(CURDIR)/%,%,$(FOURSTATE_PART_PATH)) in u_part0 to u_part3"; \
	  $(call fourstate_lines,netlist_top);) \
	} > $(FOURSTATE_RESULT); \
	test $$failed = 0

# each bad input must make its target fail with the expected message: $(1) case, $(2) make arguments,
# $(3) the run's folder, $(4) the message, an extended grep pattern without commas
define fourstate_expect_fail
	@if $(MAKE) --no-print-directory $(2) FOURSTATE_WORK=$(FOURSTATE_FOLDER)/selftest/$(1); then \
	  echo "fourstate selftest: $(1) passed"; exit 1; fi
	@grep -q -E '$(strip $(4))' $(FOURSTATE_FOLDER)/selftest/$(1)/$(strip $(3))/sim.log || \
	  { echo "fourstate selftest: $(1) failed without '$(strip $(4))'"; exit 1; }
	@echo "fourstate selftest: $(1) fails as it must"
endef

# copy a source with a case applied; a case that no longer changes it fails: $(1) case, $(2) source, $(3) copy
define fourstate_patch
	@mkdir -p $(dir $(3))
	sed -f $(FOURSTATE_CASES)/$(1).sed $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "fourstate selftest: $(1) changes nothing in $(2)"; exit 1; fi
endef

FOURSTATE_SELF = $(FOURSTATE_FOLDER)/selftest
fourstate-selftest: $(FOURSTATE_FOLDER)/cells.v
	test -s $(FOURSTATE_PART_PATH)
	rm -rf $(FOURSTATE_SELF)
	mkdir -p $(FOURSTATE_SELF)
	cp -r $(FOURSTATE_RTL) $(FOURSTATE_SELF)/part_rtl
	cp -r $(FOURSTATE_RTL) $(FOURSTATE_SELF)/top_rtl
	$(call fourstate_patch,part_stage_valid,$(FOURSTATE_RTL)/part/gsdf_part.v,$(FOURSTATE_SELF)/part_rtl/part/gsdf_part.v)
	$(call fourstate_patch,top_pose_ready,$(FOURSTATE_RTL)/top/gsdf_pose_in.v,$(FOURSTATE_SELF)/top_rtl/top/gsdf_pose_in.v)
	$(call fourstate_patch,part_reset_cut,$(FOURSTATE_PART_PATH),$(FOURSTATE_SELF)/part_reset_cut.v)
	$(call fourstate_patch,cells_known_start,$(FOURSTATE_FOLDER)/cells.v,$(FOURSTATE_SELF)/cells_known_start.v)
	$(call fourstate_expect_fail,part_stage_valid,fourstate-rtl FOURSTATE_RTL=$(FOURSTATE_SELF)/part_rtl,rtl_part,\
	  ^fourstate: gsdf_part rtl: part_res_valid unknown in [0-9]+ of [0-9]+ cycles)
	$(call fourstate_expect_fail,top_pose_ready,fourstate-rtl FOURSTATE_RTL=$(FOURSTATE_SELF)/top_rtl,rtl_top,\
	  ^fourstate: gsdf_top rtl: pose_ready unknown in [0-9]+ of [0-9]+ cycles. first in cycle 3)
	$(call fourstate_expect_fail,part_reset_cut,fourstate-netlist FOURSTATE_LEVELS=part \
	  FOURSTATE_PART_NETLIST=$(FOURSTATE_SELF)/part_reset_cut.v FOURSTATE_CELLS=$(FOURSTATE_FOLDER)/cells.v \
	  FOURSTATE_RESULT=$(FOURSTATE_SELF)/part_reset_cut.txt,\
	  netlist_part,^fourstate: gsdf_part netlist: part_res_valid unknown in [0-9]+ of [0-9]+ cycles)
	$(call fourstate_expect_fail,cells_known_start,fourstate-netlist FOURSTATE_LEVELS=part \
	  FOURSTATE_CELLS=$(FOURSTATE_SELF)/cells_known_start.v FOURSTATE_RESULT=$(FOURSTATE_SELF)/cells_known_start.txt,\
	  netlist_part,FOURSTATE FAIL gsdf_part netlist: no control output is X before the first edge)
	@echo "fourstate selftest: all four bad inputs fail with the expected message"
