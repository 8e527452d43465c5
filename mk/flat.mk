# Flat timing and clock window across the levels

# Sign-off output folders of each level
# A placed top can stand in for its folder, as a netlist and one parasitics
# file (FLAT_TOP_NETLIST, FLAT_TOP_SPEF).
FLAT_SLICE ?= build/signoff/sav_slice
FLAT_CONFIRM ?= build/signoff/sav_confirm
FLAT_TOP ?= build/signoff/sav_top
FLAT_TOP_NETLIST ?=
FLAT_TOP_SPEF ?=

FLAT_INPUTS = --slice $(FLAT_SLICE) --confirm $(FLAT_CONFIRM) --top $(FLAT_TOP) \
  $(if $(FLAT_TOP_NETLIST),--top-netlist $(FLAT_TOP_NETLIST)) $(if $(FLAT_TOP_SPEF),--top-spef $(FLAT_TOP_SPEF))

.PHONY: flat-timing flat-timing-bad clock-window clock-window-bad

flat-timing: libs
	scripts/flat_timing.sh $(FLAT_INPUTS)

flat-timing-bad: libs
	tests/cases/flat_timing_bad/run.sh $(FLAT_INPUTS)

clock-window: libs
	scripts/clock_window.sh $(FLAT_INPUTS)

clock-window-bad: libs
	tests/cases/clock_window_bad/run.sh $(FLAT_INPUTS)
