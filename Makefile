# ------------------------------------------------------------------------------
# Makefile
# Megrez-NLC build, test and sign-off targets
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 3

include flow/flow.mk
include eco/eco1.mk
include eco/eco1_bench.mk

.PHONY: all ci ci-parallel test formal cases picture model-test four-state bench mutants early floorplan-check signoff handoff routed-pictures clean

all: ci

# ==============================================================================
# Continuous integration
# ==============================================================================

# The test command of the README. The benches and the two levels' placement
# checks run side by side; each level's checks run in turn on its database.
ci: model-test four-state formal
	$(MAKE) -j6 ci-parallel

# Miter proofs of the correlator saturation survivors, and a control mutant
# that legal sums reach, which must fail
formal:
	MODES=prove MUTANTS="addend_neg first_inv first_zero bit21 carry_one const8" bash tests/formal/mutants/run.sh
	MODES=control MUTANTS=const12 EXPECT=FAIL bash tests/formal/mutants/run.sh

ci-parallel: $(addprefix bench-,$(LEVELS)) $(addprefix place-checks-,$(LEVELS)) \
	$(addprefix bench-eco1-,$(LEVELS)) eco1-cases-on-1.0

place-checks-%:
	$(MAKE) $*-check-place
	$(MAKE) early-$*
	$(MAKE) floorplan-check-$*
	$(MAKE) scan-shift-$*
	$(MAKE) faults-$*

test: ci

# ==============================================================================
# Model and cases
# ==============================================================================

model-test:
	$(PYTHON) model/test_model.py

# Clock period of a level's design file, clock 0 for clk and 1 for ring_clk
period_of = $(shell $(PYTHON) -c 'import json; print(json.load(open("designs/$1.json"))["clocks"][$2]["period_ns"])')

cases:
	$(foreach level,$(LEVELS),$(PYTHON) model/gen_cases.py --terms $(TERMS_$(level)) \
		--clock-period $(call period_of,$(level),0) --ring-period $(call period_of,$(level),1) \
		--out tests/cases/k$(TERMS_$(level)) &&) true

# ==============================================================================
# Function
# ==============================================================================

four-state:
	bash scripts/four_state/run.sh $(TERMS_nlc_asap7) $(TERMS_nlc_sg13g2)

# Bench, coverage and mutants on RTL, through the sign-off command
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff-ci/$*

# ==============================================================================
# Placement checks
# ==============================================================================

early: $(addprefix early-,$(LEVELS))

early-%: %-gplace
	$(SIGNOFF) run signoff/$*.toml --early $(call results_of,$*)/3_3_place_gp.odb --out build/signoff-early/$*

floorplan-check: $(addprefix floorplan-check-,$(LEVELS))

floorplan-check-%: %-gplace
	bash scripts/check_floorplan.sh $*

# Scan shift through every chain of the stitched netlist
scan-shift-%: %-gplace
	bash scripts/scan_shift/run.sh $* $(call results_of,$*)/3_3_place_gp.odb

# Every project check on a bad input made from the placed database or the RTL
faults-%: %-gplace
	bash scripts/faults/run.sh $*

# ==============================================================================
# Sign-off
# ==============================================================================

signoff: $(addprefix signoff-,$(LEVELS))

SIGNOFF_JOBS ?= 6

# A level goes to GDS, the sign-off command extracts the routed layout, the
# ECO repairs it with those parasitics, and the whole sign-off run and the
# project's own checks judge the ECO's layout. Their logs and verdicts are
# left in build/checks/LEVEL, and the run's figures in runs/signoff.csv.
signoff-%: %-finish
	mkdir -p build/checks/$*
	$(SIGNOFF) run signoff/$*.toml --only parasitics -D variant=base -j $(SIGNOFF_JOBS) --out build/signoff-pre/$*
	$(MAKE) $*-eco
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/$* 2>&1 | tee build/checks/$*/signoff.log; \
	bash scripts/own_checks.sh $*; own=$$?; \
	grep -q "^SIGNOFF PASS" build/checks/$*/signoff.log && [ $$own -eq 0 ]

# ==============================================================================
# Hand-off
# ==============================================================================

# Hand-off views of a signed-off level in build/handoff/LEVEL, written from the
# ECO's database and the sign-off parasitics, and read back. Another layout
# variant is given as HANDOFF_VARIANT (eco1 for release 1.1), and its views
# go to build/handoff/LEVEL_VARIANT.
handoff: $(addprefix handoff-,$(LEVELS))

HANDOFF_VARIANT ?= eco
handoff_name    = $(if $(filter eco,$(HANDOFF_VARIANT)),$1,$1_$(HANDOFF_VARIANT))
handoff_results = $(call work_of,$1)/results/$(call platform_of,$1)/$1/$(HANDOFF_VARIANT)
handoff_signoff = $(CURDIR)/build/signoff/$(call handoff_name,$1)
handoff_dir     = build/handoff/$(call handoff_name,$1)
handoff_work    = $(CURDIR)/build/handoff/work/$(call handoff_name,$1)

# ORFS session with the level's settings, its logs kept in the work folder
handoff_orfs = $(call orfs,$1,$(HANDOFF_VARIANT)) WORK_HOME=$(call handoff_work,$1) NUM_CORES=4
kit_setting  = $(shell $(call handoff_orfs,$1) -s print-$2 | sed -n 's/^$2: //p')

handoff_spef = $(call handoff_signoff,$1)/parasitics/$(spef_$2_$1).spef

# Outline, signal pin layers and supply pin layers from the specification
HANDOFF_DIE_nlc_asap7     = 154.44 77.22
HANDOFF_DIE_nlc_sg13g2    = 1436.4 718.2
HANDOFF_SIGNAL_nlc_asap7  = M2 M7
HANDOFF_SIGNAL_nlc_sg13g2 = Metal2 Metal5
HANDOFF_SUPPLY_nlc_asap7  = M8 M9
HANDOFF_SUPPLY_nlc_sg13g2 = TopMetal1

# Antenna areas on the abstract's pins, where the kit has antenna rules
HANDOFF_ANTENNA_nlc_sg13g2 = 1

# ICG test enables held at 1 stop the timer's clock on ASAP7
HANDOFF_FREE_SCAN_EN_nlc_asap7 = 1

handoff_description_func  = Functional mode constraints for integration
handoff_description_shift = Scan shift constraints for integration

handoff-%:
	rm -rf $(call handoff_dir,$*) $(call handoff_work,$*)
	mkdir -p $(call handoff_dir,$*) $(call handoff_work,$*)

	+$(foreach corner,slow fast,$(call handoff_orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_arrival.tcl \
		RUN_LOG_NAME_STEM=arrival_$(corner) HANDOFF_CORNER=$(corner) \
		HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_SPEF=$(call handoff_spef,$*,$(corner)) \
		HANDOFF_SDC=$(CURDIR)/constraints/$*_func.sdc \
		HANDOFF_ARRIVAL=$(call handoff_work,$*)/arrival_$(corner).txt \
		HANDOFF_SLEW=$(call handoff_work,$*)/slew_$(corner).txt > /dev/null &&) true
	cat $(call handoff_work,$*)/arrival_slow.txt $(call handoff_work,$*)/arrival_fast.txt

	$(foreach mode,func shift,$(foreach variant,handoff model,$(PYTHON) scripts/handoff/handoff_sdc.py \
		--sdc constraints/$*_$(mode).sdc --description "$(handoff_description_$(mode))" \
		--arrivals $(call handoff_work,$*)/arrival_slow.txt $(call handoff_work,$*)/arrival_fast.txt \
		$(if $(filter model,$(variant)),--model --slews $(call handoff_work,$*)/slew_slow.txt $(call handoff_work,$*)/slew_fast.txt \
			--out $(call handoff_work,$*)/$*_$(mode)_model.sdc,--out $(call handoff_dir,$*)/$*_$(mode).sdc) &&)) true

	+$(foreach corner,slow fast,$(foreach mode,func shift,$(call handoff_orfs,$*) run \
		RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=views_$(mode)_$(corner) \
		HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) HANDOFF_DIR=$(CURDIR)/$(call handoff_dir,$*) \
		HANDOFF_ODB=$(call handoff_results,$*)/6_final.odb HANDOFF_SPEF=$(call handoff_spef,$*,$(corner)) \
		HANDOFF_SDC=$(call handoff_work,$*)/$*_$(mode)_model.sdc HANDOFF_PINS=$(call handoff_work,$*)/pins.txt \
		HANDOFF_FREE_SCAN_EN=$(if $(HANDOFF_FREE_SCAN_EN_$*),1,0) > /dev/null &&)) true
	$(if $(HANDOFF_ANTENNA_$*),$(PYTHON) scripts/handoff/lef_antenna.py --lef $(call handoff_dir,$*)/megrez_nlc.lef \
		--cell-lefs $(call kit_setting,$*,SC_LEF) --pins $(call handoff_work,$*)/pins.txt)

	cp $(call handoff_results,$*)/6_final.gds $(call handoff_dir,$*)/megrez_nlc.gds
	$(foreach corner,slow fast,cp $(call handoff_spef,$*,$(corner)) $(call handoff_dir,$*)/megrez_nlc_$(corner).spef &&) true
	$(call handoff_readback,$*) --out $(call handoff_work,$*)/readback

# Read-back of the views: abstract, netlist, and each timing model with the
# hand-off SDC against the flat sign-off timing
handoff_readback = $(PYTHON) scripts/handoff/readback.py --level $1 --views $(call handoff_dir,$1) \
	--tech-lef $(call kit_setting,$1,TECH_LEF) \
	--slow-libs "$(call kit_setting,$1,SLOW_LIB_FILES)" --fast-libs "$(call kit_setting,$1,FAST_LIB_FILES)" \
	--die $(HANDOFF_DIE_$1) --signal-layers $(HANDOFF_SIGNAL_$1) --supply-layers $(HANDOFF_SUPPLY_$1) \
	--flat $(call handoff_signoff,$1)/timing --flat-corners $(spef_slow_$1) $(spef_fast_$1) \
	--arrivals $(call handoff_work,$1) $(if $(HANDOFF_ANTENNA_$1),--antenna)

# The read-back on bad views: one pin moved to another edge of the LEF, and
# each mode's fast model replaced by the slow one. It succeeds only if every
# fault is caught.
.PHONY: handoff-faults
handoff-faults: $(addprefix handoff-faults-,$(LEVELS))

handoff-faults-%:
	$(call handoff_readback,$*) --out $(call handoff_work,$*)/faults --faults

# Routed layout and global-route congestion of each level's final layout,
# scaled down from the flow's final report (runs/)
routed-pictures: $(addprefix routed-pictures-,$(LEVELS))

routed-pictures-%:
	$(foreach view,routing congestion,convert \
		$(call work_of,$*)/reports/$(call platform_of,$*)/$*/eco/final_$(view).webp.png \
		-resize 800x -colors 128 -strip runs/$*_final_$(view).png &&) true

# Placement picture of the README (doc/images), from the placed ASAP7 level
picture: nlc_asap7-place
	PICTURE_ODB=$(call results_of,nlc_asap7)/3_place.odb PICTURE_OUT=doc/images/nlc_asap7_place.png PICTURE_WIDTH=600 \
		xvfb-run -a openroad -no_splash -gui scripts/picture/layout_picture.tcl

clean:
	rm -rf build/nlc_asap7 build/nlc_sg13g2 build/signoff build/signoff-pre build/signoff-ci build/signoff-early \
		build/checks build/faults build/scan_shift build/four_state build/handoff
