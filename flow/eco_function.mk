# Functional ECO: the patched RTL resynthesized, then patched into a routed
# variant as a variant of its own

ECO_FROM ?= base
ECO_FUNCTION_TO ?= $(ECO_FROM)_function
ECO_FUNCTION_RTL ?= $(MECC_ROOT)/build/eco/rtl
ECO_FUNCTION_THREADS ?= 8
ECO_CELL_BUDGET ?= 300
# Setup margin of the patch's repair on estimates, in ps: the base
# revision's timing ECO rounds lost 18 to 34 ps from their estimates to
# routing (runs/12-release.rst, runs/13-release.rst).
ECO_FUNCTION_SETUP_MARGIN ?= 40

# Units whose RTL the patch changes, the top included
ECO_FUNCTION_UNITS ?= $(shell sed -n 's|^+++ b/rtl/\(.*\)\.sv.*|\1|p' $(MECC_ROOT)/eco/rtl.patch)

ECO_FUNCTION_RESYNTH = $(ECO_FUNCTION_TO)_resynth
ECO_FUNCTION_SYNTH = $(ECO_FUNCTION_TO)_synth
ECO_FUNCTION_RESYNTH_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FUNCTION_RESYNTH)
ECO_FUNCTION_SYNTH_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FUNCTION_SYNTH)
ECO_FUNCTION_FROM_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FROM)
ECO_FUNCTION_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FUNCTION_TO)
ECO_FUNCTION_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_TO) NUM_CORES=$(ECO_FUNCTION_THREADS)

.PHONY: eco-function eco-function-synth eco-function-count eco-function-frozen eco-function-frozen-test

# The revision's synthesis netlist is the start's own 1_2_yosys.v with the
# modules of the changed units taken from a synthesis of the patched copy.
# Synthesis keeps one module per unit, so every unit that the patch leaves
# alone stays gate for gate as the layout was built from it, and the
# equivalence check and the patch compare only the changed units.
eco-function-synth: $(ECO_FUNCTION_FROM_RESULTS)/1_2_yosys.v
	test -f $(ECO_FUNCTION_RTL)/mecc.sv
	test -n "$(ECO_FUNCTION_UNITS)"
	$(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_RESYNTH) MECC_RTL=$(ECO_FUNCTION_RTL) synth
	mkdir -p $(ECO_FUNCTION_SYNTH_RESULTS)
	awk -v units="$(ECO_FUNCTION_UNITS)" ' \
	  BEGIN { count = split(units, list, " "); for (i = 1; i <= count; i++) changed[list[i]] = 1 } \
	  FNR == 1 { file++ } \
	  /^\(\*/ { held[++holding] = $$0; next } \
	  /^module / { \
	    name = $$0; sub(/^module /, "", name); sub(/ *\(.*/, "", name); \
	    unit = name; sub(/^\\/, "", unit); sub(/\$$.*/, "", unit); inside = unit in changed \
	  } \
	  file == 1 && inside { \
	    for (i = 1; i <= holding; i++) text[name, ++lines[name]] = held[i]; \
	    text[name, ++lines[name]] = $$0 \
	  } \
	  file == 1 { holding = 0; if (/^endmodule/) inside = 0; next } \
	  inside && /^module / { \
	    if (!(name in lines)) { print "no module " name " in the patched netlist" > "/dev/stderr"; exit 1 } \
	    for (i = 1; i <= lines[name]; i++) print text[name, i]; \
	    used[name] = 1 \
	  } \
	  !inside { for (i = 1; i <= holding; i++) print held[i]; print } \
	  { holding = 0 } \
	  /^endmodule/ { inside = 0 } \
	  END { \
	    for (name in lines) if (!(name in used)) { print "no module " name " in the start netlist" > "/dev/stderr"; exit 1 } \
	    for (name in used) print "module " name " taken from the patched netlist" > "/dev/stderr" \
	  }' $(ECO_FUNCTION_RESYNTH_RESULTS)/1_2_yosys.v $(ECO_FUNCTION_FROM_RESULTS)/1_2_yosys.v \
	  > $(ECO_FUNCTION_SYNTH_RESULTS)/1_2_yosys.v
	cp $(ECO_FUNCTION_RESYNTH_RESULTS)/1_2_yosys.sdc $(ECO_FUNCTION_RESYNTH_RESULTS)/clock_period.txt \
	  $(ECO_FUNCTION_SYNTH_RESULTS)/
	$(ORFS) FLOW_VARIANT=$(ECO_FUNCTION_SYNTH) do-1_synth

# The variant keeps the new netlist as its synthesis result, which sign-off
# compares with the layout, and the report and GDS steps then run on it.
eco-function: eco-function-synth $(ECO_FUNCTION_FROM_RESULTS)/6_final.odb
	mkdir -p $(ECO_FUNCTION_RESULTS)
	cp $(ECO_FUNCTION_SYNTH_RESULTS)/1_2_yosys.v $(ECO_FUNCTION_SYNTH_RESULTS)/1_2_yosys.sdc \
	  $(ECO_FUNCTION_SYNTH_RESULTS)/clock_period.txt $(ECO_FUNCTION_RESULTS)/
	rm -f $(ECO_FUNCTION_RESULTS)/6_1_fill.* $(ECO_FUNCTION_RESULTS)/6_final.*
	$(ECO_FUNCTION_ORFS) ECO_FROM=$(ECO_FROM) ECO_CELL_BUDGET=$(ECO_CELL_BUDGET) \
	  ECO_FUNCTION_SETUP_MARGIN=$(ECO_FUNCTION_SETUP_MARGIN) \
	  ECO_NETLIST=$(ECO_FUNCTION_SYNTH_RESULTS)/1_synth.odb run \
	  RUN_SCRIPT=$(MECC_ROOT)/flow/eco_function.tcl RUN_LOG_NAME_STEM=6_0_eco_function
	$(call eco_route,$(ECO_FUNCTION_ORFS),$(ECO_FUNCTION_RESULTS),6_0_eco_function)
	$(ECO_FUNCTION_ORFS) do-6_report do-gds
	cp $(ECO_FUNCTION_RESULTS)/6_1_fill.sdc $(ECO_FUNCTION_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory eco-function-frozen
	$(MAKE) --no-print-directory eco-function-count

# The [frozen] except list of the revision's sign-off configuration, from
# the list that this build's edit printed (flow/frozen_except.py)
eco-function-frozen:
	python3 $(MECC_ROOT)/flow/frozen_except.py \
	  $(FLOW_WORK)/logs/asap7/mecc/$(ECO_FUNCTION_TO)/6_0_eco_function.log \
	  $(ECO_FUNCTION_RESULTS)/frozen_except.toml

# The list writer on its cases: the good list is written, and a miscounted
# or truncated list stops it
eco-function-frozen-test:
	mkdir -p $(MECC_ROOT)/build/unit
	python3 $(MECC_ROOT)/flow/frozen_except.py $(MECC_ROOT)/tests/cases/frozen_except_good.txt \
	  $(MECC_ROOT)/build/unit/frozen_except_good.toml
	test "$$(grep -c '^  \"' $(MECC_ROOT)/build/unit/frozen_except_good.toml)" = 4
	for bad in miscount truncated; do \
	  if python3 $(MECC_ROOT)/flow/frozen_except.py $(MECC_ROOT)/tests/cases/frozen_except_$$bad.txt \
	    $(MECC_ROOT)/build/unit/frozen_except_$$bad.toml; then \
	    echo "frozen_except.py wrote the $$bad case"; exit 1; \
	  fi; \
	  test ! -f $(MECC_ROOT)/build/unit/frozen_except_$$bad.toml; \
	done
	@echo "frozen except writer: good case written, miscount and truncated cases refused"

# Cells added, moved and removed against the start database
eco-function-count:
	ECO_COUNT_START=$(ECO_FUNCTION_FROM_RESULTS)/6_final.odb \
	ECO_COUNT_FINAL=$(ECO_FUNCTION_RESULTS)/6_final.odb \
	ECO_COUNT_BUDGET=$(ECO_CELL_BUDGET) \
	openroad -exit -no_init -no_splash $(MECC_ROOT)/checks/eco_count.tcl
