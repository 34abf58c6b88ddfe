BUILD := build/tdp_top
OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys -q

export BUILD_DIR := $(BUILD)
export SDC_FILE := constraints/func.sdc
export CLOCK_PERIOD_PS := 8333
RTL_FILES ?= $(shell cat rtl/files.f)
export RTL_FILES

# Each stage depends on a stamp that changes only when the sha256 of its inputs changes, so that a rerun
# follows content and not dates.
define stamp
	@mkdir -p $(BUILD)
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

SETUP := flow/setup.tcl flow/checks.tcl
CONSTRAINTS := flow/scan_free.sdc constraints/func.sdc constraints/shift.sdc constraints/tdp_top.sdc

.PHONY: all synth scan floorplan pdn global-place place cts ci-flow check-floorplan check-floorplan-selftest clean FORCE
all: place $(BUILD)/1_synth_units.rpt

synth: $(BUILD)/1_synth.odb $(BUILD)/1_synth_units.rpt
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_gpl.odb
place: $(BUILD)/6_dpl.odb
cts: $(BUILD)/7_cts.odb

# SYNTHESIS
$(BUILD)/1_synth.sha: FORCE
	$(call stamp,$@,flow/synth.tcl flow/netlist.tcl $(SETUP) $(RTL_FILES))

$(BUILD)/1_synth.odb: $(BUILD)/1_synth.sha
	SYNTH_OUTPUT=$(BUILD)/1_synth_yosys.v $(YOSYS) -l $(BUILD)/1_synth_yosys.log -c flow/synth.tcl
	$(OPENROAD) flow/netlist.tcl > $(BUILD)/1_synth.log 2>&1 || (tail -20 $(BUILD)/1_synth.log; exit 1)

$(BUILD)/1_synth_units.rpt: $(BUILD)/1_synth.sha
	SYNTH_UNITS=1 SYNTH_OUTPUT=$(BUILD)/1_synth_units.v $(YOSYS) -l $(BUILD)/1_synth_units.log -c flow/synth.tcl
	cat $@

# PHYSICAL STAGES
$(BUILD)/2_scan.sha: $(BUILD)/1_synth.odb FORCE
	$(call stamp,$@,$< flow/scan_replace.tcl $(SETUP))

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sha
	$(OPENROAD) flow/scan_replace.tcl > $(BUILD)/2_scan.log 2>&1 || (tail -20 $(BUILD)/2_scan.log; exit 1)

$(BUILD)/3_floorplan.sha: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$@,$< flow/floorplan.tcl $(SETUP))

$(BUILD)/3_floorplan.odb: $(BUILD)/3_floorplan.sha
	$(OPENROAD) flow/floorplan.tcl > $(BUILD)/3_floorplan.log 2>&1 || (tail -20 $(BUILD)/3_floorplan.log; exit 1)

$(BUILD)/4_pdn.sha: $(BUILD)/3_floorplan.odb FORCE
	$(call stamp,$@,$< flow/pdn.tcl $(SETUP))

$(BUILD)/4_pdn.odb: $(BUILD)/4_pdn.sha
	$(OPENROAD) flow/pdn.tcl > $(BUILD)/4_pdn.log 2>&1 || (tail -20 $(BUILD)/4_pdn.log; exit 1)

$(BUILD)/5_gpl.sha: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$@,$< flow/global_place.tcl flow/scan.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/5_gpl.odb: $(BUILD)/5_gpl.sha
	$(OPENROAD) flow/global_place.tcl > $(BUILD)/5_gpl.log 2>&1 || (tail -20 $(BUILD)/5_gpl.log; exit 1)

$(BUILD)/6_dpl.sha: $(BUILD)/5_gpl.odb FORCE
	$(call stamp,$@,$< flow/place.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/6_dpl.odb: $(BUILD)/6_dpl.sha
	$(OPENROAD) flow/place.tcl > $(BUILD)/6_dpl.log 2>&1 || (tail -20 $(BUILD)/6_dpl.log; exit 1)

$(BUILD)/7_cts.sha: $(BUILD)/6_dpl.odb FORCE
	$(call stamp,$@,$< flow/clock.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sha
	$(OPENROAD) flow/clock.tcl > $(BUILD)/7_cts.log 2>&1 || (tail -20 $(BUILD)/7_cts.log; exit 1)

# CHECKS
check-floorplan: $(BUILD)/4_pdn.odb $(BUILD)/5_gpl.odb $(BUILD)/6_dpl.odb
	CHECK_DB=$(BUILD)/4_pdn.odb CHECK_STAGE=start $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/5_gpl.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/6_dpl.odb CHECK_STAGE=detailed $(OPENROAD) scripts/check_floorplan.tcl

ci-flow: $(BUILD)/4_pdn.odb $(BUILD)/5_gpl.odb
	CHECK_DB=$(BUILD)/4_pdn.odb CHECK_STAGE=start $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/5_gpl.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a copy of the placed design with one scan hop cut short and one pulse buffer
# macro turned upside down.
check-floorplan-selftest: $(BUILD)/5_gpl.odb
	mkdir -p build/flow/selftest
	BROKEN_DB=build/flow/selftest/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
	if CHECK_DB=build/flow/selftest/broken.odb CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/flow/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed a broken design"; exit 1; \
	else \
	  grep "FLOORPLAN ERROR" build/flow/selftest/check.log; \
	fi

clean:
	rm -rf $(BUILD)

FORCE:

# BENCH, SIGN-OFF AND CI
SIGNOFF_CONFIG := signoff/tdp_top.toml

.PHONY: bench ci ci-function ci-early
bench:
	tb/run_bench.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci-function

ci-early: $(BUILD)/5_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_gpl.odb -j 8 --out build/signoff/ci-early

ci: ci-function ci-flow ci-early check-floorplan-selftest
