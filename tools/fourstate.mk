# four-state simulation of the reset check: poppy compiles and runs the files named after it
FOURSTATE_RUN = poppy sim --top zbs_fourstate_tb --seed 1 --threads 1 -DFUNCTIONAL --timescale 1ns/1ps
