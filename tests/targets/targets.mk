.PHONY: targets targets-bad

# TARGETS
# The specification's targets that sign-off does not measure, on the final
# layouts of both levels and the partition's placed database.
TARGETS_BUILD := build/targets
TARGETS_INPUTS = $(SLICE_BUILD)/placed.odb $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/htf_slice.lef $(TOP_BUILD)/final.odb
TARGETS_CASES := $(sort $(wildcard tests/cases/targets_*.tcl))
TARGETS_RUN = TARGETS_SLICE_PLACED=$(SLICE_BUILD)/placed.odb TARGETS_SLICE_FINAL=$(SLICE_BUILD)/final.odb \
  TARGETS_SLICE_LEF=$(SLICE_BUILD)/htf_slice.lef TARGETS_TOP_FINAL=$(TOP_BUILD)/final.odb TARGETS_CASE=$(1) \
  $(OPENROAD) -exit scripts/targets.tcl

targets: $(TARGETS_INPUTS)
	@mkdir -p $(TARGETS_BUILD)
	@log=$(TARGETS_BUILD)/targets.log; \
	$(call TARGETS_RUN,) > $$log 2>&1; status=$$?; \
	if grep -q "^TARGETS: " $$log; then \
	  grep -v '^\[INFO' $$log; \
	else \
	  tail -5 $$log; echo "targets: no verdict (see $$log)"; status=1; \
	fi; \
	exit $$status

# Each case damages one input in memory, and the check must fail on every
# target that the case names.
targets-bad: $(TARGETS_INPUTS)
	@mkdir -p $(TARGETS_BUILD)/cases
	@failed=0; \
	for case in $(TARGETS_CASES); do \
	  name=$$(basename $$case .tcl); \
	  log=$(TARGETS_BUILD)/cases/$$name.log; \
	  if $(call TARGETS_RUN,$$case) > $$log 2>&1; then \
	    echo "$$name: the check passed a bad input"; failed=1; continue; \
	  fi; \
	  expects=$$(sed -n 's/^case expects: //p' $$log); \
	  missed=$$(while read -r expected; do \
	    grep ' FAIL$$' $$log | grep -q -F -- "$$expected" || echo "$$expected"; \
	  done <<< "$$expects"); \
	  if [ -z "$$expects" ] || [ -n "$$missed" ]; then \
	    echo "$$name: the check failed, but not on $${missed:-the targets it names} (see $$log)"; failed=1; \
	  else \
	    echo "$$name: failed as expected on $$(echo "$$expects" | paste -s -d ';' | sed 's/;/; /g')"; \
	  fi; \
	done; \
	exit $$failed
