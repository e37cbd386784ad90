# barreleye_rc build

DESIGN := barreleye_rc
DESIGN_JSON ?= design.json
BUILD := build/$(DESIGN)
FLOW := flow/$(DESIGN)
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
# Each stage pins its own thread count (flow/barreleye_rc/setup.tcl: 8 for placement and the tree, 14 for
# detailed routing), since placement and routing repeat exactly only at a fixed count.
THREADS := 8

export TMPDIR := /tmp
export TERM ?= dumb

OPENROAD := openroad -no_init -exit -threads $(THREADS)
RTL_FILES = $(shell jq -r '.files[]' $(DESIGN_JSON))
LIBRARY := flow/lib/kit.tcl flow/lib/report.tcl
SDC := constraints/barreleye_rc.sdc

.PHONY: all synth floorplan global_place place diodes cts diodes_tree grt route fix fix2 antenna skew fix3 antenna2 hold slew antenna4 hold2 antenna_margin electrical antenna3 final gds check trial_grt check_final check_gates views signoff images image_final ci clean FORCE
.PHONY: eco_synth eco eco_diff eco_equivalence

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
place: $(BUILD)/3_place.odb
diodes: $(BUILD)/3_2_diodes.odb
cts: $(BUILD)/4_cts.odb
diodes_tree: $(BUILD)/4_1_diodes.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
fix: $(BUILD)/5_4_fix.odb
fix2: $(BUILD)/5_5_fix.odb
antenna: $(BUILD)/5_7_antenna.odb
skew: $(BUILD)/5_7_skew.odb
fix3: $(BUILD)/5_8_fix.odb
antenna2: $(BUILD)/5_10_antenna.odb
hold: $(BUILD)/5_12_antenna.odb
slew: $(BUILD)/5_13_slew.odb
antenna4: $(BUILD)/5_14_antenna.odb
hold2: $(BUILD)/5_16_hold_antenna.odb
antenna_margin: $(BUILD)/5_18_antenna_margin.odb
electrical: $(BUILD)/5_14_electrical.odb
antenna3: $(BUILD)/5_16_antenna.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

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

# Global placement, scan chains and legalization
$(STAMPS)/global_place: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/global_place.tcl $(FLOW)/scan.tcl)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(call run_stage,3_1_global_place,$(FLOW)/global_place.tcl)

# Port buffers, repair and legalization
$(STAMPS)/place: $(BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(BUILD)/3_1_global_place.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/place.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(call run_stage,3_place,$(FLOW)/place.tcl)

# Antenna diodes at the memories (macro_diodes.tcl gives the case)
$(STAMPS)/diodes: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/diodes.tcl $(FLOW)/macro_diodes.tcl)

$(BUILD)/3_2_diodes.odb: export DIODES_STEP := place
$(BUILD)/3_2_diodes.odb: $(STAMPS)/diodes
	$(call run_stage,3_2_diodes,$(FLOW)/diodes.tcl)

# Clock tree, setup and hold repair
$(STAMPS)/cts: $(BUILD)/3_2_diodes.odb FORCE
	$(call stamp,$(BUILD)/3_2_diodes.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/clock.tcl $(FLOW)/clock_delay.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(call run_stage,4_cts,$(FLOW)/clock.tcl)

# Antenna diodes of the SRAM inputs behind the tree's new cells, and of the SRAM clock pins
$(STAMPS)/diodes_tree: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/diodes.tcl $(FLOW)/macro_diodes.tcl)

$(BUILD)/4_1_diodes.odb: export DIODES_STEP := tree
$(BUILD)/4_1_diodes.odb: $(STAMPS)/diodes_tree
	$(call run_stage,4_1_diodes,$(FLOW)/diodes.tcl)

# Global route and fill
$(STAMPS)/grt: $(BUILD)/4_1_diodes.odb FORCE
	$(call stamp,$(BUILD)/4_1_diodes.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/global_route.tcl)

$(BUILD)/5_1_grt.odb: $(STAMPS)/grt
	$(call run_stage,5_1_grt,$(FLOW)/global_route.tcl)

# Detailed route
$(STAMPS)/route_first: $(BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(BUILD)/5_1_grt.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/detail_route.tcl)

$(BUILD)/5_route_first.odb: $(STAMPS)/route_first
	$(call run_stage,5_route_first,$(FLOW)/detail_route.tcl)

# Antenna repair and rerouting
$(STAMPS)/route: $(BUILD)/5_route_first.odb FORCE
	$(call stamp,$(BUILD)/5_route_first.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna.tcl)

$(BUILD)/5_route.odb: $(STAMPS)/route
	$(call run_stage,5_route,$(FLOW)/route_antenna.tcl)

# Extraction of the routed design
$(STAMPS)/extract: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/route_extract.tcl)

$(BUILD)/5_route.spef: $(STAMPS)/extract
	$(call run_stage,5_route_extract,$(FLOW)/route_extract.tcl)

# Repair rounds on the routed database
# Each round repairs on the routed layout's own extraction, legalizes the cells it adds or resizes, and
# routes their nets and the nets that its source left with violations from a whole global route
# (route_fix.tcl). The first starts from the antenna stage, the second from the first.
$(STAMPS)/fix: $(BUILD)/5_route.spef FORCE
	$(call stamp,$(BUILD)/5_route.odb $(BUILD)/5_route.spef $(BUILD)/reports/route_drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_fix.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_4_fix.odb: export FIX_SOURCE := 5_route
$(BUILD)/5_4_fix.odb: export FIX_STAGE := 5_4_fix
$(BUILD)/5_4_fix.odb: export FIX_DRC := $(BUILD)/reports/route_drc.rpt
$(BUILD)/5_4_fix.odb: export FIX_SETUP_SEQUENCE := sizeup,swap
$(BUILD)/5_4_fix.odb: export FIX_SETUP_SHARE := 20
$(BUILD)/5_4_fix.odb: $(STAMPS)/fix
	$(call run_stage,5_4_fix,$(FLOW)/route_fix.tcl)

# Extraction of the first round's layout, in a session of its own
$(STAMPS)/fix2_extract: $(BUILD)/5_4_fix.odb FORCE
	$(call stamp,$(BUILD)/5_4_fix.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_4_fix.spef: export EXTRACT_STAGE := 5_4_fix
$(BUILD)/5_4_fix.spef: $(STAMPS)/fix2_extract
	$(call run_stage,5_4_fix_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/fix2: $(BUILD)/5_4_fix.spef FORCE
	$(call stamp,$(BUILD)/5_4_fix.odb $(BUILD)/5_4_fix.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_fix.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_5_fix.odb: export FIX_SOURCE := 5_4_fix
$(BUILD)/5_5_fix.odb: export FIX_STAGE := 5_5_fix
$(BUILD)/5_5_fix.odb: export FIX_DRC := $(BUILD)/reports/5_4_fix/drc.rpt
$(BUILD)/5_5_fix.odb: export FIX_SETUP_SEQUENCE := sizeup,swap
$(BUILD)/5_5_fix.odb: export FIX_SETUP_SHARE := 20
$(BUILD)/5_5_fix.odb: $(STAMPS)/fix2
	$(call run_stage,5_5_fix,$(FLOW)/route_fix.tcl)

# Antenna diodes on the nets that the repair rounds leave over a rule, placed and routed by the stage itself,
# in two rounds, each in a session of its own (route_antenna_fix.tcl gives the reason)
$(STAMPS)/antenna: $(BUILD)/5_5_fix.odb FORCE
	$(call stamp,$(BUILD)/5_5_fix.odb $(BUILD)/reports/5_5_fix/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_6_antenna.odb: export ANTENNA_SOURCE := 5_5_fix
$(BUILD)/5_6_antenna.odb: export ANTENNA_STAGE := 5_6_antenna
$(BUILD)/5_6_antenna.odb: $(STAMPS)/antenna
	$(call run_stage,5_6_antenna,$(FLOW)/route_antenna_fix.tcl)

$(STAMPS)/antenna2: $(BUILD)/5_6_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_6_antenna.odb $(BUILD)/reports/5_6_antenna/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_7_antenna.odb: export ANTENNA_SOURCE := 5_6_antenna
$(BUILD)/5_7_antenna.odb: export ANTENNA_STAGE := 5_7_antenna
$(BUILD)/5_7_antenna.odb: $(STAMPS)/antenna2
	$(call run_stage,5_7_antenna,$(FLOW)/route_antenna_fix.tcl)

# Third repair round on the antenna stage's layout, with buffering on every violating endpoint, then two
# more antenna rounds
# Run 18's two rounds of sizing left setup at -0.469 ns at slow on 33 endpoints, through single-drive gates
# on long routed nets that no sizing drives faster, a hold miss of -0.022 ns at fast and 30 capacitance
# misses on nets that the last rerouting lengthened (runs/floorplan.rst, run 18).
$(STAMPS)/fix3_extract: $(BUILD)/5_7_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_7_antenna.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_7_antenna.spef: export EXTRACT_STAGE := 5_7_antenna
$(BUILD)/5_7_antenna.spef: $(STAMPS)/fix3_extract
	$(call run_stage,5_7_antenna_extract,$(FLOW)/extract_stage.tcl)

# Clock skew trim on the extraction: delay cells on the branches whose flops arrive early (route_skew.tcl gives
# the cause). Not in the chain: run 20 put it before the third round, and its final layout read core skew
# 0.689, 0.592 and 0.494 ns (run 19: 0.802, 0.662, 0.546) but setup -0.508 ns at slow in sign-off's checks
# (run 19: -0.317 ns) and idle power 19.6% (18.6%), while the repair rounds' own view in mode free had gone
# from TNS -12.9 to -109.3 ns at the hold stage (runs/floorplan.rst, run 20). make skew builds it from the
# second antenna round's layout, for trials.
$(STAMPS)/skew: $(BUILD)/5_7_antenna.spef FORCE
	$(call stamp,$(BUILD)/5_7_antenna.odb $(BUILD)/5_7_antenna.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_skew.tcl $(FLOW)/spef_rename.py $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_7_skew.odb: export SKEW_SOURCE := 5_7_antenna
$(BUILD)/5_7_skew.odb: export SKEW_STAGE := 5_7_skew
$(BUILD)/5_7_skew.odb: $(STAMPS)/skew
	$(call run_stage,5_7_skew,$(FLOW)/route_skew.tcl)

$(STAMPS)/skew_extract: $(BUILD)/5_7_skew.odb FORCE
	$(call stamp,$(BUILD)/5_7_skew.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_7_skew.spef: export EXTRACT_STAGE := 5_7_skew
$(BUILD)/5_7_skew.spef: $(STAMPS)/skew_extract
	$(call run_stage,5_7_skew_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/fix3: $(BUILD)/5_7_antenna.spef FORCE
	$(call stamp,$(BUILD)/5_7_antenna.odb $(BUILD)/5_7_antenna.spef $(BUILD)/reports/5_7_antenna/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_fix.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_8_fix.odb: export FIX_SOURCE := 5_7_antenna
$(BUILD)/5_8_fix.odb: export FIX_STAGE := 5_8_fix
$(BUILD)/5_8_fix.odb: export FIX_DRC := $(BUILD)/reports/5_7_antenna/drc.rpt
$(BUILD)/5_8_fix.odb: export FIX_SETUP_SEQUENCE := sizeup,swap,buffer
$(BUILD)/5_8_fix.odb: export FIX_SETUP_SHARE := 100
$(BUILD)/5_8_fix.odb: $(STAMPS)/fix3
	$(call run_stage,5_8_fix,$(FLOW)/route_fix.tcl)

$(STAMPS)/antenna3: $(BUILD)/5_8_fix.odb FORCE
	$(call stamp,$(BUILD)/5_8_fix.odb $(BUILD)/reports/5_8_fix/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_9_antenna.odb: export ANTENNA_SOURCE := 5_8_fix
$(BUILD)/5_9_antenna.odb: export ANTENNA_STAGE := 5_9_antenna
$(BUILD)/5_9_antenna.odb: $(STAMPS)/antenna3
	$(call run_stage,5_9_antenna,$(FLOW)/route_antenna_fix.tcl)

$(STAMPS)/antenna4: $(BUILD)/5_9_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_9_antenna.odb $(BUILD)/reports/5_9_antenna/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_10_antenna.odb: export ANTENNA_SOURCE := 5_9_antenna
$(BUILD)/5_10_antenna.odb: export ANTENNA_STAGE := 5_10_antenna
$(BUILD)/5_10_antenna.odb: $(STAMPS)/antenna4
	$(call run_stage,5_10_antenna,$(FLOW)/route_antenna_fix.tcl)

# Last hold repair, checked on the extraction after each pass, then one more antenna round
# Each round's hold repair gave nets it had touched placement estimates and took a hidden miss for a mended
# one, so the same hold miss came back after every round (route_hold.tcl gives the case).
$(STAMPS)/hold_extract: $(BUILD)/5_10_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_10_antenna.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_10_antenna.spef: export EXTRACT_STAGE := 5_10_antenna
$(BUILD)/5_10_antenna.spef: $(STAMPS)/hold_extract
	$(call run_stage,5_10_antenna_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/hold: $(BUILD)/5_10_antenna.spef FORCE
	$(call stamp,$(BUILD)/5_10_antenna.odb $(BUILD)/5_10_antenna.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_hold.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_11_hold.odb: export HOLD_SOURCE := 5_10_antenna
$(BUILD)/5_11_hold.odb: export HOLD_STAGE := 5_11_hold
$(BUILD)/5_11_hold.odb: $(STAMPS)/hold
	$(call run_stage,5_11_hold,$(FLOW)/route_hold.tcl)

$(STAMPS)/antenna5: $(BUILD)/5_11_hold.odb FORCE
	$(call stamp,$(BUILD)/5_11_hold.odb $(BUILD)/reports/5_11_hold/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_12_antenna.odb: export ANTENNA_SOURCE := 5_11_hold
$(BUILD)/5_12_antenna.odb: export ANTENNA_STAGE := 5_12_antenna
$(BUILD)/5_12_antenna.odb: $(STAMPS)/antenna5
	$(call run_stage,5_12_antenna,$(FLOW)/route_antenna_fix.tcl)

# Clock-pin slew: a leaf buffer beside the registers that a far leaf drives (route_clock_slew.tcl gives the
# case), on the last antenna round's extraction
$(STAMPS)/slew_extract: $(BUILD)/5_12_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_12_antenna.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_12_antenna.spef: export EXTRACT_STAGE := 5_12_antenna
$(BUILD)/5_12_antenna.spef: $(STAMPS)/slew_extract
	$(call run_stage,5_12_antenna_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/slew: $(BUILD)/5_12_antenna.spef FORCE
	$(call stamp,$(BUILD)/5_12_antenna.odb $(BUILD)/5_12_antenna.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_clock_slew.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_13_slew.odb: export SLEW_SOURCE := 5_12_antenna
$(BUILD)/5_13_slew.odb: export SLEW_STAGE := 5_13_slew
$(BUILD)/5_13_slew.odb: $(STAMPS)/slew
	$(call run_stage,5_13_slew,$(FLOW)/route_clock_slew.tcl)

# Capacitance and slew: a stronger driver, or a buffer part-way, on each net near its limit (route_electrical.tcl
# gives the case), on the clock-slew stage's extraction, then two antenna rounds. Not in the chain: run 21 ran
# them before the final stage, and sign-off then found every slew and capacitance item met and setup at slow
# -0.265 ns, but 107 shorts left by the detailed router where lane 4's read-data nets cross the spine, 3 nets
# over an antenna rule and hold -0.031 ns at fast (runs/floorplan.rst, run 21). make antenna3 builds them
# from the clock-slew stage's layout, for trials.
$(STAMPS)/electrical_extract: $(BUILD)/5_13_slew.odb FORCE
	$(call stamp,$(BUILD)/5_13_slew.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_13_slew.spef: export EXTRACT_STAGE := 5_13_slew
$(BUILD)/5_13_slew.spef: $(STAMPS)/electrical_extract
	$(call run_stage,5_13_slew_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/electrical: $(BUILD)/5_13_slew.spef FORCE
	$(call stamp,$(BUILD)/5_13_slew.odb $(BUILD)/5_13_slew.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_electrical.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_14_electrical.odb: export ELECTRICAL_SOURCE := 5_13_slew
$(BUILD)/5_14_electrical.odb: export ELECTRICAL_STAGE := 5_14_electrical
$(BUILD)/5_14_electrical.odb: $(STAMPS)/electrical
	$(call run_stage,5_14_electrical,$(FLOW)/route_electrical.tcl)

$(STAMPS)/antenna6: $(BUILD)/5_14_electrical.odb FORCE
	$(call stamp,$(BUILD)/5_14_electrical.odb $(BUILD)/reports/5_14_electrical/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_15_antenna.odb: export ANTENNA_SOURCE := 5_14_electrical
$(BUILD)/5_15_antenna.odb: export ANTENNA_STAGE := 5_15_antenna
$(BUILD)/5_15_antenna.odb: $(STAMPS)/antenna6
	$(call run_stage,5_15_antenna,$(FLOW)/route_antenna_fix.tcl)

$(STAMPS)/antenna7: $(BUILD)/5_15_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_15_antenna.odb $(BUILD)/reports/5_15_antenna/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_16_antenna.odb: export ANTENNA_SOURCE := 5_15_antenna
$(BUILD)/5_16_antenna.odb: export ANTENNA_STAGE := 5_16_antenna
$(BUILD)/5_16_antenna.odb: $(STAMPS)/antenna7
	$(call run_stage,5_16_antenna,$(FLOW)/route_antenna_fix.tcl)

# An antenna round after the clock-slew stage, whose rerouted nets are not repaired: run 22's stage left one
# net at ratio 382 on Metal4 (runs/floorplan.rst, run 22)
$(STAMPS)/antenna8: $(BUILD)/5_13_slew.odb FORCE
	$(call stamp,$(BUILD)/5_13_slew.odb $(BUILD)/reports/5_13_slew/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_14_antenna.odb: export ANTENNA_SOURCE := 5_13_slew
$(BUILD)/5_14_antenna.odb: export ANTENNA_STAGE := 5_14_antenna
$(BUILD)/5_14_antenna.odb: $(STAMPS)/antenna8
	$(call run_stage,5_14_antenna,$(FLOW)/route_antenna_fix.tcl)

# A hold stage and an antenna round after it: run 22's clock-slew stage put 5 registers of egress map 1 behind
# a new leaf buffer, and sign-off read hold -0.040 ns at fast on 2 of their endpoints after that antenna round
# (runs/floorplan.rst, run 22)
$(STAMPS)/hold2_extract: $(BUILD)/5_14_antenna.odb FORCE
	$(call stamp,$(BUILD)/5_14_antenna.odb $(FLOW)/setup.tcl $(LIBRARY) $(FLOW)/extract_stage.tcl)

$(BUILD)/5_14_antenna.spef: export EXTRACT_STAGE := 5_14_antenna
$(BUILD)/5_14_antenna.spef: $(STAMPS)/hold2_extract
	$(call run_stage,5_14_antenna_extract,$(FLOW)/extract_stage.tcl)

$(STAMPS)/hold2: $(BUILD)/5_14_antenna.spef FORCE
	$(call stamp,$(BUILD)/5_14_antenna.odb $(BUILD)/5_14_antenna.spef $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_hold.tcl $(FLOW)/reroute.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/5_15_hold.odb: export HOLD_SOURCE := 5_14_antenna
$(BUILD)/5_15_hold.odb: export HOLD_STAGE := 5_15_hold
$(BUILD)/5_15_hold.odb: $(STAMPS)/hold2
	$(call run_stage,5_15_hold,$(FLOW)/route_hold.tcl)

$(STAMPS)/antenna9: $(BUILD)/5_15_hold.odb FORCE
	$(call stamp,$(BUILD)/5_15_hold.odb $(BUILD)/reports/5_15_hold/drc.rpt $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_fix.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_16_hold_antenna.odb: export ANTENNA_SOURCE := 5_15_hold
$(BUILD)/5_16_hold_antenna.odb: export ANTENNA_STAGE := 5_16_hold_antenna
$(BUILD)/5_16_hold_antenna.odb: $(STAMPS)/antenna9
	$(call run_stage,5_16_hold_antenna,$(FLOW)/route_antenna_fix.tcl)

# An antenna round that takes a net within a margin of a rule as over it: run 22's GDS check read two nets over
# Ant.b at 200.5 and 200.4 that check_antennas read at 199.92 and 198.0 (route_antenna_margin.tcl)
ANTENNA_MARGIN ?= 2.5
$(STAMPS)/antenna10: $(BUILD)/5_16_hold_antenna.odb FORCE
	@echo "$(ANTENNA_MARGIN)" > $(STAMPS)/antenna_margin.value.new
	@cmp -s $(STAMPS)/antenna_margin.value.new $(STAMPS)/antenna_margin.value || mv $(STAMPS)/antenna_margin.value.new $(STAMPS)/antenna_margin.value
	@rm -f $(STAMPS)/antenna_margin.value.new
	$(call stamp,$(BUILD)/5_16_hold_antenna.odb $(BUILD)/reports/5_16_hold_antenna/drc.rpt $(STAMPS)/antenna_margin.value $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_margin.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_17_antenna_margin.odb: export ANTENNA_SOURCE := 5_16_hold_antenna
$(BUILD)/5_17_antenna_margin.odb: export ANTENNA_STAGE := 5_17_antenna_margin
$(BUILD)/5_17_antenna_margin.odb: export ANTENNA_MARGIN := $(ANTENNA_MARGIN)
$(BUILD)/5_17_antenna_margin.odb: $(STAMPS)/antenna10
	$(call run_stage,5_17_antenna_margin,$(FLOW)/route_antenna_margin.tcl)

# A second round of that kind: run 22's first left one net over a rule (net28526, 1.16 of its rule), beside the
# 14 that it routed again
$(STAMPS)/antenna11: $(BUILD)/5_17_antenna_margin.odb FORCE
	$(call stamp,$(BUILD)/5_17_antenna_margin.odb $(BUILD)/reports/5_17_antenna_margin/drc.rpt $(STAMPS)/antenna_margin.value $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/route_antenna_margin.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl)

$(BUILD)/5_18_antenna_margin.odb: export ANTENNA_SOURCE := 5_17_antenna_margin
$(BUILD)/5_18_antenna_margin.odb: export ANTENNA_STAGE := 5_18_antenna_margin
$(BUILD)/5_18_antenna_margin.odb: export ANTENNA_MARGIN := $(ANTENNA_MARGIN)
$(BUILD)/5_18_antenna_margin.odb: $(STAMPS)/antenna11
	$(call run_stage,5_18_antenna_margin,$(FLOW)/route_antenna_margin.tcl)

# Final database, netlist and parasitics
$(STAMPS)/final: $(BUILD)/5_18_antenna_margin.odb FORCE
	$(call stamp,$(BUILD)/5_18_antenna_margin.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/final.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(BUILD)/6_final.odb: export FINAL_SOURCE := 5_18_antenna_margin
$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call run_stage,6_final,$(FLOW)/final.tcl)

# GDS
# KLayout reads the kit's LEF and layer map by absolute path, so the stream does not depend on the DEF's folder.
$(STAMPS)/gds: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(FLOW)/gds.py)

$(BUILD)/6_final.gds: $(STAMPS)/gds
	@echo "gds: streaming, log in $(LOGS)/6_final_gds.log"
	@klayout -zz -rd def=$(BUILD)/6_final.def -rd out=$@ -r $(FLOW)/gds.py > $(LOGS)/6_final_gds.log 2>&1 || \
		(tail -20 $(LOGS)/6_final_gds.log; exit 1)
	@grep -a "^gds:" $(LOGS)/6_final_gds.log | tail -3

# Checks of the placed design
# Each runs in its own session, so that one mode's constraints never mix with another's.
# CHECK_STAGE picks the placed database, the repaired one by default.
CHECK_STAGE ?= 3_place
check: $(BUILD)/$(CHECK_STAGE).odb
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
		echo "check_flow_place: $$mode"; \
		CHECK_ODB=$(BUILD)/$(CHECK_STAGE).odb CHECK_MODE=$$mode $(OPENROAD) scripts/check_flow_place.tcl > $(LOGS)/check_flow_place_$$mode.log 2>&1; \
		status=$$?; grep -ah "^check" $(LOGS)/check_flow_place_$$mode.log; \
		test $$status -eq 0 || exit 1; \
	done
	@CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1; \
		status=$$?; grep -ah "^check" $(LOGS)/check_floorplan.log; test $$status -eq 0

# Trial global route of the placed design
# The floorplan is judged here, before the clock tree: no overflow at the flow's derating, ports and grid in.
# It runs under a virtual display so that the congestion map can be dumped.
trial_grt: $(BUILD)/3_place.odb
	@mkdir -p $(LOGS) $(BUILD)/images
	@echo "trial_grt: running, log in $(LOGS)/trial_grt.log"
	@xvfb-run -a openroad -no_init -gui -threads $(THREADS) scripts/trial_global_route.tcl \
		> $(LOGS)/trial_grt.log 2>&1 || (tail -20 $(LOGS)/trial_grt.log; exit 1)
	@die=$$(awk '/^die_um/ {print "--width", $$2, "--height", $$3}' $(BUILD)/reports/floorplan_area.txt); \
		python3 scripts/heatmap_png.py $(BUILD)/images/trial_grt_congestion.csv $(BUILD)/images/trial_grt_congestion.png $$die
	@python3 scripts/trial_grt_summary.py $(LOGS)/trial_grt.log $(BUILD)/reports/trial_grt_crossings.txt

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

# Picture of the final layout
image_final: $(BUILD)/6_final.odb
	@IMAGE_STAGE=6_final xvfb-run -a openroad -no_init -gui -threads 2 $(FLOW)/images.tcl \
		> $(LOGS)/images_6_final.log 2>&1 || (tail -20 $(LOGS)/images_6_final.log; exit 1)
	@ls $(BUILD)/images/6_final_layout.png

# Antenna ratios on the GDS, with the metal inside the SRAMs, and the memories' diodes on the database
# CHECK_SOURCE is the stage folder of the revision, build/barreleye_rc_eco for the ECO. The GDS check takes
# about half an hour on four threads.
CHECK_SOURCE ?= $(BUILD)
.PHONY: check_antenna
check_antenna: $(CHECK_SOURCE)/6_final.gds
	@mkdir -p $(CHECK_SOURCE)/logs
	@status=0; \
	CHECK_ODB=$(CHECK_SOURCE)/6_final.odb $(OPENROAD) scripts/check_memory_diodes.tcl > $(CHECK_SOURCE)/logs/check_memory_diodes.log 2>&1 || status=1; \
	grep -ah "^FIGURE\|FAIL\|PASS$$" $(CHECK_SOURCE)/logs/check_memory_diodes.log; \
	scripts/antenna/check_antenna_gds.sh $(CHECK_SOURCE)/6_final.gds $(CHECK_SOURCE)/reports/antenna_gds $(DESIGN) 4 \
		> $(CHECK_SOURCE)/logs/check_antenna_gds.log 2>&1 || status=1; \
	grep -a "^FIGURE\|FAIL\|PASS$$" $(CHECK_SOURCE)/logs/check_antenna_gds.log; \
	test $$status -eq 0

# Own checks of the final layout
# The clock tree is judged one corner a session, since several corners loaded together mix their latencies.
check_final: $(BUILD)/6_final.gds
	@mkdir -p $(LOGS)
	@status=0; \
	$(MAKE) --no-print-directory check_antenna || status=1; \
	python3 scripts/check_topmetal2.py $(BUILD)/6_final.gds > $(LOGS)/check_topmetal2.log 2>&1 || status=1; \
	tail -1 $(LOGS)/check_topmetal2.log; \
	for corner in slow typ fast; do \
		CHECK_CORNER=$$corner $(OPENROAD) scripts/check_clock_tree.tcl > $(LOGS)/check_clock_tree_$$corner.log 2>&1 || status=1; \
		grep -ah "^FIGURE\|FAIL\|PASS$$" $(LOGS)/check_clock_tree_$$corner.log; \
	done; \
	test $$status -eq 0

# Own checks of the final netlist
# The scan and power builds each use four jobs, so the checks run one after another.
check_gates: $(BUILD)/6_final.odb
	@status=0; \
	python3 scripts/scan/scan_shift.py --netlist $(BUILD)/6_final.v --chains $(BUILD)/scan_chains.txt || status=1; \
	python3 scripts/fourstate/four_state.py --netlist $(BUILD)/6_final.v || status=1; \
	python3 scripts/power/idle_power.py --netlist $(BUILD)/6_final.v --spef $(BUILD)/6_final.spef || status=1; \
	test $$status -eq 0

# Hand-off views
# VIEW_SOURCE is the stage folder of the revision, for example build/barreleye_rc_eco for the ECO. The pin order
# is the base's in both, since the ECO keeps every port where it is. Each timing
# model is written in a session with only its corner loaded, and a fresh session reads every view back.
VIEW_SOURCE ?= $(BUILD)
VIEWS = $(VIEW_SOURCE)/views
VIEW_LOGS = $(VIEW_SOURCE)/logs

define run_view
	@echo "views: $(1), log in $(VIEW_LOGS)/views_$(1).log"
	@VIEW_SOURCE=$(VIEW_SOURCE) $(2) $(OPENROAD) $(FLOW)/views.tcl > $(VIEW_LOGS)/views_$(1).log 2>&1 || \
		(tail -20 $(VIEW_LOGS)/views_$(1).log; exit 1)
	@grep -a "^views:" $(VIEW_LOGS)/views_$(1).log || true
endef

views: $(VIEW_SOURCE)/6_final.gds
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	@cp $(VIEW_SOURCE)/6_final.gds $(VIEWS)/$(DESIGN).gds
	@cp $(VIEW_SOURCE)/6_final.v $(VIEWS)/$(DESIGN).v
	@cp $(BUILD)/pin_order.txt $(VIEW_SOURCE)/scan_chains.txt $(VIEWS)/
	$(call run_view,abstract,VIEW_STEP=abstract)
	$(call run_view,spef,VIEW_STEP=spef)
	$(call run_view,sdc_func,VIEW_STEP=sdc VIEW_MODE=func)
	$(call run_view,sdc_shift,VIEW_STEP=sdc VIEW_MODE=shift)
	$(call run_view,model_slow,VIEW_STEP=model VIEW_CORNER=slow)
	$(call run_view,model_typ,VIEW_STEP=model VIEW_CORNER=typ)
	$(call run_view,model_fast,VIEW_STEP=model VIEW_CORNER=fast)
	$(call run_view,check,VIEW_STEP=check)
	@ls -l $(VIEWS)

# Sign-off
# Builds every result from the sources to GDS, then runs the sign-off command and the own checks. A failing
# part does not stop the others, and the target fails if any part failed.
# The protection-reserve revision follows from the routed base: its ECO stage, equivalence, sign-off and own
# checks on its layout. The base's sign-off (signoff_base) and the revision's ECO stage and sign-off
# (signoff_eco) run side by side, since the base's sign-off alone takes about an hour. The base's sign-off runs
# on SIGNOFF_JOBS cores beside the ECO stage; the revision's sign-off starts after the base's has ended (run 17:
# 72 minutes against the ECO stage's 100) and takes ECO_SIGNOFF_JOBS. Both write their figures to
# runs/signoff.csv. The views of both revisions are built last.
SIGNOFF_JOBS ?= 7
ECO_SIGNOFF_JOBS ?= 12
.PHONY: signoff_base signoff_eco
signoff: $(BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory -j2 signoff_base signoff_eco || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO_BUILD) || status=1; \
	test $$status -eq 0

signoff_base: $(BUILD)/6_final.gds
	@status=0; \
	signoff run --record -j $(SIGNOFF_JOBS) signoff/$(DESIGN).toml > $(LOGS)/signoff.log 2>&1 || status=1; \
	grep -a "^PASS\|^FAIL\|^OPEN\|^SIGNOFF" $(LOGS)/signoff.log; \
	$(MAKE) --no-print-directory check_final || status=1; \
	$(MAKE) --no-print-directory check_gates || status=1; \
	test $$status -eq 0

signoff_eco: $(BUILD)/6_final.gds
	@status=0; \
	$(MAKE) --no-print-directory eco eco_equivalence || status=1; \
	signoff run --record -j $(ECO_SIGNOFF_JOBS) signoff/$(DESIGN)_eco.toml > $(ECO_LOGS)/signoff.log 2>&1 || status=1; \
	grep -a "^PASS\|^FAIL\|^OPEN\|^SIGNOFF" $(ECO_LOGS)/signoff.log; \
	$(MAKE) --no-print-directory check_antenna CHECK_SOURCE=$(ECO_BUILD) || status=1; \
	python3 scripts/check_topmetal2.py $(ECO_BUILD)/6_final.gds > $(ECO_LOGS)/check_topmetal2.log 2>&1 || status=1; \
	tail -1 $(ECO_LOGS)/check_topmetal2.log; \
	for corner in slow typ fast; do \
		CHECK_CORNER=$$corner CHECK_ODB=$(ECO_BUILD)/6_final.odb CHECK_SPEF=$(ECO_BUILD)/6_final.spef \
			$(OPENROAD) scripts/check_clock_tree.tcl > $(ECO_LOGS)/check_clock_tree_$$corner.log 2>&1 || status=1; \
		grep -ah "^FIGURE\|FAIL\|PASS$$" $(ECO_LOGS)/check_clock_tree_$$corner.log; \
	done; \
	python3 scripts/scan/scan_shift.py --netlist $(ECO_BUILD)/6_final.v --chains $(ECO_BUILD)/scan_chains.txt || status=1; \
	python3 scripts/fourstate/four_state.py --netlist $(ECO_BUILD)/6_final.v || status=1; \
	python3 scripts/power/idle_power.py --netlist $(ECO_BUILD)/6_final.v --spef $(ECO_BUILD)/6_final.spef || status=1; \
	test $$status -eq 0

# Protection-reserve ECO
# The revision is the patch in eco/ applied to a copy of the sources, synthesized by the base's own script
# into its own folder, and a script on the routed base database. ECO_ROUTE_ITERATIONS and ECO_ANTENNA_ROUNDS,
# when given, limit the detailed router's rounds and the antenna repair rounds for trials.
ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_LOGS := $(ECO_BUILD)/logs
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_CELL_LIMIT := 250
export ECO_ROUTE_ITERATIONS ECO_ANTENNA_ROUNDS

eco_synth: $(ECO_BUILD)/1_synth.v
eco: $(ECO_BUILD)/6_final.gds eco_diff

# Stamp an ECO stage in the revision's folder
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_BUILD)/reports
	$(call stamp,$(1))
endef

# Patch a copy of the sources and synthesize it
$(ECO_STAMPS)/synth: FORCE
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_BUILD)/reports
	@eco/apply.sh $(ECO_SOURCE) > $(ECO_LOGS)/apply.log 2>&1 || (cat $(ECO_LOGS)/apply.log; exit 1)
	$(call stamp,$(ECO_SOURCE)/design.json $$(jq -r '.files[]' $(ECO_SOURCE)/design.json | sed 's|^|$(ECO_SOURCE)/|') $(FLOW)/setup.tcl $(FLOW)/synth.tcl $(FLOW)/abc.script)

$(ECO_BUILD)/1_synth.v: $(ECO_STAMPS)/synth
	@echo "eco_synth: running, log in $(ECO_LOGS)/1_synth.log"
	@files=$$(jq -r '.files[]' $(ECO_SOURCE)/design.json | sed 's|^|$(ECO_SOURCE)/|'); \
		BUILD_DIR=$(ECO_BUILD) RTL_FILES="$$files" yosys -q -l $(ECO_LOGS)/1_synth.log -c $(FLOW)/synth.tcl > /dev/null 2>&1 || \
		(grep -i -B5 error $(ECO_LOGS)/1_synth.log | tail -30; exit 1)
	@grep -E "cells$$|Chip area|sdf|dfrbp" $(ECO_BUILD)/reports/synth_logic_stat.txt

# Patch, place and route the changed logic on the routed base, then repair the patch on the routed
# revision's own extraction and route its resized cells' nets again
$(ECO_STAMPS)/eco: $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb $(BUILD)/scan_chains.txt $(FLOW)/setup.tcl $(LIBRARY) flow/lib/eco.tcl $(SDC) $(FLOW)/eco_netlist.tcl $(FLOW)/eco.tcl $(FLOW)/eco_route.tcl $(FLOW)/macro_diodes.tcl $(FLOW)/reroute.tcl $(FLOW)/eco_fix.tcl $(FLOW)/eco_fix_route.tcl $(FLOW)/extract_stage.tcl $(FLOW)/eco_patch.py $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(ECO_BUILD)/5_route.odb: $(ECO_STAMPS)/eco
	@echo "eco: running, log in $(ECO_LOGS)/5_1_route.log and $(ECO_LOGS)/5_route.log"
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/eco_netlist.tcl > $(ECO_LOGS)/eco_netlist.log 2>&1 || \
		(tail -20 $(ECO_LOGS)/eco_netlist.log; exit 1)
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/eco.tcl > $(ECO_LOGS)/5_1_route.log 2>&1 || \
		(tail -30 $(ECO_LOGS)/5_1_route.log; exit 1)
	@grep -ah "^eco:\|^eco_patch: wrote\|^report:" $(ECO_LOGS)/5_1_route.log
	@BUILD_DIR=$(ECO_BUILD) EXTRACT_STAGE=5_1_route $(OPENROAD) $(FLOW)/extract_stage.tcl > $(ECO_LOGS)/5_1_route_extract.log 2>&1 || \
		(tail -20 $(ECO_LOGS)/5_1_route_extract.log; exit 1)
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/eco_fix.tcl > $(ECO_LOGS)/5_2_sized.log 2>&1 || \
		(tail -30 $(ECO_LOGS)/5_2_sized.log; exit 1)
	@grep -ah "^eco:\|^report:" $(ECO_LOGS)/5_2_sized.log
	@BUILD_DIR=$(ECO_BUILD) $(OPENROAD) $(FLOW)/eco_fix_route.tcl > $(ECO_LOGS)/5_route.log 2>&1 || \
		(tail -30 $(ECO_LOGS)/5_route.log; exit 1)
	@grep -ah "^eco:\|^report:" $(ECO_LOGS)/5_route.log

# Final database, netlist and parasitics of the revision, by the base's own final stage
$(ECO_STAMPS)/final: $(ECO_BUILD)/5_route.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/5_route.odb $(FLOW)/setup.tcl $(LIBRARY) $(SDC) $(FLOW)/final.tcl $(FLOW)/parasitics.tcl $(FLOW)/spef_filter.py)

$(ECO_BUILD)/6_final.odb: $(ECO_STAMPS)/final
	@echo "eco_final: running, log in $(ECO_LOGS)/6_final.log"
	@BUILD_DIR=$(ECO_BUILD) FINAL_SOURCE=5_route $(OPENROAD) $(FLOW)/final.tcl > $(ECO_LOGS)/6_final.log 2>&1 || \
		(tail -30 $(ECO_LOGS)/6_final.log; exit 1)
	@grep -ah "^report:" $(ECO_LOGS)/6_final.log || true

# GDS of the revision
$(ECO_STAMPS)/gds: $(ECO_BUILD)/6_final.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/6_final.def $(FLOW)/gds.py)

$(ECO_BUILD)/6_final.gds: $(ECO_STAMPS)/gds
	@echo "eco_gds: streaming, log in $(ECO_LOGS)/6_final_gds.log"
	@klayout -zz -rd def=$(ECO_BUILD)/6_final.def -rd out=$@ -r $(FLOW)/gds.py > $(ECO_LOGS)/6_final_gds.log 2>&1 || \
		(tail -20 $(ECO_LOGS)/6_final_gds.log; exit 1)
	@grep -a "^gds:" $(ECO_LOGS)/6_final_gds.log | tail -3

# Cells added, removed, resized and moved against the base
eco_diff: $(ECO_BUILD)/6_final.odb
	@ECO_BASE=$(BUILD)/6_final.odb ECO_DATABASE=$(ECO_BUILD)/6_final.odb ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) \
		ECO_DIFF_REPORT=$(ECO_BUILD)/reports/eco_diff.txt $(OPENROAD) scripts/eco_diff.tcl > $(ECO_LOGS)/eco_diff.log 2>&1; \
		status=$$?; grep -ah "^FIGURE\|^eco_diff: \(PASS\|FAIL\)" $(ECO_LOGS)/eco_diff.log; \
		test $$status -eq 0 && grep -q "^eco_diff: PASS" $(ECO_LOGS)/eco_diff.log

# Equivalence of the revision's final netlist with its synthesized netlist
eco_equivalence: $(ECO_BUILD)/6_final.odb
	@scripts/eco_equivalence.sh $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/6_final.v

# Checks of every landing
ci:
	@scripts/ci.sh

clean:
	rm -rf $(BUILD) $(ECO_BUILD)

FORCE:
