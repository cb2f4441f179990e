# Armyworm-BF build

SHELL := /bin/bash
NUM_CORES ?= 8
export NUM_CORES

SIGNOFF_CONFIG := signoff/armyworm.toml

.PHONY: all ci unit proofs early signoff-function clean

all: place

-include flow/flow.mk flow/backend.mk
-include tb/bench.mk
-include signoff.mk
-include flow/handoff.mk
-include tests/final_netlist.mk
-include tests/memory_inputs.mk
-include tests/host_wait.mk
-include tests/fifo_wait.mk

# Unit benches of the RTL and the coefficient table
unit:
	bash tests/unit/test/run.sh
	bash tests/unit/control/run.sh
	bash tests/unit/engine/run_tests.sh

# Formal proofs behind timing exceptions, each also seen to fail on a broken copy
PROVE = bash constraints/proof/run_proof.sh
proofs:
	$(PROVE) out_link_hold rtl/out_link.v 's/else if (phase\[0\])/else if (phase[2])/'
	$(PROVE) out_link_hold rtl/out_link.v 's/else if (phase\[0\])/else if (phase[2])/' --broken
	$(PROVE) scan_enable constraints/proof/scan_enable_gate.v 's/A & B/A | B/'
	$(PROVE) scan_enable constraints/proof/scan_enable_gate.v 's/A & B/A | B/' --broken

# Sign-off checks on the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# Everything that CI runs
ci: unit memory-inputs host-wait fifo-wait proofs signoff-function place early

clean:
	rm -rf build/flow build/signoff build/verif
