# Simulator commands of the project's own checks

# four-state simulation, with the kit's cell models at zero delay
XPROP_SIM := poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# gate-level runs of a layout netlist, from unknown flops, at zero delay
OCC_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=
SCAN_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=

# lines of the simulator's own that the logs leave out
SIM_NOISE := warning

# receive chain units against the reference cases, at RTL
RECEIVE_SIM = poppy sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=
