# Simulator command of the project's own checks. The netlist runs on the kit's cell models with their specify
# blocks off, so it starts from X and shifts with zero delays.
CHECK_SIM = poppy sim -nospecify --threads $(CHECK_THREADS)
