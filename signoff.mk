# ORIOLE-QM sign-off and hand-off views

SIGNOFF_CMD ?= signoff
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_STEPS ?= build/signoff/steps
SIGNOFF_FLAGS ?=
FINAL_RESULTS ?= $(ECO_RESULTS)
FINAL_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/oriole_qm/base
PARASITICS ?= $(SIGNOFF_OUT)/parasitics
VIEWS_DIR ?= build/views
VIEWS_CELLS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
RELEASE_CHECKSUMS = signoff/release_checksums.txt

.PHONY: signoff signoff-scripts views views-readback views-selftest

# Run one step, keep its log and exit status, and go on whatever it returns
signoff_step = @$(call signoff_step_command,$(1),$(2),$(if $(3),$(3),$(SIGNOFF_STEPS)))

# Run a step only when the steps named in $(4) (folder/step) have passed
# A step that is not run gets a log that says why and no status, so the
# summary counts it as failed.
signoff_step_after = @$(call signoff_step_command,$(1),$(2),$(3),$(4))

step_passed = [ "$$(cut -d' ' -f1 $(1).status 2>/dev/null)" = 0 ]

signoff_step_command = mkdir -p $(3); \
    for needed in $(4); do \
        $(call step_passed,$$needed) || { echo "signoff: step $(1) not run, because $$needed did not pass" | tee $(3)/$(1).log; exit 0; }; \
    done; \
    echo "signoff: step $(1) ($(2))"; start=$$SECONDS; \
    { $(2); } 2>&1 | tee $(3)/$(1).log; \
    echo "$${PIPESTATUS[0]} $$((SECONDS - start))" > $(3)/$(1).status

# Run the project's own checks on the routed design
SIGNOFF_SCRIPTS = utilization clock_tree scan_shift reset_xcheck check_floorplan
define signoff_scripts
$(call signoff_step,utilization,scripts/utilization.sh $(FINAL_RESULTS)/6_final.odb)
$(call signoff_step,clock_tree,scripts/clock_tree.sh $(FINAL_RESULTS)/6_final.odb $(PARASITICS))
$(call signoff_step,scan_shift,python3 scripts/scan_shift.py $(FINAL_RESULTS)/6_final.v $(FINAL_REPORTS)/scan_chains.rpt --work $(SIGNOFF_STEPS)/scan_shift)
$(call signoff_step,reset_xcheck,RESET_XCHECK_DIR=$(SIGNOFF_STEPS)/reset_xcheck scripts/reset_xcheck.sh)
$(call signoff_step,check_floorplan,scripts/check_floorplan.sh $(FINAL_RESULTS)/6_final.odb flow/oriole_qm.pins)
endef

# Write the hand-off views of release 1.5 and read them back
views_command = scripts/views.sh --cells $(VIEWS_CELLS) $(RESPIN_FINAL_RESULTS) $(RESPIN_PARASITICS) $(VIEWS_DIR)

# Sign off one release and run the own checks on its database
# Arguments: configuration with its flags, sign-off folder, steps folder,
# results folder, design description, reports folder with the scan chains.
define release_signoff
$(call signoff_step,signoff,$(SIGNOFF_CMD) run -j $(SIGNOFF_THREADS) $(1) --out $(2),$(3))
@MAKEFLAGS= $(MAKE) --no-print-directory signoff-scripts-only FINAL_RESULTS=$(4) PARASITICS=$(2)/parasitics \
    SIGNOFF_STEPS=$(3) RESET_XCHECK_DESIGN=$(5) $(if $(6),FINAL_REPORTS=$(6))
endef

# Sign off release 1.5, building it first if needed
# make signoff runs the sign-off alone once the build has ended, so it can
# take most of the machine's 15 cores.
RESPIN_SIGNOFF_FLAGS ?=
RESPIN_SIGNOFF_THREADS ?= 12
.PHONY: signoff-respin
signoff-respin: $(RESPIN_FINAL_RESULTS)/6_final.gds
	$(call release_signoff,$(RESPIN_SIGNOFF_FLAGS) $(RESPIN_CONFIG),$(RESPIN_SIGNOFF_OUT),$(RESPIN_STEPS),$(RESPIN_FINAL_RESULTS),$(RESPIN_DESIGN),$(RESPIN_REPORTS))
	$(call signoff_step,views,$(views_command),$(RESPIN_STEPS))
	$(call signoff_step,antenna_strict,$(antenna_strict_command),$(RESPIN_STEPS))

# Strict antenna check of release 1.5's GDS, with the metal and gates inside
# the SRAMs, which signoff's antenna check does not read
# (scripts/antenna_strict.py; over half an hour on 4 threads).
ANTENNA_THREADS ?= 4
antenna_strict_command = python3 scripts/antenna_strict.py --gds $(RESPIN_FINAL_RESULTS)/6_final.gds --top oriole_qm \
    --work $(RESPIN_STEPS)/antenna_strict --threads $(ANTENNA_THREADS)
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(RESPIN_FINAL_RESULTS)/6_final.gds
	$(antenna_strict_command)

# The check on two generated layouts: a gate with a long Metal1 wire must
# fail, and the same with a diode on the wire must pass.
ANTENNA_SELFTEST = build/antenna_selftest
antenna-strict-selftest:
	@rm -rf $(ANTENNA_SELFTEST); mkdir -p $(ANTENNA_SELFTEST)
	$(PYTHON_EXE) tests/cases/antenna_case.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA_SELFTEST)
	@set -o pipefail; \
	if python3 scripts/antenna_strict.py --gds $(ANTENNA_SELFTEST)/bare.gds --top antenna_case \
	    --work $(ANTENNA_SELFTEST)/bare --threads 2 | tee $(ANTENNA_SELFTEST)/bare.log; then \
	    echo "antenna_strict: the gate without a diode was not caught"; exit 1; \
	elif ! grep -q "^antenna_strict: FAIL, 2 gates over the deck's limits" $(ANTENNA_SELFTEST)/bare.log; then \
	    echo "antenna_strict: the layout without a diode failed, but not on its two gates"; exit 1; \
	else \
	    echo "antenna_strict: the gate without a diode was caught, as it must be"; \
	fi
	python3 scripts/antenna_strict.py --gds $(ANTENNA_SELFTEST)/diode.gds --top antenna_case \
	    --work $(ANTENNA_SELFTEST)/diode --threads 2
	@echo "antenna_strict: the gate with a diode passed, as it must"

# Build release 1.5 to GDS from the checkout, sign it off, run the own
# checks and write the views
# Every step runs even when an earlier one fails, unless it needs that one's
# result, so that one pass lists all the work. The sign-off takes the
# database as the build left it, so that no stamp is checked again.
# Releases 1.0 to 1.3 were ECOs on one another, and their stages and
# configurations stay in the tree outside this target.
signoff:
	@rm -rf $(RESPIN_STEPS)
	$(call signoff_step,build,MAKEFLAGS= $(MAKE) --no-print-directory respin-flow,$(RESPIN_STEPS))
	@if $(call step_passed,$(RESPIN_STEPS)/build); then \
	    MAKEFLAGS= $(MAKE) --no-print-directory -o $(RESPIN_FINAL_RESULTS)/6_final.gds signoff-respin \
	        SIGNOFF_THREADS=$(RESPIN_SIGNOFF_THREADS) RESPIN_SIGNOFF_FLAGS="$(RESPIN_SIGNOFF_FLAGS)"; \
	else \
	    echo "signoff: 1.5 is not signed off, because it was not built"; \
	fi
	@python3 scripts/signoff_summary.py --title "release 1.5, $(RESPIN_CONFIG)" $(RESPIN_STEPS) build signoff views $(SIGNOFF_SCRIPTS) antenna_strict

# Sign off each release of 1.0 to 1.3 alone, building it first if needed
.PHONY: signoff-base signoff-counters signoff-lowpower signoff-metalfix

signoff-base: $(ECO_RESULTS)/6_final.gds
	$(call release_signoff,$(SIGNOFF_FLAGS) $(SIGNOFF_CONFIG),$(SIGNOFF_OUT),$(SIGNOFF_STEPS),$(ECO_RESULTS),design.json)

COUNTERS_SIGNOFF_FLAGS ?=
signoff-counters: $(COUNTERS_RESULTS)/6_final.gds
	$(call release_signoff,$(COUNTERS_SIGNOFF_FLAGS) $(COUNTERS_CONFIG),$(COUNTERS_SIGNOFF_OUT),$(COUNTERS_STEPS),$(COUNTERS_RESULTS),eco/design.json)

LOWPOWER_SIGNOFF_FLAGS ?=
signoff-lowpower: $(LOWPOWER_RESULTS)/6_final.gds
	$(call release_signoff,$(LOWPOWER_SIGNOFF_FLAGS) $(LOWPOWER_CONFIG),$(LOWPOWER_SIGNOFF_OUT),$(LOWPOWER_STEPS),$(LOWPOWER_RESULTS),eco/design.json)

METALFIX_SIGNOFF_FLAGS ?=
signoff-metalfix: $(METALFIX_RESULTS)/6_final.gds
	$(call release_signoff,$(METALFIX_SIGNOFF_FLAGS) $(METALFIX_CONFIG),$(METALFIX_SIGNOFF_OUT),$(METALFIX_STEPS),$(METALFIX_RESULTS),metalfix/design.json)

# Rerun the own checks on the last results
signoff-scripts:
	@rm -rf $(SIGNOFF_STEPS)
	$(signoff_scripts)
	@python3 scripts/signoff_summary.py $(SIGNOFF_STEPS) $(SIGNOFF_SCRIPTS)

# Run the own checks into a folder that holds other steps too
.PHONY: signoff-scripts-only
signoff-scripts-only:
	$(signoff_scripts)

# Write the hand-off views of release 1.5 from its routed design and signoff's parasitics
views: $(RESPIN_FINAL_RESULTS)/6_final.gds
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

# Write the checksums of 1.0, 1.1 and 1.2 from the build of a run in which
# all three ended in SIGNOFF PASS
CHECKSUMS_BUILD ?= build
.PHONY: release-checksums checksums-selftest
release-checksums:
	@[ -n "$(CHECKSUMS_RUN)" ] || { echo "release_checksums: name the run (CHECKSUMS_RUN=...)"; exit 1; }
	python3 scripts/release_checksums.py --run $(CHECKSUMS_RUN) --build $(CHECKSUMS_BUILD) --write $(RELEASE_CHECKSUMS) \
	    $(SIGNOFF_CONFIG) $(COUNTERS_CONFIG) $(LOWPOWER_CONFIG)

# Compare 1.0's inputs with a list of their own, then a copy of its
# configuration with one byte changed and a build folder without its
# database, both of which must differ
# The copy turns the first space before '=' into a tab, which leaves the
# configuration's meaning as it was. CHECKSUMS_BUILD must hold 1.0's database.
CHECKSUMS_SELFTEST = build/checksums_selftest
checksums-selftest:
	@rm -rf $(CHECKSUMS_SELFTEST) && mkdir -p $(CHECKSUMS_SELFTEST)/empty_build
	@python3 scripts/release_checksums.py --run selftest --build $(CHECKSUMS_BUILD) --write $(CHECKSUMS_SELFTEST)/checksums.txt \
	    $(SIGNOFF_CONFIG)
	@python3 scripts/release_checksums.py --check $(CHECKSUMS_SELFTEST)/checksums.txt --build $(CHECKSUMS_BUILD) $(SIGNOFF_CONFIG) \
	    >$(CHECKSUMS_SELFTEST)/unchanged.log || { tail -3 $(CHECKSUMS_SELFTEST)/unchanged.log; \
	    echo "release_checksums: the unchanged configuration was not found equal"; exit 1; }
	@echo "release_checksums: the unchanged configuration was found equal, as it must be"
	@sed '0,/ = /s// =\t/' $(SIGNOFF_CONFIG) >$(CHECKSUMS_SELFTEST)/oriole_qm.toml
	@[ "$$(cmp -l $(SIGNOFF_CONFIG) $(CHECKSUMS_SELFTEST)/oriole_qm.toml | wc -l)" = 1 ] \
	    || { echo "release_checksums: the copy does not differ in exactly one byte"; exit 1; }
	@if python3 scripts/release_checksums.py --check $(CHECKSUMS_SELFTEST)/checksums.txt --build $(CHECKSUMS_BUILD) \
	    --as $(SIGNOFF_CONFIG) $(CHECKSUMS_SELFTEST)/oriole_qm.toml >$(CHECKSUMS_SELFTEST)/changed_byte.log; then \
	    echo "release_checksums: the changed byte was not caught"; exit 1; \
	elif ! grep -q "^release_checksums: DIFFERS, 1 of .*: $(SIGNOFF_CONFIG) (differs)$$" $(CHECKSUMS_SELFTEST)/changed_byte.log; then \
	    tail -1 $(CHECKSUMS_SELFTEST)/changed_byte.log; echo "release_checksums: the comparison failed, but not on the changed byte alone"; exit 1; \
	else \
	    echo "release_checksums: the changed byte was caught, as it must be"; \
	fi
	@if python3 scripts/release_checksums.py --check $(CHECKSUMS_SELFTEST)/checksums.txt --build $(CHECKSUMS_SELFTEST)/empty_build \
	    $(SIGNOFF_CONFIG) >$(CHECKSUMS_SELFTEST)/missing_database.log; then \
	    echo "release_checksums: the missing database was not caught"; exit 1; \
	elif ! grep -q "^release_checksums: missing  *build/.*/6_final.odb$$" $(CHECKSUMS_SELFTEST)/missing_database.log; then \
	    tail -1 $(CHECKSUMS_SELFTEST)/missing_database.log; echo "release_checksums: the comparison failed, but not on the missing database"; exit 1; \
	else \
	    echo "release_checksums: the missing database counts as a difference, as it must"; \
	fi
