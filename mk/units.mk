# Figures of the slice by unit: a quick synthesis of every unit alone, for
# the working tree and release 1.2, and the routed slice's power

UNITS_OUT := build/units
UNITS := walnut_slice_ffe walnut_slice_rotator walnut_slice_gradient walnut_slice_decision \
	walnut_slice_accumulator walnut_slice_taps walnut_slice
RELEASE_RTL := tests/equivalence/release_1_2
RELEASE_SLICE_RTL := $(RELEASE_RTL)/release_walnut_slice.v $(wildcard $(RELEASE_RTL)/release_walnut_slice_*.v) \
	$(RELEASE_RTL)/walnut_config.vh
UNIT_SYNTH_INPUTS := flow/unit_synth.tcl flow/synth_cells.tcl flow/kit.tcl flow/walnut_slice.tcl build/kit/unpacked
UNITS_NETLIST ?= $(SLICE)/final.v
UNITS_LAYOUT ?= $(SLICE)/final.def
UNITS_POWER_TABLE ?= build/signoff/walnut_slice/power/instances.tsv
UNITS_OWNERS ?= $(SLICE)/reports/flop_owners.txt
UNITS_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: unit-report unit-power clean-units

unit-report: $(UNITS_OUT)/synthesis.txt
unit-power: $(UNITS_OUT)/power.txt

# Outputs removed by make clean
clean: clean-units
clean-units:
	rm -rf $(UNITS_OUT)

# One run a unit and RTL version
$(UNITS_OUT)/current/%.txt: $(SLICE_RTL) $(UNIT_SYNTH_INPUTS)
	mkdir -p $(@D)
	rm -f $@
	UNIT=$* UNIT_OUT=$(@D) $(TIMED) $(@D)/$*.time $(YOSYS) -c flow/unit_synth.tcl -l $(@D)/$*.log

$(UNITS_OUT)/release/%.txt: $(RELEASE_SLICE_RTL) $(UNIT_SYNTH_INPUTS)
	mkdir -p $(@D)
	rm -f $@
	UNIT=$* RELEASE_RTL=$(RELEASE_RTL) UNIT_OUT=$(@D) $(TIMED) $(@D)/$*.time $(YOSYS) -c flow/unit_synth.tcl \
		-l $(@D)/$*.log

# The units as instanced count the FFE, rotator and decision of both lanes,
# and the rest of the slice is what its own run has beyond them.
LANE_UNITS := walnut_slice_ffe walnut_slice_rotator walnut_slice_decision
$(UNITS_OUT)/synthesis.txt: $(UNITS:%=$(UNITS_OUT)/release/%.txt) $(UNITS:%=$(UNITS_OUT)/current/%.txt)
	awk -v order="$(UNITS)" -v lane_units="$(LANE_UNITS)" ' \
		function row(name, a, b) { \
			printf "%-24s %8d %8d %7d %7d %9.1f %9.1f %+7.1f%%\n", name, a[1], b[1], a[2], b[2], a[3], b[3], \
				a[3] ? 100 * (b[3] - a[3]) / a[3] : 0 } \
		FILENAME ~ /\/release\// { release[$$1, 1] = $$2; release[$$1, 2] = $$3; release[$$1, 3] = $$4; next } \
		{ current[$$1, 1] = $$2; current[$$1, 2] = $$3; current[$$1, 3] = $$4 } \
		END { \
			print "Quick synthesis by unit, release 1.2 against the working tree, each unit alone"; \
			printf "%-24s %8s %8s %7s %7s %9s %9s %8s\n", "unit", "cells", "cells", "flops", "flops", \
				"area_um2", "area_um2", "area"; \
			printf "%-24s %8s %8s %7s %7s %9s %9s %8s\n", "", "1.2", "now", "1.2", "now", "1.2", "now", "change"; \
			count = split(order, units, " "); \
			split(lane_units, lanes, " "); \
			for (i in lanes) copies[lanes[i]] = 2; \
			for (i = 1; i <= count; i++) { \
				unit = units[i]; \
				for (k = 1; k <= 3; k++) { a[k] = release[unit, k]; b[k] = current[unit, k] } \
				if (unit == "walnut_slice") { \
					row("units as instanced", sum_a, sum_b); \
					row(unit, a, b); \
					for (k = 1; k <= 3; k++) { rest_a[k] = a[k] - sum_a[k]; rest_b[k] = b[k] - sum_b[k] } \
					row("rest of the slice", rest_a, rest_b); \
					continue; \
				} \
				row(unit, a, b); \
				weight = (unit in copies) ? copies[unit] : 1; \
				for (k = 1; k <= 3; k++) { sum_a[k] += weight * a[k]; sum_b[k] += weight * b[k] } \
			} \
		}' $^ > $@.new
	mv $@.new $@
	cat $@

# Power by unit of a routed slice. It runs every time, and a missing input is
# left to the script, which fails on it.
.PHONY: $(UNITS_OUT)/power.txt
$(UNITS_OUT)/power.txt:
	mkdir -p $(@D)
	rm -f $@
	python3 targets/unit_power.py $(UNITS_NETLIST) $(UNITS_POWER_TABLE) $(UNITS_OWNERS) --def $(UNITS_LAYOUT) \
		--lef $(UNITS_LEFS) > $@.new; \
		status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi
