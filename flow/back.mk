# stages after placement: clock tree, routing, final layout and hand-off views, timing ECO

# hand-off files are named after the design
export DESIGN

export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(foreach macro,$(MACROS),$(BUILD)/kit/$(macro)_typ_1p20V_25C.lib)
KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
KLAYOUT_MAP = $(PLATFORM_DIR)/sg13g2.map
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)
PYTHON_EXE ?= python3

# 1 lets a trial route go on past global-route overflow; the result is not for sign-off
export ROUTE_ALLOW_CONGESTION ?= 0

# the parasitics of sign-off's last run on the final layout, which the ECO starts from
export SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
SIGNOFF_SPEF = $(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef $(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef

include tools/back.mk

HANDOFF = $(BUILD)/handoff
VIEWS = liberty_slow liberty_typ liberty_fast sdc_func sdc_shift

.PHONY: cts route finish eco scan-sim

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds
eco: $(BUILD)/eco.odb

STAGE_COMMON = $(LEVEL_SETTINGS) flow/open_stage.tcl $(SDC_FUNC) $(PNR_TIMING_HOOK) tools/tools.mk $(SLOW_LIBS) $(FAST_LIBS) $(RC_SCRIPT)

CTS_INPUTS = $(BUILD)/place.odb flow/cts.tcl scripts/clock_report.tcl $(STAGE_COMMON)
$(eval $(call stamp,cts,$(CTS_INPUTS),$(PNR_RUN) $(DONT_USE)))

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/cts.tcl > $(BUILD)/logs/cts.log 2>&1 || { tail -20 $(BUILD)/logs/cts.log; exit 1; }

ROUTE_INPUTS = $(BUILD)/cts.odb flow/route.tcl scripts/clock_report.tcl $(STAGE_COMMON) $(RCX_RULES)
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(PNR_RUN) $(DONT_USE) $(ROUTE_ALLOW_CONGESTION)))

$(BUILD)/route.odb: $(BUILD)/route.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/route.tcl > $(BUILD)/logs/route.log 2>&1 || { tail -20 $(BUILD)/logs/route.log; exit 1; }

# The hand-off views carry the cell name HANDOFF_CELL, so that both levels can sit in one library; the
# layout itself (final.def, final.gds) stays the RTL's top, which sign-off requires. The tools write TOP
# into their own files (views/, final*.spef, final.gds), and scripts/handoff_names.py copies each into the
# hand-off folder with the name changed where it stands. Where HANDOFF_CELL is TOP the copies are byte
# for byte, so that such a level gets the views as the tools write them.
VIEW_NAMES = $(PYTHON_EXE) scripts/handoff_names.py --top $(TOP) --cell $(HANDOFF_CELL)

# final layout from a routed database: DEF and views in the router's sessions, one timing view a
# session, then the GDS streamed with the kit's cell and memory layouts, then the hand-off copies
define finish_from
	mkdir -p $(BUILD)/logs $(HANDOFF)
	FINISH_INPUT=$(1) $(PNR_RUN) flow/finish.tcl > $(BUILD)/logs/finish.log 2>&1 || { tail -20 $(BUILD)/logs/finish.log; exit 1; }
	for view in $(VIEWS); do \
	    VIEW=$$view $(PNR_RUN) flow/views.tcl > $(BUILD)/logs/view_$$view.log 2>&1 || { tail -20 $(BUILD)/logs/view_$$view.log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/stream.py --def $(BUILD)/final.def --top $(TOP) --out $(BUILD)/final.gds \
	    --tech $(KLAYOUT_TECH) --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) \
	    --gds $(CELL_GDS) $(MACRO_GDS) > $(BUILD)/logs/stream.log 2>&1 || { tail -20 $(BUILD)/logs/stream.log; exit 1; }
	{ $(VIEW_NAMES) verilog $(BUILD)/views/$(DESIGN).v $(HANDOFF)/$(DESIGN).v && \
	  $(VIEW_NAMES) lef $(BUILD)/views/$(DESIGN).lef $(HANDOFF)/$(DESIGN).lef && \
	  $(VIEW_NAMES) spef $(BUILD)/final.spef $(HANDOFF)/$(DESIGN)_typ.spef && \
	  $(VIEW_NAMES) spef $(BUILD)/final_slow.spef $(HANDOFF)/$(DESIGN)_slow.spef && \
	  $(VIEW_NAMES) spef $(BUILD)/final_fast.spef $(HANDOFF)/$(DESIGN)_fast.spef && \
	  $(VIEW_NAMES) sdc $(BUILD)/views/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_func.sdc && \
	  $(VIEW_NAMES) sdc $(BUILD)/views/$(DESIGN)_shift.sdc $(HANDOFF)/$(DESIGN)_shift.sdc && \
	  $(VIEW_NAMES) pins $(PINS) $(HANDOFF)/$(DESIGN).pins && \
	  $(VIEW_NAMES) gds $(BUILD)/final.gds $(HANDOFF)/$(DESIGN).gds; } \
	    > $(BUILD)/logs/handoff_names.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_names.log; exit 1; }
endef

# the final layout of a level is its routed database, or under ECO its ECO database (mk/eco.mk)
FINISH_FROM = $(if $(ECO),$(BUILD)/$(ECO).odb,$(BUILD)/route.odb)

# the hand-off cell name is a setting of the stage: a change redoes it
FINISH_INPUTS = $(FINISH_FROM) $(PNR_REPORT_HOOK) flow/finish.tcl flow/views.tcl flow/stream.py scripts/handoff_names.py $(STAGE_COMMON) \
                $(RCX_RULES) $(SDC_SHIFT) $(TYP_LIBS) $(PINS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS) $(CELL_GDS) $(MACRO_GDS) \
                $(KLAYOUT_TECH) $(KLAYOUT_MAP)
$(eval $(call stamp,finish,$(FINISH_INPUTS),$(PNR_RUN) $(DONT_USE) $(VIEWS) $(HANDOFF_CELL)))

$(BUILD)/final.gds: $(BUILD)/finish.sum
	$(call finish_from,$(FINISH_FROM))

# The ECO starts from the final layout that sign-off judged, so its parasitics must be newer than that
# layout; it then writes the final layout and views again.
ECO_INPUTS = $(SIGNOFF_SPEF) flow/eco.tcl flow/finish.tcl flow/views.tcl flow/stream.py scripts/handoff_names.py \
             $(STAGE_COMMON) $(RCX_RULES)
$(eval $(call stamp,eco,$(ECO_INPUTS),$(PNR_RUN) $(DONT_USE) $(VIEWS) $(HANDOFF_CELL)))

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	for spef in $(SIGNOFF_SPEF); do \
	    test $$spef -nt $(BUILD)/final.def || { echo "eco: $$spef is older than $(BUILD)/final.def; run sign-off on the final layout first"; exit 1; }; \
	done
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/eco.tcl > $(BUILD)/logs/eco.log 2>&1 || { tail -20 $(BUILD)/logs/eco.log; exit 1; }
	$(call finish_from,$(BUILD)/eco.odb)

# the final netlist in shift mode: every chain of the placement's chain list flushed and checked
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)

# the shift-mode settings and models of the scan shift simulation, for the hand-off netlist and its copies
SCAN_SIM_ARGS = --chains $(BUILD)/scan_chains.txt --top $(HANDOFF_CELL) --models $(KIT_MODELS) \
                --set scan_en=1 test_mode=1 rst_n=1 hresetn=1 --run "$(SCAN_SIM_RUN)"
# the standard cells' functions and clock-gate pins, for the netlist checks
SCAN_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# every clock gate's test enable on the scan-enable tree, then the chains flushed
scan-sim: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/check_scan_enable.py --netlist $(HANDOFF)/$(DESIGN).v --top $(HANDOFF_CELL) --liberty $(SCAN_LIBERTY) \
	    2>&1 | tee $(BUILD)/logs/check_scan_enable.log
	$(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(HANDOFF)/$(DESIGN).v --out $(BUILD)/scan_sim $(SCAN_SIM_ARGS) \
	    2>&1 | tee $(BUILD)/logs/scan_sim.log

# negative check: in a copy of the hand-off netlist (never the netlist itself) the test enable of the first
# clock gate of a lane is tied low; the simulation must fail on that gate's chains alone and the scan-enable
# check on that gate alone
SCAN_BAD_GATE ?= u_lane*
.PHONY: scan-sim-bad-gate
scan-sim-bad-gate: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/scan_bad_gate.py --netlist $(HANDOFF)/$(DESIGN).v --chains $(BUILD)/scan_chains.txt \
	    --top $(HANDOFF_CELL) --liberty $(SCAN_LIBERTY) --gate '$(SCAN_BAD_GATE)' --out $(BUILD)/scan_bad_gate \
	    -- $(SCAN_SIM_ARGS) 2>&1 | tee $(BUILD)/logs/scan_sim_bad_gate.log

# the negative check's own failures: a stand-in simulator (tests/scan/sim_stub.py) that passes every chain,
# fails every chain or cannot run; each run of scan-sim-bad-gate must end in its FAIL line
.PHONY: scan-bad-gate-probes
scan-bad-gate-probes: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	for mode in pass fail-all crash; do \
	    if $(MAKE) --no-print-directory scan-sim-bad-gate SCAN_SIM_RUN="python3 tests/scan/sim_stub.py $$mode $(BUILD)/scan_chains.txt" \
	        > $(BUILD)/logs/scan_bad_gate_probe_$$mode.log 2>&1; then \
	        echo "scan-bad-gate-probes: FAIL, the check passed with a simulator that gives '$$mode'"; exit 1; \
	    fi; \
	    grep -q '^scan-bad-gate: FAIL, ' $(BUILD)/logs/scan_bad_gate_probe_$$mode.log \
	        || { echo "scan-bad-gate-probes: FAIL, no FAIL line of the check with '$$mode'"; exit 1; }; \
	    grep '^scan-bad-gate: FAIL, \|^scan-bad-gate: the \|^scan-bad-gate: chains' $(BUILD)/logs/scan_bad_gate_probe_$$mode.log | sed "s/^/$$mode: /"; \
	done
	echo "scan-bad-gate-probes: PASS, the check failed with each of the three stand-in simulators"

# the scan-enable check on a probe netlist with one gate for each fault it must find; needs no build
.PHONY: scan-enable-probe
scan-enable-probe:
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) tests/scan/scan_enable_probe.py --liberty $(SCAN_LIBERTY) --out $(BUILD)/scan_enable_probe \
	    2>&1 | tee $(BUILD)/logs/scan_enable_probe.log
