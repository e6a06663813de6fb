# Simulator commands of the netlist checks

SIM_THREADS = 4
SIM_DIR = build/verif
SIM_CELL_DIR = $(SIM_DIR)/cells
SIM_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELL_MODELS = $(SIM_CELL_DIR)/asap7_R.v $(SIM_CELL_DIR)/asap7_L.v $(SIM_CELL_DIR)/asap7_SL.v
# the dictionary's model: the parity derivative's settings name its own
SIM_DICT_MODEL = tb/macros/fakeram7_256x32.v
SIM_MACRO_MODELS = $(SIM_DICT_MODEL) tb/macros/fakeregfile_64x64.v

# four states from X, cells without delays or timing checks
SIM_RUN = $(SIM) sim -nospecify --threads $(SIM_THREADS) --seed 1

# cell models of each threshold voltage, copied from the kit at run time
# The kit models only the R cells, so the L and SL copies take the same function under their names.
# The kit's dff.v is left out, since it defines the plain flops a second time.
$(SIM_CELL_MODELS) &: $(wildcard $(SIM_KIT_CELLS)/*.v) tools/sim.mk
	@mkdir -p $(SIM_CELL_DIR)
	cat $(SIM_KIT_CELLS)/asap7sc7p5t_*.v $(SIM_KIT_CELLS)/empty.v > $(SIM_CELL_DIR)/asap7_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SIM_CELL_DIR)/asap7_R.v > $(SIM_CELL_DIR)/asap7_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $(SIM_CELL_DIR)/asap7_R.v > $(SIM_CELL_DIR)/asap7_SL.v
