# GDS stream and the layout checks of the routed design

ROUTED_DIR ?= $(RESULTS_DIR)/eco
FINAL_DIR ?= $(RESULTS_DIR)/final
CHECKS_DIR ?= $(RESULTS_DIR)/checks
CHECK_THREADS ?= 2
PDK_ROOT ?= /opt/pdk
KIT_LAYER_MAPS ?= $(addprefix $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/,asap7_TechLib.layermap asap7_fromAPR.layermap)

CELL_LEFS = $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
CELL_GDS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
MACRO_MASTERS = fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64
MACRO_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)

# The kit ships no layout for the SRAM and register-file macros. They are streamed as empty cells of their names,
# which integration fills with the macros' layouts. Their LEF pins in the GDS put the abstract's own supply
# stripes 24 nm from its signal pins, against the deck's 40 nm (M4.S.2). Any other master without a GDS stops the
# stream.
BLACK_BOX_MACROS ?= $(MACRO_MASTERS)

.PHONY: gds check-gds check-clock check-vt test-check-gds test-check-clock test-check-vt

# GDS stream
GDS_DEF ?= $(ROUTED_DIR)/olf.def
GDS_OUT ?= $(FINAL_DIR)/olf.gds
GDS_PICTURE ?= $(basename $(GDS_OUT)).png

$(GDS_OUT): $(GDS_DEF) flow/stream_gds.py $(STACK_DIR)/.done
	@mkdir -p $(@D)
	$(PYTHON) flow/stream_gds.py --def $(GDS_DEF) --out $@ --picture $(GDS_PICTURE) \
	    --map $(STACK_DIR)/asap7_7m.map --layer-properties $(STACK_DIR)/asap7_7m.lyp \
	    --lef $(STACK_DIR)/asap7_tech_7m.lef $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) \
	    $(addprefix --gds ,$(CELL_GDS)) $(addprefix --black-box ,$(BLACK_BOX_MACROS)) \
	    > $(basename $@)_stream.log 2>&1 || { tail -20 $(basename $@)_stream.log; exit 1; }
	tail -1 $(basename $@)_stream.log

gds: $(GDS_OUT)

# Layers, masters and top cell of the GDS
CHECK_GDS ?= $(GDS_OUT)
CHECK_GDS_DEF ?= $(GDS_DEF)
# The stream puts the die outline on 235/0, which the kit's maps do not name.
CHECK_GDS_RUN = $(PYTHON) checks/check_gds.py --gds $(CHECK_GDS) --def $(CHECK_GDS_DEF) \
    $(addprefix --layer-map ,$(KIT_LAYER_MAPS)) --allow-layer 235/0 $(addprefix --black-box ,$(BLACK_BOX_MACROS))

check-gds: $(CHECK_GDS)
	$(CHECK_GDS_RUN)

# Each mutation adds one fault to the layout read, and the check must then fail.
test-check-gds: $(CHECK_GDS)
	@mkdir -p $(CHECKS_DIR)
	for mutation in m8 v7 top-name missing-master; do \
	    log=$(CHECKS_DIR)/check_gds_$$mutation.log; \
	    if $(CHECK_GDS_RUN) --mutate $$mutation > $$log 2>&1 || ! grep -q '^FAIL' $$log; then \
	        echo "check_gds did not report mutation $$mutation"; tail -3 $$log; exit 1; \
	    fi; \
	    echo "mutation $$mutation: $$(grep '^FAIL' $$log | head -1)"; \
	done

# Clock skew on the register pairs of timing paths, one corner a session
CHECK_CLOCK_DB ?= $(ROUTED_DIR)/olf.odb
CHECK_CLOCK_PARASITICS ?= extract
CHECK_CLOCK_SDC ?= constraints/olf_func.sdc
CHECK_CLOCK_ENDPOINT_PATHS ?= 1
CHECK_CLOCK_CORNERS = slow fast
check_clock_run = CHECK_DB=$(or $(4),$(CHECK_CLOCK_DB)) CHECK_CORNER=$(1) CHECK_PARASITICS=$(CHECK_CLOCK_PARASITICS) \
    CHECK_SDC=$(CHECK_CLOCK_SDC) CHECK_THREADS=$(CHECK_THREADS) CHECK_ENDPOINT_PATHS=$(CHECK_CLOCK_ENDPOINT_PATHS) \
    CHECK_REPORT=$(CHECKS_DIR)/clock_$(1)$(2).rpt $(3) $(PNR) checks/check_clock.tcl > $(CHECKS_DIR)/clock_$(1)$(2).log 2>&1

check-clock: $(CHECK_CLOCK_DB)
	@mkdir -p $(CHECKS_DIR)
	failed=0; \
	for corner in $(CHECK_CLOCK_CORNERS); do \
	    $(call check_clock_run,$$corner) || failed=1; \
	    cat $(CHECKS_DIR)/clock_$$corner.rpt 2>/dev/null || tail -5 $(CHECKS_DIR)/clock_$$corner.log; \
	done; \
	exit $$failed

# The bad tree delays the clock pin of one hclk register behind a chain of hold buffers. hclk is used because its
# pairs are within a few ps, so the failure can only come from the chain. The chain's nets have no wires, which
# the extractor refuses as opens, so that copy is timed on placement estimates.
CHECK_CLOCK_DELAYED_DB = $(CHECKS_DIR)/olf_clock_delayed.odb
CHECK_CLOCK_DELAY_STAGES ?= 3

$(CHECK_CLOCK_DELAYED_DB): $(CHECK_CLOCK_DB) checks/delay_clock_pin.tcl
	@mkdir -p $(@D)
	DELAY_DB=$(CHECK_CLOCK_DB) DELAY_OUT=$@ DELAY_CLOCK=hclk DELAY_STAGES=$(CHECK_CLOCK_DELAY_STAGES) \
	    DELAY_CELL=HB4xp67_ASAP7_75t_L DELAY_SDC=$(CHECK_CLOCK_SDC) DELAY_THREADS=$(CHECK_THREADS) \
	    $(PNR) checks/delay_clock_pin.tcl > $(basename $@).log 2>&1 || { tail -5 $(basename $@).log; exit 1; }
	tail -1 $(basename $@).log

# A limit of 0.1 ps is below what any tree reaches, so each clock must fail. On the delayed tree hclk must fail on
# a pair that names the delayed register.
test-check-clock: $(CHECK_CLOCK_DB) $(CHECK_CLOCK_DELAYED_DB)
	@mkdir -p $(CHECKS_DIR)
	if $(call check_clock_run,slow,_tight,CHECK_MAX_SKEW=0.1) \
	    || ! grep -q '^FAIL clk pair skew' $(CHECKS_DIR)/clock_slow_tight.rpt \
	    || ! grep -q '^FAIL hclk pair skew' $(CHECKS_DIR)/clock_slow_tight.rpt; then \
	    echo "check_clock did not report a skew limit of 0.1 ps"; tail -5 $(CHECKS_DIR)/clock_slow_tight.log; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/clock_slow_tight.rpt
	register=$$(cat $(basename $(CHECK_CLOCK_DELAYED_DB)).register) && [ -n "$$register" ] \
	    || { echo "no delayed register named beside $(CHECK_CLOCK_DELAYED_DB)"; exit 1; }; \
	if $(call check_clock_run,slow,_delayed,CHECK_PARASITICS=placement,$(CHECK_CLOCK_DELAYED_DB)) \
	    || ! grep '^FAIL hclk pair skew' $(CHECKS_DIR)/clock_slow_delayed.rpt | grep -F "$$register" > /dev/null; then \
	    echo "check_clock did not report the delayed clock pin of $$register"; tail -5 $(CHECKS_DIR)/clock_slow_delayed.log; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/clock_slow_delayed.rpt

# SLVT share of the logic instances
CHECK_VT_DEF ?= $(ROUTED_DIR)/olf.def
CHECK_VT_RUN = $(PYTHON) checks/check_vt.py $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

check-vt: $(CHECK_VT_DEF)
	$(CHECK_VT_RUN) --def $(CHECK_VT_DEF)

# A copy of the DEF with every third LVT logic cell swapped to SLVT must fail.
test-check-vt: $(CHECK_VT_DEF)
	@mkdir -p $(CHECKS_DIR)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && $$1 == "-" && $$3 ~ /_ASAP7_75t_L$$/ && $$3 !~ /^(TAPCELL|FILLER|DECAP)/ && count++ % 3 == 0 \
	    { sub(/_ASAP7_75t_L$$/, "_ASAP7_75t_SL", $$3) } { print }' $(CHECK_VT_DEF) > $(CHECKS_DIR)/olf_slvt.def
	if $(CHECK_VT_RUN) --def $(CHECKS_DIR)/olf_slvt.def > $(CHECKS_DIR)/check_vt_slvt.log 2>&1 \
	    || ! grep -q '^FAIL SLVT share' $(CHECKS_DIR)/check_vt_slvt.log; then \
	    echo "check_vt passed a DEF with a third of its cells swapped to SLVT"; cat $(CHECKS_DIR)/check_vt_slvt.log; exit 1; \
	fi
	grep '^FAIL' $(CHECKS_DIR)/check_vt_slvt.log
