# Greenfly-MECC build
SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/mecc.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS := model/sram/fakeram7_64x256.sv model/sram/fakeram_256x64.sv

.PHONY: all lint bench wire-fit wire-fit-slack picture picture-routed picture-clock mutants coverage model unit ci early check-floorplan checks checks-negative signoff record clean

all: lint bench

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module mecc $(MODELS) $(RTL)

# Function checks of the sign-off command, each run in its own folder
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# Code model self-test, Murphi models and the cycle model against the RTL, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	python3 model/mecc_rs.py selftest
	bash model/murphi/run.sh
	bash tests/model/run.sh

unit:
	bash tests/unit/run.sh build/unit

include flow/flow.mk
include flow/eco_function.mk
include eco/eco.mk

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Placement picture for the README
picture: place
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=build/picture/placed.def \
	  openroad -no_splash -exit flow/write_def.tcl
	python3 flow/layout_image.py build/picture/placed.def doc/images/placed.png

# Routed picture for the README: the base revision's GDS from make signoff
picture-routed:
	test -f $(BASE_RESULTS)/6_final.gds
	$(or $(PYTHON_EXE),python3) flow/routed_image.py $(BASE_RESULTS)/6_final.gds doc/images/routed.png

# Clock tree picture for the README
picture-clock: cts
	mkdir -p build/picture
	CLOCK_ODB=$(FLOW_RESULTS)/4_cts.odb CLOCK_DUMP=build/picture/clock_tree.csv \
	  openroad -no_splash -exit flow/clock_tree_dump.tcl
	python3 flow/clock_image.py build/picture/clock_tree.csv doc/images/clock_tree.png

check-floorplan: place
	$(MAKE) floorplan-check

# The test command CI runs: every step runs, and the last line counts them
CI_STEPS := lint eco-function-frozen-test mutants coverage early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Revisions
# The base revision is the flow's routed database after two rounds of the
# routed timing ECO. The first repairs setup and hold on the routed
# parasitics, with Steiner estimates for the nets it changes, and those
# come out slower once routed: the rounds of runs 12 to 15 lost 18 to 33 ps
# from their estimates. It therefore repairs setup to a margin of 40 ps; on
# release run 3's routed base that one round read +8.7 ps after routing
# (runs/15-release.rst), where runs 12 to 15 needed a second setup round
# after a first one with a 10 ps margin. The first round loads the slow
# and fast corners together, and there an input delay's reference pin gets
# a latency at the fast corner that is not the fast corner's own, which hid
# input ports' hold misses. The second round therefore repairs hold with
# the fast corner alone. The write-reserve revision is patched into the
# second round's database by script.
BASE_ECO_MARGIN := 40
# Hold uncertainty (ps, against the SDC's 8) at the SRAM clock pins in each
# round's hold repair. Every SRAM input is left near the repair's margin,
# and each round's route moves unedited wires beside the pin edges by up to
# about 20 ps (runs/19-release-candidate.rst). The first round, whose route
# is the larger, takes the SRAM inputs to 20 ps over the margin, and the
# second puts back 12 ps where that route took more.
BASE_ECO_SRAM_HOLD_FIRST := 28
BASE_ECO_SRAM_HOLD := 20
BASE_ECO_FIRST := base_eco1
BASE_VARIANT := base_eco
RESERVE_VARIANT := reserve
BASE_RESULTS := $(FLOW_WORK)/results/asap7/mecc/$(BASE_VARIANT)
RESERVE_RESULTS := $(FLOW_WORK)/results/asap7/mecc/$(RESERVE_VARIANT)

# The views name their files from the revision variants as make reads them,
# so they are included after them.
include flow/views.mk

.PHONY: base-revision routed-base reserve-revision revisions-views views-base views-reserve signoff-base signoff-reserve

# The routed base as the first ECO round reads it: the flow's density fill
# step after routing and the database's extraction, without the final
# report and GDS (13 to 14 minutes in runs 14 and 15), which nothing after
# the rounds reads. The extraction runs in a session of its own, since it
# changes the wires of the database it runs on (flow/extract.tcl).
routed-base: route
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_final.odb
	$(ORFS) run RUN_SCRIPT=$(MECC_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=6_0_extract

# Wire RC for placement estimates, fitted to a routed database and its SPEF
# (the routed base unless WIRE_FIT_RESULTS names another variant's results).
# flow/wire_rc.tcl is committed, so a pass reads the values of the last fit.
WIRE_FIT_RESULTS ?= $(FLOW_RESULTS)
WIRE_FIT_NAME ?= $(WIRE_FIT_RESULTS)/6_final.odb
WIRE_FIT_DIR := build/wire_fit
wire-fit:
	test -f $(WIRE_FIT_RESULTS)/6_final.odb -a -f $(WIRE_FIT_RESULTS)/6_final.spef
	mkdir -p $(WIRE_FIT_DIR)
	MECC_ROOT=$(CURDIR) FIT_ODB=$(WIRE_FIT_RESULTS)/6_final.odb \
	  FIT_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FIT_ESTIMATE_SPEF=$(WIRE_FIT_DIR)/estimate.spef FIT_CLOCK_NETS=$(WIRE_FIT_DIR)/clock_nets.txt \
	  FIT_PIN_CAPS=$(WIRE_FIT_DIR)/pin_caps.txt openroad -threads 4 -no_init -no_splash -exit flow/wire_fit.tcl > $(WIRE_FIT_DIR)/estimate.log 2>&1
	python3 flow/wire_fit.py --extracted $(WIRE_FIT_RESULTS)/6_final.spef \
	  --estimated $(WIRE_FIT_DIR)/estimate.spef --clock-nets $(WIRE_FIT_DIR)/clock_nets.txt \
	  --pin-caps $(WIRE_FIT_DIR)/pin_caps.txt --database "$(WIRE_FIT_NAME)" --command "make wire-fit" --output flow/wire_rc.tcl

# Setup slack of the worst endpoints with every signal net estimated, on the
# platform's and the fitted wire RC, against the SPEF (slow corner). Clock
# nets are read back from their own extraction.
WIRE_FIT_ENDPOINTS ?= 500
wire-fit-slack:
	test -f $(WIRE_FIT_DIR)/clock_nets.txt
	python3 flow/clock_spef.py $(WIRE_FIT_RESULTS)/6_final.spef $(WIRE_FIT_DIR)/clock_nets.txt $(WIRE_FIT_DIR)/clock.spef
	echo 'source $$::env(PLATFORM_DIR)/setRC.tcl' > $(WIRE_FIT_DIR)/platform.tcl
	cp flow/wire_rc.tcl $(WIRE_FIT_DIR)/fitted.tcl
	MECC_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FIT_ODB=$(WIRE_FIT_RESULTS)/6_final.odb \
	  FIT_LIBS="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')" \
	  FIT_SPEF=$(WIRE_FIT_RESULTS)/6_final.spef FIT_CLOCK_SPEF=$(WIRE_FIT_DIR)/clock.spef \
	  FIT_WIRE_RC="$(WIRE_FIT_DIR)/platform.tcl $(WIRE_FIT_DIR)/fitted.tcl" \
	  FIT_ENDPOINTS=$(WIRE_FIT_ENDPOINTS) FIT_OUTPUT=$(WIRE_FIT_DIR)/slack.csv \
	  openroad -threads 4 -no_init -no_splash -exit flow/wire_fit_slack.tcl > $(WIRE_FIT_DIR)/slack.log 2>&1
	python3 flow/wire_fit_slack.py $(WIRE_FIT_DIR)/slack.csv

# Nothing else runs beside the base revision's ECO rounds, so their routing
# takes the detailed router's thread count. The first round skips the
# flow's report and GDS steps, which only the last round's readers need.
base-revision: routed-base
	$(MAKE) --no-print-directory eco ECO_FROM=base ECO_TO=$(BASE_ECO_FIRST) \
	  ECO_SETUP_MARGIN=$(BASE_ECO_MARGIN) ECO_THREADS=$(ROUTE_THREADS) ECO_REPORT=0 \
	  ECO_SRAM_HOLD_UNCERTAINTY=$(BASE_ECO_SRAM_HOLD_FIRST)
	$(MAKE) --no-print-directory eco ECO_FROM=$(BASE_ECO_FIRST) ECO_TO=$(BASE_VARIANT) CORNERS=fast \
	  ECO_THREADS=$(ROUTE_THREADS) ECO_SRAM_HOLD_UNCERTAINTY=$(BASE_ECO_SRAM_HOLD)

# Nothing runs beside the reserve revision's build in make signoff, so it
# routes with the detailed router's thread count.
reserve-revision: eco-sources
	$(MAKE) --no-print-directory eco-function ECO_FROM=$(BASE_VARIANT) \
	  ECO_FUNCTION_TO=$(RESERVE_VARIANT) ECO_FUNCTION_RTL=$(CURDIR)/$(ECO_SOURCES)/rtl \
	  ECO_FUNCTION_THREADS=$(ROUTE_THREADS)

revisions-views: views-base views-reserve

views-base views-reserve: views-%:
	$(MAKE) --no-print-directory views views-check VIEWS_REVISION=$*

# Own checks of what sign-off does not measure, and their failing cases
checks:
	FLOW_RESULTS=$(BASE_RESULTS) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb bash checks/run.sh

checks-negative:
	FLOW_RESULTS=$(BASE_RESULTS) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb bash checks/negative.sh

# Each revision's whole sign-off run and own checks. Every part runs, and
# the target fails if any does. SIGNOFF_FLAGS=--record records the figures.
SIGNOFF_FLAGS ?=

# The own checks run beside the sign-off run, with their output in a log
# under build/checks that is shown when they end. The reserve revision's
# sign-off run is the last step of make signoff, with nothing else beside
# it once the views are done, so it takes more jobs.
RESERVE_JOBS ?= 12
signoff-base:
	mkdir -p build/checks
	status=0; \
	FLOW_RESULTS=$(BASE_RESULTS) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_DIR=build/checks/base \
	  bash checks/run.sh > build/checks/base.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) -D variant=$(BASE_VARIANT) $(SIGNOFF_FLAGS) --out build/signoff/mecc || status=1; \
	wait $$checks || status=1; \
	cat build/checks/base.log; \
	exit $$status

signoff-reserve:
	mkdir -p build/checks
	status=0; \
	FLOW_RESULTS=$(RESERVE_RESULTS) CHECK_FLOORPLAN_ODB=$(FLOW_RESULTS)/2_1_floorplan.odb CHECK_DIR=build/checks/reserve \
	  bash checks/run.sh > build/checks/reserve.log 2>&1 & checks=$$!; \
	signoff run signoff/mecc_eco.toml -j $(RESERVE_JOBS) -D variant=$(RESERVE_VARIANT) -D from=$(BASE_VARIANT) \
	  $(SIGNOFF_FLAGS) --out build/signoff/mecc_eco || status=1; \
	wait $$checks || status=1; \
	cat build/checks/reserve.log; \
	$(MAKE) --no-print-directory eco-function-count ECO_FROM=$(BASE_VARIANT) ECO_FUNCTION_TO=$(RESERVE_VARIANT) || status=1; \
	exit $$status

# Everything from a clean checkout: both revisions to GDS, their sign-off
# runs, own checks and hand-off views. Nothing runs beside a detailed route:
# with the clock tree's spacing rule a route of this design takes up to
# 37 GB, and in run 19 the kernel killed the reserve revision's route
# beside the base revision's sign-off run (about 19 GB with its sessions)
# and views (runs/19-release-candidate.rst). So the reserve revision is
# built right after the base revision, then the base revision's sign-off
# run goes with both revisions' views beside it at a lower scheduling
# priority, which changes no result, and the reserve's sign-off run comes
# last. Each side job writes a log under build/, shown when it ends.
signoff:
	$(MAKE) --no-print-directory base-revision
	mkdir -p build
	status=0; \
	$(MAKE) --no-print-directory reserve-revision || status=1; \
	nice -n 10 $(MAKE) --no-print-directory views-base > build/views-base.log 2>&1 & vbase=$$!; \
	nice -n 10 $(MAKE) --no-print-directory views-reserve > build/views-reserve.log 2>&1 & vreserve=$$!; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-reserve || status=1; \
	wait $$vbase || status=1; \
	cat build/views-base.log; \
	wait $$vreserve || status=1; \
	cat build/views-reserve.log; \
	exit $$status

record:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) -D variant=$(BASE_VARIANT) --record --out build/signoff/mecc
	signoff run signoff/mecc_eco.toml -j $(JOBS) -D variant=$(RESERVE_VARIANT) -D from=$(BASE_VARIANT) \
	  --record --out build/signoff/mecc_eco

clean:
	rm -rf build/flow build/signoff build/unit build/murphi build/checks build/views build/eco
