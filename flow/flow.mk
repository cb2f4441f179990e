# Armyworm physical-design flow through global placement

NUM_CORES ?= 8
# Pin the thread count of each stage, since a stage's result depends on it
# ROUTE_CORES serves synthesis through detailed routing, and NUM_CORES the
# ECO and the stages after it.
ROUTE_CORES ?= 4
FLOW_BUILD = $(CURDIR)/build/flow
FLOW_WORK = $(FLOW_BUILD)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/armyworm/base
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
FLOW_ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(1)
FLOW_ORFS = $(call FLOW_ORFS_AT,$(NUM_CORES))
FLOW_ORFS_EARLY = $(call FLOW_ORFS_AT,$(ROUTE_CORES))
FLOW_STAGE = python3 $(CURDIR)/flow/stage.py --orfs '$(FLOW_ORFS_EARLY)' --work $(FLOW_WORK) \
  --stamps $(FLOW_BUILD)/stamps
FLOW_OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: synth floorplan place check-floorplan check-bad-inputs check-floorplan-fails check-place-fails placed-timing

synth:
	$(FLOW_STAGE) synth

floorplan: synth
	$(FLOW_STAGE) floorplan

# Stop on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or a loose supply, and on any miss of the floorplan check
place: floorplan
	$(FLOW_STAGE) place --input $(CURDIR)/flow/check_place.tcl --input $(CURDIR)/tests/check_floorplan.tcl \
	  --input $(CURDIR)/scripts/scan_chains_check.tcl \
	  --check '$(FLOW_OPENROAD) $(CURDIR)/flow/check_place.tcl' \
	  --check '$(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl'

check-floorplan:
	$(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl'

# Feed each check a copy of the placed database or constraints with one
# deliberate fault, and expect it to fail with the fault named
FLOW_BAD = $(FLOW_BUILD)/bad
FLOW_EXPECT_FAIL = sh $(CURDIR)/flow/expect_failure.sh

check-bad-inputs:
	BAD_DIR=$(FLOW_BAD) FLOORPLAN_ODB=$(PLACED_ODB) \
	  FLOORPLAN_SDC=$(FLOW_RESULTS)/2_floorplan.sdc $(FLOW_OPENROAD) $(CURDIR)/flow/bad_inputs.tcl

check-floorplan-fails: check-bad-inputs
	FLOORPLAN_ODB=$(FLOW_BAD)/moved_pad.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/moved_pad.log \
	  "FAIL: pad u_pad_clk is on the south side" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl'
	FLOORPLAN_ODB=$(FLOW_BAD)/cell_in_keepout.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/cell_in_keepout.log \
	  "FAIL: .* lies in the keep-out" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl'
	FLOORPLAN_ODB=$(FLOW_BAD)/short_row.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/short_row.log \
	  "FAIL: row short_row is only" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl'
	FLOORPLAN_ODB=$(PLACED_ODB) MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=Metal5 \
	  $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/routing_layer.log "FAIL: MIN_ROUTING_LAYER is Metal1" \
	  $(FLOW_OPENROAD) $(CURDIR)/tests/check_floorplan.tcl

check-place-fails: check-bad-inputs
	CHECK_ODB=$(FLOW_BAD)/turned_macro.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/turned_macro.log \
	  "has orientation R90" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/flow/check_place.tcl'
	CHECK_ODB=$(FLOW_BAD)/loose_supply.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/loose_supply.log \
	  "/VDD is unconnected" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/flow/check_place.tcl'
	CHECK_ODB=$(FLOW_BAD)/close_strap.odb $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/close_strap.log \
	  "FAIL: TM2.bR" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/flow/check_place.tcl'
	CHECK_SDC=$(FLOW_BAD)/unconstrained.sdc $(FLOW_EXPECT_FAIL) $(FLOW_BAD)/unconstrained.log \
	  "FAIL: unconstrained endpoint" \
	  $(FLOW_STAGE) place --checks-only --check '$(FLOW_OPENROAD) $(CURDIR)/flow/check_place.tcl'
	$(FLOW_EXPECT_FAIL) $(FLOW_BAD)/unmatched.log "constraint matches nothing.*no_such_port" \
	  $(FLOW_STAGE) place --scan $(FLOW_BAD)/unconstrained.log

# Time the placed design after resizing and one round of setup repair
# The output link is timed against an ideal out_clk until the tree exists.
placed-timing: place
	$(FLOW_ORFS) do-3_4_place_resized do-3_5_place_dp
	$(FLOW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl | tee $(FLOW_BUILD)/placed_timing.log
