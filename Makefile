# Dalry-SSM build. The tool command lines live in tools/; this file names steps only.
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

LEVELS := ssm_slice dalry_ssm

ifndef FLOW_HOME
$(error FLOW_HOME must name the OpenROAD flow scripts' flow folder)
endif
SIGNOFF ?= signoff

include tools/flow.mk
include tools/layout.mk

.PHONY: help ci model bench lint early check-floorplan signoff clean

help:
	@echo "make ci               what CI runs on every landing"
	@echo "make bench            testbench runs on the RTL (both levels' configurations)"
	@echo "make synth            synthesis of both levels"
	@echo "make layout-place-ssm_slice   slice through global placement"
	@echo "make model            protocol model check (outside CI)"
	@echo "make signoff          every level from a clean checkout to GDS, then sign-off"

# protocol models
model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model

# bench, design and lock
bench:
	$(SIGNOFF) run signoff/dalry_ssm.toml --only lock,design,bench --out build/signoff/bench_dalry_ssm

# constraints and taps before routing, on what CI placed or synthesized
early: build/ssm_slice/placed.def build/dalry_ssm/synth.v
	$(SIGNOFF) run signoff/ssm_slice.toml --early build/ssm_slice/placed.def
	$(SIGNOFF) run signoff/dalry_ssm.toml --early build/dalry_ssm/synth.v

# floorplan and scan targets of the placed slice and its flow settings
check-floorplan: build/ssm_slice/placed.def
	python3 checks/floorplan.py ssm_slice build/ssm_slice/placed.def flow/ssm_slice/config.mk

ci: bench layout-place-ssm_slice equiv-ssm_slice synth-dalry_ssm early check-floorplan

clean:
	rm -rf build/*
