# the whole-die layout deck that the sign-off command runs on either level (decks.own), and its
# self-test on drawn cases: make drc-selftest
DRC_DECK ?= flow/drc/whole_die.drc
DRC_CASES ?= tests/cases/drc/spacing_cases.txt
DRC_SELFTEST ?= build/drc/selftest

.PHONY: drc-selftest
drc-selftest:
	$(PYTHON) flow/drc/selftest.py $(DRC_DECK) $(DRC_CASES) $(DRC_SELFTEST)
