# Final-netlist simulations through the TAP

FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_NETLIST_BUILD ?= $(CURDIR)/build/final_netlist
FINAL_NETLIST_PYTHON = timeout 3600 python3
FINAL_NETLIST_EXPECT_FAIL = sh $(CURDIR)/flow/expect_failure.sh

.PHONY: bscan-netlist bist-netlist final-netlist-fail-demo

# Check IDCODE, BYPASS, SAMPLE/PRELOAD and EXTEST in the cell order of the BSDL file
FINAL_BSDL ?= $(CURDIR)/views/armyworm.bsd
bscan-netlist:
	$(FINAL_NETLIST_PYTHON) tests/bscan/run.py --odb $(FINAL_ODB) --bsdl $(FINAL_BSDL) --work $(FINAL_NETLIST_BUILD)/bscan

# Run the memory BIST through the TAP and read MBIST_STATUS
bist-netlist:
	$(FINAL_NETLIST_PYTHON) tests/bist_tap/run.py --odb $(FINAL_ODB) --bsdl $(FINAL_BSDL) \
	  --work $(FINAL_NETLIST_BUILD)/bist_tap

# Show that each fails on a bad input: two BSDL cells swapped, and a stuck SRAM cell
final-netlist-fail-demo:
	mkdir -p $(FINAL_NETLIST_BUILD)
	$(FINAL_NETLIST_EXPECT_FAIL) $(FINAL_NETLIST_BUILD)/bscan_swap.log \
	  "bscan: [0-9]+ passed, [1-9][0-9]* failed: .*extest_outputs" \
	  $(FINAL_NETLIST_PYTHON) tests/bscan/run.py --odb $(FINAL_ODB) --swap 44,45 \
	  --work $(FINAL_NETLIST_BUILD)/bscan_swap
	$(FINAL_NETLIST_EXPECT_FAIL) $(FINAL_NETLIST_BUILD)/bist_stuck.log \
	  "bist_tap: fault in zone1; the BIST flags zone1$$" \
	  $(FINAL_NETLIST_PYTHON) tests/bist_tap/run.py --odb $(FINAL_ODB) --stuck zone1 \
	  --work $(FINAL_NETLIST_BUILD)/bist_stuck
