# hihi-voq: RTL to GDS of the partition voq_port and the top hihi_voq

SHELL := /bin/bash
BUILD ?= build

.PHONY: all
all: place

include mk/sim.mk
include mk/model.mk
include flow/synth.mk
include flow/flow.mk
include mk/eco.mk
include mk/checks.mk
include mk/scan.mk
include mk/flat.mk
include mk/views.mk
