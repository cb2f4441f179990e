# Output FIFO wait check

FIFO_WAIT_BUILD ?= build/fifo_wait

.PHONY: fifo-wait fifo-wait-fail-demo

# Fail if a trigger's word or a readback enters the output FIFO later than the interface guide states
fifo-wait:
	python3 tests/fifo_wait/run.py --rtl rtl --work $(FIFO_WAIT_BUILD)/rtl

# Show that it fails with the trigger limit of 7 core cycles, which a readback can exceed
fifo-wait-fail-demo:
	mkdir -p $(FIFO_WAIT_BUILD)
	sh flow/expect_failure.sh $(FIFO_WAIT_BUILD)/fail_demo.log \
	  "fifo_wait: FAIL a (shot|refused) word entered the FIFO ([89]|1[0-9])\.[0-9] core cycles after the trigger" \
	  python3 tests/fifo_wait/run.py --rtl rtl --trigger-limit 7 \
	  --work $(FIFO_WAIT_BUILD)/fail_demo
