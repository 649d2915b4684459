# Hand-off views for chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_ROUTED_DIR ?= $(ROUTED_DIR)
HANDOFF_DB ?= $(HANDOFF_ROUTED_DIR)/olf.odb
HANDOFF_DEF ?= $(HANDOFF_ROUTED_DIR)/olf.def
HANDOFF_NETLIST ?= $(HANDOFF_ROUTED_DIR)/olf.v
HANDOFF_GDS ?= $(GDS_OUT)
HANDOFF_CORNERS ?= ss tt ff
HANDOFF_THREADS ?= 4
HANDOFF_CLOCKS = clk hclk
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,olf.gds olf_gds_macros.csv olf.lef olf_pins.csv olf_supply_pins.csv olf.v olf_func.sdc \
    olf_shift.sdc olf_func_model.sdc make_stack.py) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/olf_$(corner).lib $(HANDOFF_DIR)/olf_$(corner).spef)

.PHONY: handoff check-handoff test-check-handoff

handoff: $(HANDOFF_DIR)/olf.sha256

$(HANDOFF_DIR)/olf.sha256: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > olf.sha256
	@echo "hand-off views in $(HANDOFF_DIR):"; cd $(HANDOFF_DIR) && ls -lL $(notdir $(HANDOFF_VIEWS))

# Layout, netlist, constraints and the stack script as they are
$(HANDOFF_DIR)/olf.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The kit has no layout for the SRAM and register-file macros. What the stream left in their cells is listed
# from the GDS itself, since the stream's handling of them may change.
$(HANDOFF_DIR)/olf_gds_macros.csv: $(HANDOFF_DIR)/olf.gds flow/handoff/gds_macros.py
	$(PYTHON) flow/handoff/gds_macros.py --gds $< $(addprefix --macro ,$(MACRO_MASTERS)) --out $@

$(HANDOFF_DIR)/olf.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/olf_func.sdc $(HANDOFF_DIR)/olf_shift.sdc: $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/make_stack.py: flow/stack/make_stack.py
	@mkdir -p $(@D)
	cp $< $@

# The models are written without input drivers. write_timing_model would count the clock port's driver
# into every arc, and the parent's own drivers then come on top.
$(HANDOFF_DIR)/olf_func_model.sdc: constraints/olf_func.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@.partial
	! grep -q set_driving_cell $@.partial
	mv $@.partial $@

# Abstract and pin order
$(HANDOFF_DIR)/olf.lef $(HANDOFF_DIR)/olf_pins.csv $(HANDOFF_DIR)/olf_supply_pins.csv &: $(HANDOFF_DEF) \
    flow/handoff/abstract.py $(STACK_DIR)/.done
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff/abstract.py --def $(HANDOFF_DEF) --tech-lef $(STACK_DIR)/asap7_tech_7m.lef \
	    $(addprefix --clock ,$(HANDOFF_CLOCKS)) --lef $(HANDOFF_DIR)/olf.lef --pins $(HANDOFF_DIR)/olf_pins.csv \
	    --supply-pins $(HANDOFF_DIR)/olf_supply_pins.csv

# Parasitics: one extraction, named for each corner
handoff_env = HANDOFF_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_DB)

$(HANDOFF_DIR)/olf.spef: $(HANDOFF_DB) flow/handoff/extract.tcl $(STACK_DIR)/.done
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_SPEF=$@ $(PNR) flow/handoff/extract.tcl > $(HANDOFF_LOGS)/extract.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/extract.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/olf_%.spef: $(HANDOFF_DIR)/olf.spef
	ln -sf olf.spef $@

# Timing models, one corner a session
$(HANDOFF_DIR)/olf_%.lib: $(HANDOFF_DB) $(HANDOFF_DIR)/olf_%.spef $(HANDOFF_DIR)/olf_func_model.sdc \
    flow/handoff/timing_model.tcl
	@mkdir -p $(HANDOFF_LOGS)
	$(handoff_env) HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/olf_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/olf_func_model.sdc \
	    HANDOFF_LIB=$@ HANDOFF_SLACK=$(HANDOFF_LOGS)/model_$*_slack.txt $(PNR) flow/handoff/timing_model.tcl \
	    > $(HANDOFF_LOGS)/model_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_LOGS)/model_$*.log; rm -f $@ $(HANDOFF_LOGS)/model_$*_slack.txt; exit 1; }
	grep -E '^worst slack' $(HANDOFF_LOGS)/model_$*.log

# Check of the views on the seven-layer stack
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/check
CHECK_HANDOFF_RUN = $(PYTHON) checks/check_handoff.py --handoff $(HANDOFF_DIR) --def $(HANDOFF_DEF) --db $(HANDOFF_DB) \
    --tech-lef $(STACK_DIR)/asap7_tech_7m.lef --pnr "$(PNR)" --threads $(HANDOFF_THREADS) \
    --model-slack $(HANDOFF_LOGS) $(addprefix --corner ,$(HANDOFF_CORNERS))

check-handoff: handoff
	$(CHECK_HANDOFF_RUN) --work $(HANDOFF_CHECK_DIR)

# An abstract with a pin on M8, a slow model without hclk and a slow model session with a negative hold slack must
# each fail the check.
test-check-handoff: handoff
	@mkdir -p $(HANDOFF_CHECK_DIR)
	for mutation in m8-pin:abstract:parent no-hclk:timing:timing negative-hold:timing:timing; do \
	    IFS=: read -r fault first second <<< "$$mutation"; \
	    log=$(HANDOFF_CHECK_DIR)/check_handoff_$$fault.log; \
	    if $(PYTHON) checks/check_handoff.py --handoff $(HANDOFF_DIR) --def $(HANDOFF_DEF) --db $(HANDOFF_DB) \
	        --tech-lef $(STACK_DIR)/asap7_tech_7m.lef --pnr "$(PNR)" --threads $(HANDOFF_THREADS) \
	        --model-slack $(HANDOFF_LOGS) --corner ss \
	        --only $$first --only $$second --mutate $$fault --work $(HANDOFF_CHECK_DIR)/$$fault > $$log 2>&1 \
	        || ! grep -q '^FAIL' $$log; then \
	        echo "check_handoff did not report the fault $$fault"; tail -5 $$log; exit 1; \
	    fi; \
	    echo "fault $$fault:"; grep '^FAIL' $$log; \
	done
