# Tool command lines and recipes for the Makefile

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
VERILATOR ?= verilator
PNR ?= laypnr -exit -no_init
PYTHON ?= python3
TOOL_THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Design and bench from design.json
DESIGN_JSON ?= design.json
design_field = $(shell $(PYTHON) -c "import json; d = json.load(open('$(DESIGN_JSON)')); v = $(1); print(' '.join(v) if isinstance(v, list) else v)" 2>/dev/null)

DESIGN_TOP := $(call design_field,d['top'])
RTL_FILES := $(call design_field,d['files'])
RTL_RESETS := $(call design_field,[d['reset']['port']] + [r['port'] for r in (d.get('more_resets') or [])])
CLOCK_PERIOD_NS := $(call design_field,d['clocks'][0]['period_ns'])
BENCH_TOP := $(call design_field,d['bench']['top'])
BENCH_FILES := $(call design_field,d['bench']['files'])
BENCH_INCLUDES := $(call design_field,d['bench']['inc'] + d['inc'])
BENCH_DEFINES := $(call design_field,['-D' + name for name in (d['bench'].get('defines') or [])])
BENCH_TIMESCALE := $(call design_field,d['bench'].get('timescale') or '1ns/1ps')
ifeq ($(origin PLUSARGS),undefined)
PLUSARGS := $(call design_field,d['bench']['plusargs'][0])
endif

tools_inputs_missing = $(if $(DESIGN_TOP),,$(error design.json is missing or has no top))

# Synthesis
SYNTH_DIR := build/olf/synth
SYNTH_SDC ?= constraints/olf_func.sdc
SYNTH_VT ?= LVT
SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl build/stack/asap7_tech_7m.lef build/stack/setRC.tcl

# The netlist is remade only when the content of an input changes, not its date.
$(SYNTH_DIR)/inputs.sha256: build/stack/.done tools_always
	$(tools_inputs_missing)
	@mkdir -p $(@D)
	@sha256sum $(SYNTH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.sha256
	$(GATESYN) tools/synth.tcl -top $(DESIGN_TOP) -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -stack build/stack \
	    $(addprefix -reset ,$(RTL_RESETS)) $(addprefix -vt ,$(SYNTH_VT)) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/$(DESIGN_TOP).summary.txt

.PHONY: synth tools_always
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
tools_always:

# Equivalence
# eqcheck refuses paths through a link (build is one) and inputs in its own folder, so it runs
# in the real folder with its inputs one level below. The scan outputs leave both designs.
EQ_DIR := build/eq
EQ_NETLIST ?= $(firstword $(wildcard build/olf/place/$(DESIGN_TOP).v) $(SYNTH_DIR)/$(DESIGN_TOP).v)
EQ_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,$(ASAP7_LIBS)/$(macro).lib)
EQ_JOB_LIBERTY = $(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBERTY),'$(lib)'))
comma := ,

# Takes scan_out off the netlist's port list and keeps its nets as wires.
EQ_DROP_SCAN_OUT = perl -0777 -pe 's/^(module\s+\w+\s*\()(.*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/ems; \
    s/^(\s*)output(\s*\[[^\]]*\])?\s*scan_out;/$$1wire$$2 scan_out;/m'

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_DIR)/$(DESIGN_TOP).v
	$(tools_inputs_missing)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out --threads $(TOOL_THREADS) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	$(EQ_DROP_SCAN_OUT) $(EQ_NETLIST) > $(EQ_DIR)/in/$(DESIGN_TOP).v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	golden_x=free; \
	if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	    golden_x=dont_care; \
	    echo "eqcheck: the RTL leaves values open, so an x of the reference may take any value:"; \
	    grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	fi; \
	sed -e "s|@LIBERTY@|$(EQ_JOB_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/eqcheck.yml > $(EQ_DIR)/$(DESIGN_TOP).yml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config $(DESIGN_TOP).yml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; echo "eqcheck on $(EQ_NETLIST): exit $$status"; exit $$status

# Simulation of the bench
SIM_DIR := build/sim
SIM_FILES = $(RTL_FILES) $(BENCH_FILES)
SIM_PERIOD = +period_ns=$(CLOCK_PERIOD_NS)
SEED ?= 1

$(SIM_DIR)/files.f: $(DESIGN_JSON)
	$(tools_inputs_missing)
	@mkdir -p $(@D)
	printf '%s\n' --timescale $(BENCH_TIMESCALE) $(addprefix -I,$(BENCH_INCLUDES)) $(BENCH_DEFINES) $(SIM_FILES) > $@

$(SIM_DIR)/verilator/$(BENCH_TOP): $(SIM_DIR)/files.f $(SIM_FILES)
	$(VERILATOR) --binary --timing -Wno-fatal --top-module $(BENCH_TOP) --build-jobs $(TOOL_THREADS) \
	    -Mdir $(SIM_DIR)/verilator -o $(BENCH_TOP) -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

.PHONY: sim-verilator sim-poppy sim-poppy-reset sim-batch

# A run passes when its last line is BENCH PASS, as in sign-off. Verilator's closing report,
# whose lines begin with a dash, is not the bench's.
bench_passed = test "$$(grep -v -e '^[[:space:]]*$$' -e '^- ' $(1) | tail -n 1)" = "BENCH PASS"

sim-verilator: $(SIM_DIR)/verilator/$(BENCH_TOP)
	$< $(PLUSARGS) $(SIM_PERIOD) > $(SIM_DIR)/verilator_run.log 2>&1; status=$$?; \
	    grep -E 'BENCH|FIGURE|FAIL' $(SIM_DIR)/verilator_run.log | tail -20; \
	    test $$status = 0 && $(call bench_passed,$(SIM_DIR)/verilator_run.log)

sim-poppy: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(SEED) --threads $(TOOL_THREADS) $(PLUSARGS) $(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy_run.log 2>&1; status=$$?; \
	    grep -E 'BENCH|FIGURE|FAIL' $(SIM_DIR)/poppy_run.log | tail -20; \
	    test $$status = 0 && $(call bench_passed,$(SIM_DIR)/poppy_run.log)

# Four-state run from power-up: every register starts unknown and only the reset may clear it.
XCHECK_TOP ?= reset_xcheck
XCHECK_FILES ?= tb/reset_xcheck.sv
sim-poppy-reset: $(SIM_DIR)/files.f
	$(POPPY) sim -f $(SIM_DIR)/files.f $(XCHECK_FILES) --top $(XCHECK_TOP) --seed $(SEED) --threads $(TOOL_THREADS) $(SIM_PERIOD) \
	    > $(SIM_DIR)/poppy_reset.log 2>&1; status=$$?; \
	    grep -E 'BENCH|FAIL' $(SIM_DIR)/poppy_reset.log | tail -20; \
	    test $$status = 0 && $(call bench_passed,$(SIM_DIR)/poppy_reset.log)

# One four-state run for each line of SIM_ROWS (its plusargs), from the repository root, since
# benches read their case files from there. Each run leaves N.log and N.status in SIM_OUT.
sim-batch:
	test -f "$(SIM_FILELIST)" && test -f "$(SIM_ROWS)" && test -n "$(SIM_TOP)" && test -n "$(SIM_OUT)"
	rm -rf $(SIM_OUT)
	mkdir -p $(SIM_OUT)
	row=0; while IFS= read -r plusargs || [ -n "$$plusargs" ]; do \
	    $(POPPY) sim -f $(SIM_FILELIST) --top $(SIM_TOP) --seed $(SEED) --threads $(TOOL_THREADS) $$plusargs \
	        > $(SIM_OUT)/$$row.log 2>&1; \
	    echo $$? > $(SIM_OUT)/$$row.status; \
	    row=$$((row + 1)); \
	done < $(SIM_ROWS)

# Bench runs with the properties of tb/olf_assertions.sv bound into the RTL. The sign-off bench may not reach
# inside the design, so they run here, in four states, and any assertion that fires fails the run. The runs are
# every plusargs entry of design.json and the backlog run, which the sign-off bench does not carry.
ASSERTION_EXTRA_RUNS ?= +test=backlog +seed=1
.PHONY: bound-assertions
bound-assertions: $(SIM_DIR)/files.f
	rm -rf $(SIM_DIR)/assertions
	@mkdir -p $(SIM_DIR)/assertions
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" \
	    > $(SIM_DIR)/assertions/runs.txt
	printf '%s\n' '$(ASSERTION_EXTRA_RUNS)' >> $(SIM_DIR)/assertions/runs.txt
	@failed=0; while IFS= read -r plusargs; do \
	    name=$$(echo "$$plusargs" | sed -e 's/^+//' -e 's/ +/,/g'); \
	    $(POPPY) sim -f $(SIM_DIR)/files.f tb/olf_assertions.sv --top $(BENCH_TOP) --seed $(SEED) --threads $(TOOL_THREADS) \
	        $$plusargs $(SIM_PERIOD) < /dev/null > $(SIM_DIR)/assertions/$$name.log 2>&1; status=$$?; \
	    if test $$status = 0 && $(call bench_passed,$(SIM_DIR)/assertions/$$name.log); then \
	        echo "bound-assertions $$name: PASS"; \
	    else \
	        echo "bound-assertions $$name: FAIL (exit $$status)"; \
	        grep -E 'ERROR|Assertion|assert|BENCH' $(SIM_DIR)/assertions/$$name.log | head -4; \
	        failed=$$((failed + 1)); \
	    fi; \
	done < $(SIM_DIR)/assertions/runs.txt; \
	echo "bound-assertions: $$(wc -l < $(SIM_DIR)/assertions/runs.txt) runs, $$failed failed"; \
	test $$failed = 0

# The longest macroblock step of each picture structure and the longest period between macroblock steps of a
# row, from a probe bound into the bench, on the runs that carry the worst patterns. The probe prints after the
# bench's verdict, so the verdict is found by its line, and a run without both figures fails.
STEP_RUNS ?= patterns sweep pictures workload
STEP_PROBE ?= tb/step_probe.sv
.PHONY: step-lengths
step-lengths: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/steps
	for run in $(STEP_RUNS); do \
	    $(POPPY) sim -f $(SIM_DIR)/files.f $(STEP_PROBE) --top $(BENCH_TOP) --seed $(SEED) --threads $(TOOL_THREADS) \
	        +test=$$run +seed=1 $(SIM_PERIOD) > $(SIM_DIR)/steps/$$run.log 2>&1; status=$$?; \
	    grep -E '^FIGURE longest_(step|period) ' $(SIM_DIR)/steps/$$run.log | sed "s/^FIGURE /$$run: /"; \
	    test $$status = 0 && grep -q '^BENCH PASS' $(SIM_DIR)/steps/$$run.log \
	        && grep -q '^FIGURE longest_step ' $(SIM_DIR)/steps/$$run.log \
	        && grep -q '^FIGURE longest_period ' $(SIM_DIR)/steps/$$run.log || exit 1; \
	done

# The row-buffer macros' write address at each second-half load against the cycle before, from a probe bound into
# the bench, for the analysis of a surviving mutant of the write column register.
WRITE_ADDRESS_RUNS ?= workload sweep pictures patterns stalls backlog
.PHONY: write-address-probe
write-address-probe: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/write_address
	for run in $(WRITE_ADDRESS_RUNS); do \
	    $(POPPY) sim -f $(SIM_DIR)/files.f tb/write_address_probe.sv --top $(BENCH_TOP) --seed $(SEED) \
	        --threads $(TOOL_THREADS) +test=$$run +seed=1 $(SIM_PERIOD) > $(SIM_DIR)/write_address/$$run.log 2>&1; \
	    status=$$?; \
	    grep -E '^FIGURE write_address' $(SIM_DIR)/write_address/$$run.log | sed "s/^/$$run: /"; \
	    test $$status = 0 && grep -q '^BENCH PASS' $(SIM_DIR)/write_address/$$run.log \
	        && test $$(grep -c '^FIGURE write_address' $(SIM_DIR)/write_address/$$run.log) = 4 || exit 1; \
	done

# Cycles in which the write-back queue takes a push and a pop at once, from a probe bound into the bench. Each
# run must take that branch with one and with two tiles queued, since the sign-off's mutants there are caught
# only by a run that does.
QUEUE_TEST ?= stalls
QUEUE_SEEDS ?= 1
.PHONY: queue-probe
queue-probe: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/queue
	for seed in $(QUEUE_SEEDS); do \
	    log=$(SIM_DIR)/queue/$(QUEUE_TEST)_$$seed.log; \
	    $(POPPY) sim -f $(SIM_DIR)/files.f tb/queue_probe.sv --top $(BENCH_TOP) --seed $(SEED) --threads $(TOOL_THREADS) \
	        +test=$(QUEUE_TEST) +seed=$$seed $(SIM_PERIOD) > $$log 2>&1; status=$$?; \
	    figure=$$(grep -E '^FIGURE queue_push_pop ' $$log); \
	    echo "$(QUEUE_TEST) seed $$seed: $${figure:-no queue_push_pop figure}"; \
	    test $$status = 0 && grep -q '^BENCH PASS' $$log \
	        && echo "$$figure" | awk '{ exit !($$4 > 0 && $$6 > 0) }' || exit 1; \
	done

# Each unit synthesized alone at the slow corner, for the cell budget per unit. The flat netlist is smaller, since
# synthesis works across the units there.
UNITS ?= olf_xpose olf_rowbuf olf_wb olf_lane olf_edge olf_in olf_regs
.PHONY: unit-synth
unit-synth: build/stack/.done
	$(tools_inputs_missing)
	for unit in $(UNITS); do \
	    mkdir -p $(SYNTH_DIR)/units/$$unit; \
	    $(GATESYN) tools/synth.tcl -top $$unit -out $(SYNTH_DIR)/units/$$unit -sdc $(SYNTH_SDC) -stack build/stack \
	        $(addprefix -vt ,$(SYNTH_VT)) $(RTL_FILES) > $(SYNTH_DIR)/units/$$unit/synth.log 2>&1 \
	        || { tail -20 $(SYNTH_DIR)/units/$$unit/synth.log; exit 1; }; \
	done
	@printf '%-12s %10s %10s %8s %8s\n' unit instances area flops gates
	@for unit in $(UNITS); do \
	    summary=$(SYNTH_DIR)/units/$$unit/$$unit.summary.txt; \
	    printf '%-12s %10s %10s %8s %8s\n' $$unit $$(awk '$$1=="instances"||$$1=="cell_area"||$$1=="flops"||$$1=="clock_gates"{print $$2}' $$summary); \
	done
