# Functional ECOs on the frozen levels (specification, RTL freeze). The frozen RTL, bench and scripts stay as
# they are, so that `make LEVEL=L` still rebuilds the level's frozen database. An ECO is
#   eco/ECO.patch           the change to rtl/, tb/ and tests/cases/, for patch -p1
#   build/ECO/src/          the checkout's rtl/, tb/ and tests/cases/ with the patch applied (make ECO=ECO eco-source)
#   build/ECO/synth.v       the patched RTL synthesised by the frozen script and settings (make ECO=ECO eco-synth)
#   build/L_ECO/ECO.odb     flow/ECO.tcl on build/L/final.odb: the netlist difference, placement of the new cells
#                           with every start cell locked, routing of the changed nets (make LEVEL=L ECO=ECO eco-layout)
#   build/L_ECO/final.*     the final layout and the hand-off views from the ECO database (make LEVEL=L ECO=ECO finish)
# The patched copy and its synthesis serve both levels.
ifneq ($(ECO),)

ECO_PATCH = eco/$(ECO).patch
ECO_DIR = build/$(ECO)
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard tests/cases/*))
ECO_START = $(FROZEN_BUILD)/final.odb
ECO_SYNTH = $(ECO_DIR)/synth.v

.PHONY: eco-source eco-synth eco-layout

eco-source: $(ECO_DIR)/source.sum
eco-synth: $(ECO_SYNTH)
eco-layout: $(BUILD)/$(ECO).odb

# the copy is made again whenever the content of the checkout's sources or of the patch changes
$(ECO_DIR)/source.sum: $(ECO_SOURCE_FILES) $(ECO_PATCH) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_FILES) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_DIR)/src; then rm $@.new; else \
	    rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src/tests && \
	    cp -r rtl tb $(ECO_DIR)/src/ && cp -r tests/cases $(ECO_DIR)/src/tests/ && \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/src < $(ECO_PATCH) && \
	    mv $@.new $@ && echo "eco-source: $(ECO_DIR)/src is the checkout with $(ECO_PATCH) applied"; fi

$(RTL_FILES): $(ECO_DIR)/source.sum ;

# the frozen synthesis script and settings on the patched RTL, in the ECO's own folder
$(ECO_SYNTH): $(ECO_DIR)/source.sum FORCE
	$(MAKE) --no-print-directory ECO= BUILD=$(ECO_DIR) RTL_FILES="$(RTL_FILES)" synth

# the frozen level's final database, which the ECO starts from and never writes
$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO= LEVEL=$(LEVEL) finish

ECO_STAGE_INPUTS = $(ECO_START) $(ECO_SYNTH) flow/$(ECO).tcl flow/eco_netlist.py $(PNR_ECO_HOOK) $(STAGE_COMMON) $(RCX_RULES)
$(eval $(call stamp,$(ECO),$(ECO_STAGE_INPUTS),$(PNR_RUN) $(DONT_USE)))

$(BUILD)/$(ECO).odb: $(BUILD)/$(ECO).sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_SYNTH) $(PNR_RUN) flow/$(ECO).tcl > $(BUILD)/logs/$(ECO).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/$(ECO).log; exit 1; }

# the scan chains are the frozen level's: the ECO adds no register
$(BUILD)/scan_chains.txt: $(FROZEN_BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@
scan-sim scan-sim-bad-gate: $(BUILD)/scan_chains.txt

# a picture of the new cells and their surroundings in the final layout, for the run record
.PHONY: eco-picture
ECO_PICTURE = $(BUILD)/pictures/$(ECO)_cells.png
eco-picture: $(BUILD)/final.gds
	mkdir -p $(BUILD)/pictures $(BUILD)/logs
	ECO_PREFIX=$(ECO)_ ECO_PICTURE_MARGIN=25 ECO_PICTURE=$(ECO_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/eco_picture.tcl > $(BUILD)/logs/eco_picture.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/eco_picture.log; exit 1; }

endif

# The netlist difference's fanout check seen to fail: flow/eco_netlist.py on the small netlist pairs of
# tests/eco/fanout/ must fail the one with nine loads on a new net and pass the one with eight
# (tests/eco/fanout_probe.sh)
.PHONY: eco-fanout-probe
ECO_FANOUT_PROBE = build/eco_fanout_probe
eco-fanout-probe:
	mkdir -p $(ECO_FANOUT_PROBE)
	tests/eco/fanout_probe.sh $(ECO_FANOUT_PROBE)/work $(firstword $(SLOW_LIBS)) 2>&1 | tee $(ECO_FANOUT_PROBE)/probe.log
