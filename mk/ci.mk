include mk/place_digest.mk

.PHONY: ci

# the landing checks: model, bench and mutants, flow through placement, the frozen level's placed DEF against its
# recorded digest (and the digest check's bad inputs), early sign-off, equivalence, own checks (the scan-enable
# check's probe among them; scan-sim-bad-gate needs the final layout and is not here), and the level zbs_compact
# through placement, its floorplan check and its early sign-off; make place-digest-probe is not here
ci:
	scripts/ci.sh

.PHONY: signoff signoff-level

# both levels, each through its whole sign-off run on its final layout, then the project's own checks that
# sign-off does not make, the rest of the hand-off set (the bench's sustained-run figures) and the hand-off
# views' cell names; and each level's final GDS against its last release's (zbs: 1.2, zbs_compact: 1.3) and its
# hand-off views against release 1.3's
signoff:
	$(MAKE) LEVEL=zbs signoff-level
	$(MAKE) LEVEL=zbs_compact signoff-level

signoff-level: finish
	signoff run signoff/$(DESIGN).toml
	$(MAKE) check-fourstate check-macro-reset scan-sim handoff check-handoff check-gds-digest check-handoff-digest
