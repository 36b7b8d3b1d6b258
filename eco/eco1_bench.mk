# ------------------------------------------------------------------------------
# eco1_bench.mk
# ECO 1 bench and cases on the frozen RTL
# ------------------------------------------------------------------------------

# The patched bench plays the patched cases on the 1.0 RTL. Every case that
# the ECO adds, or whose files it changes, must fail there on a mismatch, and
# every other case must pass. ECO1_BENCH_RTL names the RTL folder, so that
# the check can be seen to fail on the patched RTL.
ECO1_BENCH_RTL  ?= rtl
ECO1_BENCH_DIR   = $(ECO1_DIR)/cases_on_1.0
ECO1_BENCH_JOBS ?= 4

# Run and case of every play. A run of a single case ignores +case.
ECO1_PLAYS = workload:workload ring:cfg_mid ring:cfg_same stream:gaps stream:valids \
	config:cfg_boundary config:cfg_twice limits:saturation limits:saturation_off \
	limits:m8_m14 limits:full_scale limits:coef_first limits:coef_exact limits:coef_third \
	limits:loop_limits terms:terms_alone terms:enable_late terms:quiet reset_mid:reset_mid \
	reset_slow:reset_slow reset_min:workload handshake:workload handshake_slow:workload \
	handshake_ring:workload

design_files_of  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$1.json"))["files"]))')
eco1_bench_files = $(addprefix $(ECO1_BENCH_RTL)/,$(notdir $(call design_files_of,$1))) $(ECO1_SRC)/tb/megrez_nlc_tb.sv

.PHONY: eco1-cases-on-1.0 $(addprefix eco1-cases-on-1.0-,$(LEVELS))
eco1-cases-on-1.0: $(addprefix eco1-cases-on-1.0-,$(LEVELS))

$(addprefix eco1-cases-on-1.0-,$(LEVELS)): eco1-cases-on-1.0-%: eco1-src
	rm -rf $(ECO1_BENCH_DIR)/$*
	mkdir -p $(ECO1_BENCH_DIR)/$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -j $(ECO1_BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		--Mdir $(ECO1_BENCH_DIR)/$*/obj --top-module megrez_nlc_tb -o bench \
		-DNLC_TERMS=$(TERMS_$*) -DNLC_RING_PERIOD_NS=$(call period_of,$*,1) '-DNLC_CASES="$(ECO1_SRC)/tests/cases"' \
		$(call eco1_bench_files,$*) > $(ECO1_BENCH_DIR)/$*/build.log 2>&1

	for name in $$(grep -v '^//' $(ECO1_SRC)/tests/cases/k$(TERMS_$*)/index.txt | cut -d ' ' -f 1); do \
		echo " $(ECO1_PLAYS) " | grep -q ":$$name " || { echo "case $$name is played by no run"; exit 1; }; \
	done

	# A case fails as expected only on a mismatch of the pins, the corrected
	# stream or a readback, never on a case that cannot be read.
	failed=0; \
	for play in $(ECO1_PLAYS); do \
		run=$${play%%:*}; name=$${play#*:}; expected=PASS; \
		for part in in out ring snap; do \
			cmp -s tests/cases/k$(TERMS_$*)/$$name.$$part.hex $(ECO1_SRC)/tests/cases/k$(TERMS_$*)/$$name.$$part.hex || expected=FAIL; \
		done; \
		log=$(ECO1_BENCH_DIR)/$*/$$run.$$name.log; \
		$(ECO1_BENCH_DIR)/$*/obj/bench +test=$$run +case=$$name +period_ns=$(call period_of,$*,0) > $$log 2>&1; \
		if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then got=PASS; \
		elif grep -Eq 'BENCH FAIL .*: (line [0-9]+: |readback captured)' $$log; then got=FAIL; \
		else got=ERROR; fi; \
		printf '%-10s %-14s %-14s expected %-4s got %-5s %s\n' $* $$run $$name $$expected $$got \
			"$$(grep -m 1 -o 'BENCH FAIL.*' $$log | cut -c 1-160)"; \
		[ $$got = $$expected ] || failed=1; \
	done; \
	[ $$failed = 0 ]

# Bench, coverage and mutants of the patched RTL, through the sign-off
# command with the ECO's configuration
.PHONY: $(addprefix bench-eco1-,$(LEVELS))
$(addprefix bench-eco1-,$(LEVELS)): bench-eco1-%: eco1-src
	$(SIGNOFF) run signoff/$*_eco1.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff-ci/$*_eco1
