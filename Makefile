# ---------------------------------------------------------------------------
# Makefile : tests, synthesis, place and route, release runs
# ---------------------------------------------------------------------------
GRADE   ?= 8
SEED    ?= 1
PYTHON  ?= python3
STAGE   := $(PYTHON) tools/stage.py

SYNTH   := build/synth$(GRADE)
PNR     := build/pnr$(GRADE)

.PHONY: test lint pytest synth pack-check pnr pnr-seeds release model lpf clean

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------
test:
	$(PYTHON) tools/run_checks.py

lint:
	sh flow/lint.sh

pytest:
	cd model && $(PYTHON) -m pytest -q tests

# ---------------------------------------------------------------------------
# Implementation
# ---------------------------------------------------------------------------
lpf:
	$(PYTHON) tools/gen_lpf.py

synth:
	$(STAGE) $(SYNTH)/stamp -f rtl/sources.f -i flow/synth.sh \
	    -o $(SYNTH)/prach_top.json -- env GRADE=$(GRADE) sh flow/synth.sh

pack-check: synth
	nextpnr-ecp5 --85k --package CABGA381 --speed $(GRADE) --json $(SYNTH)/prach_top.json \
	    --lpf constraints/prach_top.lpf --pack-only --log $(SYNTH)/pack.log

pnr: synth
	$(STAGE) $(PNR)/seed$(SEED)/stamp -i $(SYNTH)/prach_top.json constraints/prach_top.lpf flow/pnr.sh flow/floorplan.py \
	    -o $(PNR)/seed$(SEED)/prach_top.config -- env GRADE=$(GRADE) SEED=$(SEED) sh flow/pnr.sh

pnr-seeds: synth
	$(MAKE) -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4

pnr-seed-%:
	$(MAKE) pnr SEED=$*

release:
	GRADE=$(GRADE) sh flow/release.sh

# ---------------------------------------------------------------------------
# Protocol model, outside CI
# ---------------------------------------------------------------------------
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	sh protocol/run.sh

clean:
	rm -rf build/synth* build/pnr* build/checks
