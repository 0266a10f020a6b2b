# Functional ECOs on released layouts (specification, RTL freeze). The frozen RTL, bench and scripts stay as
# they are, so that `make LEVEL=L` still rebuilds the level's frozen database. An ECO is
#   eco/ECO.patch           the change to rtl/, tb/ and tests/cases/, for patch -p1, applied after the patches of
#                           the ECOs before it (ECO_PATCHES_ECO of the Makefile)
#   build/ECO/src/          the checkout's rtl/, tb/ and tests/cases/ with the patches applied (make ECO=ECO eco-source)
#   build/ECO/synth.v       the patched RTL synthesised by the frozen script and settings (make ECO=ECO eco-synth);
#                           for the speed grade, build/ECO_L/synth.v at the grade's constraints
#   build/L_ECO/ECO.odb     flow/functional_eco.tcl on the start's final database (build/L/final.odb, or
#                           build/L_BASE/final.odb where the ECO stacks on the ECO BASE): the netlist difference,
#                           placement of the new cells with every start cell locked, routing of the changed nets
#                           (make LEVEL=L ECO=ECO eco-layout)
#   build/L_ECO/final.*     the final layout and the hand-off views from the ECO database (make LEVEL=L ECO=ECO finish)
# The patched copy serves every level, and its 120 MHz synthesis both 120 MHz levels.
ifneq ($(ECO),)

ECO_PATCHES = $(ECO_PATCHES_$(ECO))
ECO_DIR = build/$(ECO)
ECO_SOURCE_FILES = $(sort $(wildcard rtl/*.v) $(wildcard tb/*) $(wildcard tests/cases/*))
ECO_START = $(ECO_START_BUILD)/final.odb

.PHONY: eco-source eco-synth eco-layout

eco-source: $(ECO_DIR)/source.sum
eco-synth: $(ECO_SYNTH)
eco-layout: $(BUILD)/$(ECO).odb

# the copy is made again whenever the content of the checkout's sources or of the patches changes
$(ECO_DIR)/source.sum: $(ECO_SOURCE_FILES) $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_FILES) $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_DIR)/src; then rm $@.new; else \
	    rm -rf $(ECO_DIR)/src && mkdir -p $(ECO_DIR)/src/tests && \
	    cp -r rtl tb $(ECO_DIR)/src/ && cp -r tests/cases $(ECO_DIR)/src/tests/ && \
	    for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(ECO_DIR)/src < $$patch || exit 1; done && \
	    mv $@.new $@ && echo "eco-source: $(ECO_DIR)/src is the checkout with $(ECO_PATCHES) applied"; fi

$(RTL_FILES): $(ECO_DIR)/source.sum ;

# the frozen synthesis script and settings on the patched RTL, in the ECO's own folder; the speed grade's with
# its own constraints (SDC_FUNC of its level), in a folder of its own
$(ECO_SYNTH): $(ECO_DIR)/source.sum FORCE
	$(MAKE) --no-print-directory ECO= ECO_SYNTH_RUN=1 BUILD=$(ECO_SYNTH_DIR) RTL_FILES="$(RTL_FILES)" synth

# the start's final database, which the ECO starts from and never writes
$(ECO_START): FORCE
	$(MAKE) --no-print-directory ECO=$(ECO_BASE) LEVEL=$(LEVEL) finish

# The ECO's own options of the netlist difference (flow/eco_netlist.py). eco2 names the data input of the
# register behind FAULT.LOST for a copy of the synthesis' logic: its new term (a set point in the initial pass's
# copy) changes its value only when all 48 pending bits and both input-buffer entries are clear, which random
# patterns never make, so the difference by patterns alone misses it.
# eco3 adds the beat accepted at the edge to the same input, a term that changes its value under the same
# condition, so it names the same input.
ECO_NETLIST_OPTIONS_eco1 =
ECO_NETLIST_OPTIONS_eco2 = --copy-endpoint u_regs.pending_seen*/D
ECO_NETLIST_OPTIONS_eco3 = --copy-endpoint u_regs.pending_seen*/D
ECO_NETLIST_OPTIONS = $(ECO_NETLIST_OPTIONS_$(ECO))

# The span in um past which a net that a new cell drives gets a buffer beside its driver (flow/functional_eco.tcl;
# empty: none). eco2's host-wait term comes from the register file and goes to the set-point input, some 550 um
# apart, and its first gate, a nor3_1 beside the register file, drove that wire in 2.3 ns at the slow corner.
ECO_BUFFER_SPAN_eco1 =
ECO_BUFFER_SPAN_eco2 = 200
ECO_BUFFER_SPAN_eco3 = 200
ECO_BUFFER_SPAN = $(ECO_BUFFER_SPAN_$(ECO))
ECO_BUFFER_CELL = sg13g2_buf_4

ECO_STAGE_INPUTS = $(ECO_START) $(ECO_SYNTH) flow/functional_eco.tcl flow/changed_endpoints.tcl flow/eco_netlist.py $(PNR_ECO_HOOK) $(PNR_REPORT_HOOK) $(STAGE_COMMON) \
                   $(RCX_RULES)
$(eval $(call stamp,$(ECO),$(ECO_STAGE_INPUTS),$(PNR_RUN) $(DONT_USE) $(ECO_NETLIST_OPTIONS) $(ECO_BUFFER_SPAN) $(ECO_BUFFER_CELL)))

$(BUILD)/$(ECO).odb: $(BUILD)/$(ECO).sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	ECO=$(ECO) ECO_START=$(ECO_START) ECO_SYNTH=$(ECO_SYNTH) ECO_NETLIST_OPTIONS='$(ECO_NETLIST_OPTIONS)' \
	    ECO_BUFFER_SPAN=$(ECO_BUFFER_SPAN) ECO_BUFFER_CELL=$(ECO_BUFFER_CELL) \
	    $(PNR_RUN) flow/functional_eco.tcl > $(BUILD)/logs/$(ECO).log 2>&1 || { tail -20 $(BUILD)/logs/$(ECO).log; exit 1; }

# the scan chains are the level's own, which every ECO on it keeps: no ECO adds a register (a stacked ECO's start
# has no rule for its copy of them under another ECO)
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
# tests/eco/fanout/ must fail the one with nine loads on a new net and pass the one with eight, and with the
# buffering of new nets that flow/functional_eco.tcl asks for, pass the one with nine behind two buffers
# (tests/eco/fanout_probe.sh)
# The ECO stage's slacks on the endpoints that its changed nets reach against the sign-off timer's, from the
# configuration's last whole sign-off run, which must have judged this final layout: each offset within those
# recorded for the matched set-up (scripts/eco_timer_table.py, runs/eco-timer.rst). make signoff runs it after
# the sign-off run; the probe shifts every stage slack by 0.1 ns and must fail.
.PHONY: check-eco-timer check-eco-timer-probe
ECO_ENDPOINTS = $(BUILD)/reports/$(ECO)_endpoints.tsv
ECO_SIGNOFF_RUN = build/signoff/$(DESIGN)_$(ECO)

check-eco-timer: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/eco_timer_table.py --endpoints $(ECO_ENDPOINTS) --signoff $(ECO_SIGNOFF_RUN) \
	    --layout $(BUILD)/final.def $(BUILD)/final.gds --name $(DESIGN)_$(ECO) 2>&1 | tee $(BUILD)/logs/check_eco_timer.log
	grep -q '^eco-timer: PASS' $(BUILD)/logs/check_eco_timer.log

check-eco-timer-probe: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	awk -F'\t' 'BEGIN { OFS = "\t" } { $$3 = sprintf("%.4f", $$3 + 0.1); print }' $(ECO_ENDPOINTS) > $(BUILD)/logs/eco_endpoints_shifted.tsv
	status=0; $(PYTHON_EXE) scripts/eco_timer_table.py --endpoints $(BUILD)/logs/eco_endpoints_shifted.tsv \
	    --signoff $(ECO_SIGNOFF_RUN) --name $(DESIGN)_$(ECO)_shifted > $(BUILD)/logs/check_eco_timer_probe.log 2>&1 || status=$$?; \
	cat $(BUILD)/logs/check_eco_timer_probe.log; \
	if [ $$status -ne 0 ] && grep -q '^eco-timer: FAIL, .* outside the recorded ones' $(BUILD)/logs/check_eco_timer_probe.log; then \
	    echo "eco-timer-probe: PASS, the shifted slacks fail"; else echo "eco-timer-probe: FAIL, the shifted slacks pass"; exit 1; fi

.PHONY: eco-fanout-probe
ECO_FANOUT_PROBE = build/eco_fanout_probe
eco-fanout-probe:
	mkdir -p $(ECO_FANOUT_PROBE)
	tests/eco/fanout_probe.sh $(ECO_FANOUT_PROBE)/work $(firstword $(SLOW_LIBS)) 2>&1 | tee $(ECO_FANOUT_PROBE)/probe.log

# eco3's bench test seen to pass on eco3's copy and to fail on the function before it: reset_accept on build/eco3/src
# and on its bench with build/eco2/src/rtl (tests/eco/eco3_bench_probe.sh)
.PHONY: eco3-bench-probe
ECO3_BENCH_PROBE = build/eco3_bench_probe
eco3-bench-probe:
	$(MAKE) --no-print-directory LEVEL=zbs ECO=eco2 eco-source
	$(MAKE) --no-print-directory LEVEL=zbs_120 ECO=eco3 eco-source
	mkdir -p $(ECO3_BENCH_PROBE)
	tests/eco/eco3_bench_probe.sh $(ECO3_BENCH_PROBE)/work "$(BENCH_RUN)" $(KIT_MODELS) 2>&1 | tee $(ECO3_BENCH_PROBE)/probe.log
