# ============================================================================
# checks.mk  Yield-rule, Vt and clock checks with bad-input cases
# ============================================================================

CHECK_DB      ?= $(BUILD)/6_final.odb
CHECK_DIR     := $(BUILD)/checks
CHECK_LOGS    := $(CHECK_DIR)/logs
CHECK_CASES   := $(CHECK_DIR)/cases
CHECK_TOOL    := openroad -no_init -threads 2 -exit
CHECK_CORNERS := SS TT FF

# A routed database is extracted once, by the first corner's session. A
# SPEF given as CHECK_SPEF is read instead and never removed.
CLOCK_SPEF    := $(if $(CHECK_SPEF),$(CHECK_SPEF),$(CHECK_DIR)/clock_rcx.spef)

.PHONY: check-yield check-yield-case check-vt check-vt-case check-clock check-clock-case bump-sources

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# One check on one database, its log in $(CHECK_LOGS) and its run time in
# times.txt. Arguments: log name, environment, script.
define check_run
	@mkdir -p $(CHECK_LOGS)
	@start=$$(date +%s); status=0; \
	$(2) $(CHECK_TOOL) $(3) > $(CHECK_LOGS)/$(1).log 2>&1 || status=1; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(CHECK_LOGS)/times.txt; \
	grep -E "^(PASS|FAIL|NOTE)|^Error" $(CHECK_LOGS)/$(1).log; \
	if [ $$status -ne 0 ]; then echo "$(1) failed, see $(CHECK_LOGS)/$(1).log"; exit 1; fi
endef

# A case script writes its bad database from CHECK_DB, and the check must
# then fail with the expected line. Arguments: check script, case, extra
# environment, expected line (extended regular expression), fault.
define check_case
	@mkdir -p $(CHECK_LOGS) $(CHECK_CASES)
	@INPUT_DB=$(CHECK_DB) OUTPUT_DB=$(CHECK_CASES)/$(2).odb $(CHECK_TOOL) tests/cases/$(2).tcl \
	    > $(CHECK_LOGS)/$(2).log 2>&1 || \
	  { tail -20 $(CHECK_LOGS)/$(2).log; echo "case $(2) was not built"; exit 1; }
	@grep "^case:" $(CHECK_LOGS)/$(2).log
	@if CHECK_DB=$(CHECK_CASES)/$(2).odb CHECK_SPEF= $(3) $(CHECK_TOOL) scripts/$(1).tcl \
	    >> $(CHECK_LOGS)/$(2).log 2>&1; then \
	  echo "$(1) passed $(5)"; exit 1; fi
	@grep -qE "$(4)" $(CHECK_LOGS)/$(2).log || \
	  { echo "$(1) failed for another reason, see $(CHECK_LOGS)/$(2).log"; exit 1; }
	@echo "$(1) rejects $(5)"
endef

# ----------------------------------------------------------------------------
# Yield rules
# ----------------------------------------------------------------------------
check-yield: $(CHECK_DB)
	$(call check_run,check_yield,CHECK_DB=$(CHECK_DB),scripts/check_yield.tcl)

check-yield-case: $(CHECK_DB)
	$(call check_case,check_yield,cell_beside_padded_flop,,^FAIL  padded_sites +1 of,a cell against a padded flop)
	$(call check_case,check_yield,wire_on_reserved_track,,^FAIL  reserved_tracks +1 of .*wire of,a wire on a reserved M7 track)
	$(call check_case,check_yield,trunk_at_single_spacing,,^FAIL  trunk_rule +1 of,a clock trunk at single spacing)

# ----------------------------------------------------------------------------
# Threshold-voltage mix
# ----------------------------------------------------------------------------
check-vt: $(CHECK_DB)
	$(call check_run,check_vt,CHECK_DB=$(CHECK_DB),scripts/check_vt.tcl)

check-vt-case: $(CHECK_DB)
	$(call check_case,check_vt,slvt_over_share,,^FAIL  slvt_share +30\.0% SLVT,30% of the cells on SLVT)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Each corner has a session of its own, and all three run before the verdict.
check-clock: $(CHECK_DB)
	@mkdir -p $(CHECK_LOGS)
	$(if $(CHECK_SPEF),,@rm -f $(CLOCK_SPEF))
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  start=$$(date +%s); \
	  CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CLOCK_SPEF) $(CHECK_TOOL) scripts/check_clock.tcl \
	    > $(CHECK_LOGS)/check_clock_$$corner.log 2>&1 || status=1; \
	  echo "check_clock_$$corner $$(( $$(date +%s) - start )) s" >> $(CHECK_LOGS)/times.txt; \
	  grep -E "^(PASS|FAIL|NOTE)|^check_clock|^Error" $(CHECK_LOGS)/check_clock_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "check_clock failed, see $(CHECK_LOGS)/check_clock_*.log"; exit 1; fi

# The delayed branch must hold the latest sink, and the trunks moved to M3
# must fail the layer share. One corner shows each.
check-clock-case: $(CHECK_DB)
	$(call check_case,check_clock,late_clock_branch,CHECK_CORNER=SS,^FAIL  clock_skew,a leaf branch behind 40 buffers)
	@grep "^FAIL  clock_insertion" $(CHECK_LOGS)/late_clock_branch.log | \
	  grep -qF -f $(CHECK_CASES)/late_clock_branch.odb.sinks || \
	  { echo "check_clock named another sink as the latest, see $(CHECK_LOGS)/late_clock_branch.log"; exit 1; }
	@rm -f $(CHECK_CASES)/clock_trunk_on_m3.spef
	$(call check_case,check_clock,clock_trunk_on_m3,CHECK_CORNER=SS CHECK_SPEF=$(CHECK_CASES)/clock_trunk_on_m3.spef,^FAIL  clock_trunk_layers +[0-9.]+% of,clock trunks on M3)

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# The [power] sources of the sign-off configuration, from the grid's M9 straps
bump-sources: $(BUILD)/3_pdn.odb
	@mkdir -p $(CHECK_LOGS)
	@INPUT_DB=$< OUT=$(CHECK_DIR)/power_sources.toml $(CHECK_TOOL) scripts/bump_sources.tcl \
	  > $(CHECK_LOGS)/bump_sources.log 2>&1 || { tail -20 $(CHECK_LOGS)/bump_sources.log; exit 1; }
	@grep -E "bumps|written" $(CHECK_LOGS)/bump_sources.log
