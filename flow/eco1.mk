# Armyworm-BF revision 2, a functional ECO on the release 1.1 database

# The patches apply to a copy of the sources in the build folder, and the
# ECO starts from the rebuilt release 1.1 database. Sign-off paths are
# relative to the project root.
ECO1_BUILD = build/eco1
ECO1_SRC = $(ECO1_BUILD)/src
ECO1_PATCHES = eco/rtl.patch eco/bench.patch eco/bsdl.patch
ECO1_RESULTS = $(CURDIR)/$(ECO1_BUILD)/results
ECO1_ODB = $(ECO1_RESULTS)/6_final.odb
ECO1_GDS = $(ECO1_RESULTS)/6_final.gds
ECO1_CHAINS = $(ECO1_RESULTS)/armyworm.chains
ECO1_BSDL = $(CURDIR)/$(ECO1_BUILD)/views/armyworm_rev2.bsd
ECO1_SIGNOFF_OUT = build/signoff/armyworm_eco1
ECO1_CHECKS = $(CURDIR)/build/checks_rev2
ECO1_HANDOFF = $(CURDIR)/$(ECO1_BUILD)/handoff
ECO1_ON = FINAL_ODB=$(ECO1_ODB) FINAL_GDS=$(ECO1_GDS)
# The ECO runs beside release 1.1's sign-off, and its route takes most of its
# time, so it has threads of its own; its results repeat at a fixed count
ECO1_THREADS ?= 8
# --record for the revision alone, which has no row in runs/signoff.csv until a
# whole run writes it, while release 1.1's sign-off still compares its row
ECO1_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

.PHONY: eco1-src eco1 signoff-rev2 signoff-run-rev2 signoff-scan-rev2 checks-rev2 check-rtl-rev2 bscan-netlist-rev2 \
  bist-netlist-rev2 handoff-chains-rev2 handoff-rev2 signoff-function-rev2

# Copy the sources, apply the patches and write the revision's BSDL file
eco1-src:
	python3 eco/make_copy.py --dest $(ECO1_SRC) --patches $(ECO1_PATCHES)
	mkdir -p $(dir $(ECO1_BSDL))
	cd $(ECO1_SRC) && python3 scripts/gen_bsdl.py --out $(ECO1_BSDL)

# Synthesize the patched copy, bring its changes into the release database and finish the layout
eco1: gds eco1-src
	bash flow/eco1/run.sh --src $(ECO1_SRC) --start $(FLOW_RESULTS) --work $(CURDIR)/$(ECO1_BUILD) \
	  --out $(ECO1_RESULTS) --threads $(ECO1_THREADS)

# Sign off the revision and run the project checks on its layout
signoff-rev2:
	$(MAKE) --no-print-directory -j1 eco1
	$(MAKE) --no-print-directory -j1 -k handoff-chains-rev2 signoff-run-rev2 signoff-scan-rev2 checks-rev2 \
	  check-rtl-rev2 bscan-netlist-rev2 bist-netlist-rev2 handoff-rev2

signoff-run-rev2:
	signoff run signoff/armyworm_eco1.toml -j 7 $(ECO1_SIGNOFF_ARGS) --out $(ECO1_SIGNOFF_OUT)

signoff-scan-rev2:
	$(MAKE) --no-print-directory signoff-scan $(ECO1_ON) SCAN_CHAINS=$(ECO1_CHAINS) CHECKS_BUILD=$(ECO1_CHECKS)

# The reset check simulates the netlist of the layout, and its RTL part reads the release sources
checks-rev2:
	$(MAKE) --no-print-directory checks $(ECO1_ON) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) CHECKS_BUILD=$(ECO1_CHECKS) \
	  RESET_X_ARGS=--skip-rtl

# Prove the patched RTL equal to the ECO layout's netlist through a synthesis of its own
# It stands in for sign-off's rtl item, which fails on the revision's RTL
# against any netlist of it (signoff/pending).
check-rtl-rev2:
	python3 tests/rtl_rev2/run.py --src $(CURDIR)/$(ECO1_SRC) --netlist $(ECO1_RESULTS)/6_final.v \
	  --work $(ECO1_CHECKS)/rtl_rev2

bscan-netlist-rev2:
	$(MAKE) --no-print-directory bscan-netlist $(ECO1_ON) FINAL_BSDL=$(ECO1_BSDL) \
	  FINAL_NETLIST_BUILD=$(CURDIR)/build/final_netlist_rev2

bist-netlist-rev2:
	$(MAKE) --no-print-directory bist-netlist $(ECO1_ON) FINAL_BSDL=$(ECO1_BSDL) \
	  FINAL_NETLIST_BUILD=$(CURDIR)/build/final_netlist_rev2

# Write the chain view that sign-off compares with the committed one
handoff-chains-rev2:
	$(MAKE) --no-print-directory handoff-chains $(ECO1_ON) HANDOFF_CHAINS=$(ECO1_CHAINS) \
	  HANDOFF_DIR=$(ECO1_HANDOFF)
	mkdir -p $(HANDOFF_DIR)
	cp $(ECO1_HANDOFF)/armyworm_chains.txt $(HANDOFF_DIR)/armyworm_rev2_chains.txt

# Build the revision's views and put them beside release 1.1's, named for the revision
handoff-rev2:
	$(MAKE) --no-print-directory handoff-release $(ECO1_ON) HANDOFF_CHAINS=$(ECO1_CHAINS) \
	  HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_WORK=$(CURDIR)/$(ECO1_BUILD)/handoff_work \
	  HANDOFF_SIGNOFF=$(CURDIR)/$(ECO1_SIGNOFF_OUT)
	@status=0; for view in $(HANDOFF_VIEWS) armyworm.bsd; do \
	  case $$view in armyworm.bsd) source=$(ECO1_BSDL) ;; *) source=$(ECO1_HANDOFF)/$$view ;; esac; \
	  target=$(HANDOFF_DIR)/$$(dirname $$view)/$$(basename $$view | sed 's/^armyworm/armyworm_rev2/'); \
	  mkdir -p $$(dirname $$target); \
	  if [ -s $$source ]; then cp $$source $$target; printf '  %-48s %12d bytes\n' $${target#$(HANDOFF_DIR)/} $$(stat -c %s $$target); \
	  else echo "handoff: FAIL: $$source is missing or empty"; status=1; fi; \
	done; exit $$status

# Check the revision's sources: lock, design and bench on the patched copy
signoff-function-rev2: eco1-src
	signoff run signoff/armyworm_eco1.toml --only lock,design,bench --out build/signoff/function_rev2
