# hand-off files made from the final layout and the checkout, beside the views of flow/back.mk:
#   $(HANDOFF)/$(DESIGN)_acc_loop.txt   the acc_loop group's worst setup and hold path, slow and fast corner
# `make finish` also writes the loop report.

.PHONY: loop-report

loop-report: $(HANDOFF)/$(DESIGN)_acc_loop.txt
finish: loop-report

# the finish stage (or the ECO through it) writes the database and parasitics together with the GDS
FINAL_FILES = $(BUILD)/final.odb $(BUILD)/final_slow.spef $(BUILD)/final_fast.spef
$(FINAL_FILES): $(BUILD)/final.gds ;

# The loop report: one laypnr session a corner (scripts/loop_report.tcl), on the final database and that
# corner's extracted parasitics, with the functional constraints and the flow's timing hook as the stages
# load them. LOOP_GROUP names the path group; a group with no path fails the session.
LOOP_GROUP ?= acc_loop
LOOP_CORNERS = slow fast
LOOP_INPUTS = $(FINAL_FILES) scripts/loop_report.tcl $(SDC_FUNC) $(PNR_TIMING_HOOK) tools/tools.mk $(SLOW_LIBS) $(FAST_LIBS)
$(eval $(call stamp,loop_report,$(LOOP_INPUTS),$(PNR_RUN) $(LOOP_GROUP) $(LOOP_CORNERS)))

$(HANDOFF)/$(DESIGN)_acc_loop.txt: $(BUILD)/loop_report.sum
	rm -f $@
	mkdir -p $(BUILD)/logs $(BUILD)/reports $(HANDOFF)
	for corner in $(LOOP_CORNERS); do \
	    LOOP_CORNER=$$corner LOOP_GROUP=$(LOOP_GROUP) LOOP_DB=$(BUILD)/final.odb LOOP_SPEF=$(BUILD)/final_$$corner.spef \
	    LOOP_OUT=$(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt \
	    $(PNR_RUN) scripts/loop_report.tcl > $(BUILD)/logs/loop_report_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/logs/loop_report_$$corner.log; exit 1; }; \
	    test $$(grep -c '^Path Group: $(LOOP_GROUP)$$' $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt) -eq 2 \
	        || { echo "loop-report: fail, $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt does not hold a setup and a hold path of $(LOOP_GROUP)"; exit 1; }; \
	done
	{ echo "Path group $(LOOP_GROUP) of mode func: worst setup and hold path at each corner, written by"; \
	  echo "scripts/loop_report.tcl in laypnr (make loop-report), one session a corner; do not edit."; \
	  echo "Timed by the layout tool with the flow's timing hook ($(PNR_TIMING_HOOK)), not by the sign-off timer."; \
	  echo "Inputs:"; sha256sum $(FINAL_FILES) $(SDC_FUNC) | sed 's/^/  /'; echo; \
	  for corner in $(LOOP_CORNERS); do cat $(BUILD)/reports/$(LOOP_GROUP)_$$corner.txt; echo; done; } > $@.new
	mv $@.new $@
	grep -E '^corner|slack \(' $@
