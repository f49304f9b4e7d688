# ============================================================================
# views.mk  Hand-off views of the routed block and their read-back
# ============================================================================

VIEW_DIR     := $(BUILD)/views
VIEW_CHECKS  := $(VIEW_DIR)/checks
FINAL_DB     := $(BUILD)/6_final.odb
PIN_ORDER    := flow/pin_order.txt
VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_TOOL    := openroad -no_init -threads $(THREADS) -exit
VIEW_STA     := sta -no_init -no_splash -exit
VIEW_ENV     := FINAL_DB=$(FINAL_DB) VIEW_DIR=$(VIEW_DIR) TECH_DIR=$(TECH_DIR) PIN_ORDER=$(PIN_ORDER)

# Signal pins of the pin order and components of the final DEF, which the
# read-back compares against.
SIGNAL_PINS   = $(shell grep -vc '^\#' $(PIN_ORDER))
COMPONENTS    = $(shell grep -m1 '^COMPONENTS' $(BUILD)/6_final.def | cut -d' ' -f2)

VIEW_SPEF     := $(patsubst %,$(VIEW_DIR)/zrop_%.spef,$(VIEW_CORNERS))
VIEW_LIBERTY  := $(patsubst %,$(VIEW_DIR)/zrop_%.lib,$(VIEW_CORNERS))
VIEW_EARLY_LIBERTY := $(patsubst %,$(VIEW_DIR)/zrop_%_early.lib,$(VIEW_CORNERS))
VIEW_SDC      := $(patsubst %,$(VIEW_DIR)/zrop_%.sdc,$(VIEW_MODES))
VIEW_NETLIST  := $(VIEW_DIR)/zrop.v $(VIEW_DIR)/zrop_pg.v
VIEW_FILES    := $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_SDC) $(VIEW_NETLIST) \
                 $(VIEW_DIR)/zrop.lef $(VIEW_DIR)/zrop.gds $(VIEW_DIR)/zrop_pins.txt
VIEW_READBACK := $(VIEW_CHECKS)/lef.pass $(VIEW_CHECKS)/gds.pass $(VIEW_CHECKS)/pins.pass \
                 $(patsubst %,$(VIEW_CHECKS)/sta_%.pass,$(VIEW_MODES)) \
                 $(patsubst %,$(VIEW_CHECKS)/model_%.tsv,$(VIEW_CORNERS))

# Small views committed in the grade's hand-off folder and compared by
# sign-off's rebuilt check
HANDOFF_FILES := zrop.lef $(notdir $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY) $(VIEW_SDC)) zrop_pins.txt

.PHONY: pin-order handoff

views: $(VIEW_FILES) $(VIEW_READBACK)
	@cat $(VIEW_CHECKS)/*.pass
	@echo "views in $(VIEW_DIR)"

# The committed copies are taken only from views whose read-back passed.
handoff: views
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/
	@echo "small views copied to $(HANDOFF_DIR), their run goes in $(HANDOFF_DIR)/README.rst"

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------
# The committed pin order is written from the floorplan database, and the
# floorplan then draws the pins from it.
pin-order: $(BUILD)/2_floorplan.odb
	PIN_DB=$< PIN_ORDER=$(PIN_ORDER) $(VIEW_TOOL) flow/views/pin_order.tcl

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
$(VIEW_SPEF) &: flow/views/spef.tcl flow/libs.tcl $(FINAL_DB)
	@mkdir -p $(VIEW_DIR)
	$(call run,view_spef,$(VIEW_ENV) $(VIEW_TOOL) flow/views/spef.tcl)

$(VIEW_NETLIST) &: flow/views/netlist.tcl flow/libs.tcl $(FINAL_DB)
	@mkdir -p $(VIEW_DIR)
	$(call run,view_netlist,$(VIEW_ENV) $(VIEW_TOOL) flow/views/netlist.tcl)

# One corner a session, timed on the views' netlist and parasitics. Each
# session writes the late model and then the early one.
$(VIEW_LIBERTY): $(VIEW_DIR)/zrop_%.lib: flow/views/liberty.tcl flow/libs.tcl $(PIN_ORDER) $(VIEW_NETLIST) $(VIEW_DIR)/zrop_%.spef
	$(call run,view_liberty_$*,VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* PIN_ORDER=$(PIN_ORDER) $(VIEW_STA) flow/views/liberty.tcl)

$(VIEW_EARLY_LIBERTY): $(VIEW_DIR)/zrop_%_early.lib: $(VIEW_DIR)/zrop_%.lib
	@test -f $@

$(VIEW_DIR)/zrop_%.sdc: flow/views/sdc.tcl flow/libs.tcl constraints/%.sdc $(VIEW_SPEF) $(FINAL_DB)
	$(call run,view_sdc_$*,$(VIEW_ENV) VIEW_MODE=$* MODE_SDC=constraints/$*.sdc $(VIEW_TOOL) flow/views/sdc.tcl)

$(VIEW_DIR)/zrop.lef: flow/views/abstract.tcl flow/libs.tcl $(PIN_ORDER) $(TECH_DIR)/reserved_tracks.tcl $(FINAL_DB)
	@mkdir -p $(VIEW_DIR)
	$(call run,view_abstract,$(VIEW_ENV) $(VIEW_TOOL) flow/views/abstract.tcl)

$(VIEW_DIR)/zrop.gds: $(BUILD)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	cp $< $@

# The pin order of the routed block, which must equal the committed one
$(VIEW_DIR)/zrop_pins.txt: flow/views/pin_order.tcl $(PIN_ORDER) $(FINAL_DB)
	@mkdir -p $(VIEW_DIR)
	$(call run,view_pins,PIN_DB=$(FINAL_DB) PIN_ORDER=$@ PIN_TARGET=views $(VIEW_TOOL) flow/views/pin_order.tcl)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
# Each view is read by the tool that takes it at the chip. OpenROAD has no
# GDS reader, so the GDS is read by KLayout, which merges it at the chip.
$(VIEW_CHECKS)/lef.pass: flow/views/check_lef.tcl $(VIEW_DIR)/zrop.lef $(FINAL_DB)
	@mkdir -p $(@D)
	$(call run,check_lef,$(VIEW_ENV) $(VIEW_TOOL) flow/views/check_lef.tcl)
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_lef.log > $@

$(VIEW_CHECKS)/gds.pass: flow/views/check_gds.py $(VIEW_DIR)/zrop.gds $(BUILD)/6_final.def $(PIN_ORDER)
	@mkdir -p $(@D)
	$(call run,check_gds,DESIGN=$(DESIGN) GDS_FILE=$(VIEW_DIR)/zrop.gds DEF_FILE=$(BUILD)/6_final.def \
	  SIGNAL_PINS=$(SIGNAL_PINS) $(KLAYOUT) -zz -r flow/views/check_gds.py)
	@grep -E "^(PASS|FAIL)" $(LOGS)/check_gds.log > $@

# The routed block's pins against the pin order, and the pin order redrawn
# on the floorplan database.
$(VIEW_CHECKS)/pins.pass: flow/views/pin_replay.tcl flow/pins.tcl $(VIEW_DIR)/zrop_pins.txt $(BUILD)/2_floorplan.odb
	@mkdir -p $(@D)
	@grep -v '^#' $(PIN_ORDER) > $@.committed
	@grep -v '^#' $(VIEW_DIR)/zrop_pins.txt > $@.routed
	@if diff $@.committed $@.routed > $(LOGS)/pin_order_diff.txt; then \
	  echo "PASS  routed block's pins equal the pin order" > $@.new; \
	else echo "FAIL  routed block's pins differ from the pin order, see $(LOGS)/pin_order_diff.txt"; exit 1; fi
	$(call run,pin_replay,PIN_DB=$(BUILD)/2_floorplan.odb $(VIEW_TOOL) flow/views/pin_replay.tcl)
	@grep -E "^(PASS|FAIL)" $(LOGS)/pin_replay.log >> $@.new
	@rm -f $@.committed $@.routed
	@mv $@.new $@

$(VIEW_CHECKS)/sta_%.pass: flow/views/check_sta.tcl $(VIEW_DIR)/zrop_%.sdc $(VIEW_NETLIST) $(VIEW_SPEF) $(VIEW_LIBERTY) $(VIEW_EARLY_LIBERTY)
	@mkdir -p $(@D)
	$(call run,check_sta_$*,VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=SS VIEW_MODE=$* SIGNAL_PINS=$(SIGNAL_PINS) \
	  COMPONENTS=$(COMPONENTS) $(VIEW_STA) flow/views/check_sta.tcl)
	@grep -E "^(PASS|FAIL|NOTE)|^timing of" $(LOGS)/check_sta_$*.log > $@

# The late and early models against the routed block at each corner, every
# signal port bit
$(VIEW_CHECKS)/model_%.tsv: flow/views/model_check.tcl flow/libs.tcl $(PIN_ORDER) $(VIEW_DIR)/zrop_%.lib \
                            $(VIEW_DIR)/zrop_%_early.lib $(VIEW_NETLIST) $(VIEW_DIR)/zrop_%.spef
	@mkdir -p $(@D)
	$(call run,model_check_$*,VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* PIN_ORDER=$(PIN_ORDER) \
	  MODEL_TABLE=$@ $(VIEW_STA) flow/views/model_check.tcl)
