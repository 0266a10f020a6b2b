# synthesis: gatesyn runs tools/synth.tcl, with its settings from the environment
SYNTH_RUN = gatesyn tools/synth.tcl

# placement and routing: laypnr runs the flow's Tcl, one script a stage
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit

# laypnr's own timing settings, sourced by the flow after the constraints
export PNR_TIMING_HOOK = tools/timing_aim.tcl
