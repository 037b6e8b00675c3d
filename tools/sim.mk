SIMULATOR := poppy
MODEL_TOOL := yosys

# four-state run of a bench, $(call SIMULATE,TOP,DEFINES,LIBRARY FOLDERS,FILES)
# The kit's SRAM models take their functional form without timing checks.
SIMULATE = $(SIMULATOR) sim --top $(1) $(addprefix -D,FUNCTIONAL $(2)) $(foreach dir,$(3),-y $(dir)) +libext+.sv \
	--threads $(THREADS) --build-threads $(THREADS) $(4)

# two-state build of a netlist bench, $(call SIMULATE_NETLIST,TOP,DEFINES,FOLDER,FILES), and its program
# Flops start from random values.
SIMULATE_NETLIST = $(SIMULATOR) verilate --binary --timing --top-module $(1) $(addprefix -D,$(2)) -Mdir $(3) \
	-j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(4)
NETLIST_BENCH = $(2)/V$(1) +verilator+rand+reset+2

# cell models and macro shells from Liberty, $(call LIBERTY_MODELS,CELL LIBERTY,MACRO LIBERTY,CELLS,MACROS)
# Liberty gives no function for a clock gate, so that model comes from the project.
LIBERTY_MODELS = $(MODEL_TOOL) -q -p "read_liberty -ignore_miss_func $(1); read_liberty -lib $(2); \
	write_verilog -noattr $(3); write_verilog -noattr -blackboxes $(4)"

# four-state run of a netlist bench with the kit's cell models, $(call SIMULATE_GATES,TOP,DEFINES,INCLUDE FOLDERS,FILES)
# Specify blocks are left out, so the netlist runs by cycles as the RTL does.
SIMULATE_GATES = $(SIMULATOR) sim --top $(1) $(addprefix -D,FUNCTIONAL $(2)) $(addprefix +incdir+,$(3)) -nospecify \
	--threads $(THREADS) --build-threads $(THREADS) $(4)
