# Top testbench

ifndef SIM_RUN
include tools/tools.mk
endif

TOP_TB_BUILD = build/tb_top
TOP_TB_TOP = cpa_tb
TOP_TB_PERIOD = +period_ns=1.111
TOP_TB_RUNS = test=workload test=stride test=chains test=reserve test=credits test=errors \
	test=registers test=reset test=ordering test=model test=random,seed=1 test=random,seed=2 \
	test=short_reset test=one_dat_credit
VERILATOR ?= verilator

# The bank and top lists both start with the package, so keep the first copy of each file
TOP_TB_RTL = $(shell cat rtl/cpa_bank.f rtl/cpa_top.f 2>/dev/null | awk '!seen[$$0]++')
TOP_TB_SOURCES = $(TOP_TB_RTL) $(shell cat tb/top.f 2>/dev/null)
TOP_TB_LIST = $(TOP_TB_BUILD)/files.f
TOP_TB_BINARY = $(TOP_TB_BUILD)/verilator/V$(TOP_TB_TOP)

$(TOP_TB_LIST): rtl/cpa_bank.f rtl/cpa_top.f tb/top.f
	@mkdir -p $(TOP_TB_BUILD)
	printf '%s\n' $(TOP_TB_SOURCES) > $@

$(TOP_TB_BINARY): $(TOP_TB_LIST) $(TOP_TB_SOURCES)
	@mkdir -p $(TOP_TB_BUILD)/verilator
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(THREADS) \
		--top-module $(TOP_TB_TOP) -Mdir $(TOP_TB_BUILD)/verilator -f $(TOP_TB_LIST) > $(TOP_TB_BUILD)/verilator.log 2>&1 \
		|| { grep -A2 '%Error' $(TOP_TB_BUILD)/verilator.log; exit 1; }

# Run each named run, keep its log, and fail at the end if any run failed.
# A run passes when its last line before the simulator's own report is BENCH PASS and the
# simulator exits with 0. The four-state simulator reports a failed assertion and runs on,
# so only its exit status shows it.
define top_tb_runs
	@mkdir -p $(TOP_TB_BUILD)
	@failed=0; \
	for run in $(1); do \
		log=$(TOP_TB_BUILD)/$(2)$$run.log; \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		seed=$$(echo "$$run" | tr ',' '\n' | sed -n 's/^seed=//p'); \
		echo "top bench$(3): $$run"; \
		start=$$(date +%s); \
		$(4) > $$log 2>&1; \
		status=$$?; \
		grep '^FIGURE' $$log | sed 's/^/  /'; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "  pass in $$(( $$(date +%s) - start )) s"; \
		else \
			grep -m 5 'BENCH FAIL\|Assertion failed\|AssertFail' $$log | sed 's/^/  /'; \
			echo "  FAIL with exit status $$status, log in $$log"; \
			failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "top bench$(3): $$failed of $(words $(1)) runs failed"; \
	test $$failed -eq 0
endef

.PHONY: sim sim-one sim-four-state

sim: $(TOP_TB_BINARY)
	$(call top_tb_runs,$(TOP_TB_RUNS),,,$(TOP_TB_BINARY) $$plusargs $(TOP_TB_PERIOD))

sim-one: $(TOP_TB_BINARY)
	$(if $(RUN),,$(error give RUN, for example RUN=test=random,seed=2))
	$(call top_tb_runs,$(RUN),,,$(TOP_TB_BINARY) $$plusargs $(TOP_TB_PERIOD))

# The same runs in four states, from unknown flop and memory contents
sim-four-state: $(TOP_TB_LIST)
	$(call top_tb_runs,$(TOP_TB_RUNS),four-state-, (four-state),$(SIM_RUN) $(SIM_FLAGS) -f $(TOP_TB_LIST) --top $(TOP_TB_TOP) --seed $${seed:-1} $$plusargs $(TOP_TB_PERIOD))

# Run the bench on a patched copy of rtl/ and tb/, which at least one of the runs must fail
TOP_MUTANT_BUILD ?= $(TOP_TB_BUILD)/mutant
TOP_MUTANT_BINARY = $(TOP_MUTANT_BUILD)/verilator/V$(TOP_TB_TOP)
TOP_MUTANT_RUNS = $(or $(RUN),$(TOP_TB_RUNS))

.PHONY: sim-mutant

sim-mutant: $(TOP_TB_LIST)
	$(if $(PATCH),,$(error give PATCH, for example PATCH=tests/cases/top/read_released_first.patch))
	@rm -rf $(TOP_MUTANT_BUILD)
	@mkdir -p $(TOP_MUTANT_BUILD)
	cp -r rtl tb $(TOP_MUTANT_BUILD)/
	patch -s -p1 -d $(TOP_MUTANT_BUILD) < $(PATCH)
	sed 's#^#$(TOP_MUTANT_BUILD)/#' $(TOP_TB_LIST) > $(TOP_MUTANT_BUILD)/files.f
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(THREADS) \
		--top-module $(TOP_TB_TOP) -Mdir $(TOP_MUTANT_BUILD)/verilator -f $(TOP_MUTANT_BUILD)/files.f \
		> $(TOP_MUTANT_BUILD)/verilator.log 2>&1 || { grep -A2 '%Error' $(TOP_MUTANT_BUILD)/verilator.log; exit 1; }
	@caught=0; \
	for run in $(TOP_MUTANT_RUNS); do \
		log=$(TOP_MUTANT_BUILD)/$$run.log; \
		plusargs=$$(echo "+$$run" | sed 's/,/ +/g'); \
		timeout 300 $(TOP_MUTANT_BINARY) $$plusargs $(TOP_TB_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
			echo "top bench on $(notdir $(PATCH)): $$run passes"; \
		else \
			echo "top bench on $(notdir $(PATCH)): $$run fails: $$(grep -m 1 'BENCH FAIL' $$log)"; \
			caught=$$((caught + 1)); \
		fi; \
	done; \
	echo "top bench on $(notdir $(PATCH)): $$caught of $(words $(TOP_MUTANT_RUNS)) runs fail"; \
	test $$caught -gt 0
