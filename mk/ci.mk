include mk/place_digest.mk

.PHONY: ci

# the landing checks: model; the ECO eco1's bench, coverage and mutants at both levels' configurations and their
# early sign-off on its synthesised netlist; the frozen level through placement, its placed DEF against its recorded
# digest (and the digest check's bad inputs), early sign-off, equivalence, own checks (the scan-enable check's
# probe among them; scan-sim-bad-gate needs the final layout and is not here), and the level zbs_compact through
# placement, its floorplan check and its early sign-off, and the speed grade zbs_150's bench with coverage at
# 6.667 ns, placement, floorplan check, early sign-off and equivalence; make place-digest-probe is not here
ci:
	scripts/ci.sh

.PHONY: signoff signoff-level

# Release 1.5 onwards: both frozen levels rebuilt to their final GDS and checked against their releases'
# digests (zbs: 1.2, zbs_compact: 1.3), then the functional ECO eco1 on each, each ECO layout through its whole
# sign-off run and the project's own checks that sign-off does not make, the rest of the hand-off set and the
# hand-off views' cell names. The frozen levels' configurations (signoff/zbs.toml, signoff/zbs_compact.toml)
# are not run here: their RTL keeps the fault BN-1 that eco1 corrects.
# Release 1.6 adds the speed grade zbs_150, from synthesis to its final GDS, its whole sign-off run and the own
# checks, with the check of its footprint against zbs's.
signoff:
	$(MAKE) LEVEL=zbs check-gds-digest
	$(MAKE) LEVEL=zbs_compact check-gds-digest
	$(MAKE) LEVEL=zbs ECO=eco1 signoff-level
	$(MAKE) LEVEL=zbs_compact ECO=eco1 signoff-level
	$(MAKE) LEVEL=zbs_150 signoff-level

# one configuration's run: the level's own (signoff/LEVEL.toml) or, under ECO, the ECO's (signoff/LEVEL_ECO.toml);
# a frozen level's run also checks its GDS and hand-off views against its last release's, and the speed grade's
# its footprint against zbs's
SIGNOFF_CONFIG = signoff/$(DESIGN)$(if $(ECO),_$(ECO)).toml
SIGNOFF_LEVEL_CHECKS = $(if $(ECO),,$(if $(filter $(LEVEL),$(GRADES)),check-footprint,check-gds-digest check-handoff-digest))

signoff-level: finish
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) check-fourstate check-macro-reset scan-sim handoff check-handoff $(SIGNOFF_LEVEL_CHECKS)
