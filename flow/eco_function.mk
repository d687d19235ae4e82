# Functional ECO: the patched RTL resynthesized, then patched into a routed
# variant as a variant of its own

ECO_FROM ?= base
ECO_FUNCTION_TO ?= $(ECO_FROM)_function
ECO_FUNCTION_RTL ?= $(MECC_ROOT)/build/eco/rtl
ECO_FUNCTION_THREADS ?= 4
ECO_CELL_BUDGET ?= 300

ECO_FUNCTION_SYNTH = $(ECO_FUNCTION_TO)_synth
ECO_FUNCTION_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FUNCTION_SYNTH)
ECO_FUNCTION_FROM_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FROM)
ECO_FUNCTION_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FUNCTION_TO)
ECO_FUNCTION_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_TO) NUM_CORES=$(ECO_FUNCTION_THREADS)

.PHONY: eco-function eco-function-synth eco-function-count

# The new netlist comes from the project's own synthesis of the patched copy
eco-function-synth:
	test -f $(ECO_FUNCTION_RTL)/mecc.sv
	$(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_SYNTH) MECC_RTL=$(ECO_FUNCTION_RTL) synth

# The variant keeps the new netlist as its synthesis result, which sign-off
# compares with the layout, and the report and GDS steps then run on it.
eco-function: eco-function-synth $(ECO_FUNCTION_FROM_RESULTS)/6_final.odb
	mkdir -p $(ECO_FUNCTION_RESULTS)
	cp $(ECO_FUNCTION_SYNTH_RESULTS)/1_2_yosys.v $(ECO_FUNCTION_SYNTH_RESULTS)/1_2_yosys.sdc \
	  $(ECO_FUNCTION_SYNTH_RESULTS)/clock_period.txt $(ECO_FUNCTION_RESULTS)/
	rm -f $(ECO_FUNCTION_RESULTS)/6_1_fill.* $(ECO_FUNCTION_RESULTS)/6_final.*
	$(ECO_FUNCTION_ORFS) ECO_FROM=$(ECO_FROM) ECO_CELL_BUDGET=$(ECO_CELL_BUDGET) \
	  ECO_NETLIST=$(ECO_FUNCTION_SYNTH_RESULTS)/1_synth.odb run \
	  RUN_SCRIPT=$(MECC_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_function
	$(ECO_FUNCTION_ORFS) do-6_report do-gds
	cp $(ECO_FUNCTION_RESULTS)/6_1_fill.sdc $(ECO_FUNCTION_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-function-count

# Cells added, moved and removed against the start database
eco-function-count:
	ECO_COUNT_START=$(ECO_FUNCTION_FROM_RESULTS)/6_final.odb \
	ECO_COUNT_FINAL=$(ECO_FUNCTION_RESULTS)/6_final.odb \
	ECO_COUNT_BUDGET=$(ECO_CELL_BUDGET) \
	openroad -exit -no_init -no_splash $(MECC_ROOT)/checks/eco_count.tcl
