# ============================================================================
# Makefile  ZROP flow stages, checks and CI
# ============================================================================

# The grade names the sign-off configuration, the settings file in
# flow/grades and the build folder: zrop (1.0 GHz) or zrop_1100 (1.1 GHz).
GRADE     ?= zrop
include flow/grades/$(GRADE).mk

DESIGN    := zrop
BUILD     := build/$(GRADE)
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
REPORTS   := $(BUILD)/reports
TECH_DIR  := $(BUILD)/tech
THREADS   := 8

# Global placement by wire length, then setup repair at SS. CI places
# without the repair to stay in its budget.
PLACE_TIMING_DRIVEN ?= 0
PLACE_REPAIR_TIMING ?= 1

# Repair on global-route parasitics: electrical, setup at SS on the given
# share of violating endpoints, and hold at SS and FF with the hold checks
# of shift across the clock crossings. On run 011's congested route hold
# repair took 36 minutes, with thousands of endpoints to mend. Ten overflow
# iterations end global routing in about five minutes.
GRT_REPAIR          ?= 1
GRT_SETUP_TNS       ?= 100
# Routed setup read 5.5 ps above the repaired global route in run 017 and
# 0.8 ps above it in run 018, which missed by 2.3 ps: setup is repaired at
# global route with a margin of 5 ps.
GRT_SETUP_MARGIN_PS ?= 5
GRT_HOLD            ?= 1
GRT_ITERATIONS      ?= 10

# The ECO repairs the routed database on OpenRCX parasitics, or on
# sign-off's last extraction where SPEF_DIR names one, where setup, hold,
# slew or capacitance misses, and detailed routing keeps every wire but
# those of the nets that it opened. With no miss the routed database
# passes unchanged.
ECO_REPAIR          ?= 1
SPEF_DIR            ?=

# The clock step of the ECO splits each leaf driver whose routed clock pins
# see an edge over this bar at TT. The bar is judged on the run's own
# extracted wire and stands 10 ps under the sign-off limit of 60 ps, for
# the timing step's reroutes and for the gap between this extraction and
# sign-off's.
ECO_LEAF_SLEW_PS ?= 50

# The timing step of the ECO sizes up the taps of the latest sinks until the
# clock skew at SS is under this bar, that of release 1.0 (76.0 ps), which
# leaves 4 ps of the 80 ps limit for the reroute.
ECO_SKEW_PS ?= 76

# Hold is repaired at SS and FF with this margin over the sign-off bar.
HOLD_MARGIN_PS ?= 10

OPENROAD  := openroad -no_init -threads $(THREADS) -exit
YOSYS     := yosys
KLAYOUT   := klayout
SIGNOFF   := signoff run signoff/$(GRADE).toml
PYTHON    ?= python3

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC  := constraints/func.sdc

export TECH_DIR
export CORE_PERIOD_PS := $(PERIOD_PS)
export CELL_VTS
export SLVT_STAGES
export TMPDIR := /tmp

include scripts/checks.mk

.PHONY: all tech synth floorplan pdn scan place cts stitch repair grt route clock-eco eco fix final signoff check-floorplan check-floorplan-case \
        ci-flow check-flow-case early ci images model reset-x reset-x-case views clean FORCE

all: final

include tests/scan_shift/scan_shift.mk
include views.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage depends on a stamp that holds the hash of its inputs. The stamp
# is rewritten only when the hash changes, so a stage reruns when the content
# of an input changes and not when only its date does.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; echo "$(GRADE_STAMP)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

GRADE_STAMP := period $(PERIOD_PS) vts $(CELL_VTS) slvt $(SLVT_STAGES)

# A stage runs with its log in $(LOGS) and its run time in times.txt.
define run
	@mkdir -p $(LOGS) $(REPORTS)
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

TECH_INPUTS      := flow/tech.tcl flow/libs.tcl
SYNTH_INPUTS     := flow/synth.tcl flow/libs.tcl design.json $(RTL_FILES)
FLOORPLAN_INPUTS := flow/floorplan.tcl flow/libs.tcl flow/pins.tcl flow/pin_order.txt $(BUILD)/1_synth.v $(TECH_DIR)/clock_ndr.tcl \
                    $(TECH_DIR)/reserved_tracks.tcl
PDN_INPUTS       := flow/pdn.tcl flow/libs.tcl $(BUILD)/2_floorplan.odb $(TECH_DIR)/reserved_tracks.tcl
SCAN_INPUTS      := flow/scan.tcl flow/libs.tcl $(BUILD)/3_pdn.odb
PLACE_INPUTS     := flow/place.tcl flow/libs.tcl $(BUILD)/3_scan.odb $(FUNC_SDC) $(TECH_DIR)/padding.tcl
CTS_INPUTS       := flow/cts.tcl flow/clock_structure.tcl flow/clock_geometry.tcl flow/clock_wire.tcl flow/libs.tcl flow/slack.tcl $(BUILD)/4_place.odb $(FUNC_SDC) \
                    $(TECH_DIR)/padding.tcl $(TECH_DIR)/clock_ndr.tcl
STITCH_INPUTS    := flow/stitch.tcl flow/libs.tcl $(BUILD)/5_1_cts.odb $(TECH_DIR)/padding.tcl
REPAIR_INPUTS    := flow/repair.tcl flow/clock_wire.tcl flow/libs.tcl flow/slack.tcl $(BUILD)/5_2_stitch.odb $(FUNC_SDC) \
                    $(TECH_DIR)/padding.tcl
GRT_INPUTS       := flow/grt.tcl flow/clock_route.tcl flow/libs.tcl flow/slack.tcl $(BUILD)/5_3_repair.odb $(FUNC_SDC) \
                    $(TECH_DIR)/padding.tcl
ROUTE_INPUTS     := flow/route.tcl flow/libs.tcl $(BUILD)/5_4_grt.odb $(TECH_DIR)/padding.tcl
ECO_SCRIPTS      := flow/eco.tcl flow/extract.tcl flow/leaf_slew.tcl flow/clock_geometry.tcl flow/libs.tcl flow/slack.tcl \
                    $(FUNC_SDC) $(TECH_DIR)/padding.tcl
CLOCK_ECO_INPUTS := $(ECO_SCRIPTS) $(BUILD)/6_1_route.odb
ECO_INPUTS       := $(ECO_SCRIPTS) $(BUILD)/6_2_clock.odb
# A grade that sets ROUTED_FIX = 1 runs the routed fixes after the ECO.
FIX_INPUTS       := flow/route_fix.tcl $(ECO_SCRIPTS) $(BUILD)/6_3_eco.odb
ROUTED_DB        := $(if $(filter 1,$(ROUTED_FIX)),$(BUILD)/6_4_fix.odb,$(BUILD)/6_3_eco.odb)
FINAL_INPUTS     := flow/final.tcl flow/libs.tcl scripts/stream_gds.py $(ROUTED_DB)

$(STAMPS)/tech.hash: $(TECH_INPUTS) FORCE
	$(call stamp,$(TECH_INPUTS))
$(STAMPS)/synth.hash: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),period $(PERIOD_PS))
$(STAMPS)/floorplan.hash: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/pdn.hash: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS))
$(STAMPS)/scan.hash: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS))
$(STAMPS)/place.hash: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),timing driven $(PLACE_TIMING_DRIVEN) repair $(PLACE_REPAIR_TIMING))
$(STAMPS)/cts.hash: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))
$(STAMPS)/stitch.hash: $(STITCH_INPUTS) FORCE
	$(call stamp,$(STITCH_INPUTS))
$(STAMPS)/repair.hash: $(REPAIR_INPUTS) FORCE
	$(call stamp,$(REPAIR_INPUTS),hold margin $(HOLD_MARGIN_PS))
$(STAMPS)/grt.hash: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS),hold margin $(HOLD_MARGIN_PS) repair $(GRT_REPAIR) tns $(GRT_SETUP_TNS) setup margin $(GRT_SETUP_MARGIN_PS) hold $(GRT_HOLD) iterations $(GRT_ITERATIONS))
$(STAMPS)/route.hash: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))
$(STAMPS)/clock_eco.hash: $(CLOCK_ECO_INPUTS) FORCE
	$(call stamp,$(CLOCK_ECO_INPUTS),leaf slew $(ECO_LEAF_SLEW_PS) spef $(SPEF_DIR))
$(STAMPS)/eco.hash: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),hold margin $(HOLD_MARGIN_PS) repair $(ECO_REPAIR) leaf slew $(ECO_LEAF_SLEW_PS) skew $(ECO_SKEW_PS) spef $(SPEF_DIR))
$(STAMPS)/fix.hash: $(FIX_INPUTS) FORCE
	$(call stamp,$(FIX_INPUTS),leaf slew $(ECO_LEAF_SLEW_PS))
$(STAMPS)/final.hash: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
tech:      $(TECH_DIR)/padding.tcl
synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
scan:      $(BUILD)/3_scan.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_1_cts.odb
stitch:    $(BUILD)/5_2_stitch.odb
repair:    $(BUILD)/5_3_repair.odb
grt:       $(BUILD)/5_4_grt.odb
route:     $(BUILD)/6_1_route.odb
clock-eco: $(BUILD)/6_2_clock.odb
eco:       $(BUILD)/6_3_eco.odb
fix:       $(BUILD)/6_4_fix.odb
final:     $(BUILD)/6_final.gds

$(TECH_DIR)/padding.tcl $(TECH_DIR)/clock_ndr.tcl $(TECH_DIR)/reserved_tracks.tcl &: $(STAMPS)/tech.hash
	$(call run,0_tech,$(OPENROAD) flow/tech.tcl)

$(BUILD)/1_synth.v: $(STAMPS)/synth.hash
	$(call run,1_synth,SYNTH_NETLIST=$@ SYNTH_REPORTS=$(REPORTS) CLOCK_PERIOD_PS=$(PERIOD_PS) \
	  RTL_FILES="$(RTL_FILES)" $(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run,2_floorplan,SYNTH_NETLIST=$(BUILD)/1_synth.v STAGE_DB=$@ $(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.hash
	$(call run,3_pdn,INPUT_DB=$(BUILD)/2_floorplan.odb STAGE_DB=$@ $(OPENROAD) flow/pdn.tcl)

$(BUILD)/3_scan.odb: $(STAMPS)/scan.hash
	$(call run,3_scan,INPUT_DB=$(BUILD)/3_pdn.odb STAGE_DB=$@ $(OPENROAD) flow/scan.tcl)

$(BUILD)/4_place.odb: $(STAMPS)/place.hash
	$(call run,4_place,INPUT_DB=$(BUILD)/3_scan.odb STAGE_DB=$@ SDC_FILE=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	  PLACE_REPAIR_TIMING=$(PLACE_REPAIR_TIMING) $(OPENROAD) flow/place.tcl)

$(BUILD)/5_1_cts.odb: $(STAMPS)/cts.hash
	$(call run,5_1_cts,INPUT_DB=$(BUILD)/4_place.odb STAGE_DB=$@ SDC_FILE=$(FUNC_SDC) \
	  $(OPENROAD) flow/cts.tcl)

$(BUILD)/5_2_stitch.odb $(BUILD)/5_2_stitch.v &: $(STAMPS)/stitch.hash
	$(call run,5_2_stitch,INPUT_DB=$(BUILD)/5_1_cts.odb STAGE_DB=$(BUILD)/5_2_stitch.odb \
	  STAGE_NETLIST=$(BUILD)/5_2_stitch.v $(OPENROAD) flow/stitch.tcl)

$(BUILD)/5_3_repair.odb: $(STAMPS)/repair.hash
	$(call run,5_3_repair,INPUT_DB=$(BUILD)/5_2_stitch.odb STAGE_DB=$@ SDC_FILE=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) $(OPENROAD) flow/repair.tcl)

$(BUILD)/5_4_grt.odb: $(STAMPS)/grt.hash
	$(call run,5_4_grt,INPUT_DB=$(BUILD)/5_3_repair.odb STAGE_DB=$@ SDC_FILE=$(FUNC_SDC) \
	  REPORT_DIR=$(REPORTS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) GRT_REPAIR=$(GRT_REPAIR) GRT_SETUP_TNS=$(GRT_SETUP_TNS) GRT_SETUP_MARGIN_PS=$(GRT_SETUP_MARGIN_PS) \
	  GRT_HOLD=$(GRT_HOLD) GRT_ITERATIONS=$(GRT_ITERATIONS) \
	  $(OPENROAD) flow/grt.tcl)

$(BUILD)/6_1_route.odb: $(STAMPS)/route.hash
	$(call run,6_1_route,INPUT_DB=$(BUILD)/5_4_grt.odb STAGE_DB=$@ REPORT_DIR=$(REPORTS) \
	  $(OPENROAD) flow/route.tcl)

ECO_ENV := SDC_FILE=$(FUNC_SDC) REPORT_DIR=$(REPORTS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SPEF_DIR=$(SPEF_DIR) \
           ECO_REPAIR=$(ECO_REPAIR) ECO_LEAF_SLEW_PS=$(ECO_LEAF_SLEW_PS) ECO_SKEW_PS=$(ECO_SKEW_PS)

$(BUILD)/6_2_clock.odb: $(STAMPS)/clock_eco.hash
	$(call run,6_2_clock,INPUT_DB=$(BUILD)/6_1_route.odb STAGE_DB=$@ ECO_STEP=clock $(ECO_ENV) \
	  $(OPENROAD) flow/eco.tcl)

$(BUILD)/6_3_eco.odb: $(STAMPS)/eco.hash
	$(call run,6_3_eco,INPUT_DB=$(BUILD)/6_2_clock.odb STAGE_DB=$@ ECO_STEP=timing $(ECO_ENV) \
	  $(OPENROAD) flow/eco.tcl)

$(BUILD)/6_4_fix.odb: $(STAMPS)/fix.hash
	$(call run,6_4_fix,INPUT_DB=$(BUILD)/6_3_eco.odb STAGE_DB=$@ $(ECO_ENV) \
	  $(OPENROAD) flow/route_fix.tcl)

# The GDS is streamed by KLayout from the final DEF and the kit's cell
# layouts. The kit's fakeram macros have no layout and stay empty cells.
CELL_GDS  := $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
KIT_LEF   := $(FLOW_HOME)/platforms/asap7/lef
LEF_FILES := $(KIT_LEF)/asap7_tech_1x_201209.lef \
             $(patsubst %,$(KIT_LEF)/asap7sc7p5t_28_%_1x_220121a.lef,L R SL) \
             $(patsubst %,$(KIT_LEF)/%.lef,fakeram7_64x256 fakeram7_256x32 fakeram_256x128 fakeram_256x64)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final.hash
	$(call run,6_final,INPUT_DB=$(ROUTED_DB) STAGE_DB=$(BUILD)/6_final.odb \
	  STAGE_DEF=$(BUILD)/6_final.def STAGE_NETLIST=$(BUILD)/6_final.v $(OPENROAD) flow/final.tcl)
	$(call run,6_gds,DESIGN=$(DESIGN) DEF_FILE=$(BUILD)/6_final.def GDS_FILE=$(BUILD)/6_final.gds \
	  LEF_FILES="$(LEF_FILES)" CELL_GDS="$(CELL_GDS)" $(KLAYOUT) -zz -r scripts/stream_gds.py)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The placed database, or CHECK_DB where the command line or the
# environment gives one. scripts/checks.mk defaults CHECK_DB to the final
# database, so its origin tells the two apart.
FLOORPLAN_DB := $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(BUILD)/4_place.odb)

check-floorplan: $(FLOORPLAN_DB)
	$(call run,check_floorplan,CHECK_DB=$< START_DB=$(BUILD)/3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl)
	@grep -E "^(PASS|FAIL|NOTE)" $(LOGS)/check_floorplan.log

# The check must fail on a database with a macro moved into the notch.
check-floorplan-case: $(BUILD)/4_place.odb
	@mkdir -p $(LOGS)
	@if CHECK_DB=$< CHECK_CASE=tests/cases/macro_in_notch.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan passed a macro in the notch"; exit 1; fi
	@grep -q "^FAIL  macro_rules .*in the notch" $(LOGS)/check_floorplan_case.log || \
	  { echo "check_floorplan failed for another reason, see $(LOGS)/check_floorplan_case.log"; exit 1; }
	@echo "check_floorplan rejects a macro in the notch"

# The chain trace must fail on a stitched database where a flop of one chain
# shifts from a flop of another.
.PHONY: check-floorplan-chain-case
check-floorplan-chain-case: $(BUILD)/5_2_stitch.odb
	@mkdir -p $(LOGS) $(CHECK_CASES)
	@INPUT_DB=$< OUTPUT_DB=$(CHECK_CASES)/broken_scan_chain.odb $(OPENROAD) tests/cases/broken_scan_chain.tcl \
	    > $(LOGS)/check_floorplan_chain_case.log 2>&1 || \
	  { tail -20 $(LOGS)/check_floorplan_chain_case.log; echo "case broken_scan_chain was not built"; exit 1; }
	@grep "^case:" $(LOGS)/check_floorplan_chain_case.log
	@if CHECK_DB=$(CHECK_CASES)/broken_scan_chain.odb START_DB=$(BUILD)/3_scan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    >> $(LOGS)/check_floorplan_chain_case.log 2>&1; then \
	  echo "check_floorplan passed a broken scan chain"; exit 1; fi
	@grep "^FAIL" $(LOGS)/check_floorplan_chain_case.log
	@grep -qE "^FAIL  scan_chains .*first: scan_out\[3\] traced back to scan_in\[5\]$$" $(LOGS)/check_floorplan_chain_case.log || \
	  { echo "check_floorplan failed for another reason, see $(LOGS)/check_floorplan_chain_case.log"; exit 1; }
	@echo "check_floorplan rejects a flop shifting from another chain"

ci-flow: $(BUILD)/4_place.odb
	$(call run,flow_checks,CHECK_DB=$< SDC_FILE=$(FUNC_SDC) $(OPENROAD) flow/flow_checks.tcl)

# The flow checks must fail on constraints that name a missing port.
check-flow-case: $(BUILD)/4_place.odb
	@mkdir -p $(LOGS)
	@if CHECK_DB=$< SDC_FILE=tests/cases/unmatched_constraint.sdc $(OPENROAD) flow/flow_checks.tcl \
	    > $(LOGS)/flow_checks_case.log 2>&1; then \
	  echo "flow_checks passed a constraint on a missing port"; exit 1; fi
	@grep -q "^FAIL  constraint matches nothing" $(LOGS)/flow_checks_case.log || \
	  { echo "flow_checks failed for another reason, see $(LOGS)/flow_checks_case.log"; exit 1; }
	@echo "flow_checks rejects a constraint on a missing port"

early: $(BUILD)/4_place.odb
	$(SIGNOFF) --early $<

ci: export PLACE_TIMING_DRIVEN := 0
ci: export PLACE_REPAIR_TIMING := 0
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) reset-x
	$(MAKE) reset-x-case
	$(MAKE) ci-flow
	$(MAKE) check-flow-case
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-case
	$(MAKE) check-yield check-yield-case check-vt check-vt-case CHECK_DB=$(BUILD)/4_place.odb
	$(MAKE) stitch
	$(MAKE) check-floorplan-chain-case
	$(MAKE) scan-shift
	$(MAKE) scan-shift-case
	$(MAKE) ci-grade

# The 1.1 GHz grade in CI: its lock and design, and its constraints read back
# by sign-off's early run on the 1.0 GHz placed database, which has the same
# ports, floorplan and taps. Its own flow runs outside CI.
.PHONY: ci-grade
ci-grade: $(BUILD)/4_place.odb
	signoff run signoff/zrop_1100.toml --only lock,design
	signoff run signoff/zrop_1100.toml --early $<

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The hand-off views with their read-back, which the rebuilt check compares
# with handoff/, then the whole sign-off run on the final layout and the
# project's own checks on the same database and netlist. Every step runs,
# and the target fails if any of them failed.
OWN_CHECKS := check-floorplan check-yield check-vt check-clock scan-shift reset-x

signoff: $(BUILD)/6_final.gds
	@status=0; \
	$(MAKE) -j3 views || status=1; \
	$(SIGNOFF) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check CHECK_DB=$(BUILD)/6_final.odb SCAN_NETLIST=$(BUILD)/6_final.v || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Icarus with the kit's fakeram models as run-time copies: their specify
# blocks are dropped, which Icarus can't parse, and their writes replace the
# word, where the shipped models OR it into the old one.
RESET_X_DIR    := $(BUILD)/reset_x
RESET_X_MODELS := $(patsubst %,$(RESET_X_DIR)/%.v,fakeram7_256x32 fakeram_256x128 fakeram_256x64)

$(RESET_X_DIR)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	sed -e '/specify/,/endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' $< > $@

# One build for each LANES value
RESET_X_LANES := 8 16

$(RESET_X_DIR)/reset_x_%.vvp: tests/reset_x/reset_x_tb.sv tests/reset_x/icg_model.v $(RTL_FILES) \
                              models/fakeram7_64x256.sv $(RESET_X_MODELS)
	iverilog -g2012 -P reset_x_tb.LANES=$* -o $@ -s reset_x_tb $(filter-out %.h,$^) \
	  2> $(RESET_X_DIR)/build_$*.log || { cat $(RESET_X_DIR)/build_$*.log; exit 1; }

# Cases of the simulation (tests/reset_x/reset_x_tb.sv gives their
# arguments). Times in ps; clk edge k at k x clk_ps, reg_clk's edges at
# 2,415 + 4,000j unless given.
#   release         both resets from time 0, released together after 16 ns
#   together        power-up, both falling at 15.307 ns at their minimum
#                   lengths (4 and 16 ns), clk at 1 ns
#   together_909    the same with clk at 909 ps
#   late_reg_909    clk at 909 ps, rst_n low for 6.4 ns, reg_rst_n falling
#                   5.4 ns into it and held 20 ns
#   reg_last_edge   reg_rst_n falling 0.3 ns before rst_n rises, in the clk
#                   cycle in which the core reset's synchronizer sees the rise
#   reg_last_edge_late  the same, with the first stage of the settings
#                   unit's reg_rst_n synchronizer resolving the fall one edge
#                   late, as a metastable stage may
#   reg_first       reg_rst_n first, rst_n falling 13.7 ns into it and
#                   rising 2.3 ns after it
#   slow_reg_clk    reg_clk at 10 ns, both falling together, reg_rst_n held
#                   40 ns
RESET_X_CASES := release together together_909 late_reg_909 reg_last_edge reg_last_edge_late reg_first \
                 slow_reg_clk
RESET_X_ARGS_release       := +case=release
RESET_X_ARGS_together      := +case=power_up
RESET_X_ARGS_together_909  := +case=power_up +clk_ps=909 +core_low_ps=3700
RESET_X_ARGS_late_reg_909  := +case=power_up +clk_ps=909 +core_low_ps=6400 +reg_fall_ps=20707 +reg_low_ps=20000
RESET_X_ARGS_reg_last_edge := +case=power_up +reg_fall_ps=19007
RESET_X_ARGS_reg_last_edge_late := +case=power_up +reg_fall_ps=19007 +late_port_stage=1
RESET_X_ARGS_reg_first     := +case=power_up +reg_fall_ps=15307 +core_fall_ps=29000
RESET_X_ARGS_slow_reg_clk  := +case=power_up +reg_clk_ps=10000 +reg_low_ps=40000

# Every case at every LANES value; the target fails if any case does not end
# in its PASS line.
reset_x_run = log=$(RESET_X_DIR)/run_$(1)_$(2).log; \
  vvp -n $(RESET_X_DIR)/reset_x_$(1).vvp $(RESET_X_ARGS_$(2)) > $$log 2>&1; \
  if tail -2 $$log | grep -q "^RESET-X PASS"; then echo "PASS  reset-x LANES $(1) $(2)"; \
  else echo "FAIL  reset-x LANES $(1) $(2), see $$log"; grep -v '^tests/' $$log | head -8; status=1; fi;

reset-x: $(patsubst %,$(RESET_X_DIR)/reset_x_%.vvp,$(RESET_X_LANES))
	@status=0; \
	$(foreach l,$(RESET_X_LANES),$(foreach c,$(RESET_X_CASES),$(call reset_x_run,$(l),$(c)))) \
	exit $$status

# Without a reset the check must find unknown control outputs.
reset-x-case: $(RESET_X_DIR)/reset_x_8.vvp
	vvp -n $< +reset_cycles=0 > $(RESET_X_DIR)/case.log
	@grep -q "^RESET-X FAIL" $(RESET_X_DIR)/case.log || \
	  { echo "reset-x passed a design that was never reset"; exit 1; }
	@echo "reset-x rejects a design that was never reset"

# Placement picture and RUDY congestion map
images: $(BUILD)/4_place.odb
	openroad -python -no_init -exit scripts/layout_image.py $< $(REPORTS)/4_place

# Protocol models, outside CI (about six minutes)
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:
