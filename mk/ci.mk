.PHONY: ci

# the landing checks: model, bench and mutants, flow through placement, early sign-off, equivalence, own checks
ci:
	scripts/ci.sh
