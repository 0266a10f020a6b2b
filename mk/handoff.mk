# hand-off files made from the final layout and the checkout, beside the views of flow/back.mk:
#   $(HANDOFF)/$(DESIGN)_acc_loop.txt   the acc_loop group's worst setup and hold path, slow and fast corner
#   $(HANDOFF)/$(DESIGN)_sustained.txt  the bench's sustained-run figures, with the commit and the command
# `make finish` also writes the loop report; `make handoff` writes both; `make signoff` calls `make handoff`.
# `make check-handoff` checks the hand-off views for the cell name HANDOFF_CELL (scripts/check_handoff.py),
# and `make check-handoff-probe` runs that check on bad copies of them.

.PHONY: handoff loop-report sustained-figures check-handoff check-handoff-probe

handoff: finish sustained-figures loop-report
loop-report: $(HANDOFF)/$(DESIGN)_acc_loop.txt
sustained-figures: $(HANDOFF)/$(DESIGN)_sustained.txt
# the frozen levels' loop report is the layout tool's, written with the final layout; an ECO's and that of a level
# laid out from a patched copy (the speed grade, zbs_120) is the sign-off timer's, written after the whole sign-off run
LOOP_BY_SIGNOFF = $(if $(ECO)$(filter $(LEVEL),$(SOURCE_LEVELS)),1,)
ifeq ($(LOOP_BY_SIGNOFF),)
finish: loop-report
endif

# the finish stage (or the ECO through it) writes the database and parasitics together with the GDS
FINAL_FILES = $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
$(FINAL_FILES): $(BUILD)/final.gds ;

# The loop report: one layout tool session a corner (scripts/loop_report.tcl), on the final database and that
# corner's extracted parasitics, with the functional constraints and the flow's timing hook as the stages
# load them. LOOP_GROUP names the path group; a group with no path fails the session. The report goes to
# $(BUILD)/views/, and its hand-off copy gets a first line 'cell HANDOFF_CELL' where the hand-off cell is
# not the RTL top (scripts/handoff_names.py), since the report names no cell.
LOOP_GROUP ?= acc_loop
LOOP_CORNERS = slow fast
LOOP_INPUTS = $(FINAL_FILES) scripts/loop_report.tcl $(SDC_FUNC) $(PNR_TIMING_HOOK) tools/tools.mk $(SLOW_LIBS) $(FAST_LIBS)
$(eval $(call stamp,loop_report,$(LOOP_INPUTS),$(PNR_RUN) $(LOOP_GROUP) $(LOOP_CORNERS) $(HANDOFF_CELL)))

ifeq ($(LOOP_BY_SIGNOFF),)
$(HANDOFF)/$(DESIGN)_acc_loop.txt: $(BUILD)/loop_report.sum
	rm -f $@
	mkdir -p $(BUILD)/logs $(BUILD)/reports $(BUILD)/views $(HANDOFF)
	for corner in $(LOOP_CORNERS); do \
	    LOOP_CORNER=$$corner LOOP_GROUP=$(LOOP_GROUP) LOOP_DB=$(BUILD)/final.odb LOOP_SPEF=$(BUILD)/final_$$corner.spef \
	    LOOP_OUT=$(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt \
	    $(PNR_RUN) scripts/loop_report.tcl > $(BUILD)/logs/loop_report_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/loop_report_$$corner.log; exit 1; }; \
	    test $$(grep -c '^Path Group: $(LOOP_GROUP)$$' $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt) -eq 2 \
	        || { echo "loop-report: fail, $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt does not hold a setup and a hold path of $(LOOP_GROUP)"; exit 1; }; \
	done
	{ echo "Path group $(LOOP_GROUP) of mode func: worst setup and hold path at each corner, written by"; \
	  echo "scripts/loop_report.tcl in $(PNR_NAME) (make loop-report), one session a corner; do not edit."; \
	  echo "Timed by the layout tool with the flow's timing hook ($(PNR_TIMING_HOOK)), not by the sign-off timer."; \
	  echo "Inputs:"; sha256sum $(FINAL_FILES) $(SDC_FUNC) | sed 's/^/  /'; echo; \
	  for corner in $(LOOP_CORNERS); do cat $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt; echo; done; } > $(BUILD)/views/$(@F).new
	mv $(BUILD)/views/$(@F).new $(BUILD)/views/$(@F)
	$(VIEW_NAMES) loop $(BUILD)/views/$(@F) $@ > $(BUILD)/logs/handoff_names_loop.log 2>&1 \
	    || { cat $(BUILD)/logs/handoff_names_loop.log; exit 1; }
	grep -E '^corner|slack \(' $@
else
# Under ECO and for the speed grade the report is the sign-off timer's, copied from the configuration's last
# whole run, which must have judged this final layout (scripts/loop_report_signoff.py); make signoff writes it
# after that run.
LOOP_SIGNOFF_RUN = build/signoff/$(DESIGN)$(if $(ECO),_$(ECO))
LOOP_SIGNOFF_CORNERS = slow_1p08V_125C fast_1p32V_m40C
$(HANDOFF)/$(DESIGN)_acc_loop.txt: $(LOOP_SIGNOFF_RUN)/report.json $(BUILD)/final.gds scripts/loop_report_signoff.py
	rm -f $@
	mkdir -p $(BUILD)/logs $(BUILD)/views $(HANDOFF)
	$(PYTHON_EXE) scripts/loop_report_signoff.py --run $(LOOP_SIGNOFF_RUN) --group $(LOOP_GROUP) \
	    --corners $(LOOP_SIGNOFF_CORNERS) --def $(BUILD)/final.def --gds $(BUILD)/final.gds --out $(BUILD)/views/$(@F)
	$(VIEW_NAMES) loop $(BUILD)/views/$(@F) $@ > $(BUILD)/logs/handoff_names_loop.log 2>&1 \
	    || { cat $(BUILD)/logs/handoff_names_loop.log; exit 1; }
	grep -E '^corner|slack \(' $@
endif

# The sustained run: the bench's workload run of design.json in the simulator (BENCH_RUN of tools/back.mk), on
# the RTL of the checkout with the kit's memory and cell models; rerun at every call, since the file names the
# commit that made it. A failed run leaves no figures file behind.
BENCH_TEST ?= workload
BENCH_FIGURES ?= cycles_per_iteration load_update_cycles step_cycles

$(HANDOFF)/$(DESIGN)_sustained.txt: FORCE
	rm -f $@
	mkdir -p $(BUILD)/logs $(HANDOFF)
	$(PYTHON_EXE) scripts/sustained_figures.py --design $(DESIGN_JSON) --test $(BENCH_TEST) --figures $(BENCH_FIGURES) \
	    --sim "$(BENCH_RUN)" --models $(KIT_MODELS) --log $(BUILD)/logs/bench_$(BENCH_TEST).log --out $@.new
	mv $@.new $@

# The hand-off views of the build as they are (run make finish first): each view present, the cell name
# HANDOFF_CELL at every place where a cell name stands and TOP at none, and each view equal to the tool's
# own file apart from the name (scripts/check_handoff.py says what each item compares). One PASS or FAIL
# line an item; the status follows the last line.
CHECK_HANDOFF_ARGS = --build $(BUILD) --design $(DESIGN) --top $(TOP) --cell $(HANDOFF_CELL) --pins $(PINS)
check-handoff:
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/check_handoff.py $(CHECK_HANDOFF_ARGS) 2>&1 | tee $(BUILD)/logs/check_handoff.log

# The check seen to fail: a copy of the hand-off folder in $(BUILD)/handoff_probe with the functional SDC
# left under the RTL top's name, one shape of the renamed GDS's top cell moved and the pin-order file
# missing. The check must fail on exactly these three items. Needs a build whose HANDOFF_CELL is not TOP.
check-handoff-probe:
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/check_handoff_probe.py --out $(BUILD)/handoff_probe $(CHECK_HANDOFF_ARGS) \
	    2>&1 | tee $(BUILD)/logs/check_handoff_probe.log

# The speed grade's footprint: its hand-off LEF has the outline, pins and supply straps of the frozen level zbs,
# whose final layout make builds first (scripts/check_footprint.py). check-footprint-probe runs the check on a
# copy of the LEF with the first pin's first shape moved one site (0.48 um) east, where it must fail on that
# pin alone.
FOOTPRINT_REFERENCE = build/zbs/handoff/zbs.lef
.PHONY: check-footprint check-footprint-probe footprint-reference
footprint-reference:
	$(MAKE) --no-print-directory LEVEL=zbs ECO= finish

check-footprint: $(BUILD)/final.gds footprint-reference
	mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/check_footprint.py --lef $(HANDOFF)/$(DESIGN).lef --reference $(FOOTPRINT_REFERENCE) \
	    2>&1 | tee $(BUILD)/logs/check_footprint.log

check-footprint-probe: $(BUILD)/final.gds footprint-reference
	mkdir -p $(BUILD)/logs $(BUILD)/footprint_probe
	awk '!moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; moved = 1; print "        " $$0; next } { print }' \
	    $(HANDOFF)/$(DESIGN).lef > $(BUILD)/footprint_probe/moved_pin.lef
	if $(PYTHON_EXE) scripts/check_footprint.py --lef $(BUILD)/footprint_probe/moved_pin.lef --reference $(FOOTPRINT_REFERENCE) \
	    > $(BUILD)/logs/check_footprint_probe.log 2>&1; then \
	    echo "footprint-probe: FAIL, the check passed a LEF with a moved pin"; exit 1; fi
	cat $(BUILD)/logs/check_footprint_probe.log
	test $$(grep -c '^footprint: FAIL' $(BUILD)/logs/check_footprint_probe.log) -eq 2 \
	    && grep -q '^footprint: FAIL, .* signal pins .*, 1 differ' $(BUILD)/logs/check_footprint_probe.log \
	    || { echo "footprint-probe: FAIL, the check did not fail on the moved pin alone"; exit 1; }
	echo "footprint-probe: PASS, the check failed on the one moved pin"
