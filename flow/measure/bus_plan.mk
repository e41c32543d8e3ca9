# bus plan of the top on its latest database: stations, wires, repeaters and
# stage slack of each bus, and the wires across each SRAM column
BUS_ODB ?= $(firstword $(wildcard $(addprefix $(TOP_BUILD)/,final.odb routed.odb placed.odb)))
BUS_WORK ?= $(TOP_REPO)/build/bus_plan
BUS_THREADS ?= 2
BUS_CASES = $(TOP_REPO)/tests/cases/bus_plan
BUS_RUN = BUS_WORK=$(BUS_WORK) BUS_SDC=$(TOP_REPO)/constraints/gsdf_top_func.sdc \
  BUS_SLOW_LIBS="$$($(TOP_ORFS) print-SLOW_LIB_FILES | sed 's/^[^:]*: //')" \
  BUS_FAST_LIBS="$$($(TOP_ORFS) print-FAST_LIB_FILES | sed 's/^[^:]*: //')" \
  BUS_RC=$(TOP_FLOW_HOME)/platforms/asap7/setRC.tcl \
  BUS_RCX_RULES=$(TOP_FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
  $(TOP_OPENROAD) -exit -no_init -threads $(BUS_THREADS) $(TOP_REPO)/flow/measure/bus_plan.tcl

.PHONY: bus-plan bus-plan-check
bus-plan: bus-plan-check
	BUS_ODB=$(BUS_ODB) BUS_BUSES=$(TOP_REPO)/flow/measure/bus_plan_buses.tcl \
	  BUS_REPORT=$(TOP_REPO)/runs/bus_plan.txt $(BUS_RUN) > $(BUS_WORK)/bus_plan.log 2>&1
	tail -1 $(BUS_WORK)/bus_plan.log

# the generator must fail on a missing database, an unmatched bus, a wrong latency
# and a database with the wires of four bus nets removed
bus-plan-check:
	mkdir -p $(BUS_WORK)
	rm -f $(BUS_WORK)/check.txt
	! BUS_ODB=$(BUS_WORK)/missing.odb BUS_BUSES=$(BUS_CASES)/wrong_latency.tcl \
	  BUS_REPORT=$(BUS_WORK)/check.txt $(BUS_RUN) > $(BUS_WORK)/check_missing.log 2>&1
	grep "bus plan: no database" $(BUS_WORK)/check_missing.log
	! BUS_ODB=$(BUS_ODB) BUS_BUSES=$(BUS_CASES)/unmatched.tcl \
	  BUS_REPORT=$(BUS_WORK)/check.txt $(BUS_RUN) > $(BUS_WORK)/check_unmatched.log 2>&1
	grep "bus operand: no sink matches" $(BUS_WORK)/check_unmatched.log
	grep "bus traj: no sink reaches source tile_tdata" $(BUS_WORK)/check_unmatched.log
	! BUS_ODB=$(BUS_ODB) BUS_BUSES=$(BUS_CASES)/wrong_latency.tcl \
	  BUS_REPORT=$(BUS_WORK)/check.txt $(BUS_RUN) > $(BUS_WORK)/check_latency.log 2>&1
	grep "bus operand: 1096 of 1096 sinks are 3 cycles from their sources, the specification gives 4" $(BUS_WORK)/check_latency.log
	BUS_EDIT_IN=$(BUS_ODB) BUS_EDIT_OUT=$(BUS_WORK)/unrouted_nets.odb \
	  $(TOP_OPENROAD) -exit -no_init -threads 1 $(BUS_CASES)/unrouted_nets.tcl > $(BUS_WORK)/check_unrouted_edit.log 2>&1
	! BUS_ODB=$(BUS_WORK)/unrouted_nets.odb BUS_BUSES=$(TOP_REPO)/flow/measure/bus_plan_buses.tcl \
	  BUS_REPORT=$(BUS_WORK)/check.txt $(BUS_RUN) > $(BUS_WORK)/check_unrouted.log 2>&1
	grep "bus plan: 4 nets with loads have no parasitics" $(BUS_WORK)/check_unrouted.log
	test ! -e $(BUS_WORK)/check.txt
