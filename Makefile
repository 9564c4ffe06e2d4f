# Sheffield-XTR build
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
THREADS ?= 4

.PHONY: all cases check-cases model-test model function early ci clean

all: place

# test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) tests/model/test_ref.py

# Murphi models of the queue protocol (outside CI)
model:
	$(MAKE) -C model/murphi

# RTL bench through the sign-off command
function:
	signoff run signoff/xtr.toml --only lock,design,bench --out build/signoff/function

include flow/Makefile.flow
include checks/Makefile.checks

early: global-place
	signoff run signoff/xtr.toml --early build/flow/global_place.odb --out build/signoff/early

ci:
	bash .ci/run

clean:
	rm -rf build/*
