THREADS ?= 1
THIRD_MODE ?= slow
# an absolute path, as ORFS has, which a stamp must not tie to the checkout's folder
RESULTS = $(CURDIR)/build/results

# stages, with rules by date as in ORFS
.PHONY: first second third check-result check-marker stage-variables
first: $(RESULTS)/1_first.txt
second: $(RESULTS)/2_second.txt
third: $(RESULTS)/3_third.txt

$(RESULTS)/1_first.txt: source/first.txt
	mkdir -p $(RESULTS)
	echo first >> build/ran.txt
	cat source/first.txt > $@

# settings.txt and the Tcl files are read but are no prerequisites, like the configuration of
# an ORFS design
$(RESULTS)/2_1_second.txt: $(RESULTS)/1_first.txt source/second.txt
	echo 2_1_second >> build/ran.txt
	cat $^ source/settings.txt source/second.tcl source/helper.tcl > $@
	echo threads $(THREADS) >> $@

$(RESULTS)/2_second.txt: $(RESULTS)/2_1_second.txt
	echo 2_second >> build/ran.txt
	cp $< $@

$(RESULTS)/3_third.txt: $(RESULTS)/2_second.txt source/third.txt
	echo third >> build/ran.txt
	! grep -q fail source/third.txt
	cat $^ > $@
	echo mode $(THIRD_MODE) >> $@

check-result:
	echo check-result >> build/ran.txt
	test -s $(RESULTS)/3_third.txt

check-marker:
	echo check-marker >> build/ran.txt
	test ! -e source/broken

# make variables for flow/stage.py
stage_names = $(foreach name,$(STAGE_VARIABLES),$(if $(findstring *,$(name)),,$(name)))
stage_matches = $(filter $(subst *,%,$(filter-out $(stage_names),$(STAGE_VARIABLES))),$(.VARIABLES))
stage-variables:
	@:$(foreach name,$(stage_names) $(stage_matches),$(info $(name)=$($(name))))
