# lagcorr build

SHELL := /bin/bash
export TMPDIR ?= /tmp
JOBS ?= 8
SIGNOFF_CONFIG := signoff/lagcorr.toml
SIGNOFF_OUT := build/signoff

.PHONY: help model cases bench checks ci signoff clean

help:
	@echo "targets: model cases bench ci-flow ci signoff views clean (and the flow stages in flow/flow.mk)"

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk

# run the bench, mutants and coverage of the sign-off command on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# what CI runs on every landing
ci:
	bash .ci/run

clean:
	rm -rf build/*
