# Armyworm-BF sign-off and project checks

SIGNOFF_OUT = build/signoff/armyworm
# --record writes the run's figures to runs/signoff.csv in place of comparing them
SIGNOFF_ARGS ?=
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds
CHECKS_BUILD = $(CURDIR)/build/checks
CHECKS_DIR = $(CURDIR)/scripts/checks
CHECK_CORNERS = slow fast
CHECK_MODES = func shift capture bist bscan
CHECK_OPENROAD = timeout 7200 openroad -exit -no_init -threads 4
CHECK_TIMING = CHECK_SPEF_DIR=$(CURDIR)/$(SIGNOFF_OUT)/parasitics CHECK_WORK=$(CHECKS_BUILD)

CHECK_TARGETS = check-final-floorplan check-hold-buffers check-fire-window check-clock-tree \
  check-tm2-spacing check-clock-slew check-reset-x check-tdo-load

.PHONY: signoff check-rtl signoff-run signoff-scan checks $(CHECK_TARGETS) checks-bad-inputs checks-fail-demo

# Build the layout, then run the sign-off, the scan test and every check on it
# Each step runs even when an earlier one fails, and the target fails if any does.
signoff: gds
	$(MAKE) --no-print-directory -j1 -k handoff-chains signoff-run signoff-scan checks check-rtl bscan-netlist \
	  bist-netlist handoff-release

# Prove the RTL equal to the final netlist through a synthesis of its own
# It stands in for sign-off's rtl item (signoff/pending).
check-rtl:
	python3 tests/rtl_rev2/run.py --src $(CURDIR) --netlist $(FLOW_RESULTS)/6_final.v --work $(CHECKS_BUILD)/rtl

signoff-run:
	signoff run signoff/armyworm.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)

SCAN_CHAINS ?= $(FLOW_RESULTS)/armyworm.chains
signoff-scan:
	python3 tests/scan_shift/run.py --odb $(FINAL_ODB) --chains $(SCAN_CHAINS) \
	  --work $(CHECKS_BUILD)/scan_shift

# Run the project checks on the existing databases
checks:
	$(MAKE) --no-print-directory -j1 -k $(CHECK_TARGETS)

check-final-floorplan:
	CHECK_ODB=$(FINAL_ODB) CHECK_PLACED_ODB=$(PLACED_ODB) $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl

check-hold-buffers:
	CHECK_ODB=$(FINAL_ODB) $(CHECK_OPENROAD) $(CHECKS_DIR)/hold_buffers.tcl

check-fire-window:
	status=0; for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$$corner $(CHECK_TIMING) \
	    $(CHECK_OPENROAD) $(CHECKS_DIR)/fire_window.tcl || status=1; \
	done; exit $$status

check-clock-tree:
	status=0; for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_CORNER=$$corner $(CHECK_TIMING) \
	    $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_tree.tcl || status=1; \
	done; exit $$status

check-tm2-spacing:
	timeout 7200 python3 $(CHECKS_DIR)/tm2_spacing.py $(FINAL_GDS) --work $(CHECKS_BUILD)/tm2

# Stop after the first run when the constraints set no clock-path limit
check-clock-slew:
	mkdir -p $(CHECKS_BUILD)
	status=0; for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	  CHECK_ODB=$(FINAL_ODB) CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_TIMING) \
	    $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_slew.tcl > $(CHECKS_BUILD)/clock_slew.log 2>&1 || status=1; \
	  grep -E '^(clock_slew|FAIL|Error)' $(CHECKS_BUILD)/clock_slew.log; \
	  if grep -q '^clock_slew: N/A' $(CHECKS_BUILD)/clock_slew.log; then exit $$status; fi; \
	done; done; exit $$status

RESET_X_ARGS ?=
check-reset-x:
	timeout 7200 python3 tests/reset_x/run.py --odb $(FINAL_ODB) $(RESET_X_ARGS) --work $(CHECKS_BUILD)/reset_x

# Hold the tdo load to the pad's tables in every sign-off corner
check-tdo-load:
	CHECK_ODB=$(FINAL_ODB) $(CHECK_TIMING) $(CHECK_OPENROAD) $(CHECKS_DIR)/tdo_load.tcl

# Make doctored copies of the final database, GDS and constraints
CHECKS_BAD = $(CHECKS_BUILD)/bad
DEMO_ODB ?= $(FINAL_ODB)
DEMO_GDS ?= $(FINAL_GDS)
EXPECT_FAIL = sh $(CURDIR)/flow/expect_failure.sh

checks-bad-inputs:
	CHECK_ODB=$(DEMO_ODB) BAD_DIR=$(CHECKS_BAD) $(CHECK_OPENROAD) $(CHECKS_DIR)/make_bad_inputs.tcl
	$(PYTHON_EXE) $(CHECKS_DIR)/make_bad_gds.py $(DEMO_GDS) $(CHECKS_BAD)/tm2_close.gds
	rm -rf $(CHECKS_BAD)/constraints
	cp -r constraints $(CHECKS_BAD)/constraints
	printf '\n# Limit the clock-path slew\nset_max_transition -clock_path 0.05 [all_clocks]\n' \
	  >> $(CHECKS_BAD)/constraints/clocks.tcl
	printf '\n# Load tdo beyond the pad tables\nset_load 12.0 [get_ports tdo]\n' \
	  >> $(CHECKS_BAD)/constraints/board.tcl

# Show that each check fails on its doctored input, with the fault named
checks-fail-demo: checks-bad-inputs final-netlist-fail-demo
	$(EXPECT_FAIL) $(CHECKS_BAD)/keepout_wire.log "FAIL: signal net bad_keepout_net has a Metal3 shape in the keep-out" \
	  env CHECK_ODB=$(CHECKS_BAD)/keepout_wire.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/high_wire.log "FAIL: signal net bad_high_net has a shape on TopMetal1" \
	  env CHECK_ODB=$(CHECKS_BAD)/high_wire.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/core_high_wire.log "FAIL: signal net scan_en has a shape on TopMetal1" \
	  env CHECK_ODB=$(CHECKS_BAD)/core_high_wire.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/pad_high_wire.log "FAIL: pad net tdo has a shape on TopMetal1" \
	  env CHECK_ODB=$(CHECKS_BAD)/pad_high_wire.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/keepout_cell.log "FAIL: instance bad_keepout_cell .* lies in the keep-out" \
	  env CHECK_ODB=$(CHECKS_BAD)/keepout_cell.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/turned_macro.log "FAIL: u_core.u_law.u_macro has orientation R90" \
	  env CHECK_ODB=$(CHECKS_BAD)/turned_macro.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/moved_pad.log "FAIL: pad u_pad_fire_0 is on the south side" \
	  env CHECK_ODB=$(CHECKS_BAD)/moved_pad.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/stretched_core.log "FAIL: core is .* not square" \
	  env CHECK_ODB=$(CHECKS_BAD)/stretched_core.odb CHECK_PLACED_ODB=$(PLACED_ODB) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/final_floorplan.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/hold_excess.log "FAIL: hold buffers take 1[0-9]\.[0-9]+% of the cell area" \
	  env CHECK_ODB=$(CHECKS_BAD)/hold_excess.odb $(CHECK_OPENROAD) $(CHECKS_DIR)/hold_buffers.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/fire_delay.log "FAIL: the fire pads switch over .* at the fast corner, latest fire\[3\]" \
	  env CHECK_ODB=$(CHECKS_BAD)/fire_delay.odb CHECK_CORNER=fast CHECK_WORK=$(CHECKS_BAD) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/fire_window.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/sram_lag.log "FAIL: u_core.u_engine.u_delay.{1,2}3.{1,2}.u_line.u_ram.u_macro leads its registers by -" \
	  env CHECK_ODB=$(CHECKS_BAD)/sram_lag.odb CHECK_CORNER=slow CHECK_WORK=$(CHECKS_BAD) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_tree.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/clock_slew.log "over the clock-path limit 0.050 ns" \
	  env CHECK_ODB=$(DEMO_ODB) CHECK_CORNER=slow CHECK_MODE=func CHECK_CONSTRAINTS=$(CHECKS_BAD)/constraints \
	  CHECK_WORK=$(CHECKS_BAD) $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_slew.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/tdo_load.log "tdo_load: FAIL: tdo carries 12\.[0-9]+ pF at slow_1p08V_125C, over the 10\.0000 pF" \
	  env CHECK_ODB=$(DEMO_ODB) CHECK_CONSTRAINTS=$(CHECKS_BAD)/constraints $(CHECK_TIMING) \
	  $(CHECK_OPENROAD) $(CHECKS_DIR)/tdo_load.tcl
	$(EXPECT_FAIL) $(CHECKS_BAD)/tm2_close.log "TM2.bR: [1-9][0-9]* markers" \
	  python3 $(CHECKS_DIR)/tm2_spacing.py $(CHECKS_BAD)/tm2_close.gds --work $(CHECKS_BAD)/tm2
	$(EXPECT_FAIL) $(CHECKS_BAD)/fire_reset.log "FAIL at .*: fire is not 0" \
	  python3 tests/reset_x/run.py --odb $(CHECKS_BAD)/fire_reset.odb --skip-rtl --work $(CHECKS_BAD)/reset_x
