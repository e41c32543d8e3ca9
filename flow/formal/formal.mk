FORMAL_WORK ?= build/formal
FORMAL_FOLDER = $(abspath $(FORMAL_WORK))
FORMAL_UNITS ?= $(CURDIR)/rtl/top
FORMAL_PROOFS ?= miss_count drop_count
SBY ?= sby

FORMAL_CASES = $(CURDIR)/tests/cases/formal
FORMAL_SELF = $(FORMAL_FOLDER)/selftest

# sby ends with status 0 only when no check failed within the depth
.PHONY: counter-proof counter-proof-selftest
counter-proof:
	@mkdir -p $(FORMAL_FOLDER)
	@failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  cd $(CURDIR) && FORMAL_UNITS=$(abspath $(FORMAL_UNITS)) $(SBY) -f -d $(FORMAL_FOLDER)/$$proof \
	    $(FORMAL_CASES)/$$proof.sby > $(FORMAL_FOLDER)/$$proof.log 2>&1 || failed=1; \
	  sed -n -E "s/^SBY .*\] (summary: +failed assertion|DONE)/counter-proof: $$proof \1/p" $(FORMAL_FOLDER)/$$proof.log; \
	  grep -q 'DONE (PASS' $(FORMAL_FOLDER)/$$proof.log || failed=1; \
	done; \
	test $$failed = 0

# copy both units with a case applied to one; a case that no longer changes it fails: $(1) case, $(2) unit
define formal_patch
	@mkdir -p $(FORMAL_SELF)/$(1)/units
	cp $(FORMAL_UNITS)/gsdf_reduce.v $(FORMAL_UNITS)/gsdf_pose_in.v $(FORMAL_SELF)/$(1)/units
	sed -f $(FORMAL_CASES)/$(1).sed $(FORMAL_UNITS)/$(2) > $(FORMAL_SELF)/$(1)/units/$(2)
	@if cmp -s $(FORMAL_UNITS)/$(2) $(FORMAL_SELF)/$(1)/units/$(2); then \
	  echo "counter-proof selftest: $(1) changes nothing in $(2)"; exit 1; fi
endef

# each bad unit must fail its proof on the named check: $(1) case, $(2) units, $(3) proof, $(4) check
define formal_expect_fail
	@if $(MAKE) --no-print-directory counter-proof FORMAL_UNITS=$(2) FORMAL_PROOFS=$(3) \
	  FORMAL_WORK=$(FORMAL_SELF)/$(1); then echo "counter-proof selftest: $(1) passed"; exit 1; fi
	@grep -q -E 'failed assertion .*\.$(4) at' $(FORMAL_SELF)/$(1)/$(3).log || \
	  { echo "counter-proof selftest: $(1) failed without $(4)"; exit 1; }
	@echo "counter-proof selftest: $(1) fails as it must"
endef

# each case is one edit of the release 1.1 units that the specification rules out
counter-proof-selftest:
	rm -rf $(FORMAL_SELF)
	$(call formal_patch,miss_clear_drops_increment,gsdf_reduce.v)
	$(call formal_patch,drop_clear_drops_increment,gsdf_pose_in.v)
	$(call formal_patch,miss_clear_twice,gsdf_reduce.v)
	$(call formal_patch,drop_clear_twice,gsdf_pose_in.v)
	$(call formal_patch,miss_unsaturated,gsdf_reduce.v)
	$(call formal_patch,drop_unsaturated,gsdf_pose_in.v)
	$(call formal_patch,drop_reset_hold,gsdf_pose_in.v)
	$(call formal_expect_fail,miss_clear_drops_increment,$(FORMAL_SELF)/miss_clear_drops_increment/units,miss_count,clear_keeps_next)
	$(call formal_expect_fail,drop_clear_drops_increment,$(FORMAL_SELF)/drop_clear_drops_increment/units,drop_count,clear_keeps_next)
	$(call formal_expect_fail,miss_clear_twice,$(FORMAL_SELF)/miss_clear_twice/units,miss_count,saturating_add)
	$(call formal_expect_fail,drop_clear_twice,$(FORMAL_SELF)/drop_clear_twice/units,drop_count,saturating_add)
	$(call formal_expect_fail,miss_unsaturated,$(FORMAL_SELF)/miss_unsaturated/units,miss_count,never_wraps)
	$(call formal_expect_fail,drop_unsaturated,$(FORMAL_SELF)/drop_unsaturated/units,drop_count,never_wraps)
	$(call formal_expect_fail,drop_reset_hold,$(FORMAL_SELF)/drop_reset_hold/units,drop_count,reset_clears)
	@echo "counter-proof selftest: all seven bad inputs fail on the expected check"
