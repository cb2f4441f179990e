# Host write wait check

HOST_WAIT_BUILD ?= build/host_wait
HOST_WAIT_BAD_COMMIT ?= eea736691e5c30364f95bc9cd312a789bfc7eeb4

.PHONY: host-wait host-wait-fail-demo

# Fail if a host write to the law or zone memory waits more than one cycle behind an engine read
host-wait:
	python3 tests/host_wait/run.py --rtl rtl --work $(HOST_WAIT_BUILD)/rtl

# Show that it fails on the revision 2 RTL of release 1.2, where a host write waits out the engine's whole read burst
host-wait-fail-demo:
	mkdir -p $(HOST_WAIT_BUILD)
	sh flow/expect_failure.sh $(HOST_WAIT_BUILD)/fail_demo.log \
	  "host_wait: FAIL law memory: 0x598 waited ([2-9]|1[0-9]) cycles.*; zone memory 1: 0x2A0 waited 2 cycles" \
	  python3 tests/host_wait/run.py --commit $(HOST_WAIT_BAD_COMMIT) \
	  --work $(HOST_WAIT_BUILD)/fail_demo
