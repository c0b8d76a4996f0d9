# Tracker bank testbench

ifndef SIM_RUN
include tools/tools.mk
endif

BANK_TB_BUILD = build/tb_bank
BANK_TB_FILES = -f rtl/cpa_bank.f -f tb/bank.f
BANK_TB_TOP = cpa_bank_tb
BANK_TB_PERIOD = +period_ns=1.111
BANK_TB_RUNS = test=pipeline test=reserve test=snoops test=errors test=reset,seed=4 test=credits,seed=5 \
	test=random,seed=1 test=random,seed=2 test=random,seed=3 test=random,seed=4 test=random,seed=5 test=random,seed=6
VERILATOR ?= verilator

# Run each named run, keep its log, and fail at the end if any run failed.
# A run passes when its last line is BENCH PASS and the simulator exits with 0, since the
# four-state simulator reports a failed assertion and runs on. Lines that begin with "- " are
# the Verilator runtime's own notices.
define bank_tb_loop
	@mkdir -p $(BANK_TB_BUILD)
	@failed=0; \
	for run in $(1); do \
		log=$(BANK_TB_BUILD)/$(2)$$run.log; \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		seed=$$(echo "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
		echo "bank bench$(3): $$run"; \
		$(4) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "  pass"; \
		else \
			grep -m 5 'BENCH\|Assertion failed\|AssertFail' $$log | sed 's/^/  /'; \
			echo "  FAIL with exit status $$status, log in $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "bank bench$(3): $$failed of $(words $(1)) runs failed"; \
	test $$failed -eq 0
endef

.PHONY: sim-bank sim-bank-one sim-bank-verilator

sim-bank:
	$(call bank_tb_loop,$(BANK_TB_RUNS),,,$(SIM_RUN) $(SIM_FLAGS) $(BANK_TB_FILES) --top $(BANK_TB_TOP) --seed $${seed:-1} $$plusargs $(BANK_TB_PERIOD))

sim-bank-one:
	$(if $(RUN),,$(error give RUN, for example RUN=test=random,seed=2))
	$(call bank_tb_loop,$(RUN),,,$(SIM_RUN) $(SIM_FLAGS) $(BANK_TB_FILES) --top $(BANK_TB_TOP) --seed $${seed:-1} $$plusargs $(BANK_TB_PERIOD))

# The same runs in Verilator, which sign-off uses
BANK_TB_BINARY = $(BANK_TB_BUILD)/verilator/V$(BANK_TB_TOP)

$(BANK_TB_BINARY): rtl/cpa_bank.f tb/bank.f $(shell cat rtl/cpa_bank.f tb/bank.f 2>/dev/null)
	@mkdir -p $(BANK_TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(THREADS) \
		--top-module $(BANK_TB_TOP) -Mdir $(BANK_TB_BUILD)/verilator $(BANK_TB_FILES) > $(BANK_TB_BUILD)/verilator.log 2>&1

sim-bank-verilator: $(BANK_TB_BINARY)
	$(call bank_tb_loop,$(BANK_TB_RUNS),verilator-, (Verilator),$(BANK_TB_BINARY) $$plusargs $(BANK_TB_PERIOD) +verilator+quiet)

# Run the bench on a patched copy of the bank RTL, which at least one run must fail
BANK_MUTANT_BUILD = $(BANK_TB_BUILD)/mutant
BANK_MUTANT_BINARY = $(BANK_MUTANT_BUILD)/verilator/V$(BANK_TB_TOP)

.PHONY: sim-bank-mutant

sim-bank-mutant:
	$(if $(PATCH),,$(error give PATCH, for example PATCH=tests/cases/bank/entry12_held_lost.patch))
	@rm -rf $(BANK_MUTANT_BUILD)
	@mkdir -p $(BANK_MUTANT_BUILD)
	cp -r rtl $(BANK_MUTANT_BUILD)/rtl
	patch -s -p1 -d $(BANK_MUTANT_BUILD) < $(PATCH)
	sed 's#^rtl/#$(BANK_MUTANT_BUILD)/rtl/#' rtl/cpa_bank.f > $(BANK_MUTANT_BUILD)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(THREADS) \
		--top-module $(BANK_TB_TOP) -Mdir $(BANK_MUTANT_BUILD)/verilator -f $(BANK_MUTANT_BUILD)/files.f -f tb/bank.f \
		> $(BANK_MUTANT_BUILD)/verilator.log 2>&1
	@caught=0; \
	for run in $(BANK_TB_RUNS); do \
		log=$(BANK_MUTANT_BUILD)/$$run.log; \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		timeout 120 $(BANK_MUTANT_BINARY) $$plusargs $(BANK_TB_PERIOD) +verilator+quiet > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "bank bench on $(notdir $(PATCH)): $$run passes"; \
		else \
			echo "bank bench on $(notdir $(PATCH)): $$run fails: $$(grep -m 1 'BENCH ERROR' $$log)"; \
			caught=$$((caught + 1)); \
		fi; \
	done; \
	echo "bank bench on $(notdir $(PATCH)): $$caught of $(words $(BANK_TB_RUNS)) runs fail"; \
	test $$caught -gt 0
