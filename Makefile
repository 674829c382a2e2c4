# Sensa-RQD build: RTL checks, models, flow and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 4
BUILD := build

help:
	@echo "make ci | bench | model | lane-place | decider-place | top-place | lane-backend | decider-backend | top-backend | eco | handoff | budgets | xreset | scan-shift | flat-timing | figures | figures-power | figures-clock | figures-scan-enable | signoff"

include tb/bench.mk
include model/model.mk
include flow/partition.mk
include flow/top.mk
include flow/eco.mk
include flow/ci.mk
include checks/checks.mk
include flow/backend.mk
include flow/handoff.mk
include checks/flat.mk
include checks/figures.mk
include flow/signoff.mk

.PHONY: help
