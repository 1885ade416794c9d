# Kerria-ICU block build: RTL to placed design, sign-off and hand-off views.
# Results go to build/, which may be a link to a cache folder.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

ROOT := $(abspath .)
BUILD ?= build
TOP := kerria_icu
LANES ?= 5
# implementation target in ps; the base revision is signed off at 980
PERIOD_PS ?= 941
THREADS ?= 8

.PHONY: all
all: place

include mk/common.mk
include $(sort $(wildcard tools/*.mk))
include $(sort $(filter-out mk/common.mk mk/base.mk mk/eco.mk mk/contested.mk mk/fast.mk mk/model.mk mk/reset.mk,$(wildcard mk/*.mk)))
# The reset mend's sources and last stage come first, since every revision ends with it. The
# production revision builds on the base revision's rules, the base stepping on both, the
# contested-flag revision on the first two, and the speed grade on all of them.
include mk/reset.mk
include mk/eco.mk
include mk/base.mk
include mk/contested.mk
include mk/fast.mk
include mk/model.mk
