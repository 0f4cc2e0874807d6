# FOUR-STATE SIMULATION
# Each case is a patch of the RTL or models, applied to a copy, that the
# check must fail on.
FOURSTATE_CASES := $(sort $(wildcard tests/cases/fourstate_*.patch))

.PHONY: fourstate fourstate-cases

fourstate:
	tests/fourstate/run.sh

fourstate-cases:
	@test -n "$(FOURSTATE_CASES)" || { echo "FOURSTATE ERROR: no case in tests/cases"; exit 1; }
	@for case in $(FOURSTATE_CASES); do \
	  echo "== $$case"; \
	  tests/fourstate/run.sh --expect-fail $$case || exit 1; \
	done
