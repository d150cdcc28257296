# Indigirka-AIU

SHELL := bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
SIGNOFF_CONFIG := signoff/aiu.toml

.PHONY: ci ci-signoff
.DEFAULT_GOAL := ci

include mk/*.mk

# sources, bench and lock
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# everything that CI runs, with a summary line
ci:
	bash tests/run_ci.sh

# every stage to GDS, the sign-off command and the own scripts
.PHONY: signoff
signoff:
	bash tests/run_signoff.sh
