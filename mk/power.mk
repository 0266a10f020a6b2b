# The power of a sign-off run by part, by unit and by the clock that reaches each flip-flop, from the run's
# power/instances.tsv, layout/final.v and report.json (scripts/power_table.py):
#   make power-table POWER_RUN=<sign-off run folder> POWER_COMMIT=<commit it was made from> POWER_TABLE=<out.rst>
# POWER_RUN_NAME is how the table names the run; the table's header gives the command with the folder left out.
.PHONY: power-table
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_COMMIT ?= HEAD
POWER_TABLE ?= $(BUILD)/reports/power_table.rst
POWER_RUN_NAME ?= the sign-off run of commit $(POWER_COMMIT)

power-table:
	mkdir -p $(dir $(POWER_TABLE))
	$(PYTHON_EXE) scripts/power_table.py --run $(POWER_RUN) --commit $(POWER_COMMIT) --out $(POWER_TABLE) \
	    --run-name '$(POWER_RUN_NAME)' \
	    --command 'make power-table POWER_RUN=<run folder> POWER_COMMIT=$(POWER_COMMIT) POWER_TABLE=$(POWER_TABLE)'

# each bad copy of the run folder must make the table script fail (tests/power_table/bad_inputs.sh)
.PHONY: power-table-bad-inputs
power-table-bad-inputs:
	mkdir -p $(BUILD)/logs
	tests/power_table/bad_inputs.sh $(POWER_RUN) $(POWER_COMMIT) $(BUILD)/power_bad 2>&1 | tee $(BUILD)/logs/power_table_bad.log

# The load-enable duty of every listed register bank and of every zbs_icg instance over the bench's workload
# run, with the probe bound into the design (scripts/enable_duty.py, tests/duty/zbs_duty_probe.sv), in the run
# that mk/handoff.mk's sustained-figures target makes. DUTY_TABLE is the generated table. DUTY_GATES_ONLY=1 counts
# only the zbs_icg instances, for an RTL whose banks the script's list (release 1.1's) does not name.
.PHONY: enable-duty
DUTY_TABLE ?= $(BUILD)/reports/enable_duty.rst
DUTY_TSV ?= $(BUILD)/reports/enable_duty.tsv

enable-duty:
	mkdir -p $(BUILD)/logs $(BUILD)/reports $(BUILD)/duty $(dir $(DUTY_TABLE))
	$(PYTHON_EXE) scripts/enable_duty.py --design $(DESIGN_JSON) --test $(BENCH_TEST) --sim "$(BENCH_RUN)" \
	    --models $(KIT_MODELS) --probe tests/duty/zbs_duty_probe.sv --work $(BUILD)/duty \
	    --out $(DUTY_TABLE) --tsv $(DUTY_TSV) $(if $(DUTY_GATES_ONLY),--gates-only) \
	    --command 'make enable-duty DUTY_TABLE=$(DUTY_TABLE) DUTY_TSV=$(DUTY_TSV)$(if $(DUTY_GATES_ONLY), DUTY_GATES_ONLY=1)' 2>&1 | tee $(BUILD)/logs/enable_duty.log

# each bad run (time-out, a bank with no count, no BENCH PASS) must make the duty script fail
.PHONY: enable-duty-bad-inputs
enable-duty-bad-inputs:
	mkdir -p $(BUILD)/logs
	tests/duty/bad_inputs.sh $(BUILD)/duty_bad "$(BENCH_RUN)" $(KIT_MODELS) 2>&1 | tee $(BUILD)/logs/enable_duty_bad.log

# the saving that clock gates on the banks' own enables would give, from a sign-off run's power and the duty
# counts of make enable-duty (scripts/gating_estimate.py)
.PHONY: gating-estimate
GATING_DUTY ?= $(DUTY_TSV)
GATING_TABLE ?= $(BUILD)/reports/gating_estimate.rst

gating-estimate:
	mkdir -p $(dir $(GATING_TABLE))
	$(PYTHON_EXE) scripts/gating_estimate.py --run $(POWER_RUN) --run-name '$(POWER_RUN_NAME)' --duty $(GATING_DUTY) \
	    --out $(GATING_TABLE) \
	    --command 'make gating-estimate POWER_RUN=<run folder> POWER_COMMIT=$(POWER_COMMIT) GATING_DUTY=$(GATING_DUTY) GATING_TABLE=$(GATING_TABLE)'
