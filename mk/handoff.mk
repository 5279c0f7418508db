# Hand-off views of both levels, from the final databases of the build
# (after `make signoff`, those it signed off): GDS, LEF, late and early
# Liberty at SS, TT and FF, netlist, SPEF and one SDC per mode, in
# build/handoff/LEVEL/.
# The slice's LEF and Liberty are the views that the top was built and
# signed off against; the top's are written in the same way. The kit's
# extraction rules have one RC corner, so the SPEF of each corner is the one
# extraction of the final stage.

HANDOFF := build/handoff
CORNERS := SS TT FF
MODES := func shift

.PHONY: handoff
handoff: $(HANDOFF)/walnut_slice/done $(HANDOFF)/walnut_rx/done $(HANDOFF)/read.log

$(HANDOFF)/walnut_slice/done: $(SLICE)/final.gds $(SLICE)/final/abstract.done flow/handoff.tcl flow/test_mode_case.tcl
	mkdir -p $(@D)
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final/walnut_slice.lef $(@D)/
	mv $(@D)/final.gds $(@D)/walnut_slice.gds
	mv $(@D)/final.v $(@D)/walnut_slice.v
	for corner in $(CORNERS); do \
		cp $(SLICE)/final/walnut_slice_$$corner.lib $(SLICE)/final/walnut_slice_$${corner}_early.lib $(@D)/ && \
		cp $(SLICE)/final.spef $(@D)/walnut_slice_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do \
		DESIGN=walnut_slice STAGE=final CORNER=SS MODE=$$mode $(OPENROAD) -log $(@D)/sdc_$$mode.log flow/handoff.tcl \
			> /dev/null || exit 1; \
	done
	touch $@

$(HANDOFF)/walnut_rx/done: $(TOP)/final.gds $(HANDOFF)/walnut_slice/done flow/handoff.tcl flow/test_mode_case.tcl flow/abstract.tcl \
		flow/timing_view.tcl flow/level_session.tcl
	mkdir -p $(@D)
	cp $(TOP)/final.gds $(@D)/walnut_rx.gds
	cp $(TOP)/final.v $(@D)/walnut_rx.v
	for corner in $(CORNERS); do \
		DESIGN=walnut_rx STAGE=final VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(@D)/model_$$corner.log \
			flow/abstract.tcl > /dev/null || exit 1; \
		DESIGN=walnut_rx STAGE=final VIEW_DIR=$(@D) CORNER=$$corner $(OPENROAD) -log $(@D)/views_$$corner.log \
			flow/timing_view.tcl > /dev/null || exit 1; \
		cp $(TOP)/final.spef $(@D)/walnut_rx_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do \
		DESIGN=walnut_rx STAGE=final CORNER=SS MODE=$$mode $(OPENROAD) -log $(@D)/sdc_$$mode.log flow/handoff.tcl \
			> /dev/null || exit 1; \
	done
	touch $@

# The views read in a plain OpenSTA session with the kit's Liberty and the
# hand-off files alone, at SS and FF; any warning or error fails the step.
$(HANDOFF)/read.log: $(HANDOFF)/walnut_slice/done $(HANDOFF)/walnut_rx/done targets/handoff_read.tcl
	rm -f $@.part
	for level in walnut_slice walnut_rx; do \
		for mode in $(MODES); do \
			for corner in SS FF; do \
				log=$(HANDOFF)/read_$${level}_$${mode}_$$corner.log; \
				HANDOFF=$(HANDOFF) LEVEL=$$level MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit \
					targets/handoff_read.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
				if grep -E '^(Warning|Error)' $$log; then exit 1; fi; \
				cat $$log >> $@.part; \
			done; \
		done; \
	done
	mv $@.part $@

# Port paths of walnut_rx through its hand-off model against flat timing of
# the same files, at SS and FF, for the hand-off record (a report)
.PHONY: model-ports
model-ports: $(HANDOFF)/walnut_rx/done targets/model_ports.tcl
	for view in model flat; do \
		for corner in SS FF; do \
			HANDOFF=$(HANDOFF) VIEW=$$view CORNER=$$corner sta -no_init -no_splash -exit -threads 2 \
				targets/model_ports.tcl > $(HANDOFF)/model_ports_$${view}_$$corner.log 2>&1 || exit 1; \
		done; \
	done
	grep -h ' setup ' $(HANDOFF)/model_ports_*.log | sort > $(HANDOFF)/model_ports.txt
	cat $(HANDOFF)/model_ports.txt
