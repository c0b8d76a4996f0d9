# Seabreeze-CPA build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD ?= build

include tools/tools.mk
include flow/flow.mk
include tb/bank.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include signoff/signoff.mk

.PHONY: help ci

help:
	@echo "make ci          what CI runs: sign-off lock, design, bench, coverage and mutants at both levels, the bank flow to global placement, equivalence, early sign-off, floorplan checks"
	@echo "make sim-bank    bank testbench, every run"
	@echo "make bank-place  bank to detailed placement; top-place likewise"
	@echo "make signoff-bank, signoff-top   whole sign-off of one level"

ci: ci-flow
	$(MAKE) signoff-ci equiv-ci early-ci
