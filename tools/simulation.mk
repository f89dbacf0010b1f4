# the simulator, four-state, on a file list with the testbench module tb as top
SIM_TIMEOUT ?= 1800
SIM_SEED ?= 1
SIMULATE = timeout $(SIM_TIMEOUT) $(POPPY) sim --top tb --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  --timescale 1ns/1ps -f
# netlists run without the cells' timing paths and checks
SIMULATE_NETLIST = timeout $(SIM_TIMEOUT) $(POPPY) sim --top tb --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  -nospecify -f
# netlists with the delays and timing checks of an SDF file, see simulate_sdf.sh
SIMULATE_SDF = env SIM_TIMEOUT=$(SIM_TIMEOUT) SIM_SEED=$(SIM_SEED) TOOL_THREADS=$(TOOL_THREADS) POPPY=$(POPPY) \
  sh tools/simulate_sdf.sh
# the testbench l2t_tb on the RTL, four-state, for the project's checks of the bench itself
SIMULATE_BENCH = timeout $(SIM_TIMEOUT) $(POPPY) sim --top l2t_tb --seed $(SIM_SEED) --threads $(TOOL_THREADS) \
  --timescale 1ns/1ps -f
