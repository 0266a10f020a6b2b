SHELL = bash
.SHELLFLAGS = -o pipefail -ec

# The level: zbs, the frozen outline (the default), or zbs_compact, the same netlist in the outline that the
# freeze's rule gives for it, or zbs_150, the speed grade at 150 MHz in the outline of zbs, or zbs_120, the
# released function laid out anew at 120 MHz in the outline of zbs. Each level has its own settings file and
# build folder, and reads no other's.
LEVEL ?= zbs
LEVELS = zbs zbs_compact zbs_150 zbs_120
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is '$(LEVEL)'; the levels are $(LEVELS))
endif
DESIGN = $(LEVEL)

# The speed grade zbs_150 has release 1.5's function: the RTL and bench of the ECO eco1's patched copy
# (make ECO=eco1 eco-source), its own constraints for clk at 6.667 ns and its own timing set-up of the layout
# tool. It is a level of its own, not an ECO of a frozen layout.
GRADES = zbs_150

# The levels laid out afresh from an ECO's patched copy (make ECO=E eco-source), each with its design file: the
# speed grade from eco1's, zbs_120 from eco2's at the functional constraints of zbs (clk 8.333 ns).
SOURCE_LEVELS = zbs_150 zbs_120
LEVEL_SOURCE_zbs_150 = eco1
LEVEL_SOURCE_zbs_120 = eco2
LEVEL_DESIGN_JSON_zbs_150 = eco/zbs_150_design.json
LEVEL_DESIGN_JSON_zbs_120 = eco/eco2_design.json
LEVEL_SOURCE = $(LEVEL_SOURCE_$(LEVEL))

# A functional ECO on a released final database (ECO=eco1, eco2 or eco3): the RTL and bench are the checkout's
# with the ECO's patches applied in order, in a copy of their own (mk/eco.mk), and the ECO's stages have a build
# folder of their own beside the start's, which they read but never write. eco1 starts from the frozen levels;
# eco2 stacks on eco1 and starts from eco1's layouts and from the speed grade, whose function is eco1's; eco3
# starts from the level zbs_120, whose function is eco2's.
ECOS = eco1 eco2 eco3
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES_eco3 = eco/eco1.patch eco/eco2.patch eco/eco3.patch
ECOS_zbs = eco1 eco2
ECOS_zbs_compact = eco1 eco2
ECOS_zbs_150 = eco2
ECOS_zbs_120 = eco3
# the ECO whose layout an ECO starts from at a level (none: the level's own)
ECO_BASE_eco1 =
ECO_BASE_eco2 = $(if $(filter $(LEVEL),$(GRADES)),,eco1)
ECO_BASE_eco3 =
ECO ?=
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS_$(LEVEL))),)
$(error ECO is '$(ECO)' at the level $(LEVEL), which takes $(ECOS_$(LEVEL)))
endif
export BUILD = build/$(DESIGN)_$(ECO)
export RTL_FILES = $(patsubst rtl/%,build/$(ECO)/src/rtl/%,$(sort $(wildcard rtl/*.v)))
# the speed grade's ECO has a design file of its own, with the grade's clock and constraints
DESIGN_JSON = eco/$(if $(filter $(LEVEL),$(GRADES)),$(DESIGN)_)$(ECO)_design.json
else ifneq ($(filter $(LEVEL),$(SOURCE_LEVELS)),)
export BUILD = build/$(DESIGN)
export RTL_FILES = $(patsubst rtl/%,build/$(LEVEL_SOURCE)/src/rtl/%,$(sort $(wildcard rtl/*.v)))
DESIGN_JSON = $(LEVEL_DESIGN_JSON_$(LEVEL))
else
export BUILD = build/$(DESIGN)
export RTL_FILES = $(sort $(wildcard rtl/*.v))
DESIGN_JSON = design.json
endif
FROZEN_BUILD = build/$(DESIGN)
ECO_BASE = $(ECO_BASE_$(ECO))
ECO_START_BUILD = build/$(DESIGN)$(if $(ECO_BASE),_$(ECO_BASE))
# the ECO's synthesis: the frozen script and settings on its patched copy, for the speed grade at its own
# constraints in a folder of its own
ECO_SYNTH_DIR = $(if $(filter $(LEVEL),$(GRADES)),build/$(ECO)_$(LEVEL),build/$(ECO))
ECO_SYNTH = $(ECO_SYNTH_DIR)/synth.v
export LEVEL_SETTINGS = flow/levels/$(DESIGN).tcl
export TOP = zbs_top
# the cell name of the hand-off views: the RTL's top for zbs, the level's own name for the derivative, so
# that both can sit in one library; zbs_120 takes the place of zbs_eco2 (the chip's zbs_top) and keeps its name
HANDOFF_CELL_zbs = zbs_top
HANDOFF_CELL_zbs_compact = zbs_compact
HANDOFF_CELL_zbs_150 = zbs_150
HANDOFF_CELL_zbs_120 = zbs_top
export HANDOFF_CELL = $(HANDOFF_CELL_$(DESIGN))
export THREADS ?= 8

# the speed grade's functional constraints carry its clock; shift mode runs at 25 MHz at every level
export SDC_FUNC = $(if $(filter $(LEVEL),$(GRADES)),constraints/$(DESIGN)_func.sdc,constraints/zbs_func.sdc)
export SDC_SHIFT = constraints/zbs_shift.sdc
export PINS = flow/zbs.pins

# kit views, the same as the sign-off reads
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(BUILD)/kit/$(macro)_slow_1p08V_125C.lib)
export FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(foreach macro,$(MACROS),$(BUILD)/kit/$(macro)_fast_1p32V_m55C.lib)
export RC_SCRIPT = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# cells kept out of synthesis and repair: clock gates other than the instantiated ones, latches, bus
# keepers and three-state drivers, and the 2x reset flip-flop that the kit's OpenROAD platform also bars
export DONT_USE = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll* \
                  sg13g2_dfrbp_2 sg13g2_sdfrbp_2

include tools/tools.mk
include mk/checks.mk

# The timing set-up of the layout tool that reads as the sign-off timer (PNR_TIMING_HOOK_MATCHED of tools/back.mk,
# runs/timer-correlation.rst) is that of the levels laid out from a patched copy; the frozen levels keep theirs,
# the aim with its defaults.
ifneq ($(filter $(LEVEL),$(SOURCE_LEVELS)),)
export PNR_TIMING_HOOK = $(PNR_TIMING_HOOK_MATCHED)
endif
# The set-up of the timing reports that close the ECO stage and the finish of an ECO build: the matched one, so
# that an ECO is judged and repaired against the sign-off timer's slack (runs/eco-timer.rst). The stages' layout
# steps keep their level's set-up, since the router's result depends on it; elsewhere the report takes the
# stages' set-up.
export PNR_REPORT_HOOK = $(if $(ECO),$(PNR_TIMING_HOOK_MATCHED),$(PNR_TIMING_HOOK))

# such a level's sources are the ECO's patched copy, made again whenever the checkout or the patches change
ifneq ($(filter $(LEVEL),$(SOURCE_LEVELS)),)
ifeq ($(ECO)$(ECO_SYNTH_RUN),)
.PHONY: level-source
level-source:
	$(MAKE) --no-print-directory ECO=$(LEVEL_SOURCE) LEVEL=zbs eco-source
$(RTL_FILES): level-source ;
endif
endif

.PHONY: synth floorplan place pictures doc-picture check-floorplan FORCE
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

# The memories' Liberty gives the read-data load limit as 6.4e-14 in picofarads, where its delay tables run to
# 0.064 pF; the flow reads copies with the limit that the tables show.
$(BUILD)/kit/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

# a stage's stamp is rewritten only when the content of its inputs or its settings change
define stamp
$(BUILD)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include flow/back.mk

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(TOP) $(SYNTH_RUN) $(DONT_USE)))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(SYNTH_RUN) > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }

FLOORPLAN_INPUTS = $(BUILD)/synth.v $(LEVEL_SETTINGS) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl $(PINS) tools/tools.mk \
                   $(SLOW_LIBS) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(PNR_RUN)))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/floorplan.tcl > $(BUILD)/logs/floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/floorplan.log; exit 1; }

PLACE_INPUTS = $(BUILD)/floorplan.odb $(LEVEL_SETTINGS) flow/place.tcl flow/scan.tcl flow/fanout_trees.tcl $(SDC_FUNC) $(PNR_TIMING_HOOK) tools/tools.mk \
               $(SLOW_LIBS) $(RC_SCRIPT)
$(eval $(call stamp,place,$(PLACE_INPUTS),$(PNR_RUN) $(DONT_USE)))

$(BUILD)/place.odb: $(BUILD)/place.sum
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(PNR_RUN) flow/place.tcl > $(BUILD)/logs/place.log 2>&1 || { tail -20 $(BUILD)/logs/place.log; exit 1; }

# pictures of the placed layout, and the check of floorplan and scan against their targets
pictures: $(BUILD)/place.odb
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pictures.tcl > $(BUILD)/logs/pictures.log 2>&1 || { tail -20 $(BUILD)/logs/pictures.log; exit 1; }

# the README's picture: the final layout's cells and macros, 640 pixels wide
doc-picture: $(BUILD)/final.gds
	$(MAKE) pictures PICTURE_STAGE=final
	convert $(BUILD)/pictures/final_layout.png -resize 640x412 -colors 256 PNG8:doc/pictures/$(notdir $(BUILD))_layout.png

check-floorplan: $(BUILD)/place.odb
	CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log
	CHECK_STAGE=place openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_place.log

FORCE:
include tools/equivalence.mk
include mk/ci.mk
include mk/handoff.mk
include mk/power.mk
include mk/eco.mk
