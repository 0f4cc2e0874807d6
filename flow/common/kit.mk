THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS)
OPENROAD_ROUTE ?= openroad -no_init -no_splash -threads $(ROUTE_THREADS)
YOSYS ?= yosys
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STAMP := flow/common/stamp.sh
KIT_LAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
SHELL := /bin/bash

# RTL files of a design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call run_stage,COMMAND,LOG): runs one stage into its log, prints its
# time, and shows the log's end when it fails.
define run_stage
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	if $(1) > $(2) 2>&1; then \
	  echo "$(notdir $(basename $(2))): $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -30 $(2); echo "FAILED: $(2)"; exit 1; \
	fi
endef

# $(call run_check,NAME,COMMAND): one check, printed with its result.
define run_check
	@echo "== $(1)"
	@$(2)
endef

.PHONY: FORCE
FORCE:
