# Release 1.2: the LOOP_FREQ register, as an ECO on the signed-off top
#
# The frozen design's sources stay as they are, so that the targets above
# still build release 1.1. The patches in eco/ apply to a copy of the
# sources in build/eco, and the ECO's stages work on the top's final
# database in build/walnut_rx_eco.

ECO_SOURCE := build/eco
ECO_TOP := build/walnut_rx_eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source synth-eco

eco-source: $(ECO_SOURCE)/patched

# Patched copy of the sources, and the patched model's LOOP_FREQ after each
# word of every test case, which the bench reads from $(ECO_SOURCE)/cases
$(ECO_SOURCE)/patched: $(ECO_PATCHES) $(wildcard rtl/* tb/* model/*.py tests/cases/*/*.hex)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/model/loop_freq.py --cases tests/cases --out $(ECO_SOURCE)/cases
	touch $@

# Checksums of the patched RTL, rewritten only when its content changes, so
# that a change to the bench or model patches alone synthesizes nothing
$(ECO_TOP)/rtl.sha1: $(ECO_SOURCE)/patched
	mkdir -p $(@D)
	sha1sum $(ECO_SOURCE)/rtl/* > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the patched RTL, with the frozen synthesis script
synth-eco: $(ECO_TOP)/synth.v

$(ECO_TOP)/synth.v: $(ECO_TOP)/rtl.sha1 flow/synth.tcl flow/synth_cells.tcl flow/kit.tcl flow/walnut_rx.tcl flow/walnut_rx_eco.tcl \
		build/kit/unpacked $(SLICE)/abstract.done
	mkdir -p $(@D)/logs
	DESIGN=walnut_rx_eco $(TIMED) $(@D)/logs/synth.time $(YOSYS) -c flow/synth.tcl -l $(@D)/logs/synth.log

# The ECO's stages on the top's final database. Each saves its database in
# build/walnut_rx_eco; final.tcl and shift.tcl finish it as they finish the
# top.
ECO_STAGE_INPUTS := flow/setup.tcl flow/kit.tcl flow/report.tcl flow/walnut_rx.tcl flow/walnut_rx_eco.tcl \
	constraints/walnut_rx.func.sdc

.PHONY: eco-top eco-images
eco-top: $(ECO_TOP)/final.gds $(ECO_TOP)/images/final.png eco-images

$(ECO_TOP)/func_eco.odb: $(TOP)/final.odb $(TOP)/final.spef $(ECO_TOP)/synth.v flow/func_eco.tcl $(ECO_STAGE_INPUTS)
	mkdir -p $(@D)/logs
	DESIGN=walnut_rx_eco $(TIMED) $(@D)/logs/func_eco.time $(OPENROAD) -log $(@D)/logs/func_eco.log flow/func_eco.tcl

# $(call func_eco_route,SCRIPT,SOURCE,TARGET): a stage that ends in a
# detailed route, run again after a stop on a pin without an access point
# (DRT-1231) as the timing ECO's passes are
define func_eco_route
	rm -f $(@D)/logs/$(3)_again*.log $(@D)/logs/$(3)_stops.log
	DESIGN=walnut_rx_eco ECO_SOURCE=$(2) ECO_TARGET=$(3) $(TIMED) $(@D)/logs/$(3).time \
		$(OPENROAD) -log $(@D)/logs/$(3).log $(1) \
		|| { log=$(@D)/logs/$(3).log; \
		for attempt in 1 2 3; do \
			grep -q 'DRT-1231' $$log || exit 1; \
			cat $$log >> $(@D)/logs/$(3)_stops.log; \
			DESIGN=walnut_rx_eco ECO_TARGET=$(3) ROUTE_LOG=$(@D)/logs/$(3)_stops.log $(OPENROAD) \
				-log $(@D)/logs/$(3)_again$$attempt.log flow/eco_route_again.tcl && exit 0; \
			log=$(@D)/logs/$(3)_again$$attempt.log; \
		done; exit 1; }
endef

$(ECO_TOP)/func_eco_route.odb: $(ECO_TOP)/func_eco.odb flow/func_eco_route.tcl flow/eco_route_again.tcl $(ECO_STAGE_INPUTS)
	$(call func_eco_route,flow/func_eco_route.tcl,func_eco,func_eco_route)

$(ECO_TOP)/func_eco_route.spef: $(ECO_TOP)/func_eco_route.odb flow/extract.tcl $(ECO_STAGE_INPUTS)
	DESIGN=walnut_rx_eco STAGE=func_eco_route $(OPENROAD) -log $(@D)/logs/extract_func_eco_route.log flow/extract.tcl

$(ECO_TOP)/func_eco_repair.odb: $(ECO_TOP)/func_eco_route.odb $(ECO_TOP)/func_eco_route.spef flow/func_eco_repair.tcl \
		flow/eco_route_again.tcl $(ECO_STAGE_INPUTS)
	$(call func_eco_route,flow/func_eco_repair.tcl,func_eco_route,func_eco_repair)

$(ECO_TOP)/final.odb: $(ECO_TOP)/func_eco_repair.odb flow/final.tcl flow/shift.tcl flow/test_mode_case.tcl \
		constraints/walnut_rx.shift.sdc $(ECO_STAGE_INPUTS)
	DESIGN=walnut_rx_eco FINAL_SOURCE=func_eco_repair $(TIMED) $(@D)/logs/final.time $(OPENROAD) \
		-log $(@D)/logs/final.log flow/final.tcl
	DESIGN=walnut_rx_eco STAGE=final $(OPENROAD) -log $(@D)/logs/final_shift.log flow/shift.tcl

# The DEF's design is walnut_rx, which names the GDS's top cell.
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(SLICE)/final.gds flow/stream_gds.py
	$(TIMED) $(@D)/logs/stream_gds.time $(KLAYOUT) -r flow/stream_gds.py -rd design=walnut_rx \
		-rd routed=$(ECO_TOP)/final.def -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd "lefs=$(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
		$(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
		$(FINAL_LEFS_walnut_rx)" -rd "empty=$(EMPTY_walnut_rx)" \
		-rd "cells=$(KIT_GDS) $(MACRO_GDS_walnut_rx)" -rd output=$@ > $(@D)/logs/stream_gds.log 2>&1 \
		|| (tail $(@D)/logs/stream_gds.log; exit 1)

FINAL_LEFS_walnut_rx_eco := $(FINAL_LEFS_walnut_rx)
WIDTH_walnut_rx_eco := $(WIDTH_walnut_rx)
HEIGHT_walnut_rx_eco := $(HEIGHT_walnut_rx)

# The ECO'd top with the patch's cells marked, whole and within 20 um of the
# patch
eco-images: $(ECO_TOP)/images/patch.png $(ECO_TOP)/images/patch_detail.png

$(ECO_TOP)/images/patch.png: $(ECO_TOP)/final.odb flow/eco_image.py
	mkdir -p $(@D)
	$(KLAYOUT) -r flow/eco_image.py -rd layout=$(ECO_TOP)/final.def -rd "lefs=$(KIT_LEF)/asap7_tech_1x_201209.lef \
		$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(FINAL_LEFS_walnut_rx)" -rd prefix=loop_freq_ \
		-rd image=$@ -rd width=$(WIDTH_walnut_rx) -rd height=$(HEIGHT_walnut_rx)

$(ECO_TOP)/images/patch_detail.png: $(ECO_TOP)/final.odb flow/eco_image.py
	mkdir -p $(@D)
	$(KLAYOUT) -r flow/eco_image.py -rd layout=$(ECO_TOP)/final.def -rd "lefs=$(KIT_LEF)/asap7_tech_1x_201209.lef \
		$(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
		$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(FINAL_LEFS_walnut_rx)" -rd prefix=loop_freq_ \
		-rd around=20 -rd image=$@ -rd width=700 -rd height=1050

# Slack and clock skew of the LOOP_FREQ read path on the ECO'd top, one
# corner a session
.PHONY: loop-freq-paths
loop-freq-paths: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef targets/loop_freq_paths.tcl
	mkdir -p build/targets_eco
	rm -f build/targets_eco/loop_freq_paths.txt
	for corner in SS FF; do \
		CORNER=$$corner openroad -no_init -no_splash -exit -threads 4 targets/loop_freq_paths.tcl \
			> build/targets_eco/loop_freq_paths_$$corner.log 2>&1 || { tail -5 build/targets_eco/loop_freq_paths_$$corner.log; exit 1; }; \
		grep -E '^(LOOP_FREQ|Clock at|Skew)' build/targets_eco/loop_freq_paths_$$corner.log >> build/targets_eco/loop_freq_paths.txt; \
	done
	cat build/targets_eco/loop_freq_paths.txt
