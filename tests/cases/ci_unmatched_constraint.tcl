set check constraints
set expected "not found"
set sdc tests/cases/unmatched_constraint.sdc
