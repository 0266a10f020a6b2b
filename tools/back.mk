# scan shift simulation: Poppy with the kit's cell and memory models, without their (zero) delays
SCAN_SIM_RUN = poppy sim -nospecify
