# Band threshold revision

ECO = $(BUILD)/eco
ECO_VERILOG = $(patsubst rtl/%,$(ECO)/rtl/%,$(sort $(wildcard rtl/*.v)))

.PHONY: eco-apply eco-model-test eco-bench eco-synth

# Copy the base sources and patch the copy
eco-apply:
	@echo "eco-apply: copying rtl, tb, model and tests/cases to $(ECO)"
	rm -rf $(ECO)
	mkdir -p $(ECO)/tests
	cp -r rtl tb model $(ECO)/
	cp -r tests/cases $(ECO)/tests/
	rm -rf $(ECO)/model/__pycache__
	cp eco/test_eco_model.py $(ECO)/model/
	patch -p1 -d $(ECO) --no-backup-if-mismatch < eco/rtl.patch

# Model self-checks, then every case folder against the revision's model
eco-model-test: eco-apply
	python3 -m unittest discover -s $(ECO)/model -v
	python3 $(ECO)/model/gen_cases.py --revision eco --check --out $(ECO)/tests/cases
	python3 $(ECO)/model/gen_cases.py --revision eco --cases eco/eco_cases.py --check --out $(ECO)/tests/cases

# Testbench, coverage and mutants on the patched RTL
eco-bench: eco-apply
	signoff run signoff/anguilla_occ_eco.toml --only design,bench,coverage,mutants -j $(THREADS) \
		--out $(BUILD)/signoff/eco-bench

# Reference netlist for equivalence, with the base synthesis settings
eco-synth: VARIANT = eco
eco-synth: eco-apply
	$(ORFS) synth VERILOG_FILES="$(ECO_VERILOG)"

# Layout of the revision on the finished base
.PHONY: eco-layout eco-signoff
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/anguilla_occ/eco
eco-layout: finish
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

# Two rounds on the routed database: the edits from the spare cells, then a
# setup and hold repair on the first round's extraction, since the edit round
# times its new nets without wires. The base's drivers are left as they are.
$(ECO_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_final.gds eco/band_threshold.tcl eco/rtl.patch $(ECO_SCRIPTS)
	$(MAKE) --no-print-directory eco-synth
	ECO_REPAIR=0 $(MAKE) --no-print-directory eco-stage VARIANT=eco_edit ECO_FROM=$(FINAL) \
		ECO_EDITS=$(CURDIR)/eco/band_threshold.tcl
	ECO_REPAIR=timing $(MAKE) --no-print-directory eco-stage VARIANT=eco ECO_FROM=eco_edit ECO_EDITS=

# Sign-off of the revision, with the project's own layout checks
eco-signoff: eco-layout
	$(MAKE) --no-print-directory check-tree DB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef
	signoff run signoff/anguilla_occ_eco.toml -j $(THREADS) --out $(BUILD)/signoff/eco --record
	$(MAKE) --no-print-directory scan-flush check-layout check-pins check-eco \
		DB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef CHECK_SPARES=0 \
		SCAN_FLUSH_BUILD=$(BUILD)/scan_flush-eco
	$(MAKE) --no-print-directory eco-xcheck

# Four-state check of the patched RTL
.PHONY: eco-xcheck
eco-xcheck: eco-apply
	XCHECK_DESIGN=eco/design.json XCHECK_BUILD=$(BUILD)/xcheck-eco scripts/xcheck.sh

# Revision against the base: SRAMs, grid, pass-through flops, new flops
.PHONY: check-eco check-eco-test
check-eco:
	CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_BASE=$(FINAL_RESULTS)/6_final.odb \
		openroad -no_init -no_splash -exit scripts/check_eco.tcl

check-eco-test:
	scripts/check_eco_test.sh $(FINAL_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb
