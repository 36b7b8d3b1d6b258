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

# Setup margins in the SDC's unit. The patch round repairs only what the
# patch broke, since every other net carries its sign-off parasitics. The
# second round keeps the margin of the 1.0 ECO for the reroute that follows.
ECO1_MARGIN_nlc_asap7        = 0
ECO1_MARGIN_nlc_sg13g2       = 0
ECO1_FINAL_MARGIN_nlc_asap7  = $(ECO_MARGIN_nlc_asap7)
ECO1_FINAL_MARGIN_nlc_sg13g2 = $(ECO_MARGIN_nlc_sg13g2)

# One round of eco/eco1.tcl: level, variant, start, patch, parasitics, margin
# and the nets of an earlier round that repair may change
eco1_round = $(call orfs,$1,$2) run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	ECO1_SCRIPTS=$(CURDIR)/eco ECO_ODB=$3 ECO_OUT=$(call eco1_results_of,$1,$2)/6_1_fill.odb ECO_PATCH=$4 \
	ECO_COEFFICIENT_PINS="$(ECO1_COEFFICIENT_PINS)" \
	ECO_SPEF_SLOW=$5/$(spef_slow_$1).spef ECO_SPEF_FAST=$5/$(spef_fast_$1).spef \
	ECO_SETUP_MARGIN=$6 ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_$1)" ECO_REPAIR_NETS=$7

# Threshold swaps of eco/eco1_vt.tcl: level, start, parasitics and margin,
# written to variant eco1
eco1_vt_round = $(call orfs,$1,eco1) run RUN_SCRIPT=$(CURDIR)/eco/eco1_vt.tcl RUN_LOG_NAME_STEM=eco1_vt \
	ECO_ODB=$2 ECO_OUT=$(call eco1_results_of,$1,eco1)/6_1_fill.odb \
	ECO_SPEF_SLOW=$3/$(spef_slow_$1).spef ECO_SPEF_FAST=$3/$(spef_fast_$1).spef ECO_SETUP_MARGIN=$4

# Round 1: the patch is placed beside the registers it feeds, repaired and
# routed on the 1.0 final database (variant eco1_patch). Round 2: the
# sign-off command extracts that layout and it is repaired once more with
# those parasitics (variant eco1). On IHP the same script repairs and
# routes again. On ASAP7 that reroute cost setup (-10.2 ps in r17), took
# the wires off every net of the first round, and brought the nets rerouted
# to 1,321 against the goal of 1,274. There round 2 swaps thresholds on the
# failing paths, which keeps every wire, so nothing is routed again.
# Repair by the resizer on the routed database cannot do that: its global
# routing in incremental mode took the wires off every net of each swapped
# cell (236 nets for 76 swaps), and without global routes it stopped with
# signal 11.
ECO1_VT_nlc_asap7 = 1

# The first round alone, to rework it from the 1.0 database
.PHONY: $(addsuffix -eco1-round1,$(LEVELS))
$(addsuffix -eco1-round1,$(LEVELS)): %-eco1-round1: %-eco1-patch
	mkdir -p $(call eco1_results_of,$*,eco1_patch)
	+$(call eco1_round,$*,eco1_patch,$(call eco_results_of,$*)/6_final.odb,$(call eco1_patch_of,$*),$\
		$(CURDIR)/build/signoff/$*/parasitics,$(ECO1_MARGIN_$*))

.PHONY: $(addsuffix -eco1,$(LEVELS))
$(addsuffix -eco1,$(LEVELS)): %-eco1: %-eco1-patch
	mkdir -p $(call eco1_results_of,$*,eco1_patch) $(call eco1_results_of,$*,eco1)
	+$(call eco1_round,$*,eco1_patch,$(call eco_results_of,$*)/6_final.odb,$(call eco1_patch_of,$*),$\
		$(CURDIR)/build/signoff/$*/parasitics,$(ECO1_MARGIN_$*))
	$(SIGNOFF) run signoff/$*_eco1.toml --only parasitics -D variant=eco1_patch -D stage=6_1_fill \
		-j $(SIGNOFF_JOBS) --out build/signoff-pre/$*_eco1
	+$(if $(ECO1_VT_$*),$\
		$(call eco1_vt_round,$*,$(call eco1_results_of,$*,eco1_patch)/6_1_fill.odb,$\
			$(CURDIR)/build/signoff-pre/$*_eco1/parasitics,$(ECO1_VT_MARGIN_$*)),$\
		$(call eco1_round,$*,eco1,$(call eco1_results_of,$*,eco1_patch)/6_1_fill.odb,,$\
			$(CURDIR)/build/signoff-pre/$*_eco1/parasitics,$(ECO1_FINAL_MARGIN_$*),$\
			$(call eco1_results_of,$*,eco1_patch)/eco1_touched_nets.txt))
	cp $(call results_of,$*)/6_1_fill.sdc $(call eco1_results_of,$*,eco1)/6_1_fill.sdc
	+$(call orfs,$*,eco1) do-6_report do-gds

# The swaps read the same parasitics as the sign-off run, since every wire
# stays. The margin is that of the 1.0 ECO.
ECO1_VT_MARGIN_nlc_asap7 = $(ECO_MARGIN_nlc_asap7)

# ==============================================================================
# Coefficient endpoints
# ==============================================================================

# Worst setup and hold slack into the coefficient registers, in func mode with
# the sign-off parasitics, of the 1.0 layout and of the ECO's
eco1_slack_odb_1.0  = $(call eco_results_of,$1)/6_final.odb
eco1_slack_odb_1.1  = $(call eco1_results_of,$1,eco1)/6_final.odb
eco1_slack_spef_1.0 = $(CURDIR)/build/signoff/$1/parasitics/$(spef_$2_$1).spef
eco1_slack_spef_1.1 = $(CURDIR)/build/signoff/$1_eco1/parasitics/$(spef_$2_$1).spef

.PHONY: $(addsuffix -eco1-slack,$(LEVELS))
$(addsuffix -eco1-slack,$(LEVELS)): %-eco1-slack:
	rm -f $(ECO1_DIR)/$*/coefficient_slack.txt
	+$(foreach release,1.0 1.1,echo "release $(release)" >> $(ECO1_DIR)/$*/coefficient_slack.txt && \
		$(foreach corner,slow fast,$(call orfs,$*,eco1) run RUN_SCRIPT=$(CURDIR)/eco/coefficient_slack.tcl \
		RUN_LOG_NAME_STEM=slack_$(release)_$(corner) SLACK_CORNER=$(corner) \
		SLACK_ODB=$(call eco1_slack_odb_$(release),$*) SLACK_SPEF=$(call eco1_slack_spef_$(release),$*,$(corner)) \
		SLACK_SDC=$(CURDIR)/constraints/$*_func.sdc SLACK_OUT=$(ECO1_DIR)/$*/coefficient_slack.txt > /dev/null &&)) true
	cat $(ECO1_DIR)/$*/coefficient_slack.txt

# ==============================================================================
# Sign-off
# ==============================================================================

.PHONY: eco1-signoff $(addsuffix -eco1-signoff,$(LEVELS))
eco1-signoff: $(addsuffix -eco1-signoff,$(LEVELS))

$(addsuffix -eco1-signoff,$(LEVELS)): %-eco1-signoff: %-eco1
	mkdir -p build/checks/$*-eco1
	$(SIGNOFF) run signoff/$*_eco1.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$*_eco1 2>&1 | \
		tee build/checks/$*-eco1/signoff.log; \
	$(MAKE) --no-print-directory $*-eco1-slack; slack=$$?; \
	OWN_RTL_DIR=$(ECO1_SRC)/rtl bash scripts/own_checks.sh $* eco1; own=$$?; \
	grep -q "^SIGNOFF PASS" build/checks/$*-eco1/signoff.log && [ $$own -eq 0 ] && [ $$slack -eq 0 ]

# ==============================================================================
# Picture
# ==============================================================================

# Patch cells, coefficient registers and the nets of both rounds, in the area
# that the patch cells span, for the record of run ECO1_RUN in runs/
ECO1_RUN ?= r18
.PHONY: $(addsuffix -eco1-picture,$(LEVELS))
$(addsuffix -eco1-picture,$(LEVELS)): %-eco1-picture:
	cat $(call eco1_results_of,$*,eco1_patch)/eco1_touched_nets.txt $(call eco1_results_of,$*,eco1)/eco1_touched_nets.txt \
		> $(ECO1_DIR)/$*/picture_nets.txt
	PICTURE_ODB=$(call eco1_results_of,$*,eco1)/6_final.odb PICTURE_NETS=$(ECO1_DIR)/$*/picture_nets.txt \
		PICTURE_OUT=runs/$(ECO1_RUN)_$*_eco1.png PICTURE_WIDTH=900 \
		xvfb-run -a openroad -no_splash -gui eco/eco1_picture.tcl
	convert runs/$(ECO1_RUN)_$*_eco1.png -colors 64 -strip runs/$(ECO1_RUN)_$*_eco1.png

include eco/held_route/held_route.mk
