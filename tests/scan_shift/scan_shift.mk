# ============================================================================
# scan_shift.mk  Scan shift simulation of the stitched netlist
# ============================================================================

SCAN_NETLIST ?= $(BUILD)/5_2_stitch.v
SCAN_DIR     ?= $(BUILD)/scan
SCAN_SEED    ?= 1
SCAN_JOBS    := 4
SCAN_CASE    := 5
SCAN_PYTHON  ?= python3

SCAN_SOURCE  := tests/scan_shift
SCAN_TB      := $(SCAN_SOURCE)/scan_shift_tb.sv
SCAN_MODELS  := $(SCAN_DIR)/cells.v $(SCAN_SOURCE)/scan_cells.v $(SCAN_SOURCE)/macro_stubs.v \
                models/fakeram7_64x256.sv

.PHONY: scan-shift scan-shift-case

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# Functions only, so one corner serves. Yosys skips the clock gates, whose
# models are in scan_cells.v.
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS    := $(foreach vt,LVT RVT SLVT, \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	@mkdir -p $(@D)
	@echo "yosys: cell models from $(words $^) Liberty files"
	@yosys -q -l $(SCAN_DIR)/cells.log \
	  -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The netlist is copied only when its content changes, so a new date alone
# does not rebuild the simulation.
$(SCAN_DIR)/shift/netlist.v: FORCE
	@test -f $(SCAN_NETLIST) || { echo "scan-shift: no netlist $(SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_NETLIST) $@ || cp $(SCAN_NETLIST) $@

$(SCAN_DIR)/case/netlist.v: $(SCAN_DIR)/shift/netlist.v $(SCAN_SOURCE)/break_chain.py \
                            $(SCAN_SOURCE)/scan_chains.py $(SCAN_MODELS)
	@mkdir -p $(@D)
	$(SCAN_PYTHON) $(SCAN_SOURCE)/break_chain.py $< $@ --chain $(SCAN_CASE) --models $(SCAN_MODELS)

# ----------------------------------------------------------------------------
# Chain trace and simulation build
# ----------------------------------------------------------------------------
$(SCAN_DIR)/%/trace.args: $(SCAN_DIR)/%/netlist.v $(SCAN_SOURCE)/scan_chains.py $(SCAN_MODELS)
	$(SCAN_PYTHON) $(SCAN_SOURCE)/scan_chains.py $< --models $(SCAN_MODELS) --plusargs $@ \
	  > $(@D)/trace.log || { cat $(@D)/trace.log; rm -f $@; exit 1; }

# The run itself takes seconds, so the build is tuned for compile time:
# without the DFG passes and at -O0 it takes half as long.
$(SCAN_DIR)/%/obj/scan_shift: $(SCAN_DIR)/%/netlist.v $(SCAN_TB) $(SCAN_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SCAN_JOBS) --top-module scan_shift_tb -o scan_shift \
	  -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -fno-dfg \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $(@D) $(SCAN_TB) $(SCAN_MODELS) $< \
	  > $(@D)/../build.log 2>&1 || { tail -30 $(@D)/../build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Flops start from random values, from $(SCAN_SEED).
define scan_shift_sim
	timeout 300 $(1)/obj/scan_shift $$(cat $(1)/trace.args) +verilator+rand+reset+2 \
	  +verilator+seed+$(SCAN_SEED) +verilator+quiet 2>&1 | grep -v '^- ' > $(1)/run.log || true
endef

scan-shift: $(SCAN_DIR)/shift/obj/scan_shift $(SCAN_DIR)/shift/trace.args
	$(call scan_shift_sim,$(SCAN_DIR)/shift)
	@cat $(SCAN_DIR)/shift/trace.log $(SCAN_DIR)/shift/run.log
	@tail -1 $(SCAN_DIR)/shift/run.log | grep -q "^SCAN SHIFT PASS"

# Chain 5 with its middle flop's SI tied low must lose the pulse.
scan-shift-case: $(SCAN_DIR)/case/obj/scan_shift $(SCAN_DIR)/case/trace.args
	$(call scan_shift_sim,$(SCAN_DIR)/case)
	@tail -1 $(SCAN_DIR)/case/run.log | grep -q "^SCAN SHIFT FAIL" || \
	  { echo "scan-shift passed a netlist with chain $(SCAN_CASE) broken"; exit 1; }
	@grep -q "^chain $(SCAN_CASE): no pulse at scan_out\[$(SCAN_CASE)\]" $(SCAN_DIR)/case/run.log || \
	  { echo "scan-shift failed for another reason, see $(SCAN_DIR)/case/run.log"; exit 1; }
	@echo "scan-shift rejects a netlist with chain $(SCAN_CASE) broken"
