# Armyworm-BF hand-off views

# Take the views from the existing final database, GDS and sign-off run
# Every build remakes all of them from the FLOW_RESULTS of flow.mk.
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff_work
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/armyworm
HANDOFF_CHAINS ?= $(FLOW_RESULTS)/armyworm.chains
HANDOFF_THREADS ?= 4
FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
FINAL_GDS ?= $(FLOW_RESULTS)/6_final.gds

HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift capture bist bscan
HANDOFF_VIEWS = armyworm.gds armyworm.lef armyworm.v armyworm_pg.v armyworm_chains.txt \
  $(HANDOFF_CORNERS:%=lib/armyworm_func_%.lib) $(HANDOFF_CORNERS:%=spef/armyworm_%.spef) \
  $(HANDOFF_MODES:%=sdc/armyworm_%.sdc)
HANDOFF_OPENROAD = timeout 3600 openroad -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_VIEW = HANDOFF_ODB=$(FINAL_ODB) $(HANDOFF_OPENROAD) $(CURDIR)/flow/handoff_views.tcl

.PHONY: handoff handoff-release handoff-gds handoff-netlist handoff-sdc handoff-spef handoff-models handoff-chains \
  handoff-fail-demo

# Build the views of the layout
handoff:
	$(MAKE) --no-print-directory -j1 handoff-release

# Build every view, one step at a time, then list them
handoff-release:
	$(MAKE) --no-print-directory -j1 handoff-gds handoff-netlist handoff-sdc handoff-spef handoff-models \
	  handoff-chains
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) || exit 1; status=0; for view in $(HANDOFF_VIEWS); do \
	  if [ -s $$view ]; then printf '  %-40s %12d bytes\n' $$view $$(stat -c %s $$view); \
	  else echo "handoff: FAIL: $$view is missing or empty"; status=1; fi; \
	done; exit $$status

handoff-gds:
	@test -s $(FINAL_GDS) || { echo "handoff: FAIL: $(FINAL_GDS) does not exist"; exit 1; }
	mkdir -p $(HANDOFF_DIR)
	cp $(FINAL_GDS) $(HANDOFF_DIR)/armyworm.gds.tmp
	mv $(HANDOFF_DIR)/armyworm.gds.tmp $(HANDOFF_DIR)/armyworm.gds

# Write the netlists with and without supply pins, and the abstract
handoff-netlist:
	HANDOFF_STEP=netlist HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_VIEW)

# Inline each mode's constraints and read them back on the database
handoff-sdc:
	python3 $(CURDIR)/flow/handoff_sdc.py --constraints $(CURDIR)/constraints --out $(HANDOFF_DIR)/sdc \
	  $(HANDOFF_MODES)
	HANDOFF_STEP=constraints HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_SDC_DIR=$(HANDOFF_DIR)/sdc \
	  HANDOFF_MODES='$(HANDOFF_MODES)' $(HANDOFF_VIEW)

# Copy the sign-off run's SPEF of each corner
handoff-spef:
	python3 $(CURDIR)/flow/handoff_spef.py --signoff $(HANDOFF_SIGNOFF) --odb $(FINAL_ODB) \
	  --out $(HANDOFF_DIR)/spef $(HANDOFF_CORNERS)

# Write a Liberty model of the functional mode at each corner
# write_timing_model adds the driving cell of the clk port into every arc, so
# the models are written from a copy of func.sdc without set_driving_cell.
# A session with several corners loaded gives the fast model the slow delays.
handoff-models: handoff-spef
	python3 $(CURDIR)/flow/handoff_sdc.py --constraints $(CURDIR)/constraints --out $(HANDOFF_WORK) \
	  --prefix model_ --drop set_driving_cell func
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_STEP=model HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/lib \
	    HANDOFF_SDC=$(HANDOFF_WORK)/model_func.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/spef/armyworm_$$corner.spef \
	    $(HANDOFF_VIEW) || exit 1; \
	done

# Write the scan chains as laid out, from the stitching's definitions
handoff-chains:
	SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS_FILE=$(HANDOFF_CHAINS) CHAIN_VIEW=$(HANDOFF_DIR)/armyworm_chains.txt \
	  $(HANDOFF_OPENROAD) $(CURDIR)/scripts/chain_defs.tcl

# Feed the hand-off steps one bad input each and expect them to fail with it named
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_EXPECT_FAIL = sh $(CURDIR)/flow/expect_failure.sh

handoff-fail-demo:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	sed '0,/^cell 1 /s/^cell 1 [^ ]*/cell 1 u_core.no_such_flop/' $(HANDOFF_CHAINS) > $(HANDOFF_BAD)/missing_cell.chains
	$(HANDOFF_EXPECT_FAIL) $(HANDOFF_BAD)/missing_cell.log "FAIL: chain 0: cell u_core.no_such_flop is not in the database" \
	  env SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS_FILE=$(HANDOFF_BAD)/missing_cell.chains \
	  CHAIN_VIEW=$(HANDOFF_BAD)/armyworm_chains.txt $(HANDOFF_OPENROAD) $(CURDIR)/scripts/chain_defs.tcl
	awk 'NR == FNR { if ($$1 == "cell" && !($$2 in name)) name[$$2] = $$3; next } \
	  $$1 == "cell" && ($$2 == 2 || $$2 == 3) && !seen[$$2]++ { $$3 = name[5 - $$2] } { print }' \
	  $(HANDOFF_CHAINS) $(HANDOFF_CHAINS) > $(HANDOFF_BAD)/swapped.chains
	$(HANDOFF_EXPECT_FAIL) $(HANDOFF_BAD)/swapped.log "chain 0 differs at step 2" \
	  env SCAN_ODB=$(FINAL_ODB) SCAN_CHAINS_FILE=$(HANDOFF_BAD)/swapped.chains \
	  CHAIN_VIEW=$(HANDOFF_BAD)/armyworm_chains.txt $(HANDOFF_OPENROAD) $(CURDIR)/scripts/chain_defs.tcl
	test ! -e $(HANDOFF_BAD)/armyworm_chains.txt
	python3 $(CURDIR)/flow/handoff_sdc.py --constraints $(CURDIR)/constraints --out $(HANDOFF_BAD)/sdc func
	printf '\n# Load a port that does not exist\nset_load 1.0 [get_ports no_such_port]\n' \
	  >> $(HANDOFF_BAD)/sdc/armyworm_func.sdc
	$(HANDOFF_EXPECT_FAIL) $(HANDOFF_BAD)/sdc.log "FAIL: .*armyworm_func.sdc: .* port 'no_such_port' not found" \
	  env HANDOFF_STEP=constraints HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_SDC_DIR=$(HANDOFF_BAD)/sdc \
	  HANDOFF_MODES=func $(HANDOFF_VIEW)
	$(HANDOFF_EXPECT_FAIL) $(HANDOFF_BAD)/spef.log "FAIL: the sign-off run in .* read .*, not .*5_route.odb" \
	  python3 $(CURDIR)/flow/handoff_spef.py --signoff $(HANDOFF_SIGNOFF) --odb $(FLOW_RESULTS)/5_route.odb \
	  --out $(HANDOFF_BAD)/spef $(HANDOFF_CORNERS)
	$(HANDOFF_EXPECT_FAIL) $(HANDOFF_BAD)/gds.log "FAIL: .*no_such.gds does not exist" \
	  $(MAKE) --no-print-directory handoff-gds FINAL_GDS=$(HANDOFF_BAD)/no_such.gds HANDOFF_DIR=$(HANDOFF_BAD)/gds
