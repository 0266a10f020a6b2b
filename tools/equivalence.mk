# equivalence of the netlists with the RTL: the seven memories are compared at their pins
EQCHECK_RUN = eqcheck
EQCHECK_THREADS = 4
EQCHECK_BUDGET = 900
REF_RUN = gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS))

# eqcheck refuses paths through a symbolic link and inputs in its working folder, so each job runs in
# the real folder behind build/ and reads its inputs from the folder in/ below it
EQCHECK_DIR = $(shell realpath -m $(BUILD))/eq
EQCHECK_DATABASE ?= $(BUILD)/place.odb

comma = ,
empty =
space = $(empty) $(empty)
EQCHECK_LIBERTY = $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(realpath $(SLOW_LIBS))))

.PHONY: equivalence equivalence-synth

# reference and job file of one job; $(1) is the job's folder, $(2) the options of the reference
define eqcheck_prepare
	rm -rf $(1)
	mkdir -p $(1)/in $(BUILD)/logs
	$(REF_RUN) $(2) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQCHECK_LIBERTY)|" -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	    -e "s|@BUDGET@|$(EQCHECK_BUDGET)|" tools/eqcheck_job.yaml > $(1)/job.yaml
endef

# only exit 0 passes: 1 is a difference, 2 no answer within the budget, 3 to 5 a refused input or job
define eqcheck_prove
	cd $(1) && $(EQCHECK_RUN) --config job.yaml 2>&1 | tee $(abspath $(BUILD))/logs/$(2).log
endef

# the placed, scan-inserted netlist in functional mode, without the scan outputs
equivalence: $(EQCHECK_DATABASE) $(SLOW_LIBS)
	$(call eqcheck_prepare,$(EQCHECK_DIR)/place,--remove-port scan_out)
	EQCHECK_DATABASE=$(EQCHECK_DATABASE) EQCHECK_NETLIST=$(EQCHECK_DIR)/place/in/net.v $(PNR_RUN) tools/eqcheck_netlist.tcl \
	    > $(EQCHECK_DIR)/place/netlist.log 2>&1 || { tail -20 $(EQCHECK_DIR)/place/netlist.log; exit 1; }
	$(call eqcheck_prove,$(EQCHECK_DIR)/place,eqcheck)

# the synthesised netlist, whose scan outputs are still tied low as in the RTL
equivalence-synth: $(BUILD)/synth.v $(SLOW_LIBS)
	$(call eqcheck_prepare,$(EQCHECK_DIR)/synth,)
	cp $(BUILD)/synth.v $(EQCHECK_DIR)/synth/in/net.v
	$(call eqcheck_prove,$(EQCHECK_DIR)/synth,eqcheck_synth)
