# Layout flow, up to detailed placement

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR

BANK_FILE_LIST ?= rtl/cpa_bank.f
TOP_FILE_LIST ?= rtl/cpa_top.f

BANK_DIR = build/cpa_bank
TOP_DIR = build/cpa_top
KIT = flow/kit.tcl flow/setup.tcl

.PHONY: bank-synth bank-floorplan bank-place top-synth top-place ci-flow

# Tracker bank
bank-synth: $(BANK_DIR)/synth.v
bank-floorplan: $(BANK_DIR)/3_pdn.odb
bank-place: $(BANK_DIR)/6_detail_place.odb

$(BANK_DIR)/synth.v: $(BANK_FILE_LIST) $(shell cat $(BANK_FILE_LIST) 2>/dev/null) constraints/cpa_bank.sdc $(SYNTH_SCRIPT) flow/kit.tcl
	@mkdir -p $(BANK_DIR)/logs
	SYNTH_TOP=cpa_bank SYNTH_FILE_LIST=$(BANK_FILE_LIST) SYNTH_SDC=constraints/cpa_bank.sdc \
	SYNTH_OUT_DIR=$(BANK_DIR) THREADS=$(THREADS) \
	$(SYNTH_RUN) > $(BANK_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(BANK_DIR)/logs/1_synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(BANK_DIR)/logs/1_synth.log

$(BANK_DIR)/2_floorplan.odb: $(BANK_DIR)/synth.v flow/cpa_bank/floorplan.tcl flow/cpa_bank/settings.tcl $(KIT)
	LEVEL=cpa_bank $(PNR_RUN) -log $(BANK_DIR)/logs/2_floorplan.log flow/cpa_bank/floorplan.tcl > /dev/null

$(BANK_DIR)/3_pdn.odb: $(BANK_DIR)/2_floorplan.odb flow/cpa_bank/pdn.tcl $(KIT)
	LEVEL=cpa_bank $(PNR_RUN) -log $(BANK_DIR)/logs/3_pdn.log flow/cpa_bank/pdn.tcl > /dev/null

$(BANK_DIR)/4_scan.odb: $(BANK_DIR)/3_pdn.odb flow/scan.tcl $(KIT)
	LEVEL=cpa_bank $(PNR_RUN) -log $(BANK_DIR)/logs/4_scan.log flow/scan.tcl > /dev/null

$(BANK_DIR)/5_global_place.odb: $(BANK_DIR)/4_scan.odb flow/global_place.tcl flow/stitch.tcl $(KIT)
	LEVEL=cpa_bank $(PNR_RUN) -log $(BANK_DIR)/logs/5_global_place.log flow/global_place.tcl > /dev/null

$(BANK_DIR)/6_detail_place.odb: $(BANK_DIR)/5_global_place.odb flow/detail_place.tcl $(KIT)
	LEVEL=cpa_bank $(PNR_RUN) -log $(BANK_DIR)/logs/6_detail_place.log flow/detail_place.tcl > /dev/null

# Tracker bank views for the top
# Each corner's timing view is written in a session of its own.
BANK_STAGE ?= 6_detail_place
bank-abstract: $(BANK_DIR)/abstract/cpa_bank_slow.lib

$(BANK_DIR)/abstract/cpa_bank_slow.lib: $(BANK_DIR)/$(BANK_STAGE).odb flow/abstract.tcl constraints/cpa_bank.sdc
	for corner in slow typical fast; do \
	  LEVEL=cpa_bank CORNER=$$corner ABSTRACT_STAGE=$(BANK_STAGE) \
	  $(PNR_RUN) -log $(BANK_DIR)/logs/7_abstract_$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

# Top
top-synth: $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/6_detail_place.odb

TOP_RUN = LEVEL=cpa_top BLOCK_VIEWS=cpa_bank $(PNR_RUN)

$(TOP_DIR)/synth.v: $(TOP_FILE_LIST) $(shell cat $(TOP_FILE_LIST) 2>/dev/null) constraints/cpa_top.sdc $(SYNTH_SCRIPT) flow/kit.tcl $(BANK_DIR)/abstract/cpa_bank_slow.lib
	@mkdir -p $(TOP_DIR)/logs
	SYNTH_TOP=cpa_top SYNTH_FILE_LIST=$(TOP_FILE_LIST) SYNTH_SDC=constraints/cpa_top.sdc \
	SYNTH_OUT_DIR=$(TOP_DIR) THREADS=$(THREADS) \
	SYNTH_EXTRA_LIBS=$(BANK_DIR)/abstract/cpa_bank_slow.lib SYNTH_EXTRA_LEFS=$(BANK_DIR)/abstract/cpa_bank.lef \
	$(SYNTH_RUN) > $(TOP_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(TOP_DIR)/logs/1_synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(TOP_DIR)/logs/1_synth.log

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/synth.v flow/cpa_top/floorplan.tcl flow/cpa_top/settings.tcl $(KIT)
	$(TOP_RUN) -log $(TOP_DIR)/logs/2_floorplan.log flow/cpa_top/floorplan.tcl > /dev/null

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/cpa_top/pdn.tcl $(KIT)
	$(TOP_RUN) -log $(TOP_DIR)/logs/3_pdn.log flow/cpa_top/pdn.tcl > /dev/null

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pdn.odb flow/scan.tcl $(KIT)
	$(TOP_RUN) -log $(TOP_DIR)/logs/4_scan.log flow/scan.tcl > /dev/null

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_scan.odb flow/global_place.tcl flow/stitch.tcl $(KIT)
	$(TOP_RUN) -log $(TOP_DIR)/logs/5_global_place.log flow/global_place.tcl > /dev/null

$(TOP_DIR)/6_detail_place.odb: $(TOP_DIR)/5_global_place.odb flow/detail_place.tcl $(KIT)
	$(TOP_RUN) -log $(TOP_DIR)/logs/6_detail_place.log flow/detail_place.tcl > /dev/null

# Floorplan and scan check
CHECK_RUN = $(PNR_RUN) scripts/check_floorplan.tcl
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	CHECK_LEVEL=cpa_bank CHECK_STAGE=floorplan CHECK_DEF=$(BANK_DIR)/3_pdn.def $(CHECK_RUN)
	CHECK_LEVEL=cpa_bank CHECK_STAGE=placed CHECK_DEF=$(BANK_DIR)/6_detail_place.def $(CHECK_RUN)
	@if [ -f $(TOP_DIR)/6_detail_place.def ]; then \
	  CHECK_LEVEL=cpa_top CHECK_STAGE=floorplan CHECK_DEF=$(TOP_DIR)/3_pdn.def $(CHECK_RUN) && \
	  CHECK_LEVEL=cpa_top CHECK_STAGE=placed CHECK_DEF=$(TOP_DIR)/6_detail_place.def $(CHECK_RUN); \
	fi

# Self-test of the floorplan check on a layout that breaks its rules
check-floorplan-selftest:
	@mkdir -p build
	@echo "check-floorplan-selftest: running the check on tests/cases/floorplan/bad_bank.def"
	@CHECK_LEVEL=cpa_bank CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan/bad_bank.def \
	  $(CHECK_RUN) > build/check_floorplan_selftest.log 2>&1; \
	status=$$?; \
	grep -E "^  (pass|FAIL)" build/check_floorplan_selftest.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-selftest: the bad layout passed"; exit 1; fi; \
	missing=0; \
	while read -r expected; do \
	  grep -qF "FAIL  $$expected" build/check_floorplan_selftest.log || { echo "check-floorplan-selftest: no failure for: $$expected"; missing=1; }; \
	done < tests/cases/floorplan/bad_bank.expected; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "check-floorplan-selftest: every planted fault was found"

# Continuous integration: the bank through global placement, held to its reports and floorplan
ci-flow: $(BANK_DIR)/5_global_place.odb check-floorplan-selftest
	tclsh flow/check_reports.tcl cpa_bank 5_global_place
	CHECK_LEVEL=cpa_bank CHECK_STAGE=floorplan CHECK_DEF=$(BANK_DIR)/3_pdn.def $(CHECK_RUN)
	CHECK_LEVEL=cpa_bank CHECK_STAGE=placed CHECK_DEF=$(BANK_DIR)/5_global_place.def $(CHECK_RUN)

# Layout pictures, drawn by OpenROAD from the DEF
.PHONY: pictures
pictures: $(BANK_DIR)/6_detail_place.odb $(TOP_DIR)/6_detail_place.odb
	QT_QPA_PLATFORM=offscreen LEVEL=cpa_bank PICTURE_DEF=$(BANK_DIR)/6_detail_place.def \
	  PICTURE_FILE=$(BANK_DIR)/reports/6_detail_place.png openroad -exit -no_splash flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEL=cpa_top BLOCK_VIEWS=cpa_bank PICTURE_DEF=$(TOP_DIR)/6_detail_place.def \
	  PICTURE_FILE=$(TOP_DIR)/reports/6_detail_place.png openroad -exit -no_splash flow/picture.tcl
