SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/flow.mk
include tools/sim.mk
include tb/bench.mk
include flow/ecal_part.mk
include flow/calo_core.mk
include flow/eco.mk
include flow/calo_core_eco.mk
include flow/flag_eco.mk
include flow/flag_eco_stage.mk
include flow/own_checks.mk
include formal/formal.mk
include formal/lookup_mutants.mk
include flow/em.mk
include flow/handoff.mk
include flow/decap.mk

.PHONY: help ci ci-function lock check-docs check-cases place views picture plan-pictures plan-pictures-cases

help:
	@echo "make bench          testbench runs (Verilator)"
	@echo "make sim            testbench runs in the simulator of tools/, with random starts"
	@echo "make place          both levels from RTL through placement"
	@echo "make views          the partition's abstract (LEF and Liberty)"
	@echo "make eco            the electron-rule ECO on the partition's routed database, with its views"
	@echo "make flag-eco-bench  testbench runs of the copy with the saturation flag (Verilator)"
	@echo "make signoff        every level to GDS, the ECO included, sign-off and the own checks"
	@echo "make handoff        the hand-off views of both levels with the ECO, in build/handoff"
	@echo "make em-checks      electromigration of the supply grid and routed nets of every signed layout"
	@echo "make ci             what continuous integration runs"
	@echo "make proof          property proofs of the page check (outside CI)"
	@echo "make proof-lookup-mutants  proof that the two lookup survivors change no port (outside CI)"

lock:
	$(SIGNOFF) lock

# documents parse without warnings
check-docs:
	$(PYTHON) -c "import sys, docutils.core; [docutils.core.publish_doctree(open(f).read(), source_path=f, settings_overrides={'halt_level': 2, 'report_level': 2}) for f in sys.argv[1:]]" doc/*.rst README.rst

# the committed stimulus and expected results are those that the generator gives
# from the reference model now
CASES_OUT ?= build/check_cases
check-cases:
	rm -rf $(CASES_OUT) && mkdir -p $(CASES_OUT)/tests/cases
	cp -r model $(CASES_OUT)/ && cp tests/*.py $(CASES_OUT)/tests/
	cd $(CASES_OUT) && $(PYTHON) tests/gen_cases.py > gen_cases.log
	@status=0; for file in $$(cd $(CASES_OUT) && ls tests/cases/*.hex tests/cases/*.txt) \
	    $$(ls tests/cases/*.hex tests/cases/*.txt); do \
	    cmp -s $$file $(CASES_OUT)/$$file || { echo "$$file: differs from what tests/gen_cases.py writes"; status=1; }; \
	done; exit $$status

place: ecal_part-place calo_core-place

views: ecal_part-views

# function checks of the sign-off command on both levels
ci-function:
	$(SIGNOFF) run signoff/calo_core.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_calo_core_function
	$(SIGNOFF) run signoff/ecal_part.toml --only lock,design --out build/signoff/ci_ecal_part_function


ci: lock check-docs check-cases ci-function ci-ecal_part ci-calo_core flag-eco-bench flag-eco-bench-bad flag-eco-cases

# layout picture of the core level with the ECO partition, the partitions and
# tables drawn from their abstracts
PICTURE_DEF ?= build/calo_core/5_finish.def
PICTURE_PART_LEF ?= $(eco_views)/ecal_part.lef
picture: $(PICTURE_DEF)
	klayout -zz -r flow/picture.py -rd def=$(PICTURE_DEF) -rd png=doc/images/calo_core.png -rd size=600x560 \
	    -rd extra_lefs="$(calo_core_sram_lef) $(PICTURE_PART_LEF)"

# floorplan and clock tree pictures of the plan from the routed core level, drawn
# into the build folder and then copied beside the README picture. The target
# builds nothing, so it draws the layout that the build folder holds, and fails
# when that layout is missing.
PLAN_PICTURES_DEF ?= $(PICTURE_DEF)
PLAN_PICTURES_OUT ?= build/plan_pictures
PLAN_CLOCK_DRIVERS ?= ^(clk|axi)_(trunk|branch|pad)_
plan_pictures_kit_lefs := $(foreach lef,$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
    $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef),--lef $(lef))
plan_pictures_lefs := $(plan_pictures_kit_lefs) --lef $(PICTURE_PART_LEF)

plan-pictures:
	@mkdir -p $(PLAN_PICTURES_OUT)
	$(PYTHON) flow/plan_pictures.py --def $(PLAN_PICTURES_DEF) $(plan_pictures_lefs) --clock-drivers '$(PLAN_CLOCK_DRIVERS)' \
	    --floorplan $(PLAN_PICTURES_OUT)/floorplan.png --clock-tree $(PLAN_PICTURES_OUT)/clock_tree.png
	cp $(PLAN_PICTURES_OUT)/floorplan.png $(PLAN_PICTURES_OUT)/clock_tree.png doc/images/

# bad inputs: driver names that match nothing, the partition's LEF left out, and
# the clock tree stage's layout, whose clock nets are not routed yet
plan_pictures_cases := $(PLAN_PICTURES_OUT)/cases

# $(call plan_pictures_must_fail,OPTIONS,CASE,MESSAGE)
define plan_pictures_must_fail
	@if $(PYTHON) flow/plan_pictures.py $(1) --clock-tree $(plan_pictures_cases)/$(2).png > $(plan_pictures_cases)/$(2).log 2>&1; then \
	    echo "$(2): passed, but must fail"; exit 1; fi
	@grep -q '$(3)' $(plan_pictures_cases)/$(2).log || { cat $(plan_pictures_cases)/$(2).log; echo "$(2): failed without '$(3)'"; exit 1; }
	@echo "$(2): fails as it must ($(3))"
endef

plan-pictures-cases:
	@rm -rf $(plan_pictures_cases) && mkdir -p $(plan_pictures_cases)
	$(call plan_pictures_must_fail,--def $(PLAN_PICTURES_DEF) $(plan_pictures_lefs) --clock-drivers '^no_clock_driver_',no_match,no instance matches)
	$(call plan_pictures_must_fail,--def $(PLAN_PICTURES_DEF) $(plan_pictures_kit_lefs) \
	    --clock-drivers '$(PLAN_CLOCK_DRIVERS)',no_partition_lef,master ecal_part of u_part. has no LEF macro)
	$(call plan_pictures_must_fail,--def $(dir $(PLAN_PICTURES_DEF))3_cts.def $(plan_pictures_lefs) \
	    --clock-drivers '$(PLAN_CLOCK_DRIVERS)',unrouted,has no routed wire)

# every level from a clean checkout to GDS, the ECO included, each judged by the
# sign-off command, then the project's own checks; every step runs, and the
# target fails at the end if any of them failed
SIGNOFF_STEPS := ecal_part-signoff calo_core-signoff eco-signoff calo_core-eco-signoff own-checks-eco own-clock-slew-eco \
    own-checks scan-flush scan-flush-eco four-state bench-figures netlist-resets decap-placed \
    flag-eco-signoff own-checks-flag-eco own-clock-slew-flag-eco scan-flush-flag-eco decap-placed-flag-eco \
    em-checks em-cases

.PHONY: signoff calo_core-signoff
calo_core-signoff: calo_core-gds ecal_part-all
	$(SIGNOFF) run signoff/calo_core.toml

signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off steps that failed:$$failed"; exit 1; fi; \
	echo "every sign-off step passed"

# flat timing, budgets, clock skew and loads again with the ECO partition
.PHONY: own-checks-eco
own-checks-eco:
	$(MAKE) --no-print-directory own-flat-timing own-budgets own-clock-skew own-loads OWN_PART_RUN=ecal_part_eco \
	    OWN_CORE_RUN=calo_core_eco OWN_PART_LIB=build/eco/ecal_part/views/ecal_part_ss.lib OWN_OUT=build/own_checks_eco

# scan flush again with the ECO partition
.PHONY: scan-flush-eco
scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush SCAN_PART_RUN=build/signoff/ecal_part_eco SCAN_CORE_RUN=build/signoff/calo_core_eco \
	    SCAN_PART_VIEWS=build/eco/ecal_part/views SCAN_DIR=build/scan_flush_eco
