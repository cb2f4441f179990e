# Memory input check

MEMORY_INPUTS_BUILD ?= build/memory_inputs
MEMORY_INPUTS_BAD_COMMIT ?= eea736691e5c30364f95bc9cd312a789bfc7eeb4

.PHONY: memory-inputs memory-inputs-fail-demo

# Fail if an asynchronously reset register reaches an input of the law or zone memories through logic alone
memory-inputs:
	python3 tests/memory_inputs/run.py --rtl rtl --work $(MEMORY_INPUTS_BUILD)/rtl

# Show that it fails on the revision 2 RTL of release 1.2, whose host write path has that structure
memory-inputs-fail-demo:
	mkdir -p $(MEMORY_INPUTS_BUILD)
	sh flow/expect_failure.sh $(MEMORY_INPUTS_BUILD)/fail_demo.log \
	  "memory_inputs: FAIL law memory: .*A_WEN.*u_core.u_cfg_decode.state" \
	  python3 tests/memory_inputs/run.py --commit $(MEMORY_INPUTS_BAD_COMMIT) \
	  --work $(MEMORY_INPUTS_BUILD)/fail_demo
