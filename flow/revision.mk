# ============================================================================
# revision.mk : patched source copy, its cases and synthesis
# ============================================================================

# The frozen sources stay as released. A revision's change of RTL, model and
# tests is a patch under eco/, applied to a copy in the build folder, and
# the gate change derived from it is delivered by the metal-only ECO stage.
REVISION       ?= revision2
REVISION_PATCH := eco/$(REVISION).patch
REVISION_DIR   := $(BUILD)/$(REVISION)
REVISION_RTL   := $(addprefix $(REVISION_DIR)/,$(RTL_FILES))
REVISION_COPY  := design.json $(RTL_FILES) tb/demod_tb.sv $(sort $(wildcard model/*.py model/demod_model/*.py \
                  tb/unit/*.sv tests/unit/* tests/cases/README tests/cases/*/*.mem))

.PHONY: revision revision-unit revision-unit-fails revision-synth revision-cones own-checks-revision

# ----------------------------------------------------------------------------
# Copy, patch and cases
# ----------------------------------------------------------------------------
# The case generator of the copy writes over copies of the locked cases, so
# that a file it leaves alone stays as locked.
revision: $(REVISION_DIR)/cases.log

$(REVISION_DIR)/inputs.md5: FORCE
	$(call stamp,$(REVISION_PATCH) $(REVISION_COPY),$(REVISION))

$(REVISION_DIR)/cases.log: $(REVISION_DIR)/inputs.md5
	rm -rf $(addprefix $(REVISION_DIR)/,rtl model tb tests design.json cases.diff)
	mkdir -p $(REVISION_DIR)/tests
	cp -r rtl model tb $(REVISION_DIR)/
	cp -r tests/unit tests/cases $(REVISION_DIR)/tests/
	cp design.json $(REVISION_DIR)/
	find $(REVISION_DIR) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(REVISION_DIR) < $(REVISION_PATCH)
	cd $(REVISION_DIR) && python3 model/make_cases.py > cases.log.new
	diff -r tests/cases $(REVISION_DIR)/tests/cases > $(REVISION_DIR)/cases.diff; test $$? -le 1
	mv $(REVISION_DIR)/cases.log.new $@
	@cat $@ $(REVISION_DIR)/cases.diff

# ----------------------------------------------------------------------------
# Register file unit test
# ----------------------------------------------------------------------------
# The copy's own test on the copy's RTL, and the same test on the frozen
# register file, which must fail.
revision-unit: $(REVISION_DIR)/cases.log
	sh $(REVISION_DIR)/tests/unit/register_file.sh

revision-unit-fails: $(REVISION_DIR)/cases.log
	@sh $(REVISION_DIR)/tests/unit/register_file.sh rtl/demod_pkg.sv rtl/config_regs.sv \
	  > $(REVISION_DIR)/unit_frozen.log 2>&1; status=$$?; \
	grep -E '^(FAIL|REGISTER FILE)' $(REVISION_DIR)/unit_frozen.log | tail -12; \
	if [ $$status -ne 0 ] && grep -q '^REGISTER FILE FAIL' $(REVISION_DIR)/unit_frozen.log; then \
	  echo "REVISION UNIT TEST FAILS ON THE FROZEN RTL AS EXPECTED"; \
	else \
	  echo "CHECK FAIL: the revision's unit test did not fail on the frozen RTL (exit status $$status)"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
# The release's script and settings, so that every cone that the patch
# leaves alone maps as before.
revision-synth: $(REVISION_DIR)/synth/demod.v

$(REVISION_DIR)/synth/inputs.md5: $(REVISION_DIR)/cases.log FORCE
	$(call stamp,$(REVISION_RTL) flow/synth.tcl,$(VT_TAGS) $(DONT_USE) $(ABC_DELAY_PS) $(MACROS))

$(REVISION_DIR)/synth/demod.v: $(REVISION_DIR)/synth/inputs.md5
	STAGE_DIR=$(@D) RTL_FILES="$(REVISION_RTL)" CELL_LIBS="$(SS_LIBS)" \
	  $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

# ----------------------------------------------------------------------------
# Registers whose next state changed
# ----------------------------------------------------------------------------
# Every input pin of the register file's registers and of the top-level
# outputs is compared, which covers every register that a change of the
# register map can reach.
REVISION_PINS := u_config_regs/* u_axi_regs/* s_axi_* report_*

revision-cones: $(REVISION_DIR)/cones.rpt

$(REVISION_DIR)/cones.rpt: $(BUILD)/synth/demod.v $(REVISION_DIR)/synth/demod.v eco/compare_cones.sh
	OUT_DIR=$(REVISION_DIR)/cones PINS="$(REVISION_PINS)" bash eco/compare_cones.sh $(BUILD)/synth/demod.v $(REVISION_DIR)/synth/demod.v > $@.new \
	  || { tail -20 $@.new; exit 1; }
	mv $@.new $@
	@cat $@

# ----------------------------------------------------------------------------
# Own RTL checks on the copy
# ----------------------------------------------------------------------------
REVISION_CHANGED := $(REVISION_DIR)/rtl/demod_pkg.sv $(REVISION_DIR)/rtl/config_regs.sv

own-checks-revision: $(REVISION_DIR)/cases.log
	bash scripts/divider_phase.sh $(REVISION_CHANGED)
	bash scripts/reset_xcheck.sh $(REVISION_CHANGED)
	DESIGN_JSON=$(REVISION_DIR)/design.json bash scripts/scan_exit.sh
	python3 scripts/handoff_latency.py $(REVISION_DIR)/rtl/demod_pkg.sv
