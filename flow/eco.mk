# Setup and hold ECO on a routed variant, written as a variant of its own

ECO_FROM ?= base
ECO_TO ?= base_eco
ECO_THREADS ?= 8
# Run 11's repair on estimates ended at 0.0 ps, so the ECO repairs setup to
# a margin that covers the difference to sign-off's extraction.
ECO_SETUP_MARGIN ?= 10

ECO_FROM_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FROM)
ECO_TO_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_TO)
ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_TO) NUM_CORES=$(ECO_THREADS)

.PHONY: eco

# The flow's report and GDS steps: 1 runs them, as on any routed variant;
# 0 leaves them out for a round whose only reader is the next round, which
# takes the round's own database and its own extraction (about 14 minutes
# less a round).
ECO_REPORT ?= 1

# The new variant gets the netlist that sign-off simulates.
eco: $(ECO_FROM_RESULTS)/6_final.odb
	mkdir -p $(ECO_TO_RESULTS)
	cp $(ECO_FROM_RESULTS)/1_2_yosys.v $(ECO_FROM_RESULTS)/1_2_yosys.sdc \
	  $(ECO_FROM_RESULTS)/clock_period.txt $(ECO_TO_RESULTS)/
	rm -f $(ECO_TO_RESULTS)/6_1_fill.* $(ECO_TO_RESULTS)/6_final.*
	$(ECO_ORFS) ECO_FROM=$(ECO_FROM) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) run \
	  RUN_SCRIPT=$(MECC_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	if [ "$(ECO_REPORT)" = 1 ]; then \
	  $(ECO_ORFS) do-6_report do-gds; \
	else \
	  cp $(ECO_TO_RESULTS)/6_1_fill.odb $(ECO_TO_RESULTS)/6_final.odb && \
	  cp $(ECO_TO_RESULTS)/6_0_eco.spef $(ECO_TO_RESULTS)/6_final.spef; \
	fi
	cp $(ECO_TO_RESULTS)/6_1_fill.sdc $(ECO_TO_RESULTS)/6_final.sdc
