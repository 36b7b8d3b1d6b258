# ------------------------------------------------------------------------------
# held_route.mk
# Held-wire route of ECO 1's first round, a development experiment
# ------------------------------------------------------------------------------
#
# Not part of make eco1 or of any release. Starts from the database that the
# first round keeps before detailed routing (make LEVEL-eco1-round1) and
# writes variant eco1_held, which the sign-off command's frozen and routing
# checks judge. Run r19 records what it gave.

HELD_DIR = $(CURDIR)/eco/held_route

held_step = $(call orfs,$1,eco1_held) run RUN_SCRIPT=$(HELD_DIR)/run_step.tcl RUN_LOG_NAME_STEM=held_$2 \
	HELD_SCRIPTS=$(HELD_DIR) HELD_STEP=$2 \
	HELD_IN=$(call eco1_results_of,$1,eco1_patch)/eco1_preroute.odb \
	HELD_TOUCHED=$(call eco1_results_of,$1,eco1_patch)/eco1_touched_nets.txt \
	ECO_OUT=$(call eco1_results_of,$1,eco1_held)/6_1_fill.odb ECO1_HOLD_ITERATIONS=12

.PHONY: $(addsuffix -eco1-held-route,$(LEVELS))
$(addsuffix -eco1-held-route,$(LEVELS)): %-eco1-held-route:
	mkdir -p $(call eco1_results_of,$*,eco1_held)
	+$(call held_step,$*,learn)
	+$(call held_step,$*,route)
	$(SIGNOFF) run signoff/$*_eco1.toml --only frozen,routing -D variant=eco1_held -D stage=6_1_fill \
		-j $(SIGNOFF_JOBS) --out build/signoff-held/$*_eco1_held
