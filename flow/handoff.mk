# Hand-off views, budgets and tables

HANDOFF_DIR = build/handoff
HANDOFF_LEVELS = cpa_bank cpa_top
HANDOFF_CHECK_DIR = build/checks
HANDOFF_TABLES = $(PYTHON_EXE) scripts/handoff_tables.py

# First bank clock budget, read from the bank alone before it was set again in place
BANK_CLOCK_FIRST_BUDGET = slow=153.5 fast=91.5

.PHONY: handoff handoff-check doc-tables

# Files that the layout stages write beside their databases
$(foreach level,$(HANDOFF_LEVELS),$(eval \
  build/$(level)/final.v build/$(level)/final.def build/$(level)/final_slow.spef build/$(level)/final_fast.spef: \
    build/$(level)/final.odb ;))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval \
  build/$(level)/final_$(mode).sdc: build/$(level)/reports/final_$(mode).summary ;)))

# Views of one level, each copied from the file that the flow wrote
# Corners are named by the kit's process corners: slow is SS, typical TT, fast FF.
handoff_sources = $(1).gds:final.gds $(1).lef:abstract/$(1).lef $(1)_ss.lib:abstract/$(1)_slow.lib \
  $(1)_tt.lib:abstract/$(1)_typical.lib $(1)_ff.lib:abstract/$(1)_fast.lib $(1).v:final.v \
  $(1)_ss.spef:final_slow.spef $(1)_ff.spef:final_fast.spef $(1).odb:final.odb $(1).def:final.def

define handoff_copy
$(HANDOFF_DIR)/$(1)/$(2): build/$(1)/$(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(call handoff_sources,$(level)),$(eval \
  $(call handoff_copy,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))
$(foreach level,$(HANDOFF_LEVELS),$(eval \
  $(level)_handoff_files = $(foreach pair,$(call handoff_sources,$(level)),$(word 1,$(subst :, ,$(pair))))))

# Constraints of each mode as the final timing wrote them
# The driving cells are named without their library, which is the slow corner's in the
# written file and would keep the constraints from reading with any other corner loaded.
define handoff_sdc
$(1)_handoff_files += $(1)_$(2).sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: build/$(1)/final_$(2).sdc
	@mkdir -p $$(@D)
	sed 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $$< > $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,func shift,$(eval $(call handoff_sdc,$(level),$(mode)))))

# Port budget from the written constraints and the abstract's pins, with the modes that time each port
define handoff_port_budget
$(1)_handoff_files += $(1)_port_budget.csv
$(HANDOFF_DIR)/$(1)/$(1)_port_budget.csv: $(HANDOFF_DIR)/$(1)/$(1)_func.sdc $(HANDOFF_DIR)/$(1)/$(1)_shift.sdc \
    $(HANDOFF_DIR)/$(1)/$(1).lef scripts/handoff_tables.py
	$(HANDOFF_TABLES) port-budget --level $(1) --sdc func=$(HANDOFF_DIR)/$(1)/$(1)_func.sdc \
	  shift=$(HANDOFF_DIR)/$(1)/$(1)_shift.sdc --lef $(HANDOFF_DIR)/$(1)/$(1).lef --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_port_budget,$(level))))

# Scan chains traced through the netlists
cpa_bank_handoff_files += cpa_bank_scan_chains.csv
cpa_top_handoff_files += cpa_top_scan_chains.csv
$(HANDOFF_DIR)/cpa_bank/cpa_bank_scan_chains.csv: $(HANDOFF_DIR)/cpa_bank/cpa_bank.v scripts/scan_chains.py
	$(PYTHON_EXE) scripts/scan_chains.py --top cpa_bank --out $@ $<
$(HANDOFF_DIR)/cpa_top/cpa_top_scan_chains.csv: $(HANDOFF_DIR)/cpa_top/cpa_top.v $(HANDOFF_DIR)/cpa_bank/cpa_bank.v \
    scripts/scan_chains.py
	$(PYTHON_EXE) scripts/scan_chains.py --top cpa_top --out $@ $(HANDOFF_DIR)/cpa_top/cpa_top.v \
	  $(HANDOFF_DIR)/cpa_bank/cpa_bank.v

# Clock budget of every bank instance
cpa_bank_handoff_files += cpa_bank_clock_budget.csv
$(HANDOFF_DIR)/cpa_bank/cpa_bank_clock_budget.csv: flow/clock_budget.tcl scripts/handoff_tables.py
	@mkdir -p $(@D)
	$(HANDOFF_TABLES) clock-budget --level cpa_bank --record $< --first $(BANK_CLOCK_FIRST_BUDGET) --out $@

# Clock table and flat timing over both levels, from the project's own checks
# A check that finds a timing miss still writes its tables, which the hand-off takes as
# they are. A table that a check did not write fails the hand-off.
FLAT_INPUTS = build/cpa_bank/final.odb build/cpa_top/final.odb build/cpa_bank/final.v build/cpa_top/final.v \
  build/cpa_bank/final_slow.spef build/cpa_bank/final_fast.spef build/cpa_top/final_slow.spef \
  build/cpa_top/final_fast.spef scripts/flat_design.tcl constraints/cpa_top.sdc flow/kit.tcl
CLOCK_TABLES = $(HANDOFF_CHECK_DIR)/clock_table_slow.csv $(HANDOFF_CHECK_DIR)/clock_table_fast.csv
FLAT_TABLES = $(HANDOFF_CHECK_DIR)/flat_timing.csv $(HANDOFF_CHECK_DIR)/flat_boundary.csv

$(CLOCK_TABLES) &: $(FLAT_INPUTS) scripts/clock_table.tcl flow/clock_budget.tcl
	rm -f $(CLOCK_TABLES)
	-$(MAKE) --no-print-directory own-clock-table
	@for table in $(CLOCK_TABLES); do [ -s $$table ] || { echo "handoff: own-clock-table wrote no $$table"; exit 1; }; done

$(FLAT_TABLES) &: $(FLAT_INPUTS) scripts/flat_timing.tcl
	rm -f $(FLAT_TABLES)
	-$(MAKE) --no-print-directory own-flat-timing
	@for table in $(FLAT_TABLES); do [ -s $$table ] || { echo "handoff: own-flat-timing wrote no $$table"; exit 1; }; done

cpa_top_handoff_files += cpa_top_clock_table.csv cpa_top_flat_timing.csv cpa_top_boundary_timing.csv
$(HANDOFF_DIR)/cpa_top/cpa_top_clock_table.csv: $(CLOCK_TABLES)
	@mkdir -p $(@D)
	{ head -n 1 $<; for table in $^; do tail -n +2 $$table; done; } > $@
$(HANDOFF_DIR)/cpa_top/cpa_top_flat_timing.csv: $(HANDOFF_CHECK_DIR)/flat_timing.csv
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/cpa_top/cpa_top_boundary_timing.csv: $(HANDOFF_CHECK_DIR)/flat_boundary.csv
	@mkdir -p $(@D)
	cp $< $@

# Manifest of each level, then a check that every view opens
define handoff_manifest
$(HANDOFF_DIR)/$(1)/manifest.csv: $(addprefix $(HANDOFF_DIR)/$(1)/,$($(1)_handoff_files)) scripts/handoff_tables.py
	$(HANDOFF_TABLES) manifest --dir $$(@D) --expect $($(1)_handoff_files) --out $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/manifest.csv)
	$(MAKE) --no-print-directory handoff-check
	@for level in $(HANDOFF_LEVELS); do \
	  echo "handoff: $(HANDOFF_DIR)/$$level: $$(tail -n +2 $(HANDOFF_DIR)/$$level/manifest.csv | cut -d, -f1 | tr '\n' ' ')"; \
	done

# Open every view: each level's netlist with its models, its database and its DEF in the
# router's timing engine, and its GDS in KLayout
HANDOFF_VIEWS_RUN = $(PNR_RUN) scripts/handoff_views.tcl
handoff-check:
	@status=0; \
	for level in $(HANDOFF_LEVELS); do \
	  blocks=$$([ $$level = cpa_top ] && echo cpa_bank); \
	  for stage in netlist database def; do \
	    VIEW_LEVEL=$$level VIEW_STAGE=$$stage VIEW_BLOCKS=$$blocks VIEW_DIR=$(HANDOFF_DIR)/$$level \
	      $(HANDOFF_VIEWS_RUN) > $(HANDOFF_DIR)/check_$${level}_$$stage.log 2>&1 || status=1; \
	    $(CHECK_LINES) $(HANDOFF_DIR)/check_$${level}_$$stage.log; \
	  done; \
	  $(PYTHON_EXE) scripts/handoff_gds.py --level $$level --gds $(HANDOFF_DIR)/$$level/$$level.gds \
	    --lef $(HANDOFF_DIR)/$$level/$$level.lef $$([ $$level = cpa_top ] && echo --block cpa_bank=8) \
	    > $(HANDOFF_DIR)/check_$${level}_gds.log 2>&1 || status=1; \
	  $(CHECK_LINES) $(HANDOFF_DIR)/check_$${level}_gds.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff-check: FAIL"; exit 1; fi; \
	echo "handoff-check: every view opens"

# Document tables, written from the tables that a run kept under runs/
DOC_RUN ?= handoff-1
DOC_TABLES = doc/tables
doc-tables:
	@mkdir -p $(DOC_TABLES)
	$(HANDOFF_TABLES) fragment clock-table --run $(DOC_RUN) --out $(DOC_TABLES)/clock_table.rst \
	  runs/$(DOC_RUN)/cpa_top_clock_table.csv
	$(HANDOFF_TABLES) fragment boundary --run $(DOC_RUN) --out $(DOC_TABLES)/boundary_timing.rst \
	  runs/$(DOC_RUN)/cpa_top_boundary_timing.csv
	$(HANDOFF_TABLES) fragment flat --run $(DOC_RUN) --out $(DOC_TABLES)/flat_timing.rst \
	  runs/$(DOC_RUN)/cpa_top_flat_timing.csv
	$(HANDOFF_TABLES) fragment port-budget --group channel --run $(DOC_RUN) --out $(DOC_TABLES)/bank_port_budget.rst \
	  runs/$(DOC_RUN)/cpa_bank_port_budget.csv
	$(HANDOFF_TABLES) fragment port-budget --group edge --run $(DOC_RUN) --out $(DOC_TABLES)/top_port_budget.rst \
	  runs/$(DOC_RUN)/cpa_top_port_budget.csv
	$(HANDOFF_TABLES) fragment clock-budget --run $(DOC_RUN) --out $(DOC_TABLES)/bank_clock_budget.rst \
	  runs/$(DOC_RUN)/cpa_bank_clock_budget.csv
	$(HANDOFF_TABLES) fragment scan --run $(DOC_RUN) --out $(DOC_TABLES)/scan_chains.rst \
	  runs/$(DOC_RUN)/cpa_bank_scan_chains.csv runs/$(DOC_RUN)/cpa_top_scan_chains.csv
