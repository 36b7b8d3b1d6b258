# ------------------------------------------------------------------------------
# flow.mk
# Flow targets of both levels
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= base
LEVELS       := nlc_asap7 nlc_sg13g2

# Threads of each level's flow. Routing repeats exactly only at a fixed count.
FLOW_CORES_nlc_asap7  ?= 8
FLOW_CORES_nlc_sg13g2 ?= 4

# K of each level, as its design file gives it to sign-off
terms_of          = $(shell sed -n 's/.*"NLC_TERMS": *\([0-9]*\).*/\1/p' designs/$1.json)
TERMS_nlc_asap7  ?= $(call terms_of,nlc_asap7)
TERMS_nlc_sg13g2 ?= $(call terms_of,nlc_sg13g2)

kit_of     = $(if $(filter nlc_asap7,$1),asap7,sg13g2)
platform_of = $(if $(filter nlc_asap7,$1),asap7,ihp-sg13g2)
work_of    = $(CURDIR)/build/$1
results_of = $(call work_of,$1)/results/$(call platform_of,$1)/$1/$(FLOW_VARIANT)
eco_results_of = $(call work_of,$1)/results/$(call platform_of,$1)/$1/eco

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and must never be mapped.
ORFS_nlc_asap7  = 'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
# The IHP platform restricts sizing to cells of one footprint, which left the
# correlators' selects on weak gates. Repair may resize freely.
ORFS_nlc_sg13g2 = MATCH_CELL_FOOTPRINT=0

# ORFS runs serially: some of its files are side effects of another file's
# rule, which a parallel make asks for before they exist.
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(call kit_of,$1)/config.mk \
	WORK_HOME=$(call work_of,$1) \
	FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(FLOW_CORES_$1) \
	NLC_TERMS=$(TERMS_$1) \
	FLOW_VARIANT=$(if $2,$2,$(FLOW_VARIANT)) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	$(ORFS_$1)

# ==============================================================================
# Stages
# ==============================================================================

# K reaches synthesis as a define, which ORFS does not track, so a level's
# synthesis is cleared whenever its K differs from the one it was run with.
.PHONY: $(addsuffix -terms,$(LEVELS))
$(addsuffix -terms,$(LEVELS)): %-terms:
	+@if [ "$$(cat $(call results_of,$*)/terms.txt 2>/dev/null)" != "$(TERMS_$*)" ]; then \
	  $(call orfs,$*) clean_synth; \
	fi
	@mkdir -p $(call results_of,$*) && echo $(TERMS_$*) > $(call results_of,$*)/terms.txt

STAGES := synth floorplan place cts route finish

$(foreach stage,$(STAGES),$(eval .PHONY: $(addsuffix -$(stage),$(LEVELS))))
$(foreach stage,$(STAGES),$(eval $(addsuffix -$(stage),$(LEVELS)): %-$(stage): %-terms ; +$$(call orfs,$$*) $(stage)))

# Placement up to the global placer, as run in CI. The floorplan is made as
# a stage first, because ORFS has no rule for its SDC file alone.
.PHONY: $(addsuffix -gplace,$(LEVELS))
$(addsuffix -gplace,$(LEVELS)): %-gplace: %-terms
	+$(call orfs,$*) floorplan
	+$(call orfs,$*) $(call results_of,$*)/3_3_place_gp.odb

# ==============================================================================
# Checks
# ==============================================================================

# Globally placed database against the repository's constraints of each
# mode. On ASAP7 the timer passes no rising edge through an ICG whose test
# enable is held at 1, so in shift mode the registers behind the gates look
# unclocked there and check_setup is left to the sign-off run.
CHECK_SETUP_nlc_asap7_shift = 0

.PHONY: $(addsuffix -check-place,$(LEVELS))
$(addsuffix -check-place,$(LEVELS)): %-check-place: %-gplace
	+$(foreach mode,func shift,$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_place.tcl \
		RUN_LOG_NAME_STEM=check_place_$(mode) \
		CHECK_ODB=$(call results_of,$*)/3_3_place_gp.odb \
		CHECK_SDC=$(CURDIR)/constraints/$*_$(mode).sdc \
		CHECK_SETUP=$(if $(CHECK_SETUP_$*_$(mode)),$(CHECK_SETUP_$*_$(mode)),1) &&) true

.PHONY: flow-ci
flow-ci: $(addsuffix -check-place,$(LEVELS))

# ==============================================================================
# ECO
# ==============================================================================

# The routed database is repaired with the parasitics that the sign-off
# command extracted from it (build/signoff-pre), routed again where it
# changed, and written as the variant eco, from which the final report and
# the GDS are made.
spef_slow_nlc_asap7  = SS
spef_fast_nlc_asap7  = FF
spef_slow_nlc_sg13g2 = slow_1p08V_125C
spef_fast_nlc_sg13g2 = fast_1p32V_m40C

# Setup margin of the ECO, in the SDC's unit. Routing the changed nets
# again moves their neighbours too: at 3 ps an ASAP7 path that the ECO had
# left above the margin ended 1 ps short (r10).
ECO_MARGIN_nlc_asap7  = 10
ECO_MARGIN_nlc_sg13g2 = 0.03

# On IHP the setup repair removed buffers and then ended worse than it began
# (-0.079 to -0.187 ns estimated, r13), so it keeps them and skips the last
# gasp pass.
ECO_SETUP_ARGS_nlc_sg13g2 = -skip_buffer_removal -skip_last_gasp

.PHONY: $(addsuffix -eco,$(LEVELS))
$(addsuffix -eco,$(LEVELS)): %-eco:
	mkdir -p $(call eco_results_of,$*)
	+$(call orfs,$*,eco) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=eco \
		ECO_ODB=$(call results_of,$*)/6_final.odb \
		ECO_OUT=$(call eco_results_of,$*)/6_1_fill.odb \
		ECO_SPEF_SLOW=$(CURDIR)/build/signoff-pre/$*/parasitics/$(spef_slow_$*).spef \
		ECO_SPEF_FAST=$(CURDIR)/build/signoff-pre/$*/parasitics/$(spef_fast_$*).spef \
		ECO_SETUP_MARGIN=$(ECO_MARGIN_$*) \
		ECO_SETUP_ARGS="$(ECO_SETUP_ARGS_$*)"
	cp $(call results_of,$*)/6_1_fill.sdc $(call eco_results_of,$*)/6_1_fill.sdc
	+$(call orfs,$*,eco) do-6_report do-gds
