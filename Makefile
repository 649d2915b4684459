# olf: seven-layer stack, synthesis and layout stages, and the checks that CI runs

# The equivalence check proves the placed, scan-stitched netlist against the RTL.
EQ_NETLIST := build/olf/place/olf.v

include tools/tools.mk
include tools/netlist_sim.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export STACK_DIR := build/stack
export RESULTS_DIR := build/olf
export NETLIST ?= $(SYNTH_DIR)/olf.v
export SDC ?= constraints/olf_func.sdc
OPENROAD ?= openroad

.PHONY: all stack floorplan place cts scan-enable-timing overlap-path test-scan-enable-levels test-clock-levels groute route eco picture check-floorplan test-check-floorplan signoff-ci early ci model-selftest power-sources project-checks check-routed-floorplan signoff ir-map test-ir-map placed-netlist-checks placed-vt reset-xcheck gate-faults doc-picture clean-layout FORCE
all: place picture check-floorplan

# A stage reruns only when the content of one of its inputs changes. Each stage keeps the hashes of its
# inputs, and the file is rewritten only when they differ.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Seven-layer stack
KIT_FILES = $(addprefix $(PLATFORM_DIR)/,lef/asap7_tech_1x_201209.lef openRoad/make_tracks.tcl setRC.tcl \
    rcx_patterns.rules KLayout/asap7.lyt KLayout/asap7.lyp)
STACK_FILES = $(addprefix $(STACK_DIR)/,asap7_tech_7m.lef make_tracks.tcl setRC.tcl)

$(STACK_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,flow/stack/make_stack.py $(KIT_FILES))

$(STACK_DIR)/.done: $(STACK_DIR)/inputs.sha256
	$(PYTHON) flow/stack/make_stack.py --platform $(PLATFORM_DIR) --out $(STACK_DIR)
	touch $@

stack: $(STACK_DIR)/.done

# Layout stages
FLOW_COMMON = flow/settings.tcl flow/setup.tcl $(SDC) $(STACK_FILES)
FLOORPLAN_INPUTS = $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl flow/scan.tcl $(NETLIST)
PLACE_INPUTS = $(FLOW_COMMON) flow/place.tcl flow/scan.tcl $(RESULTS_DIR)/floorplan/olf.odb

$(RESULTS_DIR)/floorplan/inputs.sha256: $(STACK_DIR)/.done $(NETLIST) FORCE
	$(call hash_inputs,$(FLOORPLAN_INPUTS))

$(RESULTS_DIR)/floorplan/olf.odb: $(RESULTS_DIR)/floorplan/inputs.sha256
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(RESULTS_DIR)/place/inputs.sha256: $(RESULTS_DIR)/floorplan/olf.odb FORCE
	$(call hash_inputs,$(PLACE_INPUTS))

$(RESULTS_DIR)/place/olf.odb: $(RESULTS_DIR)/place/inputs.sha256
	$(PNR) flow/place.tcl 2>&1 | tee $(@D)/place.log

floorplan: $(RESULTS_DIR)/floorplan/olf.odb
place: $(RESULTS_DIR)/place/olf.odb

# Clock tree and global routing
# A run that has not finished within its time is stopped, since repair that long is no longer converging.
STAGE_TIMEOUT ?= 3600
CTS_INPUTS = $(FLOW_COMMON) flow/cts.tcl flow/clock_balance.tcl flow/scan.tcl $(RESULTS_DIR)/place/olf.odb
GROUTE_INPUTS = $(FLOW_COMMON) flow/groute.tcl $(RESULTS_DIR)/cts/olf.odb

$(RESULTS_DIR)/cts/inputs.sha256: $(RESULTS_DIR)/place/olf.odb FORCE
	$(call hash_inputs,$(CTS_INPUTS))

$(RESULTS_DIR)/cts/olf.odb: $(RESULTS_DIR)/cts/inputs.sha256
	timeout $(STAGE_TIMEOUT) $(PNR) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

$(RESULTS_DIR)/groute/inputs.sha256: $(RESULTS_DIR)/cts/olf.odb FORCE
	$(call hash_inputs,$(GROUTE_INPUTS))

$(RESULTS_DIR)/groute/olf.odb: $(RESULTS_DIR)/groute/inputs.sha256
	timeout $(STAGE_TIMEOUT) $(PNR) flow/groute.tcl 2>&1 | tee $(@D)/groute.log

# Congestion picture of the global routes, from the gcell map and the congestion report of the stage
$(RESULTS_DIR)/groute/picture.sha256: $(RESULTS_DIR)/groute/olf.odb FORCE
	$(call hash_inputs,flow/congestion_picture.py $(RESULTS_DIR)/groute/congestion.csv $(RESULTS_DIR)/groute/congestion.rpt)

$(RESULTS_DIR)/groute/congestion.png: $(RESULTS_DIR)/groute/picture.sha256
	$(PYTHON) flow/congestion_picture.py --map $(@D)/congestion.csv --report $(@D)/congestion.rpt --def $(@D)/olf.def \
	    $(foreach master,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(master).lef) \
	    --out $@

# Detailed routing, fill and extraction
ROUTE_TIMEOUT ?= 10800
ROUTE_INPUTS = $(FLOW_COMMON) flow/route.tcl $(RESULTS_DIR)/groute/olf.odb

$(RESULTS_DIR)/route/inputs.sha256: $(RESULTS_DIR)/groute/olf.odb FORCE
	$(call hash_inputs,$(ROUTE_INPUTS))

$(RESULTS_DIR)/route/olf.odb: $(RESULTS_DIR)/route/inputs.sha256
	timeout $(ROUTE_TIMEOUT) $(PNR) flow/route.tcl 2>&1 | tee $(@D)/route.log

cts: $(RESULTS_DIR)/cts/olf.odb
# ECO on the routed design: extraction, timing and repair of what still misses
# Before it, the routed design's input hold is listed as the hand-off models see it, one corner a session, from
# the constraints without their input drivers.
ECO_INPUTS = $(FLOW_COMMON) flow/eco.tcl flow/input_hold.tcl constraints/olf_func.sdc $(RESULTS_DIR)/route/olf.odb
ECO_INPUT_HOLD_CORNERS = ss tt ff

$(RESULTS_DIR)/eco/inputs.sha256: $(RESULTS_DIR)/route/olf.odb FORCE
	$(call hash_inputs,$(ECO_INPUTS))

$(RESULTS_DIR)/eco/olf.odb: $(RESULTS_DIR)/eco/inputs.sha256
	grep -v -E '^[[:space:]]*set_driving_cell' constraints/olf_func.sdc > $(@D)/olf_func_no_drivers.sdc
	for corner in $(ECO_INPUT_HOLD_CORNERS); do \
	    INPUT_HOLD_CORNER=$$corner INPUT_HOLD_DB=$(RESULTS_DIR)/route/olf.odb INPUT_HOLD_SPEF=$(RESULTS_DIR)/route/olf.spef \
	        INPUT_HOLD_SDC=$(@D)/olf_func_no_drivers.sdc INPUT_HOLD_ENDS=$(@D)/input_hold_$$corner.txt \
	        $(PNR) flow/input_hold.tcl > $(@D)/input_hold_$$corner.log 2>&1 \
	        || { tail -5 $(@D)/input_hold_$$corner.log; rm -f $(@D)/input_hold_$$corner.txt; exit 1; }; \
	    grep '^input hold' $(@D)/input_hold_$$corner.log; \
	done
	ECO_INPUT_HOLD_CORNERS='$(ECO_INPUT_HOLD_CORNERS)' timeout $(ROUTE_TIMEOUT) $(PNR) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

groute: $(RESULTS_DIR)/groute/olf.odb $(RESULTS_DIR)/groute/congestion.png
route: $(RESULTS_DIR)/route/olf.odb
eco: $(RESULTS_DIR)/eco/olf.odb

# The scan enable check of the clock-tree stage must stop the stage on a tree deeper than its limit. The stage runs
# on the placed design into a folder of its own, with the limit set below the tree's depth.
SCAN_ENABLE_TEST_DIR = build/test-scan-enable
test-scan-enable-levels: $(RESULTS_DIR)/place/olf.odb
	mkdir -p $(SCAN_ENABLE_TEST_DIR)/place
	cp $(RESULTS_DIR)/place/olf.odb $(SCAN_ENABLE_TEST_DIR)/place/
	echo 'set scan_enable_max_levels 3' > $(SCAN_ENABLE_TEST_DIR)/overrides.tcl
	if RESULTS_DIR=$(SCAN_ENABLE_TEST_DIR) FLOW_OVERRIDES=$(SCAN_ENABLE_TEST_DIR)/overrides.tcl timeout $(STAGE_TIMEOUT) \
	    $(PNR) flow/cts.tcl > $(SCAN_ENABLE_TEST_DIR)/cts.log 2>&1; then \
	    echo "the clock-tree stage passed a scan_en tree over 3 levels"; exit 1; \
	fi
	grep 'scan_en tree is [0-9]* levels deep, over the limit of 3' $(SCAN_ENABLE_TEST_DIR)/cts.log

# The clock-tree stage must stop on a register deeper in the tree than its limit. The stage runs on the placed
# design into a folder of its own, with the limit set below the tree's depth.
CLOCK_LEVELS_TEST_DIR = build/test-clock-levels
test-clock-levels: $(RESULTS_DIR)/place/olf.odb
	mkdir -p $(CLOCK_LEVELS_TEST_DIR)/place
	cp $(RESULTS_DIR)/place/olf.odb $(CLOCK_LEVELS_TEST_DIR)/place/
	echo 'set cts_max_levels 4' > $(CLOCK_LEVELS_TEST_DIR)/overrides.tcl
	if RESULTS_DIR=$(CLOCK_LEVELS_TEST_DIR) FLOW_OVERRIDES=$(CLOCK_LEVELS_TEST_DIR)/overrides.tcl timeout $(STAGE_TIMEOUT) \
	    $(PNR) flow/cts.tcl > $(CLOCK_LEVELS_TEST_DIR)/cts.log 2>&1; then \
	    echo "the clock-tree stage passed a tree over 4 cells deep"; exit 1; \
	fi
	grep 'clock sink stands [0-9]* cells from its port, over the limit of 4' $(CLOCK_LEVELS_TEST_DIR)/cts.log

# Pictures of the placed design
$(RESULTS_DIR)/place/picture.sha256: $(RESULTS_DIR)/place/olf.odb FORCE
	$(call hash_inputs,flow/picture.tcl $(RESULTS_DIR)/place/olf.def $(RESULTS_DIR)/place/olf_global.def)

$(RESULTS_DIR)/place/olf.png: $(RESULTS_DIR)/place/picture.sha256
	mkdir -p -m 700 $(RESULTS_DIR)/xdg
	for stage in olf_global olf; do \
	    QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RESULTS_DIR)/xdg) PICTURE_DEF=$(@D)/$$stage.def \
	    PICTURE_FILE=$(@D)/$$stage.png timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl \
	    > $(@D)/picture_$$stage.log 2>&1 || { tail -5 $(@D)/picture_$$stage.log; exit 1; }; \
	done

picture: $(RESULTS_DIR)/place/olf.png

# The small picture in the README, committed, made from the last placed or routed DEF
DOC_PICTURE_DEF ?= $(RESULTS_DIR)/place/olf.def
doc-picture: $(DOC_PICTURE_DEF)
	mkdir -p -m 700 $(RESULTS_DIR)/xdg doc/images
	QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(abspath $(RESULTS_DIR)/xdg) PICTURE_DEF=$(DOC_PICTURE_DEF) \
	    PICTURE_FILE=$(RESULTS_DIR)/doc_picture.png PICTURE_ONLY=1 \
	    timeout 600 $(OPENROAD) -no_init -exit flow/picture.tcl > $(RESULTS_DIR)/doc_picture.log 2>&1 \
	    || { tail -5 $(RESULTS_DIR)/doc_picture.log; exit 1; }
	convert $(RESULTS_DIR)/doc_picture.png -resize 480x480 -colors 64 doc/images/olf_layout.png

# Floorplan and scan targets of the placed design
CHECK_FLOORPLAN = $(PYTHON) checks/check_floorplan.py --def $(RESULTS_DIR)/place/olf.def \
    --settings flow/settings.tcl --lef $(STACK_DIR)/asap7_tech_7m.lef \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach master,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(master).lef)
CHECK_MUTATIONS = utilization keepout channel pin-side orientation chains balance layers straps

check-floorplan: $(RESULTS_DIR)/place/olf.odb
	$(CHECK_FLOORPLAN)

# Each mutation breaks one target in the data that the check reads, and the check must then report that target.
test-check-floorplan: $(RESULTS_DIR)/place/olf.odb
	for mutation in $(CHECK_MUTATIONS); do \
	    log=$(RESULTS_DIR)/check_floorplan_$$mutation.log; \
	    if $(CHECK_FLOORPLAN) --mutate $$mutation > $$log 2>&1 || ! grep -q '^FAIL' $$log; then \
	        echo "check_floorplan did not report mutation $$mutation"; tail -3 $$log; exit 1; \
	    fi; \
	    echo "mutation $$mutation: $$(grep '^FAIL' $$log | head -1)"; \
	done

# Sign-off checks that CI runs: the configuration, bench, mutants and coverage, then constraints and taps of the placed design
SIGNOFF ?= signoff
# The RTL check's reading of the design takes about 18 GB, and the mutants check's proofs up to 28 GB. Run side by
# side at eight jobs and at four, they run out of the machine's 47 GB and the RTL check is killed, so the whole
# run takes its checks one at a time. The checks that CI runs leave out the RTL check.
SIGNOFF_CORES ?= 1
CI_SIGNOFF_CORES ?= 4

signoff-ci: $(STACK_DIR)/.done
	$(SIGNOFF) run signoff/olf.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out build/signoff/ci

early: $(RESULTS_DIR)/place/olf.odb
	$(SIGNOFF) run signoff/olf.toml --early $(RESULTS_DIR)/place/olf.def -j $(CI_SIGNOFF_CORES)

$(RESULTS_DIR)/place/olf.v: $(RESULTS_DIR)/place/olf.odb ;

# IR feed points, one at each supply pin, committed in signoff/olf_power.toml. The pins are fixed at the
# floorplan, and the file must equal what the routed design gives.
power-sources: $(RESULTS_DIR)/eco/olf.def
	$(PYTHON) flow/power_sources.py --def $< --out $(RESULTS_DIR)/olf_power.toml
	diff <(tail -n +3 signoff/olf_power.toml) <(tail -n +3 $(RESULTS_DIR)/olf_power.toml) \
	    || { echo "signoff/olf_power.toml is out of date: cp $(RESULTS_DIR)/olf_power.toml signoff/"; exit 1; }

# IR map of each supply net, drawn from the pin voltages and grid currents of the last whole sign-off run
IR_DIR ?= build/signoff/olf/ir
IR_MAP = $(PYTHON) flow/ir_map.py --def $(RESULTS_DIR)/eco/olf.def \
    $(foreach master,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,--lef $(PLATFORM_DIR)/lef/$(master).lef)

ir-map: $(RESULTS_DIR)/eco/olf.def
	@mkdir -p $(RESULTS_DIR)/ir
	for net in VDD VSS; do \
	    $(IR_MAP) $(IR_DIR)/$$net.voltage.csv --current $(IR_DIR)/$$net.current.csv \
	        --png $(RESULTS_DIR)/ir/$$net.png --summary $(RESULTS_DIR)/ir/$$net.txt > /dev/null || exit 1; \
	    head -2 $(RESULTS_DIR)/ir/$$net.txt; \
	done

# A voltage file cut after its first thousand pins must fail, since whole regions then have no pin.
test-ir-map: $(RESULTS_DIR)/eco/olf.def
	@mkdir -p $(RESULTS_DIR)/ir
	head -n 1000 $(IR_DIR)/VDD.voltage.csv > $(RESULTS_DIR)/ir/VDD_cut.voltage.csv
	if $(IR_MAP) $(RESULTS_DIR)/ir/VDD_cut.voltage.csv --png $(RESULTS_DIR)/ir/VDD_cut.png \
	    > $(RESULTS_DIR)/ir/VDD_cut.log 2>&1; then \
	    echo "ir_map drew a map from a voltage file cut short"; exit 1; \
	fi
	tail -1 $(RESULTS_DIR)/ir/VDD_cut.log

# Setup and hold of scan_en in shift at SS and FF, on the parasitics of the last whole sign-off run. The figures
# are a report: the sign-off times scan_en in shift and judges it.
SIGNOFF_PARASITICS ?= build/signoff/olf/parasitics
scan-enable-timing: $(RESULTS_DIR)/eco/olf.odb
	@mkdir -p $(RESULTS_DIR)/checks
	for corner in slow fast; do \
	    case $$corner in slow) process=SS;; fast) process=FF;; esac; \
	    REPORT_CORNER=$$corner REPORT_DB=$(RESULTS_DIR)/eco/olf.odb REPORT_SPEF=$(SIGNOFF_PARASITICS)/$$process.spef \
	        REPORT_SDC=constraints/olf_shift.sdc REPORT_THREADS=$(CHECK_THREADS) \
	        $(PNR) flow/report_scan_enable.tcl > $(RESULTS_DIR)/checks/scan_enable_$$corner.log 2>&1 \
	        || { tail -5 $(RESULTS_DIR)/checks/scan_enable_$$corner.log; exit 1; }; \
	    grep '^scan_en ' $(RESULTS_DIR)/checks/scan_enable_$$corner.log; \
	done

# Setup of the lanes' overlap stages in func at SS, on the last whole sign-off's parasitics
overlap-path: $(RESULTS_DIR)/eco/olf.odb
	@mkdir -p $(RESULTS_DIR)/checks
	REPORT_CORNER=slow REPORT_DB=$(RESULTS_DIR)/eco/olf.odb REPORT_SPEF=$(SIGNOFF_PARASITICS)/SS.spef \
	    REPORT_SDC=constraints/olf_func.sdc REPORT_THREADS=$(CHECK_THREADS) \
	    $(PNR) flow/report_overlap_path.tcl > $(RESULTS_DIR)/checks/overlap_path_slow.log 2>&1 \
	    || { tail -5 $(RESULTS_DIR)/checks/overlap_path_slow.log; exit 1; }
	grep '^overlap ' $(RESULTS_DIR)/checks/overlap_path_slow.log

# Project checks of the routed design, each with its test on a bad input
PROJECT_CHECKS = check-routed-floorplan scan-shift test-scan-shift reset-xcheck-netlist test-reset-xcheck-netlist \
    netlist-throughput test-netlist-throughput check-gds test-check-gds check-clock test-check-clock check-vt test-check-vt \
    ir-map test-ir-map test-scan-enable-levels test-clock-levels

check-routed-floorplan: $(RESULTS_DIR)/eco/olf.def
	$(subst $(RESULTS_DIR)/place/olf.def,$(RESULTS_DIR)/eco/olf.def,$(CHECK_FLOORPLAN))

project-checks: $(RESULTS_DIR)/eco/olf.odb
	@mkdir -p build/project; passed=0; failed=0; failures=""; \
	for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check SIM_NETLIST=$(RESULTS_DIR)/eco/olf.v > build/project/$$check.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$check"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$check"; echo "FAIL $$check"; tail -5 build/project/$$check.log; \
	    fi; \
	done; \
	echo "project checks: $$passed passed, $$failed failed$${failures:+ ($$failures )}"; \
	test $$failed = 0

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

# The whole sign-off of the routed design and GDS. Its verdict is the sign-off's last line; the project checks
# run after it, whatever it says.
signoff: $(RESULTS_DIR)/final/olf.gds power-sources
	$(SIGNOFF) run signoff/olf.toml -j $(SIGNOFF_CORES) --out build/signoff/olf $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory project-checks || status=1; \
	exit $$status

model-selftest:
	$(PYTHON) model/selftest.py
	$(PYTHON) model/gen_cases.py --check

reset-xcheck:
	bash tb/run_xcheck.sh

# Each planted clock-gate fault (a gate held open, an enable that never rises) must fail the bench
gate-faults:
	bash tb/plant_gate_faults.sh

# Project checks on the placed design, for CI, which does not route
placed-netlist-checks: $(RESULTS_DIR)/place/olf.odb
	$(MAKE) --no-print-directory scan-shift test-scan-shift reset-xcheck-netlist test-reset-xcheck-netlist \
	    netlist-throughput SIM_NETLIST=$(RESULTS_DIR)/place/olf.v SCAN_REPORT=$(RESULTS_DIR)/place/scan_chains.txt

placed-vt: $(RESULTS_DIR)/place/olf.odb
	$(MAKE) --no-print-directory check-vt test-check-vt CHECK_VT_DEF=$(RESULTS_DIR)/place/olf.def

# Every CI step runs, and the summary counts them. A step that cannot run counts as failed.
CI_STEPS = model-selftest signoff-ci reset-xcheck bound-assertions queue-probe gate-faults place check-floorplan test-check-floorplan \
    placed-netlist-checks placed-vt equivalence early

ci:
	@mkdir -p build/ci; passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; tail -3 build/ci/$$step.log; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "FAIL $$step"; tail -25 build/ci/$$step.log; \
	    fi; \
	done; \
	echo "failed steps:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

clean-layout:
	rm -rf $(RESULTS_DIR)/floorplan $(RESULTS_DIR)/place

# Routed DEF, GDS stream and the layout checks of the routed design
$(RESULTS_DIR)/route/olf.def $(RESULTS_DIR)/route/olf.v: $(RESULTS_DIR)/route/olf.odb ;
$(RESULTS_DIR)/eco/olf.def $(RESULTS_DIR)/eco/olf.v: $(RESULTS_DIR)/eco/olf.odb ;

include checks/checks.mk
include flow/handoff/handoff.mk
