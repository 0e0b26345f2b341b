# Simulator command of the project's own checks

# four-state simulation, with the kit's cell models at zero delay
XPROP_SIM := poppy sim --threads 4 --build-threads 4 --seed 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY=
