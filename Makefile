BUILD := build/tdp_top
OPENROAD := openroad -exit -no_init -threads 4
YOSYS := yosys -q

# Threads of the clock, routing and ECO stages. Results repeat exactly only at a fixed count.
THREADS := 8
export FLOW_THREADS := $(THREADS)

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

.PHONY: all synth scan floorplan pdn global-place place cts route detail eco pin-eco setup-eco skew-eco final gds clock-report clock-report-selftest ci-flow check-floorplan check-floorplan-selftest clean FORCE
all: place $(BUILD)/1_synth_units.rpt

synth: $(BUILD)/1_synth.odb $(BUILD)/1_synth_units.rpt
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
global-place: $(BUILD)/5_gpl.odb
place: $(BUILD)/6_dpl.odb
cts: $(BUILD)/7_cts.odb
route: $(BUILD)/8_grt.odb
detail: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
pin-eco: $(BUILD)/11_pin_eco.odb
setup-eco: $(BUILD)/12_setup_eco.odb
skew-eco: $(BUILD)/13_skew_eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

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
	$(call stamp,$@,$< flow/clock.tcl flow/clock_lib.tcl flow/macro_paths.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/7_cts.odb: $(BUILD)/7_cts.sha
	$(OPENROAD) flow/clock.tcl > $(BUILD)/7_cts.log 2>&1 || (tail -20 $(BUILD)/7_cts.log; exit 1)

$(BUILD)/8_grt.sha: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$@,$< flow/route.tcl flow/macro_paths.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/8_grt.odb: $(BUILD)/8_grt.sha
	$(OPENROAD) flow/route.tcl > $(BUILD)/8_grt.log 2>&1 || (tail -20 $(BUILD)/8_grt.log; exit 1)

$(BUILD)/9_route.sha: $(BUILD)/8_grt.odb FORCE
	$(call stamp,$@,$< flow/detail.tcl flow/sites_lib.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/9_route.odb: $(BUILD)/9_route.sha
	$(OPENROAD) flow/detail.tcl > $(BUILD)/9_route.log 2>&1 || (tail -20 $(BUILD)/9_route.log; exit 1)

$(BUILD)/9_route.spef.sha: $(BUILD)/9_route.odb FORCE
	$(call stamp,$@,$< flow/extract.tcl $(SETUP))

$(BUILD)/9_route.spef: $(BUILD)/9_route.spef.sha
	EXTRACT_STAGE=9_route $(OPENROAD) flow/extract.tcl > $(BUILD)/9_route.spef.log 2>&1 \
	  || (tail -20 $(BUILD)/9_route.spef.log; exit 1)

$(BUILD)/10_eco.sha: $(BUILD)/9_route.odb FORCE
	$(call stamp,$@,$< flow/eco.tcl flow/eco_lib.tcl flow/sites_lib.tcl flow/extract.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/10_eco.odb: $(BUILD)/10_eco.sha $(BUILD)/9_route.spef
	$(OPENROAD) flow/eco.tcl > $(BUILD)/10_eco.log 2>&1 || (tail -20 $(BUILD)/10_eco.log; exit 1)

$(BUILD)/10_eco.spef.sha: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$< flow/extract.tcl $(SETUP))

$(BUILD)/10_eco.spef: $(BUILD)/10_eco.spef.sha
	EXTRACT_STAGE=10_eco $(OPENROAD) flow/extract.tcl > $(BUILD)/10_eco.spef.log 2>&1 \
	  || (tail -20 $(BUILD)/10_eco.spef.log; exit 1)

$(BUILD)/11_pin_eco.sha: $(BUILD)/10_eco.odb FORCE
	$(call stamp,$@,$< flow/pin_eco.tcl flow/write_def.tcl flow/eco_lib.tcl flow/sites_lib.tcl flow/clock_lib.tcl flow/macro_paths.tcl flow/extract.tcl $(SETUP) $(CONSTRAINTS))

# Passes of flow/pin_eco.tcl: the first starts from the ECO stage's database and extraction, each next one
# from the last one's database and in-session extraction, each read through DEF (flow/pin_eco.tcl). Another pass runs while the last one leaves items
# open (11_pin_eco_N.open), four at the most; the last pass's database is the stage's result.
PIN_ECO_PASSES := 4
$(BUILD)/11_pin_eco.odb: $(BUILD)/11_pin_eco.sha $(BUILD)/10_eco.spef
	rm -f $(BUILD)/11_pin_eco_*.open
	@from=10_eco; spef=$(BUILD)/10_eco.spef; \
	for pass in $$(seq 1 $(PIN_ECO_PASSES)); do \
	  to=11_pin_eco_$$pass; \
	  echo "pin ECO pass $$pass from $$from"; \
	  DEF_STAGE=$$from $(OPENROAD) flow/write_def.tcl > $(BUILD)/$$from.def.log 2>&1 \
	    || { tail -20 $(BUILD)/$$from.def.log; exit 1; }; \
	  PIN_ECO_FROM=$$from PIN_ECO_SPEF=$$spef PIN_ECO_TO=$$to $(OPENROAD) flow/pin_eco.tcl \
	    > $(BUILD)/$$to.log 2>&1 || { tail -20 $(BUILD)/$$to.log; exit 1; }; \
	  test -f $(BUILD)/$$to.open || { echo "pin ECO pass $$pass wrote no $$to.open"; exit 1; }; \
	  from=$$to; spef=$(BUILD)/$$to.session.spef; \
	  if ! test -s $(BUILD)/$$to.open; then break; fi; \
	  echo "pin ECO pass $$pass leaves $$(wc -l < $(BUILD)/$$to.open) items open"; \
	done; \
	if test -s $(BUILD)/$$from.open; then echo "WARNING: pin ECO ends with items open:"; cat $(BUILD)/$$from.open; fi; \
	cp $(BUILD)/$$from.odb $(BUILD)/11_pin_eco.odb.new && mv $(BUILD)/11_pin_eco.odb.new $(BUILD)/11_pin_eco.odb

$(BUILD)/11_pin_eco.spef.sha: $(BUILD)/11_pin_eco.odb FORCE
	$(call stamp,$@,$< flow/extract.tcl $(SETUP))

$(BUILD)/11_pin_eco.spef: $(BUILD)/11_pin_eco.spef.sha
	EXTRACT_STAGE=11_pin_eco $(OPENROAD) flow/extract.tcl > $(BUILD)/11_pin_eco.spef.log 2>&1 \
	  || (tail -20 $(BUILD)/11_pin_eco.spef.log; exit 1)

$(BUILD)/12_setup_eco.sha: $(BUILD)/11_pin_eco.odb FORCE
	$(call stamp,$@,$< flow/setup_eco.tcl flow/write_def.tcl flow/eco_lib.tcl flow/sites_lib.tcl flow/extract.tcl $(SETUP) $(CONSTRAINTS))

# Passes of flow/setup_eco.tcl: the first starts from the pin ECO's result and its extraction, each next one
# from the last one's database and in-session extraction, each read through DEF. Another pass runs while the
# last one ends with setup under the fill allowance or a hold miss (12_setup_eco_N.open), three at the most; the last pass's database
# and slow-corner extraction are the stage's result.
SETUP_ECO_PASSES := 3
$(BUILD)/12_setup_eco.odb: $(BUILD)/12_setup_eco.sha $(BUILD)/11_pin_eco.spef
	rm -f $(BUILD)/12_setup_eco_*.open
	@from=11_pin_eco; spef=$(BUILD)/11_pin_eco.spef; \
	for pass in $$(seq 1 $(SETUP_ECO_PASSES)); do \
	  to=12_setup_eco_$$pass; \
	  echo "setup ECO pass $$pass from $$from"; \
	  DEF_STAGE=$$from $(OPENROAD) flow/write_def.tcl > $(BUILD)/$$from.def.log 2>&1 \
	    || { tail -20 $(BUILD)/$$from.def.log; exit 1; }; \
	  SETUP_ECO_FROM=$$from SETUP_ECO_SPEF=$$spef SETUP_ECO_TO=$$to $(OPENROAD) flow/setup_eco.tcl \
	    > $(BUILD)/$$to.log 2>&1 || { tail -20 $(BUILD)/$$to.log; exit 1; }; \
	  test -f $(BUILD)/$$to.open || { echo "setup ECO pass $$pass wrote no $$to.open"; exit 1; }; \
	  from=$$to; spef=$(BUILD)/$$to.session.spef; \
	  if ! test -s $(BUILD)/$$to.open; then break; fi; \
	  echo "setup ECO pass $$pass leaves open:"; cat $(BUILD)/$$to.open; \
	done; \
	if test -s $(BUILD)/$$from.open; then echo "WARNING: setup ECO ends with timing open:"; cat $(BUILD)/$$from.open; fi; \
	cp $(BUILD)/$${from}_session.slow.spef $(BUILD)/12_setup_eco_session.slow.spef && \
	cp $(BUILD)/$$from.odb $(BUILD)/12_setup_eco.odb.new && mv $(BUILD)/12_setup_eco.odb.new $(BUILD)/12_setup_eco.odb

# Useful skew: flow/skew_eco.tcl reads the setup ECO's result from DEF and its slow-corner extraction, and
# delays the clock of registers under the setup target whose own paths have time to spare. One pass; what it
# leaves open (13_skew_eco_1.open) is printed.
$(BUILD)/13_skew_eco.sha: $(BUILD)/12_setup_eco.odb FORCE
	$(call stamp,$@,$< flow/skew_eco.tcl flow/write_def.tcl flow/eco_lib.tcl flow/sites_lib.tcl flow/extract.tcl $(SETUP) $(CONSTRAINTS))

$(BUILD)/13_skew_eco.odb: $(BUILD)/13_skew_eco.sha
	rm -f $(BUILD)/13_skew_eco_1.open
	DEF_STAGE=12_setup_eco $(OPENROAD) flow/write_def.tcl > $(BUILD)/12_setup_eco.def.log 2>&1 \
	  || (tail -20 $(BUILD)/12_setup_eco.def.log; exit 1)
	SKEW_ECO_FROM=12_setup_eco SKEW_ECO_SPEF=$(BUILD)/12_setup_eco_session.slow.spef SKEW_ECO_TO=13_skew_eco_1 \
	  $(OPENROAD) flow/skew_eco.tcl > $(BUILD)/13_skew_eco_1.log 2>&1 || (tail -20 $(BUILD)/13_skew_eco_1.log; exit 1)
	@test -f $(BUILD)/13_skew_eco_1.open || { echo "the useful skew ECO wrote no 13_skew_eco_1.open"; exit 1; }
	@if test -s $(BUILD)/13_skew_eco_1.open; then echo "WARNING: the useful skew ECO ends with timing open:"; \
	  cat $(BUILD)/13_skew_eco_1.open; fi
	cp $(BUILD)/13_skew_eco_1_session.slow.spef $(BUILD)/13_skew_eco_session.slow.spef && \
	cp $(BUILD)/13_skew_eco_1.odb $(BUILD)/13_skew_eco.odb.new && mv $(BUILD)/13_skew_eco.odb.new $(BUILD)/13_skew_eco.odb

$(BUILD)/final.sha: $(BUILD)/13_skew_eco.odb FORCE
	$(call stamp,$@,$< flow/final.tcl flow/fill.tcl flow/write_def.tcl flow/sites_lib.tcl flow/eco_lib.tcl scripts/stream_gds.py \
	  scripts/window_density.py $(SETUP) $(CONSTRAINTS))

# The final stage reads the useful skew ECO's result from DEF (flow/final.tcl, DESIGN FROM DEF). That DEF is
# also streamed and its windows measured before fill, for the fill's window floor (flow/fill.tcl).
$(BUILD)/final.odb: $(BUILD)/final.sha
	DEF_STAGE=13_skew_eco $(OPENROAD) flow/write_def.tcl > $(BUILD)/13_skew_eco.def.log 2>&1 \
	  || (tail -20 $(BUILD)/13_skew_eco.def.log; exit 1)
	klayout -b -r scripts/stream_gds.py -rd build_dir=$(BUILD) -rd stage=13_skew_eco \
	  > $(BUILD)/13_skew_eco.gds.log 2>&1 || (tail -20 $(BUILD)/13_skew_eco.gds.log; exit 1)
	klayout -b -r scripts/window_density.py -rd gds=$(BUILD)/13_skew_eco.gds -rd threads=4 \
	  > $(BUILD)/13_skew_eco.density.rpt 2>&1 || (tail -5 $(BUILD)/13_skew_eco.density.rpt; exit 1)
	$(OPENROAD) flow/final.tcl > $(BUILD)/final.log 2>&1 || (tail -20 $(BUILD)/final.log; exit 1)

$(BUILD)/final.gds.sha: $(BUILD)/final.odb FORCE
	$(call stamp,$@,$< scripts/stream_gds.py)

$(BUILD)/final.gds: $(BUILD)/final.gds.sha
	klayout -b -r scripts/stream_gds.py -rd build_dir=$(BUILD) > $(BUILD)/final.gds.log 2>&1 \
	  || (tail -20 $(BUILD)/final.gds.log; exit 1)

# CLOCK REPORT
# Each corner is read in a session of its own. A limit given in the make call (LEAD_MIN, LEAD_MAX) reaches
# the script through the environment.
CLOCK_DB ?= $(BUILD)/final.odb

clock-report: $(CLOCK_DB)
	CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock.slow.rpt 2>&1 \
	  || (grep -v "^\[INFO" $(BUILD)/clock.slow.rpt | tail -12; exit 1)
	grep -A8 "^clock arrivals" $(BUILD)/clock.slow.rpt
	CLOCK_CORNER=fast CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl > $(BUILD)/clock.fast.rpt 2>&1 \
	  || (grep -v "^\[INFO" $(BUILD)/clock.fast.rpt | tail -12; exit 1)
	grep -A8 "^clock arrivals" $(BUILD)/clock.fast.rpt

# The report must fail when the SRAM lead misses its window, here one that the design cannot meet.
clock-report-selftest: $(CLOCK_DB)
	mkdir -p $(BUILD)/selftest
	if LEAD_MIN=0.65 LEAD_MAX=1.0 CLOCK_CORNER=slow CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report.tcl \
	    > $(BUILD)/selftest/clock.rpt 2>&1; then \
	  echo "clock_report passed a lead outside its window"; exit 1; \
	else \
	  grep "CLOCK ERROR" $(BUILD)/selftest/clock.rpt; \
	fi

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
	SOURCE_DB=$< BROKEN_DB=build/flow/selftest/broken.odb $(OPENROAD) scripts/break_floorplan.tcl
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

# LANE COUNTS
# The bench at one and three lanes, each count built in a folder of its own. Sign-off runs it at the
# default of two.
LANES_BUILD ?= build/lanes
LANES_COUNTS := 1 3
LANES_RUNS := sustained regs midwindow rates backpressure threshold reset_core reset_cfg reset_min reset_xfer \
  stop plane

.PHONY: lanes lanes-selftest
lanes:
	@status=0; \
	for lanes in $(LANES_COUNTS); do \
	  echo "LANES=$$lanes"; \
	  rm -f $(LANES_BUILD)/$$lanes/logs/*.log; \
	  LANES=$$lanes BUILD=$(LANES_BUILD)/$$lanes tb/run_bench.sh $(LANES_RUNS) || status=1; \
	  grep -h "^FIGURE cell_cycles" $(LANES_BUILD)/$$lanes/logs/sustained.log; \
	done; \
	exit $$status

# Both front ends must refuse LANES of 0 and 4 with the range check's message, and take 1 to 3.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
LANES_READ = yosys -p "read_liberty -lib $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_typ_1p20V_25C.lib); \
  read_slang $(RTL_FILES) --top tdp_top -G LANES=$$lanes"
LANES_LINT = verilator --lint-only -Wno-fatal -Werror-USERFATAL --top-module tdp_top -GLANES=$$lanes $(RTL_FILES) \
  tb/cells/sg13g2_slgcp_1.v $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/verilog/$(master).v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

lanes-selftest:
	mkdir -p $(LANES_BUILD)/selftest
	@for lanes in 1 2 3; do \
	  log=$(LANES_BUILD)/selftest/yosys_$$lanes.log; \
	  $(LANES_READ) > $$log 2>&1 || { grep -i error $$log; echo "yosys refused LANES=$$lanes"; exit 1; }; \
	  log=$(LANES_BUILD)/selftest/verilator_$$lanes.log; \
	  $(LANES_LINT) > $$log 2>&1 || { grep -i error $$log; echo "verilator refused LANES=$$lanes"; exit 1; }; \
	  echo "LANES=$$lanes taken"; \
	done
	@for lanes in 0 4; do \
	  for tool in yosys verilator; do \
	    log=$(LANES_BUILD)/selftest/$${tool}_$$lanes.log; \
	    if [ $$tool = yosys ]; then $(LANES_READ) > $$log 2>&1; else $(LANES_LINT) > $$log 2>&1; fi \
	      && { echo "$$tool took LANES=$$lanes"; exit 1; }; \
	    grep -q "LANES is $$lanes, outside 1 to 3" $$log \
	      || { echo "$$tool refused LANES=$$lanes, but not by the range check"; exit 1; }; \
	  done; \
	  echo "LANES=$$lanes refused by yosys and verilator"; \
	done
	@echo "lanes self-test: passed"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci-function

ci-early: $(BUILD)/5_gpl.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/5_gpl.odb -j 8 --out build/signoff/ci-early

ci: ci-function ci-flow ci-early check-floorplan-selftest current-density-selftest ir-map-selftest \
  antenna-strict-selftest lanes-selftest

# SIGN-OFF
# The sign-off command runs beside the project's own checks, which follow one another. Current density reads
# the sign-off run's IR result, so it comes last. Every step runs even when an earlier one fails, and the
# target fails if any of them did.
SIGNOFF_OUT := build/signoff/tdp_top
OWN_CHECKS := check-floorplan clock-report scan-flush reset-x antenna-strict filled-timing \
  filled-timing-selftest density-windows
OWN_CHECKS_AFTER := current-density

.PHONY: signoff power-taps
signoff: $(BUILD)/final.gds
	status=0; \
	rm -f $(BUILD)/signoff_run.status; \
	( signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j 10 --out $(SIGNOFF_OUT); \
	  echo $$? > $(BUILD)/signoff_run.status ) > $(BUILD)/signoff_run.log 2>&1 & \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	wait; \
	cat $(BUILD)/signoff_run.log; \
	test "$$(cat $(BUILD)/signoff_run.status 2>/dev/null)" = 0 || { echo "signoff run: FAIL"; status=1; }; \
	for check in $(OWN_CHECKS_AFTER); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# The feed points of signoff/tdp_top.toml, read from the power grid.
power-taps: $(BUILD)/4_pdn.odb
	TAPS_DB=$< $(OPENROAD) scripts/power_taps.tcl | grep "^sources\|^die"

# TIMING WITH THE FILL
# Sign-off's extraction leaves the fill out, so the block is timed again with every fill shape joined to VSS:
# setup at slow and hold at fast must hold. Setup at slow with every wire capacitance 5% and 10% higher is
# printed for the chip and not judged.
FILL_TIMING_CASES := slow:1.00 fast:1.00 slow:1.05 slow:1.10

.PHONY: filled-timing filled-timing-selftest
filled-timing: $(BUILD)/final.odb
	rm -rf $(BUILD)/filled_timing
	mkdir -p $(BUILD)/filled_timing
	@for case in $(FILL_TIMING_CASES); do \
	  corner=$${case%:*}; scale=$${case#*:}; folder=$(BUILD)/filled_timing/$${corner}_$${scale}; \
	  mkdir -p $$folder; cp $< $$folder/final.odb; \
	  report=$$( [ $$scale = 1.00 ] && echo 0 || echo 1 ); \
	  TIMING_CORNER=$$corner FILL_CAP_SCALE=$$scale FILL_REPORT_ONLY=$$report TIMING_DB=$$folder/final.odb \
	    $(OPENROAD) scripts/filled_timing.tcl > $$folder/timing.rpt 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	status=0; for job in $$jobs; do wait $$job || status=1; done; \
	for case in $(FILL_TIMING_CASES); do \
	  corner=$${case%:*}; scale=$${case#*:}; rpt=$(BUILD)/filled_timing/$${corner}_$${scale}/timing.rpt; \
	  grep -h "^filled\|^FILL TIMING" $$rpt || { tail -5 $$rpt; status=1; }; \
	done; \
	exit $$status

# The check must fail on the same block with every wire capacitance 60% higher.
filled-timing-selftest: $(BUILD)/final.odb
	rm -rf $(BUILD)/selftest/filled_timing
	mkdir -p $(BUILD)/selftest/filled_timing
	cp $< $(BUILD)/selftest/filled_timing/final.odb
	if TIMING_CORNER=slow FILL_CAP_SCALE=1.6 TIMING_DB=$(BUILD)/selftest/filled_timing/final.odb \
	    $(OPENROAD) scripts/filled_timing.tcl > $(BUILD)/selftest/filled_timing/timing.rpt 2>&1; then \
	  echo "filled_timing passed a block with 60% more wire capacitance"; exit 1; \
	fi
	grep "FILL TIMING FAIL" $(BUILD)/selftest/filled_timing/timing.rpt

# DENSITY WINDOWS
# Global density and the lowest and highest 800 um window of each layer on the final GDS, fill included. The
# kit's deck lists only the windows that break a rule.
.PHONY: density-windows
density-windows: $(BUILD)/final.gds
	klayout -b -r scripts/density_windows.py -rd gds=$< > $(BUILD)/density_windows.rpt 2>&1 \
	  || (tail -5 $(BUILD)/density_windows.rpt; exit 1)
	grep -v "^  window" $(BUILD)/density_windows.rpt

# STRICT ANTENNA CHECK
# The kit's antenna deck, read so that a diode protects a gate only from the layer that joins it on
# (scripts/antenna_strict.sh), on the final GDS. Gates over the rule's 200 are listed; over 220 fail.
ANTENNA_DIR := $(BUILD)/antenna_strict
ANTENNA_CASES := tests/cases/antenna_strict

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(BUILD)/final.gds
	scripts/antenna_strict.sh $< tdp_top $(ANTENNA_DIR)
	python3 scripts/antenna_strict.py $(ANTENNA_DIR)/antenna.lyrdb > $(ANTENNA_DIR)/antenna_strict.rpt; \
	  status=$$?; cat $(ANTENNA_DIR)/antenna_strict.rpt; exit $$status

antenna-strict-selftest:
	mkdir -p $(BUILD)/selftest
	python3 scripts/antenna_strict.py $(ANTENNA_CASES)/within.lyrdb > $(BUILD)/selftest/antenna_within.log \
	  || (cat $(BUILD)/selftest/antenna_within.log; echo "antenna_strict failed a report within its limits"; exit 1)
	for case in over other_rule missing_rule unreadable; do \
	  if python3 scripts/antenna_strict.py $(ANTENNA_CASES)/$$case.lyrdb > $(BUILD)/selftest/antenna_$$case.log; then \
	    echo "antenna_strict passed the case $$case"; exit 1; \
	  fi; \
	done
	grep -q "over 220" $(BUILD)/selftest/antenna_over.log
	grep -q "ANTENNA FAIL: Ant.g" $(BUILD)/selftest/antenna_other_rule.log
	grep -q "ANTENNA ERROR: cannot read" $(BUILD)/selftest/antenna_unreadable.log
	grep -q "lacks the rules Ant.f_TopVia2" $(BUILD)/selftest/antenna_missing_rule.log
	@echo "antenna_strict self-test: passed"

# HAND-OFF VIEWS
# Every corner, every mode and the abstract get an openroad session of their own, because with several
# corners loaded a timing model takes the slow corner's clock-to-output at each of them.
VIEWS := $(BUILD)/views
VIEWS_SESSION = VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) $(OPENROAD) flow/views.tcl
VIEW_CORNERS := slow typ fast
VIEW_EARLY_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tdp_top_$(corner)_early.lib)
VIEW_FILES := $(VIEWS)/tdp_top.gds $(VIEWS)/tdp_top.lef $(VIEWS)/tdp_top.v $(VIEWS)/tdp_top_pg.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tdp_top_$(corner).lib $(VIEWS)/tdp_top_$(corner).spef) \
  $(VIEW_EARLY_LIBS) $(VIEWS)/tdp_top_func.sdc $(VIEWS)/tdp_top_shift.sdc

VIEW_REPORTS := $(VIEWS)/tdp_top.odb $(VIEWS)/ir_drop.VDD.txt $(VIEWS)/ir_drop.VSS.txt $(VIEWS)/current_density.rpt

.PHONY: views views-selftest
views: $(VIEWS)/check.log $(VIEWS)/timing.log $(VIEW_REPORTS)

$(BUILD)/views.sha: $(BUILD)/final.odb $(BUILD)/final.gds FORCE
	$(call stamp,$@,$(BUILD)/final.odb $(BUILD)/final.gds flow/views.tcl flow/views_antenna.py constraints/func.sdc constraints/shift.sdc constraints/tdp_top.sdc)

$(VIEWS)/tdp_top.gds: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.gds $@

# The abstract gets the gate and diffusion areas on each signal pin's net from the kit's cell and SRAM LEFs.
$(VIEWS)/tdp_top.lef $(VIEWS)/tdp_top.v $(VIEWS)/tdp_top_pg.v &: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	VIEW=abstract $(VIEWS_SESSION) > $(VIEWS)/abstract.log 2>&1 || (tail -20 $(VIEWS)/abstract.log; exit 1)
	python3 flow/views_antenna.py $(VIEWS)/tdp_top.lef.raw $(VIEWS)/pin_connections.txt \
	  $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT)/sg13g2_sram/lef $(VIEWS)/tdp_top.lef >> $(VIEWS)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS)/abstract.log; exit 1)
	rm $(VIEWS)/tdp_top.lef.raw

$(VIEWS)/tdp_top_%.lib $(VIEWS)/tdp_top_%.spef: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	VIEW=$* $(VIEWS_SESSION) > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)

# The early view is written in the same session as its corner's model.
$(VIEW_EARLY_LIBS): $(VIEWS)/tdp_top_%_early.lib: $(VIEWS)/tdp_top_%.lib
	test -s $@

# ROUTED DATABASE AND POWER REPORTS
# Drop and current density at 1.25 times the peak load, from the files of the sign-off IR check on this
# database, which must be newer than it.
$(VIEWS)/tdp_top.odb: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	cp $(BUILD)/final.odb $@

$(VIEWS)/ir_drop.%.txt: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	test $(SIGNOFF_DIR)/ir/$*.voltage.csv -nt $(BUILD)/final.odb \
	  || (echo "views: no sign-off IR result newer than final.odb; run make signoff"; exit 1)
	python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir/$*.voltage.csv --net $* --supply 1.2 --die $(DIE_SIZE) \
	  --scale 1.25 > $@.new
	mv $@.new $@

$(VIEWS)/current_density.rpt: $(BUILD)/views.sha
	mkdir -p $(VIEWS)
	test $(SIGNOFF_DIR)/ir/VDD.current.csv -nt $(BUILD)/final.odb \
	  || (echo "views: no sign-off IR result newer than final.odb; run make signoff"; exit 1)
	$(MAKE) --no-print-directory current-density DENSITY_DB=$(BUILD)/final.odb > /dev/null
	grep -v "^\[INFO" $(BUILD)/current_density.rpt > $@

# The port budgets name a register near the mean clock arrival, which the parasitics of both corners set.
$(VIEWS)/tdp_top_%.sdc: $(VIEWS)/tdp_top_slow.spef $(VIEWS)/tdp_top_fast.spef
	VIEW=$* $(VIEWS_SESSION) > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; exit 1)

$(VIEWS)/check.log: $(VIEW_FILES) flow/views_check.tcl flow/views_gds.py
	VIEWS_DIR=$(VIEWS) VIEWS_CHECK=liberty sta -no_init -exit flow/views_check.tcl > $@.new 2>&1 || (cat $@.new; exit 1)
	VIEWS_DIR=$(VIEWS) VIEWS_CHECK=lef $(OPENROAD) flow/views_check.tcl >> $@.new 2>&1 || (cat $@.new; exit 1)
	VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CHECK=pins $(OPENROAD) flow/views_check.tcl >> $@.new 2>&1 \
	  || (cat $@.new; exit 1)
	VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CHECK=antenna $(OPENROAD) flow/views_check.tcl >> $@.new 2>&1 \
	  || (cat $@.new; exit 1)
	klayout -b -r flow/views_gds.py -rd gds=$(VIEWS)/tdp_top.gds -rd lef=$(VIEWS)/tdp_top.lef >> $@.new 2>&1 \
	  || (cat $@.new; exit 1)
	mv $@.new $@
	grep -v "^ " $@

# TIMING VIEWS AGAINST FLAT TIMING
# Each corner is timed flat from the final database in an openroad session of its own, and its model is then
# read alone in sta and compared arc by arc. The figures and the worst arcs are in timing_CORNER.rpt.
VIEWS_TIMING_SESSION = VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$*
VIEW_FLAT_FIGURES := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing_$(corner).flat)
.SECONDARY: $(VIEW_FLAT_FIGURES)

$(VIEWS)/timing_%.flat: $(VIEWS)/tdp_top_%.spef $(BUILD)/views.sha flow/views_timing.tcl
	$(VIEWS_TIMING_SESSION) VIEWS_TIMING=flat $(OPENROAD) flow/views_timing.tcl > $@.log 2>&1 \
	  || (tail -20 $@.log; exit 1)

$(VIEWS)/timing_%.log: $(VIEWS)/timing_%.flat $(VIEWS)/tdp_top_%.lib $(VIEWS)/tdp_top_%_early.lib \
  $(VIEWS)/tdp_top_func.sdc $(VIEWS)/tdp_top.v flow/views_timing.tcl
	$(VIEWS_TIMING_SESSION) VIEWS_TIMING=model sta -no_init -exit flow/views_timing.tcl > $@.new 2>&1 \
	  || (grep -v "^    " $@.new; exit 1)
	mv $@.new $@

$(VIEWS)/timing.log: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/timing_$(corner).log)
	cat $^ > $@
	grep "within tolerance" $@

# The checks must fail on a fast model that holds the slow timing, on an abstract without its VDD pin, on a
# clock-to-output arc 0.2 ns late or without a flat figure, on an arc from scan_en to scan_out 0.2 ns late, on
# a pin one Metal3 track (0.42 um) off, on a gate area 0.1 um2 too large, and on an abstract whose name or
# size differs from the GDS.
views-selftest: $(VIEW_FILES) $(VIEWS)/timing_slow.flat
	rm -rf $(VIEWS)/selftest
	mkdir -p $(VIEWS)/selftest
	cp $(VIEWS)/tdp_top.v $(VIEWS)/tdp_top_slow.lib $(VIEWS)/tdp_top_typ.lib $(VIEWS)/selftest
	sed 's/^library (tdp_top_slow)/library (tdp_top_fast)/' $(VIEWS)/tdp_top_slow.lib > $(VIEWS)/selftest/tdp_top_fast.lib
	sed 's/^  PIN VDD$$/  PIN VDD_BROKEN/; s/^  END VDD$$/  END VDD_BROKEN/' $(VIEWS)/tdp_top.lef > $(VIEWS)/selftest/tdp_top.lef
	if VIEWS_DIR=$(VIEWS)/selftest VIEWS_CHECK=liberty sta -no_init -exit flow/views_check.tcl \
	    > $(VIEWS)/selftest/liberty.log 2>&1; then \
	  echo "views_check passed a fast model with slow timing"; exit 1; \
	fi
	grep "does not shrink" $(VIEWS)/selftest/liberty.log
	if VIEWS_DIR=$(VIEWS)/selftest VIEWS_CHECK=lef $(OPENROAD) flow/views_check.tcl \
	    > $(VIEWS)/selftest/lef.log 2>&1; then \
	  echo "views_check passed an abstract without its VDD pin"; exit 1; \
	fi
	grep "supply pins are" $(VIEWS)/selftest/lef.log
	mkdir -p $(VIEWS)/selftest/timing
	cp $(VIEWS)/tdp_top.v $(VIEWS)/tdp_top_func.sdc $(VIEWS)/timing_slow.flat $(VIEWS)/tdp_top_slow_early.lib \
	  $(VIEWS)/selftest/timing
	awk '/^    pin\("r_valid"\)/ {pin = 1} /^    }$$/ {pin = 0} pin && /cell_rise/ {table = 1} \
	  table && /values\("/ {match($$0, /"[^"]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	  line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.2); \
	  $$0 = "          values(\"" line "\");"; table = 0} {print}' \
	  $(VIEWS)/tdp_top_slow.lib > $(VIEWS)/selftest/timing/tdp_top_slow.lib
	! cmp -s $(VIEWS)/tdp_top_slow.lib $(VIEWS)/selftest/timing/tdp_top_slow.lib
	if VIEWS_DIR=$(VIEWS)/selftest/timing VIEWS_CORNER=slow VIEWS_TIMING=model sta -no_init -exit \
	    flow/views_timing.tcl > $(VIEWS)/selftest/timing.log 2>&1; then \
	  echo "views_timing passed a clock-to-output arc 0.2 ns late"; exit 1; \
	fi
	grep "r_valid late rise clk_core: model" $(VIEWS)/selftest/timing.log
	cp $(VIEWS)/tdp_top_slow.lib $(VIEWS)/selftest/timing
	grep -v "^r_valid late rise " $(VIEWS)/timing_slow.flat > $(VIEWS)/selftest/timing/timing_slow.flat
	if VIEWS_DIR=$(VIEWS)/selftest/timing VIEWS_CORNER=slow VIEWS_TIMING=model sta -no_init -exit \
	    flow/views_timing.tcl > $(VIEWS)/selftest/timing_missing.log 2>&1; then \
	  echo "views_timing passed an arc without a flat path"; exit 1; \
	fi
	grep "r_valid late rise clk_core: no flat path" $(VIEWS)/selftest/timing_missing.log
	cp $(VIEWS)/timing_slow.flat $(VIEWS)/selftest/timing
	awk '/^    pin\("scan_out\[0\]"\)/ {pin = 1} /^    }$$/ {pin = 0} /related_pin/ {related = $$0} \
	  pin && related ~ /"scan_en"/ && /cell_rise/ {table = 1} \
	  table && /values\("/ {match($$0, /"[^"]+"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
	  line = ""; for (i = 1; i <= count; i++) line = line (i > 1 ? "," : "") sprintf("%.5f", value[i] + 0.2); \
	  $$0 = "          values(\"" line "\");"; table = 0} {print}' \
	  $(VIEWS)/tdp_top_slow.lib > $(VIEWS)/selftest/timing/tdp_top_slow.lib
	! cmp -s $(VIEWS)/tdp_top_slow.lib $(VIEWS)/selftest/timing/tdp_top_slow.lib
	if VIEWS_DIR=$(VIEWS)/selftest/timing VIEWS_CORNER=slow VIEWS_TIMING=model sta -no_init -exit \
	    flow/views_timing.tcl > $(VIEWS)/selftest/timing_scan.log 2>&1; then \
	  echo "views_timing passed an arc from scan_en 0.2 ns late"; exit 1; \
	fi
	grep "scan_out\[0\] combinational_late rise scan_en: model" $(VIEWS)/selftest/timing_scan.log
	mkdir -p $(VIEWS)/selftest/pins
	awk '/^  PIN r_valid$$/ {pin = 1} /^  END r_valid$$/ {pin = 0} pin && /^ *RECT / {$$3 += 0.42; $$5 += 0.42} {print}' \
	  $(VIEWS)/tdp_top.lef > $(VIEWS)/selftest/pins/tdp_top.lef
	! cmp -s $(VIEWS)/tdp_top.lef $(VIEWS)/selftest/pins/tdp_top.lef
	if VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS)/selftest/pins VIEWS_CHECK=pins $(OPENROAD) \
	    flow/views_check.tcl > $(VIEWS)/selftest/pins.log 2>&1; then \
	  echo "views_check passed a pin one track off"; exit 1; \
	fi
	grep "pin differs: r_valid" $(VIEWS)/selftest/pins.log
	mkdir -p $(VIEWS)/selftest/antenna
	awk '/^  PIN scan_en$$/ {pin = 1} /^  END scan_en$$/ {pin = 0} pin && /ANTENNAGATEAREA/ {$$2 += 0.1} {print}' \
	  $(VIEWS)/tdp_top.lef > $(VIEWS)/selftest/antenna/tdp_top.lef
	! cmp -s $(VIEWS)/tdp_top.lef $(VIEWS)/selftest/antenna/tdp_top.lef
	if VIEWS_DB=$(BUILD)/final.odb VIEWS_DIR=$(VIEWS)/selftest/antenna VIEWS_CHECK=antenna $(OPENROAD) \
	    flow/views_check.tcl > $(VIEWS)/selftest/antenna.log 2>&1; then \
	  echo "views_check passed a gate area 0.1 um2 too large"; exit 1; \
	fi
	grep "ANTENNA scan_en: ANTENNAGATEAREA" $(VIEWS)/selftest/antenna.log
	sed 's/^MACRO tdp_top$$/MACRO tdp_top_renamed/' $(VIEWS)/tdp_top.lef > $(VIEWS)/selftest/renamed.lef
	if klayout -b -r flow/views_gds.py -rd gds=$(VIEWS)/tdp_top.gds -rd lef=$(VIEWS)/selftest/renamed.lef \
	    > $(VIEWS)/selftest/gds_name.log 2>&1; then \
	  echo "views_gds passed an abstract named otherwise"; exit 1; \
	fi
	grep "top cells" $(VIEWS)/selftest/gds_name.log
	awk '/^  SIZE / {$$2 += 0.48} {print}' $(VIEWS)/tdp_top.lef > $(VIEWS)/selftest/wide.lef
	if klayout -b -r flow/views_gds.py -rd gds=$(VIEWS)/tdp_top.gds -rd lef=$(VIEWS)/selftest/wide.lef \
	    > $(VIEWS)/selftest/gds_outline.log 2>&1; then \
	  echo "views_gds passed an abstract 0.48 um wider"; exit 1; \
	fi
	grep "outline" $(VIEWS)/selftest/gds_outline.log
	@echo "views self-test: passed"

# CURRENT DENSITY
# The currents come from the sign-off IR check. Every rail, strap and via is held at 1.25 times the power
# to 70% of the technology LEF's limit.
SIGNOFF_DIR ?= $(SIGNOFF_OUT)
DENSITY_DB ?= $(BUILD)/final.odb
DENSITY_CASES := tests/cases/current_density

current-density: $(DENSITY_DB)
	DENSITY_DB=$(DENSITY_DB) DENSITY_CSV="$(SIGNOFF_DIR)/ir/VDD.current.csv $(SIGNOFF_DIR)/ir/VSS.current.csv" \
	  $(OPENROAD) scripts/current_density.tcl > $(BUILD)/current_density.rpt 2>&1 \
	  || (grep -v "^\[INFO" $(BUILD)/current_density.rpt | tail -40; exit 1)
	grep -v "^\[INFO" $(BUILD)/current_density.rpt

# The check must pass a small grid within its limits, and fail one segment over the limit and a file with
# a short line.
current-density-selftest:
	mkdir -p $(BUILD)/selftest
	DENSITY_DB=$(DENSITY_CASES)/grid.def DENSITY_CSV=$(DENSITY_CASES)/within/VDD.current.csv \
	  $(OPENROAD) scripts/current_density.tcl > $(BUILD)/selftest/density_within.log 2>&1 \
	  || (tail -5 $(BUILD)/selftest/density_within.log; echo "current_density failed a grid within its limits"; exit 1)
	if DENSITY_DB=$(DENSITY_CASES)/grid.def DENSITY_CSV=$(DENSITY_CASES)/over_limit/VDD.current.csv \
	    $(OPENROAD) scripts/current_density.tcl > $(BUILD)/selftest/density_over.log 2>&1; then \
	  echo "current_density passed a segment over the limit"; exit 1; \
	fi
	grep -q "^CURRENT DENSITY FAIL: 1 " $(BUILD)/selftest/density_over.log
	if DENSITY_DB=$(DENSITY_CASES)/grid.def DENSITY_CSV=$(DENSITY_CASES)/malformed/VDD.current.csv \
	    $(OPENROAD) scripts/current_density.tcl > $(BUILD)/selftest/density_malformed.log 2>&1; then \
	  echo "current_density passed a malformed file"; exit 1; \
	fi
	grep -q "^CURRENT DENSITY ERROR: .*unread line" $(BUILD)/selftest/density_malformed.log
	@echo "current_density self-test: passed"

# NETLIST SIMULATIONS
# NETLIST names the gate-level netlist of tdp_top to simulate.
NETLIST ?= $(BUILD)/final.v
SIM_BUILD := $(BUILD)/sims

.PHONY: scan-flush scan-flush-selftest reset-x reset-x-selftest
scan-flush:
	scripts/scan_flush.sh $(NETLIST) $(SIM_BUILD)/scan_flush

scan-flush-selftest:
	scripts/scan_flush.sh --selftest $(NETLIST) $(SIM_BUILD)/scan_flush_selftest

reset-x:
	scripts/reset_x.sh $(NETLIST) $(SIM_BUILD)/reset_x

reset-x-selftest:
	scripts/reset_x.sh --selftest $(NETLIST) $(SIM_BUILD)/reset_x_selftest

# LAYOUT PICTURE
# runs/tdp_top_routed.png in the README is written by this target from the final GDS, and so is
# runs/tdp_top_detail.png, 40 um of logic rows above the open band at the west end of the SRAM column, with
# the cells, the wires and the fill of Metal1 to Metal3 and Activ.
picture: $(BUILD)/final.gds
	klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/final.gds -rd picture=runs/tdp_top_routed.png
	klayout -zz -r scripts/layout_picture.py -rd gds=$(BUILD)/final.gds -rd picture=runs/tdp_top_detail.png \
	  -rd window=690,1300,730,1340

# IR MAP
# The worst static drop per tile of each supply net, from the sign-off IR check's node voltages, for the
# run records.
DIE_SIZE := 1479.84 3039.12

.PHONY: ir-map ir-map-selftest
ir-map:
	python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir/VDD.voltage.csv --net VDD --supply 1.2 --die $(DIE_SIZE) \
	  > $(BUILD)/ir_map.VDD.txt
	python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir/VSS.voltage.csv --net VSS --supply 1.2 --die $(DIE_SIZE) \
	  > $(BUILD)/ir_map.VSS.txt
	tail -n 1 $(BUILD)/ir_map.VDD.txt $(BUILD)/ir_map.VSS.txt

# The map must refuse a file with an unread line.
ir-map-selftest:
	if python3 scripts/ir_map.py tests/cases/ir_map/malformed.csv --net VDD --supply 1.2 --die 10 10; then \
	  echo "ir_map read a malformed file"; exit 1; \
	fi
	@echo "ir_map self-test: passed"
