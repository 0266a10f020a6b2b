# scan shift simulation: Poppy with the kit's cell and memory models, without their (zero) delays
SCAN_SIM_RUN = poppy sim -nospecify

# the bench's simulation (sustained figures, enable duty, tests/probes/run_probe.sh): Poppy with the
# functional models and unit delays, one thread, seed 1
BENCH_RUN = poppy sim --seed 1 --threads 1 -DFUNCTIONAL -DUNIT_DELAY=

# a laypnr session of one script outside the stages, its thread count the argument: $(call PNR_SESSION,4)
PNR_SESSION = laypnr -threads $(1) -no_splash -exit

# laypnr's name in the hand-off loop report's head
PNR_NAME = laypnr

# laypnr's own options of the ECO stages, sourced by flow/functional_eco.tcl
export PNR_ECO_HOOK = tools/laypnr_eco.tcl
# the layout tool's timing settings that read as the sign-off timer (runs/timer-correlation.rst), sourced in place
# of PNR_TIMING_HOOK by the speed grade zbs_150 and by every ECO build
PNR_TIMING_HOOK_MATCHED = tools/timing_matched.tcl
