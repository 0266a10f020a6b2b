# unit simulation of the AHB front end and the handshake: poppy compiles and runs the files named after it
HANDSHAKE_RUN = poppy sim --top zbs_hs_unit_tb --seed 1 --threads 1 --timescale 1ns/1ps
