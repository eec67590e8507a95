# Simulator command of the project's own checks. The netlist runs on the kit's cell models with their specify
# blocks off, so it starts from X and shifts with zero delays.
CHECK_SIM = poppy sim -nospecify --threads $(CHECK_THREADS)

# Tracks over the adjusted capacity left to detailed routing, from the global router's messages in its log
overflow_check = $(RUN_CHECK) overflow $(2)/overflow.log '^first|^into' $(CHECK_PYTHON) tools/grt_overflow.py $(1)

# Compiled simulation of a large netlist: the simulator's Verilator-compatible mode
CHECK_COMPILE = poppy verilate --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style
