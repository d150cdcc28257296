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

ci: ci-signoff ci-flow check-floorplan check-floorplan-fault $(CI_TARGETS)
