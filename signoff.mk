# ORIOLE-QM sign-off and hand-off views

SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_STEPS ?= build/signoff/steps
SIGNOFF_FLAGS ?=
FINAL_RESULTS ?= $(ECO_RESULTS)
FINAL_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/base
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEWS_DIR ?= build/views
VIEWS_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: signoff signoff-scripts views views-readback views-selftest

# Run one step, keep its log and exit status, and go on whatever it returns
signoff_step = @steps=$(if $(3),$(3),$(SIGNOFF_STEPS)); mkdir -p $$steps; echo "signoff: step $(1) ($(2))"; start=$$SECONDS; \
    { $(2); } 2>&1 | tee $$steps/$(1).log; \
    echo "$${PIPESTATUS[0]} $$((SECONDS - start))" > $$steps/$(1).status

# Run the project's own checks on the routed design
SIGNOFF_SCRIPTS = utilization clock_tree scan_shift reset_xcheck check_floorplan
define signoff_scripts
$(call signoff_step,utilization,scripts/utilization.sh $(FINAL_RESULTS)/6_final.odb)
$(call signoff_step,clock_tree,scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS))
$(call signoff_step,scan_shift,python3 scripts/scan_shift.py $(FINAL_RESULTS)/6_final.v $(FINAL_REPORTS)/scan_chains.rpt --work $(SIGNOFF_STEPS)/scan_shift)
$(call signoff_step,reset_xcheck,RESET_XCHECK_DIR=$(SIGNOFF_STEPS)/reset_xcheck scripts/reset_xcheck.sh)
$(call signoff_step,check_floorplan,scripts/check_floorplan.sh $(FINAL_RESULTS)/6_final.odb flow/oriole_qm.pins)
endef

# Write the hand-off views and read them back
views_command = scripts/views.sh --cells $(VIEWS_CELLS) $(LOWPOWER_RESULTS) $(LOWPOWER_PARASITICS) $(VIEWS_DIR)

# Rebuild 1.0 to GDS, then sign off 1.0, 1.1 and 1.2, two at a time
# 1.0's sign-off starts at once, while the two ECOs are built, and 1.2's
# starts beside it when its ECO is done. 1.1's waits for 1.0's to end, because
# three sign-offs side by side need more memory than the machine has (one was
# killed for memory in run R13). Every later step runs even when an earlier
# one fails, so that one pass lists all the work.
signoff: $(ECO_RESULTS)/6_final.gds
	@rm -rf $(SIGNOFF_STEPS) $(COUNTERS_STEPS) $(LOWPOWER_STEPS)
	@MAKEFLAGS= $(MAKE) --no-print-directory -k -j 2 signoff-base signoff-lowpower signoff-counters-after-base; \
	python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) signoff $(SIGNOFF_SCRIPTS); base=$$?; \
	python3 scripts/signoff_summary.py $(COUNTERS_STEPS) signoff $(SIGNOFF_SCRIPTS); counters=$$?; \
	python3 scripts/signoff_summary.py $(LOWPOWER_STEPS) signoff views $(SIGNOFF_SCRIPTS); lowpower=$$?; \
	echo "signoff: 1.0 in $(SIGNOFF_STEPS), 1.1 in $(COUNTERS_STEPS), 1.2 in $(LOWPOWER_STEPS)"; \
	[ $$base -eq 0 ] && [ $$counters -eq 0 ] && [ $$lowpower -eq 0 ]

.PHONY: signoff-base signoff-counters signoff-counters-after-base signoff-lowpower

# Sign off 1.0 and run the own checks on its database
signoff-base: $(ECO_RESULTS)/6_final.gds
	$(call signoff_step,signoff,signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT))
	$(signoff_scripts)

# Sign off 1.1 once 1.0's sign-off has ended
signoff-counters-after-base: $(COUNTERS_RESULTS)/6_final.gds | signoff-base
	@MAKEFLAGS= $(MAKE) --no-print-directory signoff-counters

# Sign off the 1.1 ECO and run the own checks on its database
COUNTERS_SIGNOFF_FLAGS ?=
COUNTERS_SCRIPTS = FINAL_RESULTS=$(COUNTERS_RESULTS) PARASITICS=$(COUNTERS_PARASITICS) SIGNOFF_STEPS=$(COUNTERS_STEPS) \
    RESET_XCHECK_DESIGN=eco/design.json
signoff-counters: $(COUNTERS_RESULTS)/6_final.gds
	$(call signoff_step,signoff,signoff run -j $(SIGNOFF_THREADS) $(COUNTERS_SIGNOFF_FLAGS) $(COUNTERS_CONFIG) --out $(COUNTERS_SIGNOFF_OUT),$(COUNTERS_STEPS))
	@MAKEFLAGS= $(MAKE) --no-print-directory signoff-scripts-only $(COUNTERS_SCRIPTS)

# Sign off the 1.2 ECO, write its views, and run the own checks on its database
LOWPOWER_SIGNOFF_FLAGS ?=
LOWPOWER_SCRIPTS = FINAL_RESULTS=$(LOWPOWER_RESULTS) PARASITICS=$(LOWPOWER_PARASITICS) SIGNOFF_STEPS=$(LOWPOWER_STEPS) \
    RESET_XCHECK_DESIGN=eco/design.json
signoff-lowpower: $(LOWPOWER_RESULTS)/6_final.gds
	$(call signoff_step,signoff,signoff run -j $(SIGNOFF_THREADS) $(LOWPOWER_SIGNOFF_FLAGS) $(LOWPOWER_CONFIG) --out $(LOWPOWER_SIGNOFF_OUT),$(LOWPOWER_STEPS))
	$(call signoff_step,views,$(views_command),$(LOWPOWER_STEPS))
	@MAKEFLAGS= $(MAKE) --no-print-directory signoff-scripts-only $(LOWPOWER_SCRIPTS)

# Rerun the own checks on the last results
signoff-scripts:
	@rm -rf $(SIGNOFF_STEPS)
	$(signoff_scripts)
	@python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) $(SIGNOFF_SCRIPTS)

# Run the own checks into a folder that holds other steps too
.PHONY: signoff-scripts-only
signoff-scripts-only:
	$(signoff_scripts)

# Write the hand-off views of release 1.2 from its routed design and signoff's parasitics
views: $(LOWPOWER_RESULTS)/6_final.gds
	$(views_command)

# Read the last views back alone
views-readback:
	scripts/views_readback.sh $(VIEWS_DIR)

# Read back views with a stale pin in the func constraints, which must fail
# The copy links every view but the func constraints, and sums its files
# again, so that only the planted pin can fail it.
VIEWS_BAD = $(VIEWS_DIR).bad
views-selftest:
	@test -s $(VIEWS_DIR)/SHA256SUMS || { echo "views: no views in $(VIEWS_DIR) (make views first)"; exit 1; }
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)
	@for file in $(VIEWS_DIR)/oriole_qm*; do ln -s "$$(realpath $$file)" $(VIEWS_BAD)/; done
	@rm $(VIEWS_BAD)/oriole_qm_func.sdc
	@cat $(VIEWS_DIR)/oriole_qm_func.sdc tests/cases/views_func_stale_pin.sdc >$(VIEWS_BAD)/oriole_qm_func.sdc
	@cd $(VIEWS_BAD) && sha256sum oriole_qm* >SHA256SUMS
	@if scripts/views_readback.sh $(VIEWS_BAD); then \
	    echo "views: the stale pin in the func constraints was not caught"; exit 1; \
	elif [ "$$(grep -c "^FAIL" $(VIEWS_BAD)/readback.txt)" = 1 ] && grep -q "^FAIL  *sdc func" $(VIEWS_BAD)/readback.txt; then \
	    echo "views: the stale pin in the func constraints was caught, as it must be"; \
	else \
	    echo "views: the readback failed, but not on the func constraints alone"; exit 1; \
	fi
	@rm -rf $(VIEWS_BAD); mkdir -p $(VIEWS_BAD)
	@for file in $(VIEWS_DIR)/oriole_qm*; do ln -s "$$(realpath $$file)" $(VIEWS_BAD)/; done
	@rm $(VIEWS_BAD)/oriole_qm.v
	@sed -f tests/cases/views_live_spare_clock.sed $(VIEWS_DIR)/oriole_qm.v >$(VIEWS_BAD)/oriole_qm.v
	@cmp -s $(VIEWS_DIR)/oriole_qm.v $(VIEWS_BAD)/oriole_qm.v && { echo "views: the spare clock pin was not moved"; exit 1; } || true
	@cd $(VIEWS_BAD) && sha256sum oriole_qm* >SHA256SUMS
	@if scripts/views_readback.sh $(VIEWS_BAD); then \
	    echo "views: the spare flop on a live clock net was not caught"; exit 1; \
	elif grep -q "^FAIL  *sdc func .*1 are not tied to a constant: spare_000_flop/CLK" $(VIEWS_BAD)/readback.txt && \
	    grep -q "^FAIL  *sdc shift .*1 are not tied to a constant: spare_000_flop/CLK" $(VIEWS_BAD)/readback.txt; then \
	    echo "views: the spare flop on a live clock net was caught, as it must be"; \
	else \
	    echo "views: the readback failed, but not on the spare flop's clock"; exit 1; \
	fi
