SCAN_DIR := $(CURDIR)/flow/scan
SCAN_WORK ?= $(CURDIR)/build/scan
SCAN_FOLDER = $(abspath $(SCAN_WORK))
SCAN_PART_NETLIST ?= $(firstword $(wildcard $(CURDIR)/build/gsdf_part/final.v \
  $(CURDIR)/build/gsdf_part/results/asap7/gsdf_part/base/6_final.v) $(CURDIR)/build/gsdf_part/final.v)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(CURDIR)/build/gsdf_top/final.v \
  $(CURDIR)/build/gsdf_top/results/asap7/gsdf_top/budget/6_final.v) $(CURDIR)/build/gsdf_top/final.v)
SCAN_PART_RUN ?= part
SCAN_TOP_RUN ?= top
SCAN_THREADS ?= 2
SCAN_TIMEOUT ?= 1200
VERILATOR ?= verilator
YOSYS ?= yosys

SCAN_PLATFORM = $(FLOW_HOME)/platforms/asap7
SCAN_LEFS = $(SCAN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SCAN_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram7_256x256 fakeram7_64x256,$(SCAN_PLATFORM)/lef/$(macro).lef)
SCAN_LIBS = $(foreach family,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_TT_nldm_2*.lib*)))
SCAN_MODELS = $(CURDIR)/tb/models/ICGx1_ASAP7_75t_R.v $(wildcard $(CURDIR)/tb/models/fakeram*.v)
SCAN_OPENROAD = timeout $(SCAN_TIMEOUT) $(OPENROAD) -exit -no_init -threads 1

# cell models from Liberty, written at run time; the clock gate's is tb/models' own
$(SCAN_FOLDER)/cells.v:
	mkdir -p $(SCAN_FOLDER)
	$(YOSYS) -q -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new"
	mv $@.new $@

# trace the chains of a netlist, then shift in shift mode at 100 MHz:
# $(1) run folder, $(2) top module, $(3) chain count, $(4) netlists.
# the C++ is built at -O0, which halves the build; the shift still takes about a second.
define scan_flush
	rm -rf $(SCAN_FOLDER)/$(1)
	mkdir -p $(SCAN_FOLDER)/$(1)
	@cd $(SCAN_FOLDER)/$(1) && failed=0 && \
	for netlist in $(4); do test -s $$netlist || { echo "scan flush: no netlist $$netlist"; exit 1; }; done && \
	start=$$(date +%s) && \
	{ SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS='$(4)' SCAN_TOP=$(2) SCAN_CHAIN_COUNT=$(3) SCAN_EXPECTED=expected.hex \
	  $(SCAN_OPENROAD) $(SCAN_DIR)/chains.tcl > chains.log 2>&1 || failed=1; } && \
	{ grep -E '^chains:|ERROR' chains.log || failed=1; } && \
	echo "scan flush: trace $$(($$(date +%s) - start)) s" && start=$$(date +%s) && \
	{ timeout $(SCAN_TIMEOUT) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -j $(SCAN_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir obj -o flush \
	  --top-module scan_flush_$(2:gsdf_%=%)_tb $(SCAN_FOLDER)/cells.v $(SCAN_MODELS) $(4) \
	  $(CURDIR)/tb/scan/scan_flush.sv $(CURDIR)/tb/scan/scan_flush_$(2:gsdf_%=%)_tb.sv > build.log 2>&1 || \
	  { grep -m 5 Error build.log; echo "scan flush: build failed, see $(SCAN_FOLDER)/$(1)/build.log"; exit 1; }; } && \
	echo "scan flush: build $$(($$(date +%s) - start)) s" && start=$$(date +%s) && \
	{ timeout $(SCAN_TIMEOUT) obj/flush +expected=expected.hex > flush.log 2>&1 || failed=1; } && \
	{ grep -E '^(scan flush|SCAN FLUSH)|%Error' flush.log || failed=1; } && \
	echo "scan flush: shift $$(($$(date +%s) - start)) s" && \
	{ tail -n 20 flush.log | grep -q '^SCAN FLUSH PASS$$' || failed=1; } && \
	test $$failed = 0
endef

.PHONY: part-scan-flush top-scan-flush scan-flush scan-flush-broken scan-checks-broken scan-netlists
part-scan-flush: $(SCAN_FOLDER)/cells.v
	$(call scan_flush,$(SCAN_PART_RUN),gsdf_part,2,$(abspath $(SCAN_PART_NETLIST)))

# the top with each partition instance's netlist linked in
top-scan-flush: $(SCAN_FOLDER)/cells.v
	$(call scan_flush,$(SCAN_TOP_RUN),gsdf_top,12,$(abspath $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST)))

scan-flush: part-scan-flush top-scan-flush

# a copy of the partition netlist with one scan input tied low must fail
scan-flush-broken:
	mkdir -p $(SCAN_FOLDER)/broken
	SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS='$(abspath $(SCAN_PART_NETLIST))' SCAN_TOP=gsdf_part SCAN_BREAK=cut \
	  SCAN_BROKEN=$(SCAN_FOLDER)/broken/part_cut.v $(SCAN_OPENROAD) $(SCAN_DIR)/break_chain.tcl | grep '^break_chain'
	if $(MAKE) --no-print-directory part-scan-flush SCAN_PART_NETLIST=$(SCAN_FOLDER)/broken/part_cut.v \
	  SCAN_PART_RUN=part_cut; then echo "scan flush: the cut chain passed"; exit 1; fi
	grep -q '^scan flush: chain .*FAIL$$' $(SCAN_FOLDER)/part_cut/flush.log
	grep -q '^chains: chain .*reaches 0 scan inputs' $(SCAN_FOLDER)/part_cut/chains.log
	echo "scan flush: the cut chain fails the trace and the shift, as it must"

# copies of the top with a chain that mixes clocks, and one that ends on a crossing, must fail the trace
scan-checks-broken:
	mkdir -p $(SCAN_FOLDER)/broken
	for kind in clock crossing; do \
	  SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS='$(abspath $(SCAN_PART_NETLIST) $(SCAN_TOP_NETLIST))' SCAN_TOP=gsdf_top \
	    SCAN_BREAK=$$kind SCAN_BROKEN=$(SCAN_FOLDER)/broken/top_$$kind.v $(SCAN_OPENROAD) $(SCAN_DIR)/break_chain.tcl \
	    | grep '^break_chain' || exit 1; \
	  if SCAN_LEFS='$(SCAN_LEFS)' SCAN_NETLISTS=$(SCAN_FOLDER)/broken/top_$$kind.v SCAN_TOP=gsdf_top SCAN_CHAIN_COUNT=12 \
	    SCAN_EXPECTED=$(SCAN_FOLDER)/broken/top_$$kind.hex $(SCAN_OPENROAD) $(SCAN_DIR)/chains.tcl \
	    > $(SCAN_FOLDER)/broken/top_$$kind.log 2>&1; then echo "scan flush: the $$kind break passed the trace"; exit 1; fi; \
	  grep -E '^chains: chain [0-9]+: (ends on|mixes)' $(SCAN_FOLDER)/broken/top_$$kind.log || exit 1; \
	done
	echo "scan flush: both breaks fail the trace, as they must"

# netlists from placed databases, to try the flush before the final ones exist
SCAN_PART_ODB ?= $(CURDIR)/build/gsdf_part/placed.odb
SCAN_TOP_ODB ?= $(CURDIR)/build/gsdf_top/placed.odb
.PHONY: scan-part-netlist scan-top-netlist
scan-netlists: scan-part-netlist scan-top-netlist
scan-part-netlist:
	mkdir -p $(SCAN_FOLDER)
	SCAN_ODB=$(abspath $(SCAN_PART_ODB)) SCAN_NETLIST=$(SCAN_FOLDER)/part_placed.v $(SCAN_OPENROAD) $(SCAN_DIR)/netlist.tcl
scan-top-netlist:
	mkdir -p $(SCAN_FOLDER)
	SCAN_ODB=$(abspath $(SCAN_TOP_ODB)) SCAN_NETLIST=$(SCAN_FOLDER)/top_placed.v $(SCAN_OPENROAD) $(SCAN_DIR)/netlist.tcl
