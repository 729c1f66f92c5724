# ORIOLE-QM sign-off and hand-off views

SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_STEPS ?= build/signoff/steps
FINAL_RESULTS ?= $(ECO_RESULTS)
FINAL_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/base
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEWS_DIR ?= build/views
VIEWS_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib

.PHONY: signoff signoff-scripts views

# Run one step, keep its log and exit status, and go on whatever it returns
signoff_step = @mkdir -p $(SIGNOFF_STEPS); echo "signoff: step $(1) ($(2))"; start=$$SECONDS; \
    { $(2); } 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log; \
    echo "$${PIPESTATUS[0]} $$((SECONDS - start))" > $(SIGNOFF_STEPS)/$(1).status

# Run the project's own checks on the routed design
SIGNOFF_SCRIPTS = utilization clock_tree scan_shift reset_xcheck check_floorplan
define signoff_scripts
$(call signoff_step,utilization,scripts/utilization.sh $(FINAL_RESULTS)/6_final.odb)
$(call signoff_step,clock_tree,scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS))
$(call signoff_step,scan_shift,python3 scripts/scan_shift.py $(FINAL_RESULTS)/6_final.v $(FINAL_REPORTS)/scan_chains.rpt --work $(SIGNOFF_STEPS)/scan_shift)
$(call signoff_step,reset_xcheck,RESET_XCHECK_DIR=$(SIGNOFF_STEPS)/reset_xcheck scripts/reset_xcheck.sh)
$(call signoff_step,check_floorplan,scripts/check_floorplan.sh $(FINAL_RESULTS)/6_final.odb flow/oriole_qm.pins)
endef

# Rebuild to GDS, sign off whole, then run every own check
# The checks run even when signoff fails, so that one pass lists all the work.
signoff: $(ECO_RESULTS)/6_final.gds
	@rm -rf $(SIGNOFF_STEPS)
	$(call signoff_step,signoff,signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT))
	$(signoff_scripts)
	@python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) signoff $(SIGNOFF_SCRIPTS)

# Rerun the own checks on the last results
signoff-scripts:
	@rm -rf $(SIGNOFF_STEPS)
	$(signoff_scripts)
	@python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) $(SIGNOFF_SCRIPTS)

# Write the hand-off views from the routed design and signoff's parasitics
views: $(FINAL_RESULTS)/6_final.gds
	scripts/views.sh --cells $(VIEWS_CELLS) $(FINAL_RESULTS) $(PARASITICS) $(VIEWS_DIR)
