# barreleye_rc build

DESIGN := barreleye_rc
DESIGN_JSON ?= design.json
BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
THREADS := 8

export TMPDIR := /tmp
export TERM ?= dumb

OPENROAD := openroad -no_init -exit -threads $(THREADS)
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
LIBRARY := flow/lib/kit.tcl flow/lib/report.tcl
SDC := constraints/barreleye_rc.sdc

.PHONY: all synth floorplan place check images cts route gds ci clean FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb

# Stage stamps
# A stamp holds the hash of its stage's inputs and is rewritten only when that content changes. Stages depend on
# stamps, not on the sources, because the checkout is laid anew each time while build/ stays.
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(BUILD)/reports
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run an OpenROAD stage into its log, and show the log's end on failure
define run_stage
	@echo "$(1): running, log in $(LOGS)/$(1).log"
	@$(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@grep -ah "^report:\|^floorplan:\|^scan:" $(LOGS)/$(1).log || true
endef

# Synthesis
$(STAMPS)/synth: FORCE
	@test -f $(DESIGN_JSON) || (echo "synth: $(DESIGN_JSON) not found"; exit 1)
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FLOW)/setup.tcl $(FLOW)/synth.tcl $(FLOW)/abc.script)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@echo "synth: running, log in $(LOGS)/1_synth.log"
	@RTL_FILES="$(RTL_FILES)" yosys -q -l $(LOGS)/1_synth.log -c $(FLOW)/synth.tcl > /dev/null 2>&1 || \
		(grep -i -B5 error $(LOGS)/1_synth.log | tail -30; exit 1)
	@grep -E "cells$$|Chip area|sdf|dfrbp" $(BUILD)/reports/synth_logic_stat.txt

# Floorplan, scan flops, pins and power grid
$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$(BUILD)/1_synth.v $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/floorplan.tcl $(FLOW)/pins.tcl $(FLOW)/pdn.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,2_floorplan,$(FLOW)/floorplan.tcl)

# Global placement, scan chains, repair and legalization
$(STAMPS)/place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/place.tcl $(FLOW)/scan.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(FLOW)/place.tcl)

# Checks of the placed design
# Each runs in its own session, so that one mode's constraints never mix with another's.
check: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
		echo "check_flow_place: $$mode"; \
		CHECK_MODE=$$mode $(OPENROAD) scripts/check_flow_place.tcl > $(LOGS)/check_flow_place_$$mode.log 2>&1; \
		status=$$?; grep -ah "^check" $(LOGS)/check_flow_place_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done
	@$(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -ah "^check" $(LOGS)/check_floorplan.log; test $$status -eq 0

# Pictures of the floorplan and the placed design
# The display settings need the GUI, which runs under a virtual display (Debian package xvfb).
images: $(BUILD)/2_floorplan.odb $(BUILD)/3_place.odb
	@for stage in 2_floorplan 3_place; do \
		IMAGE_STAGE=$$stage xvfb-run -a openroad -no_init -gui -threads 2 $(FLOW)/images.tcl \
			> $(LOGS)/images_$$stage.log 2>&1 || (tail -20 $(LOGS)/images_$$stage.log; exit 1); \
	done
	@die=$$(awk '/^die_um/ {print "--width", $$2, "--height", $$3}' $(BUILD)/reports/floorplan_area.txt); \
		for map in density rudy; do \
			python3 scripts/heatmap_png.py $(BUILD)/images/3_place_$$map.csv $(BUILD)/images/3_place_$$map.png $$die || exit 1; \
		done
	@ls $(BUILD)/images/*.png

# Later stages
cts route gds:
	@echo "$@: not part of the flow yet"
	@exit 1

# Checks of every landing
ci:
	@scripts/ci.sh

clean:
	rm -rf $(BUILD)

FORCE:
