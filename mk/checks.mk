include tools/fourstate.mk
include tools/handshake.mk

.PHONY: check-fourstate check-macro-reset

# the design from reset with the kit's memory and clock-gate models, in four states
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_FILES = $(RTL_FILES) \
                  $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  tests/fourstate/zbs_fourstate_tb.sv

check-fourstate:
	mkdir -p $(BUILD)/logs
	FOURSTATE_RUN='$(FOURSTATE_RUN)' scripts/check_fourstate.sh $(BUILD)/logs/check_fourstate.log $(FOURSTATE_FILES)

# the AHB front end and the handshake alone, with the kit's clock-gate model and a model of the compute side:
# 16 seeds at each clock pair, four runs at a time of one thread each (tests/handshake/zbs_hs_unit_tb.sv,
# scripts/check_handshake.sh); check-handshake-probe runs its two bad inputs, each of which must fail
.PHONY: check-handshake check-handshake-probe
HANDSHAKE_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
HANDSHAKE_JOBS = 4
HANDSHAKE_FILES = $(filter %/zbs_rst_sync.v %/zbs_ahb_fe.v %/zbs_cdc_hs.v %/zbs_sync2.v %/zbs_icg.v,$(RTL_FILES)) \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  tests/handshake/zbs_hs_unit_tb.sv

check-handshake:
	mkdir -p $(BUILD)/logs/handshake
	HANDSHAKE_RUN='$(HANDSHAKE_RUN)' HANDSHAKE_SEEDS='$(HANDSHAKE_SEEDS)' HANDSHAKE_JOBS=$(HANDSHAKE_JOBS) \
	    scripts/check_handshake.sh check $(BUILD)/logs/handshake $(HANDSHAKE_FILES) 2>&1 | tee $(BUILD)/logs/check_handshake.log
	tail -n 1 $(BUILD)/logs/check_handshake.log | grep -q '^handshake: pass'

check-handshake-probe:
	mkdir -p $(BUILD)/logs/handshake
	HANDSHAKE_RUN='$(HANDSHAKE_RUN)' scripts/check_handshake.sh probe $(BUILD)/logs/handshake $(HANDSHAKE_FILES) \
	    2>&1 | tee $(BUILD)/logs/check_handshake_probe.log
	tail -n 1 $(BUILD)/logs/check_handshake_probe.log | grep -q '^handshake-probe: pass'

# memory port registers on the compute reset and ungated clk, in the synthesised netlist (under ECO, the ECO's
# synthesis for the level) unless CHECK_NETLIST names another
CHECK_NETLIST ?= $(if $(ECO),$(ECO_SYNTH),$(BUILD)/synth.v)

check-macro-reset: $(CHECK_NETLIST)
	mkdir -p $(BUILD)/logs
	CHECK_NETLIST=$(CHECK_NETLIST) sta -no_splash -exit scripts/check_macro_reset.tcl 2>&1 | tee $(BUILD)/logs/check_macro_reset.log
	grep -q '^macro-reset: pass' $(BUILD)/logs/check_macro_reset.log

# the table of synthesised and added cells, from the synthesised netlist and every stage's database; it is
# compared with the sign-off placement check's count where a sign-off report is there or is named; each level
# has its own table (runs/cells.rst for zbs, runs/cells-LEVEL.rst for a derivative)
.PHONY: cell-table
CELL_SIGNOFF_REPORT ?= $(wildcard build/signoff/$(DESIGN)/report.json)
CELL_TABLE_zbs = runs/cells.rst
CELL_TABLE_zbs_compact = runs/cells-zbs_compact.rst
CELL_TABLE_zbs_120 = runs/cells-zbs_120.rst
CELL_TABLE = $(CELL_TABLE_$(DESIGN))
CELL_TABLE_COMMAND = make cell-table$(if $(filter-out zbs,$(DESIGN)), LEVEL=$(DESIGN))$(if $(CELL_SIGNOFF_REPORT), CELL_SIGNOFF_REPORT=$(CELL_SIGNOFF_REPORT))

CELL_TABLE_THREADS = 4

cell-table:
	mkdir -p $(BUILD)/logs
	python3 scripts/cell_table.py --build $(BUILD) --out $(CELL_TABLE) --threads $(CELL_TABLE_THREADS) \
	    --session '$(call PNR_SESSION,$(CELL_TABLE_THREADS))' \
	    $(if $(CELL_SIGNOFF_REPORT),--signoff-report $(CELL_SIGNOFF_REPORT)) --command '$(CELL_TABLE_COMMAND)' \
	    2>&1 | tee $(BUILD)/logs/cell_table.log

# the load-update unit's register groups, worst setup path into each at the slow corner with the flow's
# margins: LOAD_STAGE=place times the placed database by its estimated wires, route and final their extracted
# slow-corner parasitics
.PHONY: load-stages
LOAD_STAGE ?= place
LOAD_SPEF_place =
LOAD_SPEF_route = $(BUILD)/route_slow.spef
LOAD_SPEF_final = $(BUILD)/final_slow.spef
LOAD_CLOCKS_place = 0
LOAD_CLOCKS_route = 1
LOAD_CLOCKS_final = 1

load-stages: $(BUILD)/$(LOAD_STAGE).odb
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	LOAD_DB=$(BUILD)/$(LOAD_STAGE).odb LOAD_SPEF=$(LOAD_SPEF_$(LOAD_STAGE)) CLOCKS_BUILT=$(LOAD_CLOCKS_$(LOAD_STAGE)) \
	    LOAD_OUT=$(BUILD)/reports/load_stages_$(LOAD_STAGE).txt \
	    $(PNR_RUN) scripts/load_stages.tcl > $(BUILD)/logs/load_stages_$(LOAD_STAGE).log 2>&1 \
	    || { tail -20 $(BUILD)/logs/load_stages_$(LOAD_STAGE).log; exit 1; }
	cat $(BUILD)/reports/load_stages_$(LOAD_STAGE).txt

# cell area by area of the floorplan (spine, channels, bands) and by unit, of a stage's DEF
.PHONY: area-report
AREA_STAGE ?= place
area-report: $(BUILD)/$(AREA_STAGE).def
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	AREA_STAGE=$(AREA_STAGE) AREA_OUT=$(BUILD)/reports/area_$(AREA_STAGE).txt openroad -no_splash -exit scripts/area_report.tcl \
	    > $(BUILD)/logs/area_$(AREA_STAGE).log 2>&1 || { tail -20 $(BUILD)/logs/area_$(AREA_STAGE).log; exit 1; }
	cat $(BUILD)/reports/area_$(AREA_STAGE).txt

# Every endpoint's slack in the flow's last reading of the final layout against the sign-off timer's, from the
# level's last whole sign-off run, which must have judged this final layout: no offset above the recorded maximum
# of the matched set-up (tools/endpoint_slacks.tcl, scripts/endpoint_offsets.py). Only a level timed with the
# matched set-up can be compared. The probe shifts every flow slack by 0.1 ns and must fail.
.PHONY: check-endpoints check-endpoints-probe
ENDPOINT_SLACKS = $(BUILD)/reports/endpoint_slacks.tsv
ENDPOINT_SIGNOFF_RUN = build/signoff/$(DESIGN)
ENDPOINT_THREADS = 4

check-endpoints: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	test '$(PNR_TIMING_HOOK)' = '$(PNR_TIMING_HOOK_MATCHED)' \
	    || { echo "endpoints: FAIL, $(DESIGN) is timed with $(PNR_TIMING_HOOK), not $(PNR_TIMING_HOOK_MATCHED)"; exit 1; }
	ES_DB=$(BUILD)/final.odb ES_SPEF_SLOW=$(BUILD)/final_slow.spef ES_SPEF_FAST=$(BUILD)/final_fast.spef \
	    ES_HOOK=$(PNR_TIMING_HOOK) ES_OUT=$(ENDPOINT_SLACKS) \
	    $(call PNR_SESSION,$(ENDPOINT_THREADS)) tools/endpoint_slacks.tcl > $(BUILD)/logs/endpoint_slacks.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/endpoint_slacks.log; exit 1; }
	$(PYTHON_EXE) scripts/endpoint_offsets.py --endpoints $(ENDPOINT_SLACKS) --signoff $(ENDPOINT_SIGNOFF_RUN) \
	    --layout $(BUILD)/final.def $(BUILD)/final.gds --name $(DESIGN) 2>&1 | tee $(BUILD)/logs/check_endpoints.log
	grep -q '^endpoints: PASS' $(BUILD)/logs/check_endpoints.log

check-endpoints-probe: $(BUILD)/final.gds
	mkdir -p $(BUILD)/logs
	awk -F'\t' 'BEGIN { OFS = "\t" } { $$3 = sprintf("%.4f", $$3 + 0.1); print }' $(ENDPOINT_SLACKS) \
	    > $(BUILD)/logs/endpoint_slacks_shifted.tsv
	status=0; $(PYTHON_EXE) scripts/endpoint_offsets.py --endpoints $(BUILD)/logs/endpoint_slacks_shifted.tsv \
	    --signoff $(ENDPOINT_SIGNOFF_RUN) --layout $(BUILD)/final.def $(BUILD)/final.gds --name $(DESIGN)_shifted \
	    > $(BUILD)/logs/check_endpoints_probe.log 2>&1 || status=$$?; \
	cat $(BUILD)/logs/check_endpoints_probe.log; \
	if [ $$status -ne 0 ] && grep -q '^endpoints: FAIL, .*above the recorded maximum' $(BUILD)/logs/check_endpoints_probe.log; then \
	    echo "endpoints-probe: PASS, the shifted slacks fail"; else echo "endpoints-probe: FAIL, the shifted slacks pass"; exit 1; fi
