# Simulation of the layout's gate-level netlists: scan shift, four-state reset and the workload

SIM_NETLIST ?= build/olf/eco/olf.v
# The clock-tree stage restitches the chains by clock leaf, so its report is the one that the later
# netlists follow where it exists.
SCAN_REPORT ?= $(firstword $(wildcard build/olf/cts/scan_chains.txt) build/olf/place/scan_chains.txt)
GATESIM_DIR ?= build/gatesim
GATESIM_THREADS ?= 3
GATESIM_TIMEOUT ?= 1200
MB_CYCLE_LIMIT ?= 128
OVERLAP_LIMIT ?= 6

# Zero-delay runs: the specify blocks of the kit's models are off, and every flop starts unknown.
GATESIM_RUN = timeout $(GATESIM_TIMEOUT) $(POPPY) sim --seed $(SEED) --threads $(GATESIM_THREADS) -nospecify
GATESIM_MACROS = $(filter tb/macros/%,$(BENCH_FILES))
# Library cells that the RTL instantiates have their own models in tb/macros, which replace the kit's.
GATESIM_CELL_MODELS = $(basename $(notdir $(filter %_ASAP7_75t_L.sv,$(GATESIM_MACROS))))
GATESIM_FILES = $(GATESIM_DIR)/gates.f

# The kit has RVT models only. They are renamed for the L and SL cells into the build folder at each run.
# The netlist is read where it lies and never named as a prerequisite, so that a simulation target cannot
# start the layout stages that make it. It keeps the name olf for the scan bench, and tb/netlist_olf.sv
# wraps it under that name for the RTL benches.
define gatesim_prepare
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST), so nothing can be simulated"; exit 1; }
	@mkdir -p $(GATESIM_DIR)
	$(PYTHON) tb/netlist_cells.py --platform $(FLOW_HOME)/platforms/asap7 --out $(GATESIM_DIR)/cells \
	    $(addprefix --skip ,$(GATESIM_CELL_MODELS))
	sed -e 's/^module olf (/module olf_netlist (/' $(SIM_NETLIST) > $(GATESIM_DIR)/olf_netlist.v
	grep -q '^module olf_netlist (' $(GATESIM_DIR)/olf_netlist.v || { echo "no module olf in $(SIM_NETLIST)"; exit 1; }
	{ cat $(GATESIM_DIR)/cells/cells.f; \
	  printf '%s\n' --timescale $(BENCH_TIMESCALE) $(GATESIM_MACROS) $(GATESIM_DIR)/olf_netlist.v; } > $(GATESIM_FILES)
endef

.PHONY: scan-shift test-scan-shift reset-xcheck-netlist test-reset-xcheck-netlist netlist-throughput \
    test-netlist-throughput

# Scan shift: the chains traced in the netlist against the stitching report, then shifted in test mode
scan-shift:
	@echo "scan-shift on $(SIM_NETLIST)"
	$(gatesim_prepare)
	$(PYTHON) checks/scan_chains.py --netlist $(SIM_NETLIST) --report $(SCAN_REPORT) \
	    --plusargs $(GATESIM_DIR)/scan.args > $(GATESIM_DIR)/scan_chains.log 2>&1; trace=$$?; \
	    cat $(GATESIM_DIR)/scan_chains.log; \
	    if [ -s $(GATESIM_DIR)/scan.args ]; then \
	        start=$$(date +%s); \
	        $(GATESIM_RUN) -f $(GATESIM_FILES) tb/netlist_scan_tb.sv --top netlist_scan_tb \
	            $$(cat $(GATESIM_DIR)/scan.args) > $(GATESIM_DIR)/scan_shift.log 2>&1; shift=$$?; \
	        grep -E '^(chain|scan shift|FAIL|BENCH)' $(GATESIM_DIR)/scan_shift.log | tail -40; \
	        echo "shift simulation: exit $$shift, $$(( $$(date +%s) - start )) s"; \
	        $(call bench_passed,$(GATESIM_DIR)/scan_shift.log) || shift=1; \
	    else \
	        echo "scan-shift: no chain lengths, so no shift simulation"; shift=1; \
	    fi; \
	    test $$trace = 0 && test $$shift = 0

# Two scan inputs swapped: both the trace and the shift must fail.
test-scan-shift:
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST) to break"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/bad_scan
	$(PYTHON) tb/netlist_mutate.py --netlist $(SIM_NETLIST) --out $(GATESIM_DIR)/bad_scan/olf.v --swap-si
	if $(MAKE) --no-print-directory scan-shift SIM_NETLIST=$(GATESIM_DIR)/bad_scan/olf.v \
	        GATESIM_DIR=$(GATESIM_DIR)/bad_scan > $(GATESIM_DIR)/bad_scan/run.log 2>&1; then \
	    echo "scan-shift passed a netlist with two SI pins swapped"; exit 1; \
	fi
	grep -E '^(FAIL|scan chains:|scan shift:|chain .*FAIL)' $(GATESIM_DIR)/bad_scan/run.log | head -12
	grep -q '^scan chains: FAIL' $(GATESIM_DIR)/bad_scan/run.log
	grep -q '^BENCH FAIL' $(GATESIM_DIR)/bad_scan/scan_shift.log
	@echo "test-scan-shift: the trace and the shift both fail on the swapped netlist"

# Four-state reset check on the netlist. Run 0 checks after reset has acted, run 1 from the first edge and
# must fail, which shows that the run sees the unknown start.
reset-xcheck-netlist:
	@echo "reset-xcheck-netlist on $(SIM_NETLIST)"
	$(gatesim_prepare)
	for run in 0 1; do \
	    extra=$$(test $$run = 1 && echo +before_reset); start=$$(date +%s); \
	    $(GATESIM_RUN) -f $(GATESIM_FILES) tb/netlist_olf.sv tb/reset_xcheck.sv tb/netlist_reset_low.sv \
	        --top reset_xcheck --top netlist_reset_low +period_ns=$(CLOCK_PERIOD_NS) $$extra \
	        > $(GATESIM_DIR)/reset_$$run.log 2>&1; echo $$? > $(GATESIM_DIR)/reset_$$run.status; \
	    echo "reset run $$run: exit $$(cat $(GATESIM_DIR)/reset_$$run.status), $$(( $$(date +%s) - start )) s"; \
	done
	@status=0; \
	if [ "$$(cat $(GATESIM_DIR)/reset_0.status)" = 0 ] && $(call bench_passed,$(GATESIM_DIR)/reset_0.log); then \
	    echo "reset check: PASS"; \
	else \
	    echo "reset check: FAIL (see $(GATESIM_DIR)/reset_0.log)"; grep '^FAIL' $(GATESIM_DIR)/reset_0.log | head -5; \
	    status=1; \
	fi; \
	if grep -q 'BENCH FAIL' $(GATESIM_DIR)/reset_1.log; then \
	    echo "check before reset: fails as it must"; \
	else \
	    echo "check before reset: did not fail (see $(GATESIM_DIR)/reset_1.log)"; status=1; \
	fi; \
	exit $$status

# The core reset synchronizer's RESETN tied off: the reset check must fail.
test-reset-xcheck-netlist:
	@test -f $(SIM_NETLIST) || { echo "no netlist $(SIM_NETLIST) to break"; exit 1; }
	@mkdir -p $(GATESIM_DIR)/bad_reset
	$(PYTHON) tb/netlist_mutate.py --netlist $(SIM_NETLIST) --out $(GATESIM_DIR)/bad_reset/olf.v \
	    --tie-reset u_reset_sync.
	if $(MAKE) --no-print-directory reset-xcheck-netlist SIM_NETLIST=$(GATESIM_DIR)/bad_reset/olf.v \
	        GATESIM_DIR=$(GATESIM_DIR)/bad_reset > $(GATESIM_DIR)/bad_reset/run.log 2>&1; then \
	    echo "reset-xcheck-netlist passed a netlist whose reset synchronizer is never reset"; exit 1; \
	fi
	grep -E '^(reset check|FAIL)' $(GATESIM_DIR)/bad_reset/run.log | head -6
	grep -q '^reset check: FAIL' $(GATESIM_DIR)/bad_reset/run.log
	@echo "test-reset-xcheck-netlist: the reset check fails on the tied-off synchronizer"

# Workload on the netlist and, for reference, on the RTL, each with the overlap monitor. The monitor reports
# after the bench's verdict, so the verdict is looked for rather than taken from the last line.
netlist-throughput:
	@echo "netlist-throughput on $(SIM_NETLIST)"
	$(gatesim_prepare)
	$(PYTHON) tb/netlist_overlap.py --netlist $(SIM_NETLIST) --scope $(BENCH_TOP).dut.gates \
	    --out $(GATESIM_DIR)/taps_gates.sv
	$(PYTHON) tb/netlist_overlap.py --netlist $(SIM_NETLIST) --scope $(BENCH_TOP).dut --rtl \
	    --out $(GATESIM_DIR)/taps_rtl.sv
	start=$$(date +%s); \
	$(GATESIM_RUN) --timescale $(BENCH_TIMESCALE) $(RTL_FILES) $(BENCH_FILES) tb/netlist_overlap_monitor.sv \
	    $(GATESIM_DIR)/taps_rtl.sv --top $(BENCH_TOP) --top netlist_overlap_monitor +test=workload \
	    +period_ns=$(CLOCK_PERIOD_NS) +overlap_limit=$(OVERLAP_LIMIT) > $(GATESIM_DIR)/workload_rtl.log 2>&1; \
	    echo $$? > $(GATESIM_DIR)/workload_rtl.status; \
	echo "RTL run: $$(( $$(date +%s) - start )) s"; start=$$(date +%s); \
	$(GATESIM_RUN) -f $(GATESIM_FILES) tb/netlist_olf.sv $(filter-out $(GATESIM_MACROS),$(BENCH_FILES)) \
	    tb/netlist_overlap_monitor.sv $(GATESIM_DIR)/taps_gates.sv --top $(BENCH_TOP) --top netlist_overlap_monitor \
	    +test=workload +period_ns=$(CLOCK_PERIOD_NS) +overlap_limit=$(OVERLAP_LIMIT) \
	    > $(GATESIM_DIR)/workload_gates.log 2>&1; echo $$? > $(GATESIM_DIR)/workload_gates.status; \
	echo "netlist run: $$(( $$(date +%s) - start )) s"
	@status=0; \
	for design in rtl gates; do \
	    log=$(GATESIM_DIR)/workload_$$design.log; \
	    echo "== $$design"; grep -E '^(FIGURE|overlap to|OVERLAP|FAIL|BENCH)' $$log | tail -12; \
	    figure=$$(awk '/^FIGURE cycles_per_mb/ {print $$3}' $$log); \
	    if [ "$$(cat $(GATESIM_DIR)/workload_$$design.status)" != 0 ] || ! grep -q '^BENCH PASS' $$log \
	        || grep -q 'BENCH FAIL' $$log; then \
	        echo "$$design: the workload run failed"; status=1; \
	    elif [ -z "$$figure" ] || ! awk -v f="$$figure" -v l=$(MB_CYCLE_LIMIT) 'BEGIN { exit !(f <= l) }'; then \
	        echo "$$design: cycles_per_mb $${figure:-missing} against at most $(MB_CYCLE_LIMIT)"; status=1; \
	    fi; \
	    if ! grep -q '^OVERLAP PASS' $$log; then \
	        echo "$$design: $$(grep '^OVERLAP FAIL' $$log || echo 'no overlap to loop-filter figure')"; status=1; \
	    fi; \
	done; \
	exit $$status

# Limits below the design's figures: the throughput target must fail on both counts.
test-netlist-throughput:
	@mkdir -p $(GATESIM_DIR)
	if $(MAKE) --no-print-directory netlist-throughput MB_CYCLE_LIMIT=90 OVERLAP_LIMIT=3 \
	        GATESIM_DIR=$(GATESIM_DIR)/tight > $(GATESIM_DIR)/tight.log 2>&1; then \
	    echo "netlist-throughput passed limits below its own figures"; exit 1; \
	fi
	grep -E '^(rtl|gates): ' $(GATESIM_DIR)/tight.log
	grep -q '^gates: cycles_per_mb [0-9.]* against at most 90' $(GATESIM_DIR)/tight.log
	grep -q '^gates: OVERLAP FAIL: [0-9]* transitions over 3 cycles' $(GATESIM_DIR)/tight.log
	@echo "test-netlist-throughput: both limits are enforced"
