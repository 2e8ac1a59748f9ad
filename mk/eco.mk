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
BANK_ECO_SPEF ?= slow $(SIGNOFF_OUT)/sq_bank_base/parasitics/SS.spef fast $(SIGNOFF_OUT)/sq_bank_base/parasitics/FF.spef
BANK_ECO_ORFS = $(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco

.PHONY: sq_bank-eco

# The base is not rebuilt from here, so that the round starts from the database that sign-off judged
sq_bank-eco: $(BANK_RESULTS)/6_final.odb $(RELEASE_STAMP)
	$(BANK_ECO_ORFS) ECO_SOURCE=$< ECO_SPEF='$(BANK_ECO_SPEF)' ECO_ROUNDS=$(ECO_ROUNDS) \
		ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
		$(if $(ECO_SLEW_MARGIN_PCT),SLEW_MARGIN=$(ECO_SLEW_MARGIN_PCT)) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/sq_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(BANK_ECO_ORFS) do-6_report do-gds

# A second ECO stage on the first one's database, with sign-off's extraction of that database (make signoff does
# not run it): the slew misses that remain after the first are nets routed longer than the repair estimated, which
# only an extraction shows. Setup was met by the first stage, so the margin here is the hold margin's. Its one
# run took the bank from 13 to 9 slew misses in its own timing (run bank-5, ECO section).
BANK_ECO2_SPEF ?= slow $(SIGNOFF_OUT)/sq_bank_eco/parasitics/SS.spef fast $(SIGNOFF_OUT)/sq_bank_eco/parasitics/FF.spef
ECO2_SETUP_MARGIN_PS ?= 10

.PHONY: sq_bank-eco2

sq_bank-eco2: $(BANK_WORK)/results/asap7/sq_bank/eco/6_final.odb $(RELEASE_STAMP)
	$(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco2 ECO_SOURCE=$< ECO_SPEF='$(BANK_ECO2_SPEF)' \
		ECO_ROUNDS=1 ECO_SETUP_MARGIN_PS=$(ECO2_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/sq_bank/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(BANK_ORFS) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco2 do-6_report do-gds
