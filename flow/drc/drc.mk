# the corner-to-corner deck that the sign-off command runs on the whole die (decks.own), and its
# self-test on drawn cases: make drc-corner-selftest
DRC_CORNER_DECK ?= flow/drc/corner_spacing.drc
DRC_CORNER_CASES ?= tests/cases/drc/corner_cases.txt
DRC_SELFTEST ?= build/drc/selftest

.PHONY: drc-corner-selftest
drc-corner-selftest:
	$(PYTHON) flow/drc/selftest.py $(DRC_CORNER_DECK) $(DRC_CORNER_CASES) $(DRC_SELFTEST)
