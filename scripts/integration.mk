.PHONY: pin-table pin-table-bad

# PIN TABLE
# The top's pins by edge, and its supply straps, from its final database into
# doc/integration_pins_table.rst. RUN_NAME names the run in its first line.
# The database is no prerequisite here, so that a finished run elsewhere
# (TOP_BUILD=...) is read as it is and never rebuilt.
PIN_TABLE_BUILD ?= build/pin_table
PIN_TABLE_CASES := $(sort $(wildcard tests/cases/pin_table_*.tcl))
PIN_TABLE_RUN = PIN_DB=$(1) PIN_TABLE=$(2) RUN_NAME="$(RUN_NAME)" $(OPENROAD) -exit scripts/pin_table.tcl

pin-table: scripts/pin_table.tcl
	$(call run_stage,$(call PIN_TABLE_RUN,$(TOP_BUILD)/final.odb,doc/integration_pins_table.rst),$(PIN_TABLE_BUILD)/pin_table.log)
	@tail -1 $(PIN_TABLE_BUILD)/pin_table.log

# Each case damages a copy of the top's final database, and the generator
# must fail on it with the case's message. A missing database is the last case.
pin-table-bad: scripts/pin_table.tcl $(PIN_TABLE_CASES)
	@test -n "$(PIN_TABLE_CASES)" || { echo "pin-table-bad: no case in tests/cases"; exit 1; }
	@mkdir -p $(PIN_TABLE_BUILD)/cases
	@failed=0; \
	for case in $(PIN_TABLE_CASES) missing; do \
	  name=$$(basename $$case .tcl); \
	  copy=$(PIN_TABLE_BUILD)/cases/$$name.odb; \
	  log=$(PIN_TABLE_BUILD)/cases/$$name.log; \
	  if [ $$case = missing ]; then \
	    rm -f $$copy; expected="database $$copy is missing"; \
	  elif CASE=$$case CASE_INPUT=$(TOP_BUILD)/final.odb CASE_OUTPUT=$$copy CASE_SDC=none \
	      $(OPENROAD) -exit scripts/apply_case.tcl > $(PIN_TABLE_BUILD)/cases/$$name.apply.log 2>&1; then \
	    expected=$$(sed -n 3p $$copy.case); \
	  else \
	    echo "$$name: damage not applied (see $(PIN_TABLE_BUILD)/cases/$$name.apply.log)"; failed=1; continue; \
	  fi; \
	  if $(call PIN_TABLE_RUN,$$copy,$(PIN_TABLE_BUILD)/cases/$$name.rst) > $$log 2>&1; then \
	    echo "$$name: the pin table passed a bad layout"; failed=1; \
	  elif grep -q -F -- "$$expected" $$log; then \
	    echo "$$name: pin table failed as expected ($$expected)"; \
	  else \
	    tail -3 $$log; echo "$$name: the pin table failed without \"$$expected\" (see $$log)"; failed=1; \
	  fi; \
	  rm -f $$copy; \
	done; \
	exit $$failed
