# ------------------------------------------------------------------------------
# Makefile
# Megrez-NLC build, test and sign-off targets
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 3

include flow/flow.mk

.PHONY: all ci ci-parallel test cases picture model-test four-state bench mutants early floorplan-check signoff clean

all: ci

# ==============================================================================
# Continuous integration
# ==============================================================================

# The test command of the README. The benches and the two levels' placement
# checks run side by side; each level's checks run in turn on its database.
ci: model-test four-state
	$(MAKE) -j4 ci-parallel

ci-parallel: $(addprefix bench-,$(LEVELS)) $(addprefix place-checks-,$(LEVELS))

place-checks-%:
	$(MAKE) $*-check-place
	$(MAKE) early-$*
	$(MAKE) floorplan-check-$*
	$(MAKE) scan-shift-$*

test: ci

# ==============================================================================
# Model and cases
# ==============================================================================

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py --terms $(TERMS_nlc_asap7) --out tests/cases/k$(TERMS_nlc_asap7)
	$(PYTHON) model/gen_cases.py --terms $(TERMS_nlc_sg13g2) --out tests/cases/k$(TERMS_nlc_sg13g2)

# ==============================================================================
# Function
# ==============================================================================

four-state:
	bash scripts/four_state/run.sh $(TERMS_nlc_asap7) $(TERMS_nlc_sg13g2)

# Bench and mutants on RTL, through the sign-off command
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff-ci/$*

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

# ==============================================================================
# Sign-off
# ==============================================================================

signoff: $(addprefix signoff-,$(LEVELS))

signoff-%: %-finish
	$(SIGNOFF) run signoff/$*.toml --out build/signoff/$*
	bash scripts/check_floorplan.sh $*
	bash scripts/scan_shift/run.sh $* $(call results_of,$*)/6_final.odb

# Placement picture of the README (doc/images), from the placed ASAP7 level
picture: nlc_asap7-place
	PICTURE_ODB=$(call results_of,nlc_asap7)/3_place.odb PICTURE_OUT=doc/images/nlc_asap7_place.png PICTURE_WIDTH=600 \
		xvfb-run -a openroad -no_splash -gui scripts/picture/layout_picture.tcl

clean:
	rm -rf build/nlc_asap7 build/nlc_sg13g2 build/signoff build/signoff-ci build/signoff-early
