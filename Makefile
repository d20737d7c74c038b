# Bulawayo SIC chip build

SHELL := /bin/bash
export TMPDIR := /tmp
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/sic_chip.toml

.PHONY: all ci ci-function ci-function-r21 bench mutants gate-edges gate-edges-selftest reset-phase \
	reset-phase-selftest

all: place

include model/Makefile.inc
include flow/Makefile.inc
include signoff/checks.inc
include flow/back.inc
include release_2_1/release.inc
include tests/release_skew/release_skew.inc

# Run the bench on the RTL through sign-off
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# Gated edge bench with Verilator alone, and on the three engine clock faults
gate-edges:
	@mkdir -p build/gate_edges
	set -o pipefail; tests/gate_edges/run.sh build/gate_edges/bench 2>&1 | tee build/gate_edges/bench.log

gate-edges-selftest:
	@mkdir -p build/gate_edges
	set -o pipefail; tests/gate_edges/selftest.sh build/gate_edges/selftest 2>&1 | tee build/gate_edges/selftest.log

# Reset phase bench with Verilator alone on release 2.1's RTL, and on the
# RTL before the repair of the sample ports, which it must fail
reset-phase: r21-sources
	@mkdir -p build/reset_phase
	set -o pipefail; tests/reset_phase/run.sh build/reset_phase/bench build/r21/rtl 2>&1 | tee build/reset_phase/bench.log

reset-phase-selftest:
	@mkdir -p build/reset_phase
	set -o pipefail; tests/reset_phase/selftest.sh build/reset_phase/selftest 2>&1 | tee build/reset_phase/selftest.log

# Bench, coverage and mutants as CI runs them, with the long-history case as
# the configuration's extra bench in coverage and mutants
ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Lock, design and bench of release 2.1's configuration, on the patched RTL
# and testbench
ci-function-r21: r21-sources
	$(SIGNOFF) run $(R21_CONFIG) --only lock,design,bench --out build/signoff/ci_function_r21

# Landing checks
ci: model ci-function ci-function-r21 r21-validate ci-flow ci-flow-selftest flow-early \
	check-clock-gates check-clock-gates-selftest check-floorplan check-floorplan-selftest
