# ECO rounds on the routed bank, written as the flow variant eco beside the base, included by the Makefile

# A 10 ps setup margin left -16 ps at sign-off after the first round, and a second round at 10 ps made it worse
# (-8.6 ps); one round at 25 ps gave +14.3 ps at sign-off, with 13 slew misses left on nets that the router took
# round the register files, longer than their placement estimate. ECO_SLEW_MARGIN_PCT, when set, is passed to
# repair_design (run bank-5, ECO section: at 20% the first round rerouted 1,024 nets and was stopped in routing).
ECO_SETUP_MARGIN_PS ?= 25
ECO_HOLD_MARGIN_PS ?= 10
ECO_SLEW_MARGIN_PCT ?=
ECO_ROUNDS ?= 1

# Sign-off names its extraction after the kit's corners
BANK_ECO_SPEF ?= slow $(SIGNOFF_STEPS)/sq_bank_base/parasitics/SS.spef fast $(SIGNOFF_STEPS)/sq_bank_base/parasitics/FF.spef
BANK_ECO_ORFS = $(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' FLOW_VARIANT=eco

.PHONY: sq_bank-eco

# The base is not rebuilt from here, so that the round starts from the database that sign-off judged
sq_bank-eco: $(BANK_RESULTS)/6_final.odb $(FLOW_PLATFORM_STAMP)
	$(BANK_ECO_ORFS) ECO_SOURCE=$< ECO_SPEF='$(BANK_ECO_SPEF)' ECO_ROUNDS=$(ECO_ROUNDS) \
		ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
		$(if $(ECO_SLEW_MARGIN_PCT),SLEW_MARGIN=$(ECO_SLEW_MARGIN_PCT)) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/sq_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(BANK_ECO_ORFS) do-6_report do-gds

# The slew step on the routed base, with sign-off's extraction of it; its result is the bank's final database, a
# copy of the base when no net is over. The slew misses that remain after the flow's repair are nets that the router
# detoured across the bank, to two to four times their pin-to-pin distance, which only an extraction shows (run
# bank-8: one net of 29 loads, 14 pins at up to 349 ps, at every corner). A repair round on them left 9 of 13
# (run bank-5, ECO section), because its buffers were placed from the estimate and then routed round again. Here
# each net over the threshold gets one buffer for its far loads, beside the driver or halfway along when its route
# is very long, and only those nets are routed again. The threshold lies 5 ps under the kit's 320 ps, because the
# new wires change the coupling of nets next to them.
BANK_ECO2_SPEF ?= slow $(SIGNOFF_STEPS)/sq_bank_base/parasitics/SS.spef fast $(SIGNOFF_STEPS)/sq_bank_base/parasitics/FF.spef
ECO2_SLEW_LIMIT_PS ?= 315
ECO2_SLEW_BUFFER ?= BUFx6f_ASAP7_75t_L
# The step's detailed route can stop on a pin that the step did not touch (DRT-1231). A retry destroys the wires
# of the net that the router names and routes again, before the fallback routes every net (run bank-13: one retry
# on the scan enable net; without it, run bank-12's complete route put 7 other pins over the limit).
BANK_ECO_ACCESS_RETRIES ?= 3

.PHONY: sq_bank-eco2

sq_bank-eco2: $(BANK_RESULTS)/6_final.odb $(FLOW_PLATFORM_STAMP)
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' FLOW_VARIANT=eco2 ECO_SOURCE=$< ECO_SPEF='$(BANK_ECO2_SPEF)' \
		ECO_ROUNDS=0 ECO_SLEW_LIMIT_PS=$(ECO2_SLEW_LIMIT_PS) ECO_SLEW_BUFFER=$(ECO2_SLEW_BUFFER) \
		ECO_ACCESS_RETRIES=$(BANK_ECO_ACCESS_RETRIES) RUN_SCRIPT=$(PROJECT_DIR)/flow/sq_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(BANK_ORFS) DONT_USE_CELLS='$(BANK_DONT_USE)' FLOW_VARIANT=eco2 do-6_report do-gds
