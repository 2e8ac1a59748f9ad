# Full sign-off from a clean checkout: every level to GDS, the sign-off command on each, the bank views from the
# routed bank, the hand-off views and the project's own checks. It takes hours and runs outside CI.
# Once the bank's tree is built, the bank's routing runs beside the top's flow up to its tree, which takes the
# bank's views from its database after the tree (signoff-top-flow). The top's routing then reads the views of the
# bank's routed base with sign-off's extraction of it, while the bank's slew step and whole sign-off run go on
# beside it. The top's GDS and sign-off read the views of the bank's final database.

BANK_JOBS ?= 6
# The bank's routing is the longest stage before the top's global route, which waits for it, and it overlaps the
# top's placement and tree for about 20 minutes only (run top-23: 64 minutes of detailed route on 6 threads)
BANK_ROUTE_JOBS ?= 10
TOP_JOBS ?= 8
# The top's global route runs beside the bank's slew step and whole run (about 50 minutes against its 75), and its
# detailed route alone after them
TOP_ROUTE_JOBS ?= 14
SIGNOFF_JOBS ?= 8
comma := ,
SIGNOFF_LOG := $(BUILD_DIR)/signoff_logs
SIGNOFF_OUT := $(BUILD_DIR)/signoff
# Runs on intermediate databases stay out of build/signoff: the top's level check took another bank run found
# there for the bank's own (run top-8, with the base's check and older runs beside the final one)
SIGNOFF_STEPS := $(BUILD_DIR)/signoff_steps
TOP_FLOW_VIEWS := $(TOP_WORK)/abstract_cts

.PHONY: signoff signoff-levels signoff-bank-base signoff-bank signoff-top-flow signoff-base-views signoff-top-route \
	signoff-top signoff-views signoff-checks bump-sites

# Every step runs even after a failure, and the target fails at the end if any did
signoff: release flow-platform
	mkdir -p $(SIGNOFF_LOG)
	rm -f $(SIGNOFF_LOG)/*.failed
	$(MAKE) -k signoff-levels || touch $(SIGNOFF_LOG)/make.failed
	$(MAKE) -k -j 2 handoff signoff-checks || touch $(SIGNOFF_LOG)/make.failed
	@if ls $(SIGNOFF_LOG)/*.failed > /dev/null 2>&1; then \
	  echo "make signoff: FAIL in $$(ls $(SIGNOFF_LOG)/*.failed | xargs -n1 basename | sed 's/\.failed//' | tr '\n' ' ')"; \
	  exit 1; \
	fi
	@echo "make signoff: PASS"

signoff-levels:
	$(MAKE) sq_bank-cts NUM_CORES=$(BANK_JOBS)
	$(MAKE) -k -j 2 signoff-bank-base signoff-top-flow
	$(MAKE) signoff-base-views
	$(MAKE) -k -j 2 signoff-bank signoff-top-route
	$(MAKE) signoff-views
	$(MAKE) signoff-top

# A level passes only on SIGNOFF PASS; OPEN means that pending rows cover its misses. Each whole run writes its
# figures to runs/signoff.csv (--record)
signoff_run = signoff run signoff/$(1).toml --record -j $(2) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_LOG)/$(1).log 2>&1; \
	tail -1 $(SIGNOFF_LOG)/$(1).log; \
	tail -1 $(SIGNOFF_LOG)/$(1).log | grep -q '^SIGNOFF PASS' || touch $(SIGNOFF_LOG)/$(1).failed

# Sign-off extracts and times the routed base, the slew step splits the nets that its extraction puts over the
# limit, and the whole sign-off run judges the slew step's database (the variant in signoff/sq_bank.toml). The
# repair round of mk/eco.mk (sq_bank-eco) is for a base that misses setup or hold, and runs only by hand.
signoff-bank-base:
	$(MAKE) sq_bank-final NUM_CORES=$(BANK_ROUTE_JOBS)
	signoff run signoff/sq_bank.toml -D variant=base --only electrical,slack -j $(BANK_JOBS) \
		--out $(SIGNOFF_STEPS)/sq_bank_base > $(SIGNOFF_LOG)/sq_bank_base.log 2>&1; \
		for corner in SS TT FF; do \
		  test -s $(SIGNOFF_STEPS)/sq_bank_base/parasitics/$$corner.spef || touch $(SIGNOFF_LOG)/sq_bank_base.failed; \
		done

signoff-bank:
	$(MAKE) sq_bank-eco2 NUM_CORES=$(BANK_JOBS)
	$(call signoff_run,sq_bank,$(BANK_JOBS))

# The top's flow up to its tree, on the bank's views after its tree
signoff-top-flow:
	rm -rf $(TOP_FLOW_VIEWS)
	$(MAKE) sq_bank-abstract BANK_VIEWS=$(TOP_FLOW_VIEWS) BANK_VIEW_SOURCE=$(BANK_RESULTS)/4_cts.odb NUM_CORES=2
	$(MAKE) tobol_sq-cts BANK_VIEWS=$(TOP_FLOW_VIEWS) NUM_CORES=$(TOP_JOBS)

# The views of the bank's routed base with sign-off's extraction, for the top's global and detailed routing. The
# slew step after it splits a few nets inside the bank (one in run bank-8) and keeps its outline and pins.
signoff-base-views:
	rm -rf $(BANK_VIEWS)
	$(MAKE) sq_bank-abstract BANK_VIEW_SOURCE=$(BANK_RESULTS)/6_final.odb \
		BANK_VIEW_SPEF=$(SIGNOFF_STEPS)/sq_bank_base/parasitics/CORNER.spef NUM_CORES=$(BANK_JOBS)

# The views of the bank's final database with sign-off's extraction at each corner, for the top's routing, its
# sign-off, flat timing and the hand-off
signoff-views:
	rm -rf $(BANK_VIEWS)
	$(MAKE) sq_bank-abstract BANK_VIEW_SOURCE=$(BANK_FINAL)/6_final.odb \
		BANK_VIEW_SPEF=$(SIGNOFF_OUT)/sq_bank/parasitics/CORNER.spef NUM_CORES=$(SIGNOFF_JOBS)

# Global routing, its repair and detailed routing on the views of the bank's routed base. The views after the
# bank's tree clock the bank about 40 ps later than its routed database, and a top repaired on them misses hold on
# the routed views. The stages run by their do- targets, which do not rebuild the top when the views are newer.
signoff-top-route:
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(TOP_JOBS) do-5_1_grt
	$(TOP_ORFS) DONT_USE_CELLS='$(DONT_USE)' NUM_CORES=$(TOP_ROUTE_JOBS) do-5_2_route do-5_3_fillcell do-5_route \
		do-5_route.sdc

# The route repair on the routed base with its finish stage and the GDS with the bank's final GDS, then the three
# ECO rounds of mk/tobol_sq.mk, each on sign-off's extraction of the database before it (its slack and electrical
# checks alone, for the parasitics, and its routing check ahead of the third round, which routes its violations
# again), and the whole sign-off run on the third round's database (the variant in signoff/tobol_sq.toml) with the
# bank's final views. The routing check takes about 23 of a step's 26 minutes at the top (run top-22). The first
# round routes every signal net again, and the second keeps the first's wires, so one routing check on the second
# round's database covers both. The committed bump sites must be those of this floorplan.
top_step = signoff run signoff/tobol_sq.toml -D variant=$(1) --only $(2) -j $(SIGNOFF_JOBS) \
	--out $(SIGNOFF_STEPS)/tobol_sq_$(1) > $(SIGNOFF_LOG)/tobol_sq_$(1).log 2>&1; \
	for corner in SS TT FF; do \
	  test -s $(SIGNOFF_STEPS)/tobol_sq_$(1)/parasitics/$$corner.spef || touch $(SIGNOFF_LOG)/tobol_sq_$(1).failed; \
	done; \
	$(if $(findstring routing,$(2)),test -f $(SIGNOFF_STEPS)/tobol_sq_$(1)/routing/violations.txt || \
	  touch $(SIGNOFF_LOG)/tobol_sq_$(1).failed,true)

signoff-top:
	$(MAKE) tobol_sq-route-repair NUM_CORES=$(TOP_ROUTE_JOBS)
	$(MAKE) bump-sites BUMP_OUTPUT=$(SIGNOFF_LOG)/tobol_sq_bumps.toml
	cmp $(SIGNOFF_LOG)/tobol_sq_bumps.toml signoff/tobol_sq_bumps.toml || touch $(SIGNOFF_LOG)/bump-sites.failed
	$(call top_step,repair,slack$(comma)electrical)
	$(MAKE) tobol_sq-eco NUM_CORES=$(TOP_ROUTE_JOBS)
	$(call top_step,eco,slack$(comma)electrical)
	$(MAKE) tobol_sq-eco2 NUM_CORES=$(TOP_ROUTE_JOBS)
	$(call top_step,eco2,slack$(comma)electrical$(comma)routing)
	$(MAKE) tobol_sq-eco3 NUM_CORES=$(TOP_ROUTE_JOBS)
	$(call signoff_run,tobol_sq,$(SIGNOFF_JOBS))

BUMP_OUTPUT ?= signoff/tobol_sq_bumps.toml

bump-sites:
	BUMP_DESIGN=$(TOP_RESULTS)/2_floorplan.odb BUMP_OUTPUT=$(BUMP_OUTPUT) \
		openroad -no_init -no_splash -exit $(PROJECT_DIR)/scripts/bump_sites.tcl

# Own checks of the targets that the command does not measure
SIGNOFF_CHECKS := check-withdrawn own-checks flat-timing clock-tree-check scan-shift-bank scan-shift-top check-scan-isolation

# The checks run four at a time (about 20 minutes at run top-18, against about 50 one after another); each writes
# its own log and a .failed mark on a miss
SIGNOFF_CHECK_JOBS ?= 4

signoff-checks:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) $(SIGNOFF_CHECKS:%=signoff-check-%)

signoff-check-%:
	@if $(MAKE) $* > $(SIGNOFF_LOG)/$*.log 2>&1; then \
	  echo "$*: PASS"; \
	else \
	  echo "$*: FAIL, see $(SIGNOFF_LOG)/$*.log"; \
	  touch $(SIGNOFF_LOG)/$*.failed; \
	fi
