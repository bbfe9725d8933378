# ----------------------------------------------------------------------------
# Makefile    Hanksite-TNR build, check and sign-off targets
# ----------------------------------------------------------------------------

SHELL    := /bin/bash
PYTHON   ?= python3
BUILD    := build
THREADS  ?= 8

.PHONY: all ci lint model-test cases bench signoff-function signoff-early signoff

all: ci

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  $$($(PYTHON) -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"]))') \
	  tb/macros/*.v --top-module tnr

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

cases:
	$(PYTHON) tests/cases/generate.py

signoff-function:
	signoff run signoff/tnr.toml --only lock,design,bench,mutants

# ----------------------------------------------------------------------------
# Models (outside CI)
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sign-off and CI
# ----------------------------------------------------------------------------

ci: signoff-function
