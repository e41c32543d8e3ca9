# whole sign-off runs, each recorded in runs/signoff.csv, with a short excerpt in runs/
.PHONY: signoff-part signoff-top signoff-excerpts gatesim-figures
signoff-part:
	signoff run signoff/gsdf_part.toml --record; \
	  status=$$?; $(MAKE) --no-print-directory signoff-excerpts SIGNOFF_EXCERPTS=gsdf_part; exit $$status

signoff-top:
	signoff run signoff/gsdf_top.toml --record; \
	  status=$$?; $(MAKE) --no-print-directory signoff-excerpts SIGNOFF_EXCERPTS=gsdf_top; exit $$status

# the excerpt of each level named, with the commit that made its run
SIGNOFF_EXCERPTS ?= gsdf_part gsdf_top
signoff-excerpts:
	for name in $(SIGNOFF_EXCERPTS); do \
	  if [ -f build/signoff/$$name/report.json ]; then \
	    $(PYTHON) flow/signoff/excerpt.py build/signoff/$$name/report.json $$(git rev-parse --short HEAD) \
	      > runs/signoff_$$name.txt || exit 1; fi; \
	done

# latency figures of the top's final-netlist simulation in the last sign-off run;
# a log with a three-cycle pass-through must fail
gatesim-figures:
	! $(PYTHON) flow/signoff/gatesim_figures.py tests/cases/gatesim/late final > /dev/null 2>&1
	( echo "# made by make gatesim-figures (flow/signoff/gatesim_figures.py) from build/signoff/gsdf_top"; \
	  $(PYTHON) flow/signoff/gatesim_figures.py build/signoff/gsdf_top final ) > runs/gatesim_top.txt

# what make signoff would redo and why, without running or dating anything
.PHONY: signoff-plan stage-variables stage-selftest
signoff-plan:
	$(PYTHON) flow/stage.py plan --table $(SIGNOFF_TABLE) --stamps $(SIGNOFF_STAMPS)

# make variables, one NAME=VALUE line each, for the hashes of flow/stage.py; a name with *
# stands for every variable that matches it
stage_names = $(foreach name,$(STAGE_VARIABLES),$(if $(findstring *,$(name)),,$(name)))
stage_matches = $(filter $(subst *,%,$(filter-out $(stage_names),$(STAGE_VARIABLES))),$(.VARIABLES))
stage-variables:
	@:$(foreach name,$(stage_names) $(stage_matches),$(info $(name)=$($(name))))

# flow/stage.py on the three stages of tests/cases/stage. Copies of it that leave the dates
# alone, hash no file content, do not age the outputs of a stage to redo or keep the checkout's
# folder in the stamps must run the first case and fail the named one. The dots in the edits stand for commas, at which call would split.
STAGE_SELFTEST ?= build/stage_selftest
stage_broken = sed '$(2)' flow/stage.py > $(STAGE_SELFTEST)/$(1).py && \
  ! cmp -s flow/stage.py $(STAGE_SELFTEST)/$(1).py && \
  ! $(PYTHON) tests/cases/stage/selftest.py --script $(STAGE_SELFTEST)/$(1).py --work $(STAGE_SELFTEST)/$(1) \
    > $(STAGE_SELFTEST)/$(1).txt && \
  grep -q '^PASS first run:' $(STAGE_SELFTEST)/$(1).txt && grep -q '^FAIL $(3):' $(STAGE_SELFTEST)/$(1).txt && \
  echo "PASS the copy with $(subst _, ,$(1)) fails the case $(3)"
stage-selftest:
	rm -rf $(STAGE_SELFTEST)
	mkdir -p $(STAGE_SELFTEST)
	$(PYTHON) tests/cases/stage/selftest.py --script flow/stage.py --work $(STAGE_SELFTEST)/stage
	$(call stage_broken,no_dating,s/os.utime(path. ns=(time_ns. time_ns))/pass/,one byte)
	$(call stage_broken,no_content,s/hashlib.file_digest(source. "sha256")/hashlib.sha256()/,one byte)
	$(call stage_broken,no_aging,s/os.utime(path. (0. 0))/pass/,changed output)
	$(call stage_broken,absolute_stamps,s/^ROOTS = .*/ROOTS = []/,moved checkout)
