include mk/place_digest.mk

.PHONY: ci

# the landing checks: model; the ECO eco2's bench, coverage and mutants at the 120 MHz configurations, its bench
# and coverage at the speed grade's 6.667 ns, and the early sign-off on its syntheses; the frozen level through
# placement, its placed DEF against its recorded digest (and the digest check's bad inputs), early sign-off,
# equivalence, own checks (the scan-enable check's probe and the handshake's unit simulation with its probe among
# them; scan-sim-bad-gate needs the final layout and is not here), the level zbs_compact through placement, its floorplan check and its early sign-off, and the
# speed grade zbs_150's and the level zbs_120's placement, floorplan check, early sign-off and equivalence, and the
# ECO eco3's bench, coverage and mutants, its bench test on eco2's RTL and the early sign-off on its synthesis; make
# place-digest-probe is not here
ci:
	scripts/ci.sh

.PHONY: signoff signoff-level

# Release 1.8: the five released layouts rebuilt to their final GDS and checked against their releases' digests
# (zbs: 1.2, zbs_compact: 1.3, zbs_eco1 and zbs_compact_eco1: 1.5, zbs_150: 1.6), the unit simulation of the AHB
# front end and the handshake with its two bad inputs, then the functional ECO eco2 on zbs_eco1, zbs_compact_eco1
# and zbs_150, each ECO layout through its whole sign-off run and the project's own checks that sign-off does not
# make, its GDS against release 1.7's digest and the ECO stage's timing against the sign-off timer's (the probe of
# that check once, on zbs_eco2), the rest of the hand-off set, the hand-off views' cell names and, for the grade,
# its footprint against zbs's: eight GDS digests in all. Release 1.9 adds the level zbs_120 from synthesis to GDS
# with its whole run, its footprint, its GDS digest and its endpoint check with the probe. Release 1.10 adds eco3's
# bench test on eco3's copy and on eco2's RTL (eco3-bench-probe) and the functional ECO eco3 on zbs_120 with its
# whole run, the own checks, its footprint, its GDS digest and the ECO stage's timing: ten GDS digests in all. The
# configurations of the frozen levels, of eco1 and of zbs_150 are not run here: their RTL keeps the faults that
# the ECOs correct (BN-1; IF-1 and IF-2). The eco2 layouts and zbs_120 keep IF-6, which eco3 corrects on zbs_120
# alone; they stay signed off as released.
signoff:
	$(MAKE) LEVEL=zbs check-gds-digest
	$(MAKE) LEVEL=zbs_compact check-gds-digest
	$(MAKE) LEVEL=zbs ECO=eco1 check-gds-digest
	$(MAKE) LEVEL=zbs_compact ECO=eco1 check-gds-digest
	$(MAKE) LEVEL=zbs_150 check-gds-digest
	$(MAKE) check-handshake check-handshake-probe
	$(MAKE) LEVEL=zbs ECO=eco2 signoff-level
	$(MAKE) LEVEL=zbs ECO=eco2 check-eco-timer-probe
	$(MAKE) LEVEL=zbs_compact ECO=eco2 signoff-level
	$(MAKE) LEVEL=zbs_150 ECO=eco2 signoff-level
	$(MAKE) LEVEL=zbs_120 signoff-level
	$(MAKE) LEVEL=zbs_120 check-endpoints-probe
	$(MAKE) eco3-bench-probe
	$(MAKE) LEVEL=zbs_120 ECO=eco3 signoff-level

# one configuration's run: the level's own (signoff/LEVEL.toml) or, under ECO, the ECO's (signoff/LEVEL_ECO.toml);
# a frozen level's run also checks its GDS and hand-off views against its last release's, an ECO's its GDS against
# its last release's and the ECO stage's timing against the run's, and the speed grade's its footprint against zbs's
SIGNOFF_CONFIG = signoff/$(DESIGN)$(if $(ECO),_$(ECO)).toml
# and zbs_120's its footprint against zbs's, its GDS against its release's and every endpoint's slack in the flow
# against the run's
FOOTPRINT_LEVELS = zbs_150 zbs_120
SIGNOFF_LEVEL_CHECKS_zbs_120 = check-gds-digest check-endpoints
SIGNOFF_LEVEL_CHECKS = $(if $(filter $(LEVEL),$(FOOTPRINT_LEVELS)),check-footprint) \
                       $(if $(ECO),check-gds-digest check-eco-timer,$(if $(filter $(LEVEL),$(SOURCE_LEVELS)),$(SIGNOFF_LEVEL_CHECKS_$(LEVEL)),check-gds-digest check-handoff-digest))

signoff-level: finish
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) check-fourstate check-macro-reset scan-sim handoff check-handoff $(SIGNOFF_LEVEL_CHECKS)
