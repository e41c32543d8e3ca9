# hand-off views for the chip integrator, built from the final databases of both
# levels into build/views, with their record in runs/views.txt
VIEWS_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
VIEWS_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
VIEWS_OPENROAD ?= $(or $(OPENROAD),openroad)
VIEWS_STA ?= sta
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
# threads of each session: at most 4, and fixed, since a run repeats exactly only at a fixed count
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 3600

# inputs, relative to the repository; a sign-off run's databases may be given instead
VIEWS_TOP_DIR ?= build/gsdf_top
VIEWS_TOP_FINAL ?= $(VIEWS_TOP_DIR)/final
VIEWS_PART_DIR ?= build/gsdf_part
VIEWS_ABSTRACT_DIR ?= $(VIEWS_TOP_DIR)/abstract
VIEWS_TOP_ODB ?= $(VIEWS_TOP_FINAL).odb
VIEWS_TOP_GDS ?= $(VIEWS_TOP_FINAL).gds
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_FINAL).v
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_FINAL).spef
VIEWS_PART_ODB ?= $(VIEWS_PART_DIR)/final.odb
VIEWS_PART_GDS ?= $(VIEWS_PART_DIR)/final.gds
VIEWS_PART_NETLIST ?= $(VIEWS_PART_DIR)/final.v
VIEWS_PART_SPEF ?= $(VIEWS_PART_DIR)/final.spef
VIEWS_PART_LEF ?= $(VIEWS_ABSTRACT_DIR)/gsdf_part.lef
VIEWS_MODES ?= constraints/gsdf_top_func.sdc constraints/gsdf_top_shift.sdc \
  constraints/gsdf_part_func.sdc constraints/gsdf_part_shift.sdc

# corners: the views' names, the kit's and the partition abstract's
VIEWS_CORNERS := ss:SS:slow tt:TT:typ ff:FF:fast
views_corner = $(word $(2),$(subst :, ,$(filter $(1):%,$(VIEWS_CORNERS))))
VIEWS_PART_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_ABSTRACT_DIR)/gsdf_part_$(lastword $(subst :, ,$(corner))).lib)
# the kit's cells in three flavours and the SRAMs' one typical view, by corner
VIEWS_LIB_DIR = $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach flavour,LVT RVT SLVT,$(addprefix $(VIEWS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(flavour)_$(1)_nldm_211120.lib.gz INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
  OA_$(flavour)_$(1)_nldm_211120.lib.gz SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz \
  SEQ_$(flavour)_$(1)_nldm_220123.lib)) $(addprefix $(VIEWS_LIB_DIR)/,fakeram_256x64.lib fakeram7_64x256.lib fakeram7_256x256.lib)
# the top's inputs are timed at, and limited to, this slew, as the partition's are
VIEWS_PIN_SLEW ?= 100
# the clock-tree values of a view may differ this much, in ps, from the arrivals measured
# in its session: the model's values and the arrivals come from one timer
VIEWS_INSERTION_TOLERANCE ?= 1.0

VIEWS_INPUTS = $(VIEWS_TOP_ODB) $(VIEWS_TOP_GDS) $(VIEWS_TOP_NETLIST) $(VIEWS_TOP_SPEF) \
  $(VIEWS_PART_ODB) $(VIEWS_PART_GDS) $(VIEWS_PART_NETLIST) $(VIEWS_PART_SPEF) $(VIEWS_PART_LEF) $(VIEWS_PART_LIBS) $(VIEWS_MODES)

VIEWS_OUT ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_RECORD ?= runs/views.txt
VIEWS_LEVELS := top part
VIEWS_MODE_NAMES := func shift
VIEWS_CORNER_NAMES := $(foreach corner,$(VIEWS_CORNERS),$(firstword $(subst :, ,$(corner))))
# timing views: the functional mode's names as before, the shift mode's with _shift
views_lib = $(VIEWS_OUT)/gsdf_top$(if $(filter shift,$(1)),_shift)_$(2).lib
# stand-alone constraints, one file a level, mode and corner
views_sdc = $(VIEWS_OUT)/gsdf_$(1)_$(2)_$(3).sdc
VIEWS_LIST = $(addprefix $(VIEWS_OUT)/,gsdf_top.gds gsdf_top.lef) \
  $(foreach mode,$(VIEWS_MODE_NAMES),$(foreach corner,$(VIEWS_CORNER_NAMES),$(call views_lib,$(mode),$(corner)))) \
  $(addprefix $(VIEWS_OUT)/,gsdf_top.v gsdf_part.v gsdf_top.spef gsdf_part.spef $(notdir $(VIEWS_MODES))) \
  $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODE_NAMES),$(foreach corner,$(VIEWS_CORNER_NAMES),$(call views_sdc,$(level),$(mode),$(corner))))) \
  $(addprefix $(VIEWS_OUT)/,gsdf_part.lef $(foreach corner,$(VIEWS_CORNER_NAMES),gsdf_part_$(corner).lib))

VIEWS_SESSION = timeout $(VIEWS_TIMEOUT) $(VIEWS_OPENROAD) -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_STA_SESSION = timeout $(VIEWS_TIMEOUT) $(VIEWS_STA) -no_init -no_splash -exit -threads $(VIEWS_THREADS)
# a session's log, shown in part when it fails, which stops the recipe; its views: lines otherwise
views_log = > $(1) 2>&1 || { grep -v STA-1212 $(1) | tail -20; echo "views: FAIL, see $(1)"; exit 1; }; grep '^views:' $(1)

# a level's variables, and its libraries at a corner: the top's with the partition's abstract
views_upper = $(if $(filter top,$(1)),TOP,PART)
views_level_libs = $(call views_libs,$(call views_corner,$(2),2)) \
  $(if $(filter top,$(1)),$(VIEWS_ABSTRACT_DIR)/gsdf_part_$(call views_corner,$(2),3).lib)
views_measure = MEASURE_TARGET=views MEASURE_MODE=$(2) MEASURE_CORNER=$(3) MEASURE_PARASITICS=spef \
  MEASURE_OUT=$(VIEWS_WORK)/$(1)_$(2)_$(3).txt MEASURE_LIBERTY_COPIES=$(VIEWS_WORK)/liberty

# level, mode, corner: the committed constraints with the helper's references written out,
# then read back without the helper on the level's netlist
views_constraints = $(call views_measure,constraints_$(1),$(2),$(3)) MEASURE_LIBS='$(call views_level_libs,$(1),$(3))' \
  VIEWS_ODB=$(VIEWS_$(call views_upper,$(1))_ODB) VIEWS_SPEF=$(VIEWS_$(call views_upper,$(1))_SPEF) \
  VIEWS_SDC=$(filter %/gsdf_$(1)_$(2).sdc,$(VIEWS_MODES)) VIEWS_STANDALONE=$(call views_sdc,$(1),$(2),$(3)) \
  $(VIEWS_SESSION) $(VIEWS_FLOW)/constraints.tcl $(call views_log,$(VIEWS_WORK)/constraints_$(1)_$(2)_$(3).log); \
  $(call views_sdc_check,$(1),$(call views_sdc,$(1),$(2),$(3)),$(3)) $(call views_log,$(VIEWS_WORK)/check_$(1)_$(2)_$(3).log);
views_sdc_check = VIEWS_CHECK_LIBS='$(call views_level_libs,$(1),$(3))' VIEWS_CHECK_NETLIST=$(VIEWS_$(call views_upper,$(1))_NETLIST) \
  VIEWS_CHECK_DESIGN=gsdf_$(1) VIEWS_CHECK_SDC=$(2) $(VIEWS_STA_SESSION) $(VIEWS_FLOW)/sdc_check.tcl

# mode, corner: the top's view with the partitions by their netlists, and its clock-tree values
# against the arrivals of its session
views_timing_env = $(call views_measure,timing,$(1),$(2)) MEASURE_LIBS='$(call views_libs,$(call views_corner,$(2),2))' \
  MEASURE_TOP_NETLIST=$(VIEWS_TOP_NETLIST) MEASURE_PART_NETLIST=$(VIEWS_PART_NETLIST) \
  MEASURE_TOP_SPEF=$(VIEWS_TOP_SPEF) MEASURE_PART_SPEF=$(VIEWS_PART_SPEF) \
  VIEWS_SDC=$(call views_sdc,top,$(1),$(2)) VIEWS_PIN_SLEW=$(VIEWS_PIN_SLEW) VIEWS_WORK=$(VIEWS_WORK) \
  VIEWS_LIB=$(call views_lib,$(1),$(2)) VIEWS_ARRIVALS=$(VIEWS_WORK)/arrivals_$(1)_$(2).txt
views_timing = $(call views_timing_env,$(1),$(2)) \
  $(VIEWS_STA_SESSION) $(VIEWS_FLOW)/timing_view.tcl $(call views_log,$(VIEWS_WORK)/timing_$(1)_$(2).log); \
  $(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(call views_lib,$(1),$(2)) $(VIEWS_WORK)/arrivals_$(1)_$(2).txt \
  $(VIEWS_INSERTION_TOLERANCE) || exit 1;

.PHONY: views views-pins views-selftest
views:
	# every input, before any work
	missing=0; for input in $(VIEWS_INPUTS); do \
	  if [ ! -e $$input ]; then echo "views: input $$input is missing"; missing=1; \
	  elif [ ! -s $$input ]; then echo "views: input $$input is empty"; missing=1; fi; \
	done; \
	if [ $$missing = 1 ]; then echo "views: FAIL, inputs missing or empty"; exit 1; fi

	# the tree's state for the record: the sign-off run's start, or now, before any view is written
	origin="$${SIGNOFF_RUN_ORIGIN:-$$($(VIEWS_PYTHON) $(VIEWS_FLOW)/record.py --state)}" || exit 1; \
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK); \
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK); \
	echo "$$origin" > $(VIEWS_WORK)/origin.txt

	# layout: the top's GDS, which must hold the partition's
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/gds_check.py $(VIEWS_TOP_GDS) $(VIEWS_PART_GDS) $(VIEWS_PART_LEF)
	cp -L $(VIEWS_TOP_GDS) $(VIEWS_OUT)/gsdf_top.gds
	VIEWS_TOP_ODB=$(VIEWS_TOP_ODB) VIEWS_LEF=$(VIEWS_OUT)/gsdf_top.lef \
	  $(VIEWS_SESSION) $(VIEWS_FLOW)/abstract_lef.tcl > $(VIEWS_WORK)/abstract_lef.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/abstract_lef.log; exit 1; }

	# stand-alone constraints: one session a level, mode and corner, each read back
	$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODE_NAMES),$(foreach corner,$(VIEWS_CORNER_NAMES),$(call views_constraints,$(level),$(mode),$(corner)))))

	# timing: one session a mode and corner, each view's clock-tree values against its session's arrivals
	$(foreach mode,$(VIEWS_MODE_NAMES),$(foreach corner,$(VIEWS_CORNER_NAMES),$(call views_timing,$(mode),$(corner))))

	# netlists, parasitics, committed constraints and the partition's abstract as they are
	cp -L $(VIEWS_TOP_NETLIST) $(VIEWS_OUT)/gsdf_top.v
	cp -L $(VIEWS_PART_NETLIST) $(VIEWS_OUT)/gsdf_part.v
	cp -L $(VIEWS_TOP_SPEF) $(VIEWS_OUT)/gsdf_top.spef
	cp -L $(VIEWS_PART_SPEF) $(VIEWS_OUT)/gsdf_part.spef
	cp $(VIEWS_MODES) $(VIEWS_OUT)/
	cp -L $(VIEWS_PART_LEF) $(VIEWS_OUT)/gsdf_part.lef
	for corner in $(VIEWS_CORNERS); do \
	  cp -L $(VIEWS_ABSTRACT_DIR)/gsdf_part_$${corner##*:}.lib $(VIEWS_OUT)/gsdf_part_$${corner%%:*}.lib || exit 1; \
	done

	$(VIEWS_PYTHON) $(VIEWS_FLOW)/record.py $(VIEWS_RECORD) \
	  "make views (flow/views/views.mk: gds_check.py, abstract_lef.tcl, constraints.tcl, sdc_check.tcl, timing_view.tcl, insertion_check.py, record.py)" \
	  "$$(cat $(VIEWS_WORK)/origin.txt)" $(VIEWS_INPUTS) -- $(VIEWS_LIST)

# the pin tables of the integration notes, from the views
views-pins:
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/pin_map.py $(VIEWS_OUT)/gsdf_top.lef $(VIEWS_OUT)/gsdf_part.lef > $(VIEWS_WORK)/pin_map.rst
	echo "views: pin tables in $(VIEWS_WORK)/pin_map.rst"

# each check of the views seen to fail on a bad input
VIEWS_CASES := tests/cases/views
VIEWS_SELFTEST ?= build/views_selftest
VIEWS_TRIAL = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views VIEWS_OUT=$(VIEWS_SELFTEST)/out VIEWS_WORK=$(VIEWS_SELFTEST)/work \
  VIEWS_RECORD=$(VIEWS_SELFTEST)/views.txt
views-selftest:
	rm -rf $(VIEWS_SELFTEST)
	mkdir -p $(VIEWS_SELFTEST)

	# a missing input and an empty one stop the target before any work
	! $(VIEWS_TRIAL) VIEWS_TOP_SPEF=$(VIEWS_CASES)/absent.spef > $(VIEWS_SELFTEST)/missing.log 2>&1
	grep -q "views: input $(VIEWS_CASES)/absent.spef is missing" $(VIEWS_SELFTEST)/missing.log
	! $(VIEWS_TRIAL) VIEWS_PART_SPEF=$(VIEWS_CASES)/empty.spef > $(VIEWS_SELFTEST)/empty.log 2>&1
	grep -q "views: input $(VIEWS_CASES)/empty.spef is empty" $(VIEWS_SELFTEST)/empty.log
	test ! -e $(VIEWS_SELFTEST)/out -a ! -e $(VIEWS_SELFTEST)/views.txt
	echo "views selftest: a missing input and an empty input each fail before any view is made"

	# an empty view stops the record
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/record.py $(VIEWS_SELFTEST)/views.txt selftest "commit 0000000, tree clean at the start" \
	  $(VIEWS_CASES)/part.lef -- $(VIEWS_CASES)/part.lef $(VIEWS_CASES)/empty.spef > $(VIEWS_SELFTEST)/record.log 2>&1
	grep -q "empty.spef is empty" $(VIEWS_SELFTEST)/record.log
	test ! -e $(VIEWS_SELFTEST)/views.txt
	echo "views selftest: an empty view fails the record, which is not written"

	# the GDS check passes a top with the partition's layout and fails one whose copy lost a shape
	$(VIEWS_PYTHON) $(VIEWS_CASES)/layouts.py $(VIEWS_SELFTEST)
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/gds_check.py $(VIEWS_SELFTEST)/top_good.gds $(VIEWS_SELFTEST)/part.gds \
	  $(VIEWS_CASES)/part.lef > $(VIEWS_SELFTEST)/gds_good.log
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/gds_check.py $(VIEWS_SELFTEST)/top_bad.gds $(VIEWS_SELFTEST)/part.gds \
	  $(VIEWS_CASES)/part.lef > $(VIEWS_SELFTEST)/gds_bad.log
	grep -q "cells that differ from the partition's GDS: gsdf_part" $(VIEWS_SELFTEST)/gds_bad.log
	echo "views selftest: the GDS check passes the good layout and fails the one with a lost shape"

	# the record gives the inputs relative to the project and the state that it is given
	ln -s $(CURDIR)/$(VIEWS_CASES)/part.lef $(VIEWS_SELFTEST)/linked.lef
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/record.py $(VIEWS_SELFTEST)/views.txt selftest "commit 0000000, tree clean at the start" \
	  $(abspath $(VIEWS_SELFTEST))/linked.lef $(CURDIR)/$(VIEWS_CASES)/top_facing.lef -- $(VIEWS_CASES)/part.lef \
	  > $(VIEWS_SELFTEST)/record.log 2>&1
	grep -qx "input .*linked.lef ($(VIEWS_CASES)/part.lef)" $(VIEWS_SELFTEST)/views.txt
	grep -qx "input $(VIEWS_CASES)/top_facing.lef" $(VIEWS_SELFTEST)/views.txt
	grep -qx "commit 0000000, tree clean at the start" $(VIEWS_SELFTEST)/views.txt
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/record.py --state | grep -qE "^commit [0-9a-f]+, tree (clean|not clean .*) at the start$$"
	rm $(VIEWS_SELFTEST)/views.txt
	echo "views selftest: the record names an input given by its absolute path and a linked one with its target relative to the project, and the tree's state as given"

	# the timing view stops on parasitics that leave loaded nets out: the top's SPEF cut after its first net
	awk '/^\*D_NET/ && seen++ { exit } { print }' $(VIEWS_TOP_SPEF) > $(VIEWS_SELFTEST)/one_net.spef
	! $(call views_timing_env,func,tt) MEASURE_TOP_SPEF=$(VIEWS_SELFTEST)/one_net.spef \
	  MEASURE_OUT=$(VIEWS_SELFTEST)/annotation.txt MEASURE_LIBERTY_COPIES=$(VIEWS_SELFTEST)/liberty \
	  VIEWS_SDC=$(firstword $(VIEWS_MODES)) VIEWS_WORK=$(VIEWS_SELFTEST) VIEWS_LIB=$(VIEWS_SELFTEST)/gsdf_top_tt.lib \
	  VIEWS_ARRIVALS=$(VIEWS_SELFTEST)/arrivals.txt $(VIEWS_STA_SESSION) $(VIEWS_FLOW)/timing_view.tcl > $(VIEWS_SELFTEST)/annotation.log 2>&1
	grep -q "nets with loads have no or only part of their parasitics" $(VIEWS_SELFTEST)/annotation.log
	test ! -e $(VIEWS_SELFTEST)/gsdf_top_tt.lib
	echo "views selftest: the timing view stops on a SPEF with one net and writes no view"

	# the constraints check fails on constraints that source the helper and on a missing reference pin
	! $(call views_sdc_check,part,$(filter %/gsdf_part_func.sdc,$(VIEWS_MODES)),ss) > $(VIEWS_SELFTEST)/sdc_helper.log 2>&1
	grep -q "the constraints source /opt/signoff/sdc.tcl" $(VIEWS_SELFTEST)/sdc_helper.log
	sed -e '/^source .*signoff\/sdc.tcl/d' -e 's/\[at_mean_arrival core_clk\]/[list -clock core_clk -reference_pin [get_pins {u_missing\/CLK}]]/' \
	  $(filter %/gsdf_part_func.sdc,$(VIEWS_MODES)) > $(VIEWS_SELFTEST)/missing_pin.sdc
	! $(call views_sdc_check,part,$(VIEWS_SELFTEST)/missing_pin.sdc,ss) > $(VIEWS_SELFTEST)/sdc_missing_pin.log 2>&1
	grep -q "pin 'u_missing/CLK' not found" $(VIEWS_SELFTEST)/sdc_missing_pin.log
	echo "views selftest: the constraints check fails on the committed constraints, which source the helper, and on a missing reference pin"

	# the stand-alone constraints are not written when a call of the helper would be left in them
	sed 's/^set outside \[at_mean_arrival core_clk\]$$/&\nset mean [mean_clock_arrival core_clk]/' \
	  $(filter %/gsdf_part_func.sdc,$(VIEWS_MODES)) > $(VIEWS_SELFTEST)/gsdf_part_func.sdc
	grep -q "^set mean \[mean_clock_arrival core_clk\]$$" $(VIEWS_SELFTEST)/gsdf_part_func.sdc
	! $(call views_measure,constraints_selftest,func,ss) MEASURE_OUT=$(VIEWS_SELFTEST)/constraints.txt \
	  MEASURE_LIBERTY_COPIES=$(VIEWS_SELFTEST)/liberty MEASURE_LIBS='$(call views_level_libs,part,ss)' \
	  VIEWS_ODB=$(VIEWS_PART_ODB) VIEWS_SPEF=$(VIEWS_PART_SPEF) VIEWS_SDC=$(VIEWS_SELFTEST)/gsdf_part_func.sdc \
	  VIEWS_STANDALONE=$(VIEWS_SELFTEST)/gsdf_part_func_ss.sdc $(VIEWS_SESSION) $(VIEWS_FLOW)/constraints.tcl \
	  > $(VIEWS_SELFTEST)/constraints_left.log 2>&1
	grep -q "'mean_clock_arrival' is left in the constraints" $(VIEWS_SELFTEST)/constraints_left.log
	test ! -e $(VIEWS_SELFTEST)/gsdf_part_func_ss.sdc
	echo "views selftest: the stand-alone constraints are not written when a call of the helper is left in them"

	# the clock-tree check passes values at the arrivals and fails a minimum above the maximum
	# (the values of release 1.1's SS view) and a minimum off the earliest arrival
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(VIEWS_CASES)/clock_tree.lib $(VIEWS_CASES)/arrivals.txt \
	  $(VIEWS_INSERTION_TOLERANCE) > $(VIEWS_SELFTEST)/insertion_good.log
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(VIEWS_CASES)/clock_tree_inverted.lib $(VIEWS_CASES)/arrivals.txt \
	  $(VIEWS_INSERTION_TOLERANCE) > $(VIEWS_SELFTEST)/insertion_inverted.log 2>&1
	grep -q "core_clk rise to rise: min_clock_tree_path 441.9 ps is above max_clock_tree_path 322.9 ps" $(VIEWS_SELFTEST)/insertion_inverted.log
	sed 's/values("455.000");/values("479.500");/' $(VIEWS_CASES)/clock_tree.lib > $(VIEWS_SELFTEST)/clock_tree_off.lib
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(VIEWS_SELFTEST)/clock_tree_off.lib $(VIEWS_CASES)/arrivals.txt \
	  $(VIEWS_INSERTION_TOLERANCE) > $(VIEWS_SELFTEST)/insertion_off.log 2>&1
	grep -q "core_clk rise to rise: min_clock_tree_path 479.5 ps is +24.5 ps off the earliest arrival, 455.0 ps" $(VIEWS_SELFTEST)/insertion_off.log
	sed 's/values("583.000");/values("581.500");/' $(VIEWS_CASES)/clock_tree.lib > $(VIEWS_SELFTEST)/clock_tree_late.lib
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(VIEWS_SELFTEST)/clock_tree_late.lib $(VIEWS_CASES)/arrivals.txt \
	  $(VIEWS_INSERTION_TOLERANCE) > $(VIEWS_SELFTEST)/insertion_late.log 2>&1
	grep -q "core_clk fall to fall: max_clock_tree_path 581.5 ps is -1.5 ps off the latest arrival, 583.0 ps" $(VIEWS_SELFTEST)/insertion_late.log
	{ cat $(VIEWS_CASES)/arrivals.txt; echo "core_clk rise rise early"; } > $(VIEWS_SELFTEST)/arrivals_cut.txt
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/insertion_check.py $(VIEWS_CASES)/clock_tree.lib $(VIEWS_SELFTEST)/arrivals_cut.txt \
	  $(VIEWS_INSERTION_TOLERANCE) > $(VIEWS_SELFTEST)/insertion_cut.log 2>&1
	grep -q "unparsed arrival line 'core_clk rise rise early'" $(VIEWS_SELFTEST)/insertion_cut.log
	echo "views selftest: the clock-tree check passes values at the arrivals (ctrl_clk's 0.2 ps off) and fails a minimum above"
	echo "views selftest: the maximum, a minimum 24.5 ps off the earliest arrival, a maximum 1.5 ps off the latest and a cut arrivals line"

	# the pin map passes facing pass-through pins and fails when one has moved
	$(VIEWS_PYTHON) $(VIEWS_FLOW)/pin_map.py $(VIEWS_CASES)/top_facing.lef $(VIEWS_CASES)/part.lef > $(VIEWS_SELFTEST)/pins_good.rst
	! $(VIEWS_PYTHON) $(VIEWS_FLOW)/pin_map.py $(VIEWS_CASES)/top_moved.lef $(VIEWS_CASES)/part.lef \
	  > $(VIEWS_SELFTEST)/pins_bad.rst 2> $(VIEWS_SELFTEST)/pins_bad.log
	grep -q "bit 1: traj_in at y 10.204, traj_out at y 10.396" $(VIEWS_SELFTEST)/pins_bad.log
	echo "views selftest: the pin map passes facing pass-through pins and fails a moved one"
	echo "views selftest: PASS"
