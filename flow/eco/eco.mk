# timing ECO on a routed database: repair with the resizer on extracted parasitics, then route
# only the changed nets again, e.g. make eco ECO_DESIGN=gsdf_part ECO_ODB=build/gsdf_part/routed.odb
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_REPO := $(abspath $(ECO_DIR)/../..)
ECO_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
ECO_THREADS ?= 4
ECO_TIMEOUT ?= 7200

# inputs, relative to the repository or absolute; ECO_SDC is one or more files read in order
ECO_DESIGN ?= gsdf_part
ECO_ODB ?= build/$(ECO_DESIGN)/routed.odb
ECO_SDC ?= constraints/$(ECO_DESIGN)_func.sdc
ECO_OUT ?= build/eco/$(ECO_DESIGN)

# repair steps and margins (ps, the slew margin in % of the limit); the router's repair
# passes after its incremental pass; the clock step's limit (ps at the slow corner) and buffer.
# ECO_REPAIR = vt: threshold voltage swaps alone, with no routing (flow/eco/eco.tcl)
ECO_REPAIR ?= design hold setup
ECO_HOLD_MARGIN ?= 0
ECO_SETUP_MARGIN ?= 0
ECO_ROUTE_PASSES ?= 28
ECO_WIRE_RES ?= 0.110
ECO_WIRE_CAP ?= 0.20
ECO_SLEW_MARGIN ?= 0
ECO_CLOCK_SLEW ?= 50
ECO_CLOCK_REACH ?= 15
ECO_CLOCK_BUFFER ?= BUFx12_ASAP7_75t_L
# the wire step after the slew repair: 10% under the kit's 320 ps
ECO_WIRE_SLEW ?= 288
ECO_WIRE_BUFFER ?= BUFx6f_ASAP7_75t_L
# the verdict's reference (an eco_before.tcl of an earlier round), and 1 to let a worse result through
ECO_BASELINE ?=
ECO_ALLOW_WORSE ?= 0
ECO_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# the top reads the partition's abstract views, as its flow does
ECO_ABSTRACT ?= $(ECO_REPO)/build/gsdf_top/abstract
ECO_PART_SLOW_LIB ?= $(ECO_ABSTRACT)/gsdf_part_slow.lib
ECO_TOP_VIEWS = TOP_REPO=$(ECO_REPO) TOP_PART_LEF=$(ECO_ABSTRACT)/gsdf_part.lef \
  TOP_PART_SLOW_LIB=$(ECO_PART_SLOW_LIB) TOP_PART_FAST_LIB=$(ECO_ABSTRACT)/gsdf_part_fast.lib

eco_path = $(foreach file,$(1),$(if $(filter /%,$(file)),$(file),$(ECO_REPO)/$(file)))

# one ORFS session for each step, $(1): before, repair, then route
eco_session = timeout $(ECO_TIMEOUT) $(MAKE) --no-print-directory -C $(ECO_FLOW_HOME) \
  DESIGN_CONFIG=$(ECO_REPO)/flow/$(ECO_DESIGN)/config.mk WORK_HOME=$(call eco_path,$(ECO_OUT))/orfs \
  NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS='$(ECO_DONT_USE)' $(if $(filter gsdf_top,$(ECO_DESIGN)),$(ECO_TOP_VIEWS)) \
  ECO_STEP=$(1) ECO_ODB=$(call eco_path,$(ECO_ODB)) ECO_SDC='$(call eco_path,$(ECO_SDC))' \
  ECO_OUT=$(call eco_path,$(ECO_OUT)) ECO_REPAIR='$(ECO_REPAIR)' ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
  ECO_WIRE_RES=$(ECO_WIRE_RES) ECO_WIRE_CAP=$(ECO_WIRE_CAP) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_CLOCK_REACH=$(ECO_CLOCK_REACH) ECO_CLOCK_BUFFER=$(ECO_CLOCK_BUFFER) \
  ECO_WIRE_SLEW=$(ECO_WIRE_SLEW) ECO_WIRE_BUFFER=$(ECO_WIRE_BUFFER) \
  ECO_BASELINE='$(ECO_BASELINE)' ECO_ALLOW_WORSE=$(ECO_ALLOW_WORSE) \
  run RUN_SCRIPT=$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco_$(1)

.PHONY: eco eco-selftest
eco:
	rm -f $(addprefix $(call eco_path,$(ECO_OUT))/,eco_before.spef eco_before.tcl eco_repaired.odb eco_clean)
	mkdir -p $(call eco_path,$(ECO_OUT))
	$(call eco_session,before)
	$(call eco_session,repair)
	$(call eco_session,route)

# the ECO must fail on a missing database and on missing constraints. A case
# passes when the ECO fails with the expected line in its log.
ECO_SELFTEST ?= build/eco/selftest
eco_case = if $(MAKE) --no-print-directory -f $(ECO_DIR)/eco.mk eco $(2) ECO_OUT=$(ECO_SELFTEST)/$(1) \
    > $(call eco_path,$(ECO_SELFTEST))/$(1).log 2>&1; then \
    echo "FAIL $(1): the ECO passed" >> $(call eco_path,$(ECO_SELFTEST))/selftest.txt; \
  elif line=$$(grep -h -m1 -E '$(3)' $(call eco_path,$(ECO_SELFTEST))/$(1).log); then \
    echo "PASS $(1): $$line" >> $(call eco_path,$(ECO_SELFTEST))/selftest.txt; \
  else \
    echo "FAIL $(1): it failed without the line '$(3)'" >> $(call eco_path,$(ECO_SELFTEST))/selftest.txt; \
  fi
eco-selftest:
	rm -rf $(call eco_path,$(ECO_SELFTEST))
	mkdir -p $(call eco_path,$(ECO_SELFTEST))
	echo "# flow/eco/eco.mk (make eco-selftest)" > $(call eco_path,$(ECO_SELFTEST))/selftest.txt
	$(call eco_case,missing_odb,ECO_ODB=$(ECO_SELFTEST)/missing.odb,eco could not run: no readable file .*missing.odb)
	$(call eco_case,missing_sdc,ECO_SDC=$(ECO_SELFTEST)/missing.sdc,eco could not run: no readable file .*missing.sdc)
	cat $(call eco_path,$(ECO_SELFTEST))/selftest.txt; ! grep -q '^FAIL' $(call eco_path,$(ECO_SELFTEST))/selftest.txt
