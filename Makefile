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
FLOORPLAN_SCRIPTS = flow/tracks.tcl flow/routing_layers.tcl flow/floorplan.tcl flow/pin_positions.tcl \
	flow/macro_placement.tcl flow/rows.tcl flow/pdn.tcl flow/scan_replace.tcl

.PHONY: pin-check pin-table tree-power synth floorplan place cts route extract eco-parasitics eco final signoff x-check domain-check lag-toggles current-density check-floorplan scan-shift gated-flops reflected-stages power image ci times FORCE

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

# Placement, with the scan chains stitched after global placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/sram_pins.tcl flow/scan_stitch.tcl \
	flow/scan_enable.tcl flow/place_timing.tcl
	$(ORFS) clean_place
	$(ORFS) place

# Clock tree, with timing repaired on the built tree
# The layout stages after placement run with 8 threads.
LAYOUT_CORES = 8

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/sram_clock.tcl flow/port_clocks.tcl flow/clock_fanout.tcl flow/clock_drivers.tcl \
	flow/late_gates.tcl
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_cts
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) cts

# Global and detailed routing, antenna repair and fill cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/routing_layers.tcl
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_route
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) route

# Extraction of the routed block
extract: $(RESULTS)/6_final.spef

$(RESULTS)/6_final.spef: $(RESULTS)/5_route.odb
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) clean_finish
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) do-finish

# Sign-off's extraction of the routed block, which the ECO times against
# The flow's own extraction read 0.4 to 0.5 ns less delay than sign-off's on the long delay-line nets in run r08.
ECO_PARASITICS = $(BUILD)/eco_parasitics

eco-parasitics: $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef

$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef: $(RESULTS)/6_final.spef
	signoff run signoff/cre.toml -D variant=base --only parasitics --out $(ECO_PARASITICS) -j $(LAYOUT_CORES)

# Post-route ECO on the extracted block, then its extraction, reports and GDS in the flow variant eco
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/cre/eco
ECO_REPORTS = $(BUILD)/reports/ihp-sg13g2/cre/eco

eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef flow/eco.tcl flow/eco_procs.tcl \
	flow/eco_extract.tcl flow/port_clocks.tcl flow/clock_fanout.tcl flow/clock_drivers.tcl
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(BUILD)/logs/ihp-sg13g2/cre/eco $(BUILD)/objects/ihp-sg13g2/cre/eco
	ECO_RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) ECO_REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) \
		ECO_SLOW_PARASITICS=$(CURDIR)/$(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef \
		ECO_FAST_PARASITICS=$(CURDIR)/$(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef \
		$(ORFS) NUM_CORES=$(LAYOUT_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) FLOW_VARIANT=eco do-6_report
	$(ORFS) NUM_CORES=$(LAYOUT_CORES) FLOW_VARIANT=eco do-gds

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

# Project checks on a netlist, the synthesized one unless CHECK_NETLIST names another
SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v
CHECK_NETLIST ?= $(SYNTH_NETLIST)

gated-flops: $(RESULTS)/1_synth.odb
	NETLIST=$(CHECK_NETLIST) timeout 600 sta -no_init -exit scripts/gated_flops.tcl

reflected-stages: $(RESULTS)/1_synth.odb
	NETLIST=$(CHECK_NETLIST) timeout 600 sta -no_init -exit scripts/reflected_stages.tcl

# Power of the three workloads, with parasitics where CHECK_PARASITICS names them
CHECK_PARASITICS ?=

power: $(RESULTS)/1_synth.odb
	scripts/power.sh $(CHECK_NETLIST) $(CHECK_PARASITICS)

# Layout picture for the README and run records, of the placed design unless PLACED names another
IMAGE ?= runs/placed.png

image: $(PLACED)
	DESIGN_ODB=$(PLACED) BOXES_FILE=$(BUILD)/image_boxes.txt openroad -no_init -exit scripts/layout_image.tcl
	klayout -zz -r scripts/layout_image.py -rd boxes=$(BUILD)/image_boxes.txt -rd png=$(IMAGE)

# Toggles at the multiplier inputs of disabled lags, in the partial workload of the last power run
# The partial workload enables lags 0 to 11 of channel 0 (LHCP).
lag-toggles:
	LAG_TOGGLES_NETLIST=build/power/netlist.v LAG_TOGGLES_ACTIVITY=build/power/partial.saif \
		LAG_TOGGLES_ENABLED="0:0-11" LAG_TOGGLES_REPORT=build/power/lag_toggles.txt \
		timeout 600 sta -no_init -exit scripts/lag_toggles.tcl

# Four-state simulation: no control output unknown after reset
x-check: $(RESULTS)/1_synth.odb
	scripts/xcheck.sh $(CHECK_NETLIST)

# Domain clocks stop once their gates close, on the RTL
domain-check:
	scripts/domain_check.sh

# DC current density of the supply nets, from the sign-off run's ir results
current-density:
	python3 scripts/current_density.py build/signoff/cre/ir

# Sign-off of the whole block from a clean checkout, outside CI
# The flow runs to the GDS of the ECO, the sign-off run records its figures in runs/signoff.csv, and the project's
# own checks run on the final layout and netlist, power with sign-off's extraction at the typical corner. Every
# step runs, and the target fails if any of them failed.
FINAL = $(ECO_RESULTS)/6_final.odb
FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
FINAL_PARASITICS = build/signoff/cre/parasitics/typ_1p20V_25C.spef

signoff: final
	status=0; \
	signoff run signoff/cre.toml --record || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) scan-shift PLACED=$(FINAL) || status=1; \
	$(MAKE) gated-flops CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) reflected-stages CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) x-check CHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) domain-check || status=1; \
	$(MAKE) power CHECK_NETLIST=$(FINAL_NETLIST) CHECK_PARASITICS=$(FINAL_PARASITICS) || status=1; \
	$(MAKE) lag-toggles || status=1; \
	$(MAKE) current-density || status=1; \
	$(MAKE) pin-check || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

# Continuous integration: function checks, the flow through placement, the netlist checks and the early sign-off run
ci:
	signoff run signoff/cre.toml --only lock,design,bench,coverage,mutants
	python3 tests/model_selftest.py
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) scan-shift
	$(MAKE) gated-flops
	$(MAKE) reflected-stages
	$(MAKE) x-check
	$(MAKE) domain-check
	signoff run signoff/cre.toml --early $(PLACED)

# Clock-tree power of the three workloads at the tree stage (estimate)
# Each clock cell switches with the open fraction of the gate above it, taken from the last power run's activity.
tree-power: $(RESULTS)/4_cts.odb
	python3 scripts/gate_activity.py build/power/netlist.v build/power/sustained.saif build/power/idle.saif \
		build/power/partial.saif >$(BUILD)/gate_activity.tsv
	TREE_DATABASE=$< TREE_ACTIVITY=$(BUILD)/gate_activity.tsv TREE_REPORT=$(BUILD)/tree_power.txt \
		openroad -no_init -exit scripts/tree_power.tcl
	cat $(BUILD)/tree_power.txt

# Signal pins of the final layout against the pin table of the integration notes
pin-check:
	scripts/pin_check.sh $(FINAL)

# Pin table of the integration notes, from the final layout
pin-table:
	openroad -python -exit scripts/pin_table.py $(FINAL) doc/integration_pins.rst

# Hand-off views
include flow/views.mk
