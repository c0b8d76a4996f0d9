# Project's own sign-off checks

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR
BANK_DIR ?= build/cpa_bank
TOP_DIR ?= build/cpa_top
CHECK_DIR = build/checks
CHECK_CORNERS = slow fast
CHECK_MODES = func shift

# Databases, netlists and parasitics of both levels
# Each parasitics file is the prefix followed by the corner name and .spef.
BANK_FINAL ?= $(BANK_DIR)/final
TOP_FINAL ?= $(TOP_DIR)/final
BANK_FLOORPLAN ?= $(BANK_DIR)/2_floorplan
TOP_FLOORPLAN ?= $(TOP_DIR)/2_floorplan
BANK_SPEF_PREFIX ?= $(BANK_FINAL)_
TOP_SPEF_PREFIX ?= $(TOP_FINAL)_
FLAT_CLOCKS ?= propagated

# Bank clock budget, the mean pin-to-sink latency at each corner, as the flow records it
# BANK_CLOCK_BUDGETS (for example "slow=140 fast=85") overrides the record.
BANK_CLOCK_RECORD ?= flow/clock_budget.tcl
BANK_CLOCK_BUDGETS ?=

# Scan chains and their longest length
BANK_SCAN_CHAINS = 2
TOP_SCAN_CHAINS = 8
BANK_SCAN_MAX_LENGTH = 4000
TOP_SCAN_MAX_LENGTH = 8000
SCAN_MODELS = --model tb/models/fakeram7_64x256.sv --model tb/models/fakeregfile_32x46.sv \
	--model $(CHECK_DIR)/physical_cells.v

OWN_CHECKS = own-flat-timing own-clock-table own-cell-mix own-hold-cells own-scan-shift own-reset-xcheck own-flat-ir
CHECK_LINES = grep -E '^(check:|  (pass|FAIL))'

.PHONY: own-checks own-checks-selftest $(OWN_CHECKS)

# Run every check, and fail at the end if any failed
own-checks:
	@status=0; failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || { status=1; failed="$$failed $$check"; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Flat setup and hold, one session for each mode and corner
own-flat-timing:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    echo "own-flat-timing: $$mode mode, $$corner corner"; \
	    rm -f $(CHECK_DIR)/flat_timing_$${mode}_$$corner.csv $(CHECK_DIR)/flat_boundary_$${mode}_$$corner.csv; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_BANK_NETLIST=$(BANK_FINAL).v \
	    FLAT_TOP_SPEF=$(TOP_SPEF_PREFIX)$$corner.spef FLAT_BANK_SPEF=$(BANK_SPEF_PREFIX)$$corner.spef \
	    FLAT_OUT=$(CHECK_DIR) $(PNR_RUN) scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	    $(CHECK_LINES) $(CHECK_DIR)/flat_timing_$${mode}_$$corner.log; \
	  done; \
	done; \
	for table in flat_timing flat_boundary; do \
	  rm -f $(CHECK_DIR)/$$table.csv; \
	  for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    part=$(CHECK_DIR)/$${table}_$${mode}_$$corner.csv; \
	    if [ ! -s $$part ]; then echo "  FAIL  no table $$part"; status=1; continue; fi; \
	    [ -f $(CHECK_DIR)/$$table.csv ] || head -n 1 $$part > $(CHECK_DIR)/$$table.csv; \
	    tail -n +2 $$part >> $(CHECK_DIR)/$$table.csv; \
	  done; done; \
	done; \
	column -s, -t $(CHECK_DIR)/flat_timing.csv; \
	exit $$status

# Clock insertion and skew by bank instance, one session for each corner
own-clock-table:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  budget=$$(for entry in $(BANK_CLOCK_BUDGETS); do echo $$entry; done | awk -F= -v corner=$$corner '$$1 == corner { print $$2 }'); \
	  if [ -z "$$budget" ] && [ -f $(BANK_CLOCK_RECORD) ]; then \
	    budget=$$(awk -v key="bank_clock_budget($$corner)" '$$1 == "set" && $$2 == key { print $$3 }' $(BANK_CLOCK_RECORD)); \
	  fi; \
	  echo "own-clock-table: $$corner corner, bank budget $${budget:-missing} ps"; \
	  FLAT_CORNER=$$corner CLOCK_BANK_BUDGET=$$budget \
	  FLAT_TOP_NETLIST=$(TOP_FINAL).v FLAT_BANK_NETLIST=$(BANK_FINAL).v \
	  FLAT_TOP_SPEF=$(TOP_SPEF_PREFIX)$$corner.spef FLAT_BANK_SPEF=$(BANK_SPEF_PREFIX)$$corner.spef \
	  FLAT_OUT=$(CHECK_DIR) $(PNR_RUN) scripts/clock_table.tcl > $(CHECK_DIR)/clock_table_$$corner.log 2>&1 || status=1; \
	  $(CHECK_LINES) $(CHECK_DIR)/clock_table_$$corner.log; \
	  [ -f $(CHECK_DIR)/clock_table_$$corner.csv ] && column -s, -t $(CHECK_DIR)/clock_table_$$corner.csv; \
	done; \
	exit $$status

# Hold buffers, SLVT share and utilization of each level
own-cell-mix:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for run in cpa_bank:floorplan:$(BANK_FLOORPLAN) cpa_bank:final:$(BANK_FINAL) \
	           cpa_top:floorplan:$(TOP_FLOORPLAN) cpa_top:final:$(TOP_FINAL); do \
	  level=$${run%%:*}; rest=$${run#*:}; stage=$${rest%%:*}; database=$${rest#*:}.odb; \
	  MIX_LEVEL=$$level MIX_STAGE=$$stage MIX_DB=$$database MIX_OUT=$(CHECK_DIR) \
	  $(PNR_RUN) scripts/cell_mix.tcl > $(CHECK_DIR)/cell_mix_$${level}_$$stage.log 2>&1 || status=1; \
	  grep -E '^(check:|  (pass|FAIL)|cell mix: [0-9])' $(CHECK_DIR)/cell_mix_$${level}_$$stage.log; \
	done; \
	head -n 1 -q $(CHECK_DIR)/cell_mix_cpa_*.csv 2>/dev/null | head -n 1 > $(CHECK_DIR)/cell_mix.csv; \
	for level in cpa_bank cpa_top; do for stage in floorplan final; do \
	  tail -n +2 $(CHECK_DIR)/cell_mix_$${level}_$$stage.csv 2>/dev/null >> $(CHECK_DIR)/cell_mix.csv; \
	done; done; \
	column -s, -t $(CHECK_DIR)/cell_mix.csv; \
	exit $$status

# Hold cells of each level by mode and path class
own-hold-cells:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for run in cpa_bank:$(BANK_FINAL) cpa_top:$(TOP_FINAL); do \
	  level=$${run%%:*}; database=$${run#*:}.odb; \
	  HOLD_LEVEL=$$level HOLD_DB=$$database HOLD_OUT=$(CHECK_DIR) \
	  $(PNR_RUN) scripts/hold_cells.tcl > $(CHECK_DIR)/hold_cells_$$level.log 2>&1 || status=1; \
	  grep -E '^(check:|  (pass|FAIL))' $(CHECK_DIR)/hold_cells_$$level.log; \
	  [ -f $(CHECK_DIR)/hold_cells_$$level.csv ] && column -s, -t $(CHECK_DIR)/hold_cells_$$level.csv; \
	done; \
	exit $$status

# Scan shift through every chain of the final netlists
# The netlists hold taps and fillers, which get empty models from the kit's list of them.
$(CHECK_DIR)/physical_cells.v: $(PLATFORM_DIR)/verilog/stdcell/empty.v
	@mkdir -p $(CHECK_DIR)
	for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $<; done > $@

own-scan-shift: $(CHECK_DIR)/physical_cells.v
	@status=0; \
	SIM_RUN="$(SIM_RUN)" scripts/scan_shift_sim --top cpa_bank --chains $(BANK_SCAN_CHAINS) \
	  --max-length $(BANK_SCAN_MAX_LENGTH) --work $(CHECK_DIR)/scan_bank $(SCAN_MODELS) $(BANK_FINAL).v || status=1; \
	SIM_RUN="$(SIM_RUN)" scripts/scan_shift_sim --top cpa_top --chains $(TOP_SCAN_CHAINS) \
	  --max-length $(TOP_SCAN_MAX_LENGTH) --work $(CHECK_DIR)/scan_top $(SCAN_MODELS) $(TOP_FINAL).v $(BANK_FINAL).v || status=1; \
	exit $$status

# Four-state reset of the control outputs, bank and top
own-reset-xcheck:
	@status=0; \
	SIM_RUN="$(SIM_RUN)" scripts/xcheck_reset --design bank --work $(CHECK_DIR)/xcheck_bank || status=1; \
	SIM_RUN="$(SIM_RUN)" scripts/xcheck_reset --design top --work $(CHECK_DIR)/xcheck_top || status=1; \
	exit $$status

# Flat static IR drop with one north and one south bank expanded
# The analysis is bounded by a time-out, which fails like any other fault.
PYTHON_EXE ?= python3
FLAT_IR_DIR = $(CHECK_DIR)/flat-ir
FLAT_IR_BANKS = u_bank0,u_bank4
FLAT_IR_CONFIG ?= signoff/cpa_top.toml
FLAT_IR_TOP_POWER ?= build/signoff/cpa_top/power/instances.tsv
FLAT_IR_BANK_POWER ?= build/signoff/cpa_bank/power/instances.tsv
FLAT_IR_BANK_LEF ?= $(BANK_DIR)/abstract/cpa_bank.lef
FLAT_IR_TIMEOUT = 3600

# Build, solve and report one flat IR run: top DEF, top power, output folder
define flat_ir_run
	mkdir -p $(3) && rm -f $(3)/flat.def $(3)/probe.lef $(3)/*.voltage.csv $(3)/flat_ir.csv && \
	$(PYTHON_EXE) scripts/flat_ir.py build --top-def $(1) --bank-def $(BANK_FINAL).def \
	  --top-power $(2) --bank-power $(FLAT_IR_BANK_POWER) --config $(FLAT_IR_CONFIG) \
	  --lef-dir $(PLATFORM_DIR)/lef --expand $(FLAT_IR_BANKS) --out $(3) > $(3)/build.log 2>&1; \
	built=$$?; $(CHECK_LINES) $(3)/build.log; \
	[ -f $(3)/flat.def ] || exit 1; \
	FLAT_IR_OUT=$(3) FLAT_IR_BANK_LEF=$(FLAT_IR_BANK_LEF) \
	  timeout $(FLAT_IR_TIMEOUT) env $(PNR_RUN) scripts/flat_ir.tcl > $(3)/analysis.log 2>&1; \
	solved=$$?; $(CHECK_LINES) $(3)/analysis.log; \
	if [ $$solved -eq 124 ]; then echo "  FAIL  analysis timed out after $(FLAT_IR_TIMEOUT) s"; \
	elif [ $$solved -ne 0 ] && ! grep -qE '^check: ([0-9]+ failed|cannot run)' $(3)/analysis.log; then \
	  echo "  FAIL  analysis stopped with exit code $$solved (see $(3)/analysis.log)"; fi; \
	$(PYTHON_EXE) scripts/flat_ir.py report --expand $(FLAT_IR_BANKS) --out $(3) > $(3)/report.log 2>&1; \
	reported=$$?; grep -E '^(check:|  (pass|FAIL)|flat ir: V)' $(3)/report.log; \
	[ -f $(3)/flat_ir.csv ] && column -s, -t $(3)/flat_ir.csv; \
	[ $$built -eq 0 ] && [ $$solved -eq 0 ] && [ $$reported -eq 0 ]
endef

own-flat-ir:
	@echo "own-flat-ir: $(FLAT_IR_BANKS) expanded in $(TOP_FINAL).def"
	@$(call flat_ir_run,$(TOP_FINAL).def,$(FLAT_IR_TOP_POWER),$(FLAT_IR_DIR))

# Self-test: each check on a bad input must fail, with every line that its .expected file lists
# The flat IR cases cut the top's M6-M7 vias over u_bank4: all of them, or those from 20 to
# 30 um from its west edge, over its state SRAM.
CASES = tests/cases/checks
SELFTEST_DIR = $(CHECK_DIR)/selftest
SELFTEST_FLAT = FLAT_SDC=$(CASES)/flat.sdc FLAT_CORNER=slow FLAT_TOP_NETLIST=$(CASES)/flat_top.v \
	FLAT_BANK_NETLIST=$(CASES)/flat_bank.v FLAT_TOP_SPEF=$(CASES)/flat_top.spef FLAT_OUT=$(SELFTEST_DIR)

define expect_failure
	@echo "own-checks-selftest: $(1)"
	@$(2) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^  (pass|FAIL)|FAIL|unknown: ' $(SELFTEST_DIR)/$(1).log | sed 's/^/    /'; \
	if [ $$status -eq 0 ]; then echo "own-checks-selftest: $(1) passed a bad input"; exit 1; fi; \
	while read -r expected; do \
	  grep -qF "$$expected" $(SELFTEST_DIR)/$(1).log || { echo "own-checks-selftest: $(1) did not report: $$expected"; exit 1; }; \
	done < $(CASES)/$(1).expected
endef

# Show a failed flat IR run's results and require every line of its .expected file
define expect_lines
	grep -E '^  (pass|FAIL)' $(SELFTEST_DIR)/$(1).log | sed 's/^/    /'; \
	while read -r expected; do \
	  grep -qF "$$expected" $(SELFTEST_DIR)/$(1).log || { echo "own-checks-selftest: $(1) did not report: $$expected"; exit 1; }; \
	done < $(2)
endef

own-checks-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call expect_failure,flat_timing_slack,$(SELFTEST_FLAT) FLAT_BANK_SPEF=$(CASES)/flat_bank.spef $(PNR_RUN) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_parasitics,$(SELFTEST_FLAT) FLAT_BANK_SPEF=$(CASES)/flat_bank_partial.spef $(PNR_RUN) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_boundary,$(SELFTEST_FLAT) FLAT_SDC=$(CASES)/flat_open.sdc FLAT_BANK_SPEF=$(CASES)/flat_bank.spef $(PNR_RUN) scripts/flat_timing.tcl)
	$(call expect_failure,flat_timing_missing,$(SELFTEST_FLAT) FLAT_BANK_SPEF=$(CASES)/missing.spef $(PNR_RUN) scripts/flat_timing.tcl)
	$(call expect_failure,clock_table,$(SELFTEST_FLAT) FLAT_BANK_SPEF=$(CASES)/flat_bank.spef CLOCK_BANK_BUDGET=50 $(PNR_RUN) scripts/clock_table.tcl)
	$(call expect_failure,handoff_views,VIEW_LEVEL=cpa_bank VIEW_STAGE=netlist VIEW_DIR=$(CASES)/handoff/cpa_bank \
	  $(PNR_RUN) scripts/handoff_views.tcl)
	$(call expect_failure,handoff_gds,$(PYTHON_EXE) scripts/handoff_gds.py --level cpa_bank \
	  --gds $(CASES)/handoff/cpa_bank/cpa_bank.gds --lef $(CASES)/handoff/cpa_bank/cpa_bank.lef)
	$(call expect_failure,port_budget,$(PYTHON_EXE) scripts/handoff_tables.py port-budget --level cpa_bank \
	  --sdc func=$(CASES)/port_budget.sdc --lef $(CASES)/handoff/cpa_bank/cpa_bank.lef --out $(SELFTEST_DIR)/port_budget.csv)
	$(call expect_failure,port_budget_held,$(PYTHON_EXE) scripts/handoff_tables.py port-budget --level cpa_bank \
	  --sdc func=$(CASES)/port_budget_held.sdc shift=$(CASES)/port_budget_held.sdc \
	  --lef $(CASES)/handoff/cpa_bank/cpa_bank.lef --out $(SELFTEST_DIR)/port_budget_held.csv)
	$(call expect_failure,manifest,$(PYTHON_EXE) scripts/handoff_tables.py manifest --dir $(CASES)/handoff/cpa_bank \
	  --expect cpa_bank.gds cpa_bank.odb --out $(SELFTEST_DIR)/manifest.csv)
	$(call expect_failure,cell_mix,MIX_LEVEL=cpa_bank MIX_STAGE=final MIX_DB=$(CASES)/mix_bank.def MIX_OUT=$(SELFTEST_DIR) $(PNR_RUN) scripts/cell_mix.tcl)
	$(call expect_failure,hold_cells,HOLD_LEVEL=cpa_bank HOLD_DB=$(CASES)/hold_bank.def HOLD_OUT=$(SELFTEST_DIR) $(PNR_RUN) scripts/hold_cells.tcl)
	$(call expect_failure,cell_mix_empty,MIX_LEVEL=cpa_bank MIX_STAGE=final MIX_DB=$(CASES)/mix_empty.def MIX_OUT=$(SELFTEST_DIR) $(PNR_RUN) scripts/cell_mix.tcl)
	$(call expect_failure,scan_shift,SIM_RUN="$(SIM_RUN)" scripts/scan_shift_sim --top scan_pair_broken --chains 2 --max-length 16 --work $(SELFTEST_DIR)/scan tests/cases/scan/scan_pair_broken.v)
	$(call expect_failure,scan_chains,$(PYTHON_EXE) scripts/scan_chains.py --top scan_pair_broken \
	  --out $(SELFTEST_DIR)/scan_chains.csv tests/cases/scan/scan_pair_broken.v)
	$(call expect_failure,reset_xcheck,SIM_RUN="$(SIM_RUN)" scripts/xcheck_reset --design bank --patch tests/cases/xcheck/bank_request_queue_reset.patch --work $(SELFTEST_DIR)/xcheck)
	@echo "own-checks-selftest: flat_ir_missing"
	@( $(call flat_ir_run,$(TOP_FINAL).def,tests/cases/flat_ir/missing.tsv,$(SELFTEST_DIR)/flat_ir_missing) ) \
	  > $(SELFTEST_DIR)/flat_ir_missing.log 2>&1 && { echo "own-checks-selftest: flat_ir_missing passed a bad input"; exit 1; }; \
	$(call expect_lines,flat_ir_missing,tests/cases/flat_ir/missing.expected)
	@echo "own-checks-selftest: flat_ir_cut"
	@awk -v bank=u_bank4 -v size="$$(awk '/^DIEAREA/ { print $$7, $$8; exit }' $(BANK_FINAL).def)" \
	  'BEGIN { split(size, extent, " ") } \
	   $$1 == "-" && $$2 == bank { x0 = $$7; y0 = $$8 } \
	   $$1 == "NEW" && $$2 == "M6" && $$11 ~ /^via6_7_/ && $$8 >= x0 && $$8 <= x0 + extent[1] && $$9 >= y0 && $$9 <= y0 + extent[2] { next } \
	   { print }' $(TOP_FINAL).def > $(SELFTEST_DIR)/flat_ir_cut_top.def
	@( $(call flat_ir_run,$(SELFTEST_DIR)/flat_ir_cut_top.def,$(FLAT_IR_TOP_POWER),$(SELFTEST_DIR)/flat_ir_cut) ) \
	  > $(SELFTEST_DIR)/flat_ir_cut.log 2>&1 && { echo "own-checks-selftest: flat_ir_cut passed a bad input"; exit 1; }; \
	$(call expect_lines,flat_ir_cut,tests/cases/flat_ir/cut.expected)
	@echo "own-checks-selftest: flat_ir_sram"
	@awk -v bank=u_bank4 -v size="$$(awk '/^DIEAREA/ { print $$7, $$8; exit }' $(BANK_FINAL).def)" \
	  'BEGIN { split(size, extent, " ") } \
	   $$1 == "-" && $$2 == bank { x0 = $$7; y0 = $$8 } \
	   $$1 == "NEW" && $$2 == "M6" && $$11 ~ /^via6_7_/ && $$8 >= x0 + 20000 && $$8 <= x0 + 30000 && $$9 >= y0 && $$9 <= y0 + extent[2] { next } \
	   { print }' $(TOP_FINAL).def > $(SELFTEST_DIR)/flat_ir_sram_top.def
	@( $(call flat_ir_run,$(SELFTEST_DIR)/flat_ir_sram_top.def,$(FLAT_IR_TOP_POWER),$(SELFTEST_DIR)/flat_ir_sram) ) \
	  > $(SELFTEST_DIR)/flat_ir_sram.log 2>&1 && { echo "own-checks-selftest: flat_ir_sram passed a bad input"; exit 1; }; \
	$(call expect_lines,flat_ir_sram,tests/cases/flat_ir/sram.expected)
	@echo "own-checks-selftest: every bad input failed as expected"
