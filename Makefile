# Bantry-CRE build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
BUILD = build/cre
RESULTS = $(BUILD)/results/ihp-sg13g2/cre/base
REPORTS = $(BUILD)/reports/ihp-sg13g2/cre/base
OBJECTS = $(BUILD)/objects/ihp-sg13g2/cre/base

export FLOW_HOME

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) NUM_CORES=$(NUM_CORES)

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CONSTRAINTS = constraints/cre_func.sdc
FLOORPLAN_SCRIPTS = flow/tracks.tcl flow/routing_layers.tcl flow/floorplan.tcl flow/macro_placement.tcl \
	flow/rows.tcl flow/pdn.tcl flow/scan_replace.tcl

.PHONY: synth floorplan place cts route final check-floorplan scan-shift gated-flops reflected-stages power image ci times FORCE

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(RTL) $(CONSTRAINTS) flow/config.mk
	$(ORFS) clean_synth
	$(ORFS) synth

# Floorplan, SRAMs, rows and power grid
# An outline given on the command line (DIE_WIDTH, DIE_HEIGHT) is recorded, so that a new one rebuilds the floorplan.
OUTLINE = $(BUILD)/outline

$(OUTLINE): FORCE
	@mkdir -p $(BUILD)
	@echo "$(DIE_WIDTH) $(DIE_HEIGHT)" | cmp -s - $@ || echo "$(DIE_WIDTH) $(DIE_HEIGHT)" > $@

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(OUTLINE)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

# Placement, with the pins placed after a first global placement and the scan chains stitched after the second
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl flow/pins.tcl flow/scan_enable.tcl \
	flow/place_timing.tcl
	$(ORFS) clean_place
	$(ORFS) place

# Clock tree, with timing repaired on the built tree
# The layout stages after placement run with 8 threads.
LAYOUT_CORES = 8

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_cts
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) cts

# Global and detailed routing, antenna repair and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/routing_layers.tcl
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_route
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) route

# Metal fill, extraction, final reports and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_finish
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) finish

# Floorplan targets on the placed design
UTILIZATION_TARGET ?= 53
UTILIZATION_TOLERANCE ?= 3
PLACED ?= $(RESULTS)/3_place.odb

check-floorplan: $(PLACED)
	$(ORFS) vars
	CHECK_VARS=$(OBJECTS)/vars.tcl CHECK_DESIGN=$(PLACED) UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
		UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) openroad -no_init -exit -threads $(NUM_CORES) flow/check_floorplan.tcl

# Scan shift through every chain of the placed design
scan-shift: $(PLACED)
	scripts/scan_shift.sh $(PLACED) $(REPORTS)/3_scan_chains.rpt

times:
	$(ORFS) elapsed

# Project checks on the synthesized netlist
SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v

gated-flops: $(RESULTS)/1_synth.odb
	NETLIST=$(SYNTH_NETLIST) timeout 600 sta -no_init -exit scripts/gated_flops.tcl

reflected-stages: $(RESULTS)/1_synth.odb
	NETLIST=$(SYNTH_NETLIST) timeout 600 sta -no_init -exit scripts/reflected_stages.tcl

# Power of the three workloads, about half an hour
power: $(RESULTS)/1_synth.odb
	scripts/power.sh $(SYNTH_NETLIST)

# Layout picture of the placed design for the README and run records
image: $(PLACED)
	DESIGN_ODB=$(PLACED) BOXES_FILE=$(REPORTS)/3_place_boxes.txt openroad -no_init -exit scripts/layout_image.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=$(REPORTS)/3_place_boxes.txt -rd png=runs/placed.png

# Continuous integration: function checks, the flow through placement and the early sign-off run
ci:
	signoff run signoff/cre.toml --only lock,design,bench,coverage,mutants
	python3 tests/model_selftest.py
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	$(MAKE) gated-flops
	$(MAKE) reflected-stages
	signoff run signoff/cre.toml --early $(PLACED)
