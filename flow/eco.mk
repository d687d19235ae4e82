# Setup and hold ECO on a routed variant, written as a variant of its own

ECO_FROM ?= base
ECO_TO ?= base_eco
ECO_THREADS ?= 8
# Run 11's repair on estimates ended at 0.0 ps, so the ECO repairs setup to
# a margin that covers the difference to sign-off's extraction.
ECO_SETUP_MARGIN ?= 10

ECO_FROM_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_FROM)
ECO_TO_RESULTS = $(FLOW_WORK)/results/asap7/mecc/$(ECO_TO)
# Hold uncertainty (ps) at the SRAM clock pins for the round's hold repair;
# empty keeps the SDC's (flow/eco_common.tcl, set_sram_hold_uncertainty).
ECO_SRAM_HOLD_UNCERTAINTY ?=
export MECC_ECO_SRAM_HOLD_UNCERTAINTY = $(ECO_SRAM_HOLD_UNCERTAINTY)

ECO_ORFS = $(ORFS) FLOW_VARIANT=$(ECO_TO) NUM_CORES=$(ECO_THREADS)

# Routing sessions of a stage, each from the database written before the
# route (flow/eco_route.tcl). A session that stops on DRT-1231 appends the
# stopped pins to the stage's list of stops, and the next one removes their
# nets' wires first. Any other failure, or a stop that adds no pin, ends the
# recipe. $(call eco_route,ORFS command,results folder,stage stem)
ECO_ROUTE_SESSIONS ?= 4
define eco_route
test -f $(2)/$(3)_preroute.odb
rm -f $(2)/$(3)_stops.txt
for session in $$(seq 1 $(ECO_ROUTE_SESSIONS)); do \
  before=$$(cat $(2)/$(3)_stops.txt 2>/dev/null | wc -l); \
  if $(1) ECO_ROUTE_STEM=$(3) run RUN_SCRIPT=$(MECC_ROOT)/flow/eco_route.tcl \
    RUN_LOG_NAME_STEM=$(3)_route$$session; then exit 0; fi; \
  after=$$(cat $(2)/$(3)_stops.txt 2>/dev/null | wc -l); \
  if [ "$$after" -le "$$before" ]; then exit 1; fi; \
  echo "ECO route session $$session stopped on DRT-1231 ($$after pins so far)"; \
done; \
echo "ECO route: $(ECO_ROUTE_SESSIONS) sessions stopped on DRT-1231"; exit 1
endef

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
	$(call eco_route,$(ECO_ORFS),$(ECO_TO_RESULTS),6_0_eco)
	if [ "$(ECO_REPORT)" = 1 ]; then \
	  $(ECO_ORFS) do-6_report do-gds; \
	else \
	  cp $(ECO_TO_RESULTS)/6_1_fill.odb $(ECO_TO_RESULTS)/6_final.odb && \
	  cp $(ECO_TO_RESULTS)/6_0_eco.spef $(ECO_TO_RESULTS)/6_final.spef; \
	fi
	cp $(ECO_TO_RESULTS)/6_1_fill.sdc $(ECO_TO_RESULTS)/6_final.sdc
