# ------------------------------------------------------------------
# Makefile   Build, test and sign-off targets
# ------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: bench

include $(sort $(wildcard mk/*.mk))
