# ------------------------------------------------------------------------------
# eco1.mk
# ECO 1, symmetric coefficient saturation
# ------------------------------------------------------------------------------

# The frozen project is copied, patched and its cases generated again in a
# staging folder. Only files whose content changed are then copied on into
# the source folder, so the patched synthesis runs again only when its
# sources changed.
ECO1_DIR     = $(CURDIR)/build/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_PATCHES = eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch

.PHONY: eco1-src
eco1-src:
	rm -rf $(ECO1_DIR)/stage
	mkdir -p $(ECO1_DIR)/stage
	tar -cf - rtl model tb tests flow constraints designs | tar -C $(ECO1_DIR)/stage -xf -
	for patch in $(ECO1_PATCHES); do patch -s -d $(ECO1_DIR)/stage -p1 < $$patch || exit 1; done
	$(foreach level,$(LEVELS),cd $(ECO1_DIR)/stage && $(PYTHON) model/gen_cases.py --terms $(TERMS_$(level)) \
		--clock-period $(call period_of,$(level),0) --ring-period $(call period_of,$(level),1) \
		--out tests/cases/k$(TERMS_$(level)) > /dev/null && cd $(CURDIR) &&) true
	mkdir -p $(ECO1_SRC)
	rsync -rc --delete $(ECO1_DIR)/stage/ $(ECO1_SRC)/

# ==============================================================================
# Synthesis of the patched RTL
# ==============================================================================

# The same flow settings on the patched copy, in a work folder of its own
eco1_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO1_SRC)/flow/$(call kit_of,$1)/config.mk \
	WORK_HOME=$(ECO1_DIR)/$1 \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(FLOW_CORES_$1) \
	NLC_TERMS=$(TERMS_$1) \
	FLOW_VARIANT=base \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	$(ORFS_$1)

eco1_synth_of = $(ECO1_DIR)/$1/results/$(call platform_of,$1)/$1/base/1_2_yosys.v

.PHONY: $(addsuffix -eco1-synth,$(LEVELS))
$(addsuffix -eco1-synth,$(LEVELS)): %-eco1-synth: eco1-src
	+$(call eco1_orfs,$*) synth

# ==============================================================================
# Netlist patch
# ==============================================================================

# The changed registers are coefficient bit 0 of each term and the status
# register. The patch tool proves which of these differ and copies their
# new fan-in, reusing every routed net that it proves equal.
ECO1_REGISTERS = 'core.u_coef_update.coef_q[*]$$_SDFF_PP0_' 'core.u_coef_update.coef_saturated_q$$_SDFF_PP0_'
ECO1_COEFFICIENT_PINS = core.u_coef_update.coef_q*/D core.u_coef_update.coef_saturated_q*/D

eco1_results_of = $(call work_of,$1)/results/$(call platform_of,$1)/$1/$2
eco1_patch_of   = $(ECO1_DIR)/$1/patch.tcl

.PHONY: $(addsuffix -eco1-patch,$(LEVELS))
$(addsuffix -eco1-patch,$(LEVELS)): %-eco1-patch: %-eco1-synth
	$(PYTHON) eco/cone_patch.py \
		--old $(call eco_results_of,$*)/6_final.v --def $(call eco_results_of,$*)/6_final.def \
		--new $(call eco1_synth_of,$*) \
		--liberty $(call kit_setting,$*,SLOW_LIB_FILES) \
		--registers $(ECO1_REGISTERS) \
		--out $(call eco1_patch_of,$*) --report $(ECO1_DIR)/$*/patch_report.txt

# ==============================================================================
# Layout
# ==============================================================================

# Setup margin of the patch round. The 1.0 layout meets setup with the
# sign-off parasitics, so the round repairs only what the patch broke.
ECO1_MARGIN_nlc_asap7  = 0
ECO1_MARGIN_nlc_sg13g2 = 0

# Round 1: the patch is placed beside the registers it feeds, repaired and
# routed on the 1.0 final database (variant eco1_patch). Round 2: the
# sign-off command extracts that layout, and the 1.0 ECO script repairs and
# routes it once more with those parasitics (variant eco1).
.PHONY: $(addsuffix -eco1,$(LEVELS))
$(addsuffix -eco1,$(LEVELS)): %-eco1: %-eco1-patch
	mkdir -p $(call eco1_results_of,$*,eco1_patch) $(call eco1_results_of,$*,eco1)
	+$(call orfs,$*,eco1_patch) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
		ECO_ODB=$(call eco_results_of,$*)/6_final.odb \
		ECO_OUT=$(call eco1_results_of,$*,eco1_patch)/6_1_fill.odb \
		ECO_PATCH=$(call eco1_patch_of,$*) \
		ECO_COEFFICIENT_PINS="$(ECO1_COEFFICIENT_PINS)" \
		ECO_SPEF_SLOW=$(CURDIR)/build/signoff/$*/parasitics/$(spef_slow_$*).spef \
		ECO_SPEF_FAST=$(CURDIR)/build/signoff/$*/parasitics/$(spef_fast_$*).spef \
		ECO_SETUP_MARGIN=$(ECO1_MARGIN_$*)
	$(SIGNOFF) run signoff/$*_eco1.toml --only parasitics -D variant=eco1_patch -D stage=6_1_fill \
		-j $(SIGNOFF_JOBS) --out build/signoff-pre/$*_eco1
	+$(call orfs,$*,eco1) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(call eco1_results_of,$*,eco1_patch)/6_1_fill.odb \
		ECO_OUT=$(call eco1_results_of,$*,eco1)/6_1_fill.odb \
		ECO_SPEF_SLOW=$(CURDIR)/build/signoff-pre/$*_eco1/parasitics/$(spef_slow_$*).spef \
		ECO_SPEF_FAST=$(CURDIR)/build/signoff-pre/$*_eco1/parasitics/$(spef_fast_$*).spef \
		ECO_SETUP_MARGIN=$(ECO_MARGIN_$*) \
		ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_$*)"
	cp $(call results_of,$*)/6_1_fill.sdc $(call eco1_results_of,$*,eco1)/6_1_fill.sdc
	+$(call orfs,$*,eco1) do-6_report do-gds

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: eco1-signoff $(addsuffix -eco1-signoff,$(LEVELS))
eco1-signoff: $(addsuffix -eco1-signoff,$(LEVELS))

$(addsuffix -eco1-signoff,$(LEVELS)): %-eco1-signoff: %-eco1
	mkdir -p build/checks/$*-eco1
	$(SIGNOFF) run signoff/$*_eco1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$*_eco1 2>&1 | \
		tee build/checks/$*-eco1/signoff.log; \
	OWN_RTL_DIR=$(ECO1_SRC)/rtl bash scripts/own_checks.sh $* eco1; own=$$?; \
	grep -q "^SIGNOFF PASS" build/checks/$*-eco1/signoff.log && [ $$own -eq 0 ]
