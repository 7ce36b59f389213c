# Anguilla-OCC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
BUILD := $(CURDIR)/build
FLOW_WORK := $(BUILD)/flow
VARIANT ?= base
THREADS ?= 8
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/$(VARIANT)
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/anguilla_occ/$(VARIANT)
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS)

.PHONY: all synth floorplan place cts grt route eco-stage finish ci-place check-floorplan early signoff views report buffer-slack picture clean-flow

all: finish

# Flow stages
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS) route

# The routed base is repaired on its extracted wires in two rounds, each a
# variant of its own, and sign-off reads the second. The first moves far clock
# sinks, buffers far gated registers, sizes drivers over the slew and
# capacitance limits and repairs setup and hold. The new clock buffers' nets
# have no extraction until its reroute, so it under-reads their delay: on the
# first layout of the buf_4 tree a scan input behind one of them came out
# 0.07 ns short of hold at the fast corner, and its reroute took one flop's
# output over its capacitance limit. The second round reads the first one's
# extraction, sizes up the drivers over the slew and capacitance limits
# (ECO_RESIZE = 1) and repairs setup and hold (ECO_REPAIR = timing, as on the
# band threshold revision).
FINAL ?= final
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/$(FINAL)
FIRST = final_first
FIRST_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/$(FIRST)
ECO_SCRIPTS = flow/eco.tcl flow/eco_extract.tcl flow/eco_reroute.tcl flow/rc.tcl flow/setup.tcl scripts/spef_opens.py
finish: route
	$(MAKE) --no-print-directory $(FINAL_RESULTS)/6_final.gds

$(FIRST_RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(ECO_SCRIPTS)
	$(MAKE) --no-print-directory eco-stage VARIANT=$(FIRST) ECO_FROM=$(VARIANT) ECO_EDITS=

$(FINAL_RESULTS)/6_final.gds: $(FIRST_RESULTS)/6_final.gds $(ECO_SCRIPTS)
	ECO_REPAIR=timing ECO_RESIZE=1 $(MAKE) --no-print-directory eco-stage VARIANT=$(FINAL) ECO_FROM=$(FIRST) ECO_EDITS=

# Routed-database ECO: parasitics, edits and repair, reroute, fill and GDS
ECO_EDITS ?=
eco-stage:
	ECO_FROM=$(ECO_FROM) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	scripts/spef_opens.py $(RESULTS)/5_eco_before.spef --out $(RESULTS)/5_eco_opens.txt
	ECO_FROM=$(ECO_FROM) ECO_EDITS=$(ECO_EDITS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	scripts/spef_opens.py $(RESULTS)/5_eco_after.spef --out $(RESULTS)/5_eco_opens_after.txt
	if [ -s $(RESULTS)/5_eco_opens_after.txt ]; then \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_reroute.tcl RUN_LOG_NAME_STEM=5_6_eco_reroute || exit 1; \
		scripts/spef_opens.py $(RESULTS)/5_eco_after.spef --fail || exit 1; \
	fi
	$(ORFS) do-finish
	$(ORFS) do-gds

# CI through global placement, from a clean variant
CI_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/ci
ci-place: VARIANT = ci
ci-place: THREADS = 8
ci-place:
	rm -rf $(FLOW_WORK)/{results,logs,objects,reports}/ihp-sg13g2/anguilla_occ/ci
	$(MAKE) --no-print-directory synth VARIANT=ci THREADS=$(THREADS)
	$(ORFS) floorplan
	$(ORFS) 3_3_place_gp
	for mode in func shift flow; do \
		MODE=$$mode CHECK_ODB=$(CI_RESULTS)/3_3_place_gp.odb $(ORFS) run \
			RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_9_check_$$mode || exit 1; \
	done

# The placed database to judge: the full flow's, else the CI's
PLACED ?= $(firstword $(wildcard $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/base/3_place.odb) \
	$(wildcard $(CI_RESULTS)/3_3_place_gp.odb))

# Floorplan and scan targets on a placed database
check-floorplan:
	@test -n "$(PLACED)" || { echo "check-floorplan: no placed database, run make place or make ci-place"; exit 1; }
	CHECK_ODB=$(PLACED) CHECK_CONFIG=$(CURDIR)/flow/config.mk \
		openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl

# Constraints and taps before routing
early:
	@test -n "$(PLACED)" || { echo "early: no placed database, run make place or make ci-place"; exit 1; }
	signoff run signoff/anguilla_occ.toml --early $(PLACED) --out $(BUILD)/signoff-early

# Full sign-off of both revisions with the project's own layout checks, then
# the hand-off views
# Once the base is finished, its recorded sign-off and the revision's layout
# and sign-off run side by side, with SIGNOFF_THREADS for the base's sign-off
# and ECO_THREADS for the revision, 14 of 15 cores at the defaults.
SIGNOFF_THREADS ?= 8
ECO_THREADS ?= 6
signoff: finish
	$(MAKE) --no-print-directory -j2 base-signoff eco-signoff \
		SIGNOFF_THREADS=$(SIGNOFF_THREADS) THREADS=$(ECO_THREADS)
	$(MAKE) --no-print-directory views

.PHONY: base-signoff
base-signoff: finish
	$(MAKE) --no-print-directory check-tree DB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef
	signoff run signoff/anguilla_occ.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full --record
	$(MAKE) --no-print-directory scan-flush check-layout check-pins xcheck \
		DB=$(FINAL_RESULTS)/6_final.odb SPEF=$(FINAL_RESULTS)/6_final.spef

# Release sign-off of each revision, after make signoff has recorded both
.PHONY: release release-base release-eco
release: release-base release-eco
release-base:
	signoff run signoff/anguilla_occ.toml --release -j $(THREADS) --out $(BUILD)/signoff/release-base
release-eco:
	signoff run signoff/anguilla_occ_eco.toml --release -j $(THREADS) --out $(BUILD)/signoff/release-eco

# Hand-off views of both revisions: GDS, LEF, Liberty at slow and fast,
# netlist, SPEF for each sign-off corner and SDC for each mode
VIEWS := $(BUILD)/views
views: finish eco-layout
	THREADS=$(THREADS) WORK_HOME=$(FLOW_WORK) scripts/views.sh $(FINAL) $(VIEWS)/base
	THREADS=$(THREADS) WORK_HOME=$(FLOW_WORK) scripts/views.sh eco $(VIEWS)/eco

# The kit's density rules on a revision's GDS, with the main DRC rules
# The sign-off configurations leave density out, and the GDS carries no fill;
# this run measures each layer against the kit's density rules. It is
# expected to fail (runs/density_probe.rst). DENSITY_OF names the revision.
DENSITY_OF ?= anguilla_occ
.PHONY: density
density:
	mkdir -p $(BUILD)/density
	grep -q '^\[files\]$$' signoff/$(DENSITY_OF).toml
	! grep -q '^\[decks\]' signoff/$(DENSITY_OF).toml
	sed 's/^\[files\]$$/[decks]\ndensity = true\nextra_rules = false\n\n[files]/' \
		signoff/$(DENSITY_OF).toml > $(BUILD)/density/$(DENSITY_OF).toml
	signoff run $(BUILD)/density/$(DENSITY_OF).toml --only drc -j $(THREADS) \
		--out $(BUILD)/signoff/density-$(DENSITY_OF)

# Timing report of a stage's database
STAGE ?= 3_place
report:
	REPORT_ODB=$(RESULTS)/$(STAGE).odb REPORT_SPEF=$(RESULTS)/$(STAGE).spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl \
		RUN_LOG_NAME_STEM=report_$(STAGE)

# Repair buffers by the setup slack through them (flow/buffer_slack.tcl)
buffer-slack:
	REPORT_ODB=$(RESULTS)/$(STAGE).odb REPORT_SPEF=$(RESULTS)/$(STAGE).spef \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/buffer_slack.tcl \
		RUN_LOG_NAME_STEM=buffer_slack_$(STAGE)

# Layout picture of a stage's database
WIDTH ?= 1000
picture:
	mkdir -p $(BUILD)/pictures
	PICTURE_ODB=$(RESULTS)/$(STAGE).odb PICTURE_PNG=$(BUILD)/pictures/$(VARIANT)_$(STAGE).png \
		PICTURE_WIDTH=$(WIDTH) openroad -no_init -no_splash -exit $(CURDIR)/flow/picture.tcl

clean-flow:
	rm -rf $(FLOW_WORK)/{results,logs,objects,reports}/ihp-sg13g2/anguilla_occ/$(VARIANT)

# Simulation and model targets
# cases, bench, model and xcheck are kept in this section.

.PHONY: check model-test cases-check xcheck bench

# The project's test command, which CI runs
check:
	scripts/check.sh

model-test:
	python3 -m unittest discover -s model -v

cases-check:
	python3 model/gen_cases.py --check

xcheck:
	scripts/xcheck.sh

bench:
	signoff run signoff/anguilla_occ.toml --only design,bench --out $(BUILD)/signoff/bench

# Layout checks outside sign-off
# DB defaults to the base revision's newer of its routed and placed databases.

.PHONY: scan-flush check-tree check-layout check-pins check-pins-test

DB ?= $(firstword $(shell ls -t $(FINAL_RESULTS)/6_final.odb $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/base/3_place.odb 2>/dev/null))
SPEF ?= $(wildcard $(basename $(DB)).spef)
CHECK_SPARES ?= 1

SCAN_FLUSH_BUILD ?= $(BUILD)/scan_flush
scan-flush:
	@test -n "$(DB)" || { echo "scan-flush: no database, run make place or give DB=path"; exit 1; }
	SCAN_FLUSH_BUILD=$(SCAN_FLUSH_BUILD) scripts/scan_flush.sh $(DB)

# check_placement, as the routed-database rounds call it, stops a script on an
# overlap planted in a finished database (scripts/legal_probe.tcl)
.PHONY: legal-probe
legal-probe:
	CHECK_ODB=$(FINAL_RESULTS)/6_final.odb openroad -no_init -no_splash -exit $(CURDIR)/scripts/legal_probe.tcl

# Clock pins of a finished database against the 150 ps limit at typical
# (scripts/clock_tree.tcl), before its sign-off starts
check-tree:
	@test -n "$(DB)" || { echo "check-tree: no database, give DB=path"; exit 1; }
	CHECK_ODB=$(DB) CHECK_SPEF=$(SPEF) TREE_SLEW_LIMIT=150 PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
		openroad -no_init -no_splash -exit $(CURDIR)/scripts/clock_tree.tcl

check-layout:
	@test -n "$(DB)" || { echo "check-layout: no database, run make place or give DB=path"; exit 1; }
	CHECK_ODB=$(DB) CHECK_SPEF=$(SPEF) CHECK_SPARES=$(CHECK_SPARES) openroad -no_init -no_splash -exit scripts/check_layout.tcl

# Pins against the committed pin table
check-pins:
	@test -n "$(DB)" || { echo "check-pins: no database, run make floorplan or give DB=path"; exit 1; }
	CHECK_ODB=$(DB) openroad -no_init -no_splash -exit scripts/check_pins.tcl

check-pins-test:
	@test -n "$(DB)" || { echo "check-pins-test: no database, give DB=path"; exit 1; }
	scripts/check_pins_test.sh $(DB)

# The layout check's two clock fanout results on faults planted in copies of
# a finished database (scripts/check_layout_test.sh)
.PHONY: check-layout-test
check-layout-test:
	@test -n "$(DB)" || { echo "check-layout-test: no database, give DB=path"; exit 1; }
	scripts/check_layout_test.sh $(DB)
include eco/eco.mk
