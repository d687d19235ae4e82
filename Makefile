# Greenfly-MECC build
SHELL := /bin/bash
JOBS ?= 8
SIGNOFF_CONFIG := signoff/mecc.toml
RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")
MODELS := model/sram/fakeram7_64x256.sv model/sram/fakeram_256x64.sv

.PHONY: all lint bench picture picture-routed mutants coverage model unit ci early check-floorplan checks checks-negative signoff record clean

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

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Placement picture for the README
picture: place
	mkdir -p build/picture
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_DEF=build/picture/placed.def \
	  openroad -no_splash -exit flow/write_def.tcl
	python3 flow/layout_image.py build/picture/placed.def doc/images/placed.png

# Routed picture for the README
picture-routed: final
	$(or $(PYTHON_EXE),python3) flow/routed_image.py $(FLOW_RESULTS)/6_final.gds doc/images/routed.png

check-floorplan: place
	$(MAKE) floorplan-check

# The test command CI runs: every step runs, and the last line counts them
CI_STEPS := lint mutants coverage early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== make $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step failed: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Own checks of what sign-off does not measure, and their failing cases
checks: final
	bash checks/run.sh

checks-negative: final
	bash checks/negative.sh

# The whole sign-off run on the final database, then the own checks. Both
# always run, and the target fails if either does.
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out build/signoff/mecc || status=1; \
	bash checks/run.sh || status=1; \
	exit $$status

record: final
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --record --out build/signoff/mecc

clean:
	rm -rf build/flow build/signoff build/unit build/murphi build/checks
