# Armyworm physical-design flow after global placement

# Each stage restarts from the database the previous one saved, and runs
# again only when the content of its inputs changed. The rules use the
# settings of flow.mk, so this file is included after it.
BACKEND_BUILD = $(CURDIR)/build/backend
BACKEND_STAGE = python3 $(CURDIR)/flow/backend_stage.py --orfs '$(FLOW_ORFS)' --work $(FLOW_WORK) \
  --stamps $(FLOW_BUILD)/stamps
# The tree and the route run at ROUTE_CORES threads (see flow.mk)
BACKEND_STAGE_EARLY = python3 $(CURDIR)/flow/backend_stage.py --orfs '$(FLOW_ORFS_EARLY)' --work $(FLOW_WORK) \
  --stamps $(FLOW_BUILD)/stamps
BACKEND_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/armyworm/base
BACKEND_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/armyworm/base
BACKEND_CONSTRAINTS = $(foreach f,$(wildcard $(CURDIR)/constraints/*.tcl),--input $(f))
BACKEND_SUMMARY = python3 $(CURDIR)/flow/backend_summary.py --reports $(BACKEND_REPORTS) \
  --logs $(BACKEND_LOGS) --summary $(BACKEND_BUILD)/summary.txt
BACKEND_LINK = LINK_REPORT=$(BACKEND_REPORTS)/armyworm_out_link.rpt $(FLOW_OPENROAD) $(CURDIR)/flow/out_link_check.tcl
BACKEND_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
FLOW_GDS = $(FLOW_RESULTS)/6_final.gds

.PHONY: cts route eco finish gds picture

# Clock trees, SRAM branches, fire leaves, ADC delays and the repair
cts: place
	$(BACKEND_STAGE_EARLY) cts --input $(CURDIR)/flow/clock_tools.tcl --input $(CURDIR)/flow/sram_pins.tcl \
	  $(BACKEND_CONSTRAINTS) \
	  --input $(CURDIR)/flow/out_link_check.tcl --input $(CURDIR)/flow/backend_summary.py \
	  --check 'rm -f $(BACKEND_REPORTS)/armyworm_out_link.rpt' \
	  --check 'LINK_CORNER=slow LINK_ODB=$(FLOW_RESULTS)/4_cts.odb $(BACKEND_LINK)' \
	  --check 'LINK_CORNER=fast LINK_ODB=$(FLOW_RESULTS)/4_cts.odb $(BACKEND_LINK)' \
	  --check '$(BACKEND_SUMMARY) cts'

# Global route with repairs and antennas, detailed route and fill cells
route: cts
	$(BACKEND_STAGE_EARLY) route --input $(CURDIR)/flow/clock_tools.tcl $(BACKEND_CONSTRAINTS) \
	  --input $(CURDIR)/flow/macro_antenna.tcl --input $(CURDIR)/flow/sram_pins.tcl \
	  --input $(CURDIR)/flow/check_route.tcl \
	  --check 'cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_base.odb' \
	  --check 'CHECK_ODB=$(FLOW_RESULTS)/5_route_base.odb $(FLOW_OPENROAD) $(CURDIR)/flow/check_route.tcl' \
	  --check '$(BACKEND_SUMMARY) route'

# Timing ECO rounds on the routed database, each judged on its own extraction
# The route stage's database stays as 5_route_base.odb, and each run of this
# stage starts from it. The output link, which the rounds set aside, is then
# timed one corner at a time on the last round's corner-scaled extraction,
# and a negative slack there stops the stage.
eco: route
	$(BACKEND_STAGE) eco --input $(CURDIR)/flow/eco.tcl --input $(CURDIR)/flow/eco_rounds.sh \
	  --input $(CURDIR)/flow/sram_lead_eco.tcl --input $(CURDIR)/flow/sram_pins.tcl \
	  --input $(CURDIR)/flow/fire_select_buffers.tcl --input $(CURDIR)/flow/reset_branch.tcl \
	  --input $(CURDIR)/flow/clock_tools.tcl \
	  $(BACKEND_CONSTRAINTS) --input $(CURDIR)/flow/check_route.tcl \
	  --check 'bash $(CURDIR)/flow/eco_rounds.sh "$(FLOW_OPENROAD)" $(CURDIR)/flow/eco.tcl \
	    $(CURDIR)/flow/check_route.tcl $(FLOW_RESULTS) $(BACKEND_REPORTS)' \
	  --check 'rm -f $(BACKEND_REPORTS)/armyworm_out_link.rpt' \
	  --check 'LINK_CORNER=slow LINK_ODB=$(FLOW_RESULTS)/5_route.odb LINK_SPEF=$(FLOW_RESULTS)/5_route_eco_slow.spef \
	    LINK_STRICT=1 $(BACKEND_LINK)' \
	  --check 'LINK_CORNER=fast LINK_ODB=$(FLOW_RESULTS)/5_route.odb LINK_SPEF=$(FLOW_RESULTS)/5_route_eco_fast.spef \
	    LINK_STRICT=1 $(BACKEND_LINK)'

# Final database, extraction and reports
finish: eco
	$(BACKEND_STAGE) finish --input $(CURDIR)/flow/clock_tools.tcl $(BACKEND_CONSTRAINTS) \
	  --check 'rm -f $(BACKEND_REPORTS)/armyworm_out_link.rpt' \
	  --check 'LINK_CORNER=slow LINK_ODB=$(FLOW_RESULTS)/6_final.odb LINK_SPEF=$(FLOW_RESULTS)/6_final.spef $(BACKEND_LINK)' \
	  --check 'LINK_CORNER=fast LINK_ODB=$(FLOW_RESULTS)/6_final.odb LINK_SPEF=$(FLOW_RESULTS)/6_final.spef $(BACKEND_LINK)' \
	  --check '$(BACKEND_SUMMARY) finish'

# The design's GDS with the kit's seal ring and metal fill in the top cell
gds: finish
	$(BACKEND_STAGE) gds --input $(CURDIR)/flow/seal_fill.py \
	  --check '$(BACKEND_KLAYOUT) -r $(CURDIR)/flow/seal_fill.py -rd input=$(FLOW_RESULTS)/6_1_merged.gds \
	    -rd output=$(FLOW_GDS) -rd top=armyworm -rd report=$(BACKEND_REPORTS)/6_fill_density.rpt'

# A small picture of the final layout for the README
picture: $(FLOW_BUILD)/armyworm.png

$(FLOW_BUILD)/armyworm.png: $(FLOW_GDS) $(CURDIR)/flow/picture.py
	$(BACKEND_KLAYOUT) -r $(CURDIR)/flow/picture.py -rd input=$(FLOW_GDS) -rd output=$@

# Feed each back-end check one deliberate fault and expect it to fail with
# the fault named
BACKEND_BAD = $(BACKEND_BUILD)/bad

.PHONY: check-backend-fails
check-backend-fails: check-bad-inputs
	BAD_DIR=$(BACKEND_BAD) ROUTED_ODB=$(FLOW_RESULTS)/5_route.odb $(FLOW_OPENROAD) \
	  $(CURDIR)/flow/backend_bad_inputs.tcl
	python3 $(CURDIR)/flow/backend_bad_inputs.py --reports $(BACKEND_REPORTS) --bad $(BACKEND_BAD)
	$(FLOW_EXPECT_FAIL) $(BACKEND_BAD)/keepout.log "FAIL: cell .* lies in the keep-out" \
	  $(BACKEND_STAGE) route --checks-only \
	  --check 'CHECK_ODB=$(BACKEND_BAD)/routed_cell_in_keepout.odb $(FLOW_OPENROAD) $(CURDIR)/flow/check_route.tcl'
	$(FLOW_EXPECT_FAIL) $(BACKEND_BAD)/link.log "no setup path to the link pins" \
	  $(BACKEND_STAGE) cts --checks-only \
	  --check 'ARMYWORM_SDC=$(FLOW_BAD)/unconstrained.sdc LINK_CORNER=slow LINK_ODB=$(FLOW_RESULTS)/4_cts.odb \
	    LINK_REPORT=$(BACKEND_BAD)/out_link.rpt $(FLOW_OPENROAD) $(CURDIR)/flow/out_link_check.tcl'
	$(FLOW_EXPECT_FAIL) $(BACKEND_BAD)/summary.log "expected one figures line" \
	  python3 $(CURDIR)/flow/backend_summary.py cts --reports $(BACKEND_BAD)/reports --logs $(BACKEND_LOGS) \
	  --summary $(BACKEND_BAD)/summary.txt
