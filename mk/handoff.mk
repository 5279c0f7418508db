# Hand-off views of both levels, from the final databases of the build
# (after `make signoff`, those it signed off): GDS, LEF, Liberty at SS, TT
# and FF, netlist, SPEF and one SDC per mode, in build/handoff/LEVEL/.
# The slice's LEF and Liberty are the views that the top was built and
# signed off against; the top's are written by flow/handoff.tcl. The kit's
# extraction rules have one RC corner, so the SPEF of each corner is the one
# extraction of the final stage.

HANDOFF := build/handoff
CORNERS := SS TT FF
MODES := func shift

.PHONY: handoff
handoff: $(HANDOFF)/walnut_slice/done $(HANDOFF)/walnut_rx/done $(HANDOFF)/read.log

$(HANDOFF)/walnut_slice/done: $(SLICE)/final.gds $(SLICE)/final/abstract.done flow/handoff.tcl
	mkdir -p $(@D)
	cp $(SLICE)/final.gds $(SLICE)/final.v $(SLICE)/final/walnut_slice.lef $(@D)/
	mv $(@D)/final.gds $(@D)/walnut_slice.gds
	mv $(@D)/final.v $(@D)/walnut_slice.v
	for corner in $(CORNERS); do \
		cp $(SLICE)/final/walnut_slice_$$corner.lib $(@D)/ && \
		cp $(SLICE)/final.spef $(@D)/walnut_slice_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do \
		DESIGN=walnut_slice WHAT=sdc MODE=$$mode $(OPENROAD) -log $(@D)/sdc_$$mode.log flow/handoff.tcl \
			> /dev/null || exit 1; \
	done
	touch $@

$(HANDOFF)/walnut_rx/done: $(TOP)/final.gds $(HANDOFF)/walnut_slice/done flow/handoff.tcl
	mkdir -p $(@D)
	cp $(TOP)/final.gds $(@D)/walnut_rx.gds
	cp $(TOP)/final.v $(@D)/walnut_rx.v
	for corner in $(CORNERS); do \
		DESIGN=walnut_rx WHAT=model CORNER=$$corner $(OPENROAD) -log $(@D)/model_$$corner.log flow/handoff.tcl \
			> /dev/null || exit 1; \
		cp $(TOP)/final.spef $(@D)/walnut_rx_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do \
		DESIGN=walnut_rx WHAT=sdc MODE=$$mode $(OPENROAD) -log $(@D)/sdc_$$mode.log flow/handoff.tcl \
			> /dev/null || exit 1; \
	done
	touch $@

# The views read in a plain OpenSTA session with the kit's Liberty and the
# hand-off files alone; any warning or error fails the step.
$(HANDOFF)/read.log: $(HANDOFF)/walnut_slice/done $(HANDOFF)/walnut_rx/done targets/handoff_read.tcl
	for level in walnut_slice walnut_rx; do \
		for mode in $(MODES); do \
			log=$(HANDOFF)/read_$${level}_$$mode.log; \
			HANDOFF=$(HANDOFF) LEVEL=$$level MODE=$$mode sta -no_init -no_splash -exit targets/handoff_read.tcl \
				> $$log 2>&1 || { tail -5 $$log; exit 1; }; \
			if grep -E '^(Warning|Error)' $$log; then exit 1; fi; \
		done; \
	done
	cat $(HANDOFF)/read_*_*.log > $@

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
