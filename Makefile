# Nesosilicate-IWF build
#   make ci        what CI runs on every landing
#   make signoff   every level from a clean checkout to GDS, the ECO of release 1.2, the own checks,
#                  the hand-off views, then the sign-off command (SIGNOFF_FLAGS=--record or --release,
#                  each a run of its own)

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
PYTHON ?= python3
BUILD ?= build
THREADS ?= 8

.PHONY: all ci cases check-cases model-test bench-signoff clean

all: ci

include mk/flow.mk
include mk/checks.mk
include mk/unit.mk
include mk/eco.mk

# Every landing: the model and its cases, the sign-off command on the sources, the unit benches, the
# long frame_wrap run, and the flow through placement with its checks, equivalence and the early
# sign-off, and for release 1.2 the synthesis of the patched RTL that its ECO takes
ci: check-cases model-test bench-signoff unit frame-wrap flow-ci $(if $(filter 1.2,$(RELEASE)),eco-synth)

# reference model and its generated cases
cases:
	$(PYTHON) -m model.gen_cases

check-cases: cases
	git diff --exit-code -- tests/cases

model-test:
	$(PYTHON) -m unittest discover -s tests/model -p 'test_*.py'

# sign-off command on the sources alone
bench-signoff: $(if $(filter 1.2,$(RELEASE)),eco-rtl)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*

# small layout pictures for the README, from the flow's full-size ones
doc/images/placed.png: $(FLOW_BUILD)/placed.png
	convert $< -resize 720x -colors 64 -strip $@

doc/images/routed.png: $(LAYOUT_BUILD)/routed.png
	convert $< -resize 720x -colors 64 -strip $@
