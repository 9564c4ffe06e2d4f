# Sheffield-XTR build
SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
THREADS ?= 4

.PHONY: all cases check-cases model-test test-regs model function early signoff ci clean

all: gds

# test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) tests/model/test_ref.py

# register block unit test (OUT sets its folder)
test-regs:
	sh tests/unit/regs/run.sh

# Murphi models of the queue protocol (outside CI)
model:
	$(MAKE) -C model/murphi

# RTL bench through the sign-off command
function:
	signoff run signoff/xtr.toml --only lock,design,bench --out build/signoff/function

include flow/Makefile.flow
include flow/views/Makefile.views
include checks/Makefile.checks
include tests/unit/Makefile.unit

early: global-place
	signoff run signoff/xtr.toml --early build/flow/global_place.odb --out build/signoff/early

# Everything to GDS and the hand-off views, then the whole sign-off, the final database's floorplan
# and scan targets and the project's own checks. Each runs even if one before it fails, and any
# failure fails the target. The checks are made through a copy of MAKE, because make -n runs every
# line that names MAKE itself. SIGNOFF_ARGS passes options to the sign-off run, such as --record to
# write its figures to runs/signoff.csv.
CHECKS_MAKE := $(MAKE)
SIGNOFF_ARGS ?=
signoff: gds views
	@status=0; \
	signoff run signoff/xtr.toml $(SIGNOFF_ARGS) || status=1; \
	$(OPENROAD) -python -exit flow/check_floorplan.py $(FLOW_BUILD)/final.odb || status=1; \
	$(CHECKS_MAKE) checks || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/*
