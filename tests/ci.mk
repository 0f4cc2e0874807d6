# CONTINUOUS INTEGRATION
# Sign-off's function checks, coverage included, run on both levels beside
# the partition flow. Each sign-off run has a folder of its own, since a run
# empties its folder.
CI_BUILD := build/ci
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci-function-top ci-function-slice ci-fourstate ci-flow

ci: ci-function-top ci-function-slice ci-flow ci-fourstate

ci-function-top:
	signoff run signoff/htf_top.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_BUILD)/htf_top -j 4

ci-function-slice:
	signoff run signoff/htf_slice.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_BUILD)/htf_slice -j 4

# The partition is taken through placement with its own checks and its early
# sign-off; the top, which CI does not place, is judged early on its
# synthesized netlist.
ci-flow: ci-slice
	$(MAKE) top-synth
	signoff run signoff/htf_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_BUILD)/htf_top.early -j 4

ci-fourstate: fourstate fourstate-cases
