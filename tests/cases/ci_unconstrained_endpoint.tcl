set check constraints
set expected "unconstrained endpoints"
set sdc tests/cases/unconstrained_endpoint.sdc
