include mk/place_digest.mk

.PHONY: ci

# the landing checks: model, bench and mutants, flow through placement, the frozen level's placed DEF against its
# recorded digest (and the digest check's bad inputs), early sign-off, equivalence, own checks (the scan-enable
# check's probe among them; scan-sim-bad-gate needs the final layout and is not here), and the level zbs_compact
# through placement, its floorplan check and its early sign-off; make place-digest-probe is not here
ci:
	scripts/ci.sh

.PHONY: signoff

# the whole sign-off run on the final layout, then the project's own checks that it does not make and the
# rest of the hand-off set (the bench's sustained-run figures)
signoff: finish
	signoff run signoff/zbs.toml
	$(MAKE) check-fourstate check-macro-reset scan-sim handoff
