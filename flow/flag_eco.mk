PYTHON ?= python3

ifndef stage_key
include flow/common.mk
endif

flag_eco := build/flag_eco
flag_src := $(flag_eco)/src
flag_base_patch := eco/electron_rule.patch
flag_patch := eco/saturation_flag.patch
flag_design := designs/calo_core_flag_eco.json

# directed test of the flag, added to the copy's bench by the patch
FLAG_TEST ?= saturation

.PHONY: flag-eco-force
flag-eco-force:

$(flag_eco)/src.key: flag-eco-force
	$(call stage_key,$(flag_base_patch) $(flag_patch),$(shell git rev-parse HEAD^{tree}))

# The copy of the committed project with the electron rule's patch and then the
# flag's. Its expected results are generated from its own model.
$(flag_src)/.patched: $(flag_eco)/src.key
	@! grep -q '^+++ b/tests/cases/' $(flag_patch) \
	    || { echo "$(flag_patch): expected results are generated in the copy, not patched"; exit 1; }
	rm -rf $(flag_src) && mkdir -p $(flag_src)
	git archive HEAD | tar -x -C $(flag_src)
	patch -p1 -d $(flag_src) -s --no-backup-if-mismatch < $(flag_base_patch)
	patch -p1 -d $(flag_src) -s --no-backup-if-mismatch < $(flag_patch)
	cd $(flag_src) && $(PYTHON) -m unittest -q tests/test_model.py
	rm -f $(flag_src)/tests/cases/*.hex $(flag_src)/tests/cases/*.txt
	cd $(flag_src) && $(PYTHON) tests/gen_cases.py > ../gen_cases.log
	@touch $@

# The patch anew, from the committed project with the electron rule applied to a
# tree with both changes: FLAG_TREE, or by default the copy of both patches as they
# stand. It covers the files that the present patch names, or FLAG_FILES, and never
# tests/cases.
FLAG_TREE ?=
FLAG_FILES ?= $(shell sed -n 's|^+++ b/||p' $(flag_patch))
flag_tree = $(or $(FLAG_TREE),$(flag_eco)/patch/b)

.PHONY: flag-eco-patch
flag-eco-patch:
	rm -rf $(flag_eco)/patch && mkdir -p $(flag_eco)/patch/a $(flag_eco)/patch/b
	git archive HEAD | tar -x -C $(flag_eco)/patch/a
	patch -p1 -d $(flag_eco)/patch/a -s --no-backup-if-mismatch < $(flag_base_patch)
	cp -a $(flag_eco)/patch/a/. $(flag_eco)/patch/b/
	patch -p1 -d $(flag_eco)/patch/b -s --no-backup-if-mismatch < $(flag_patch)
	{ sed -n '1,/^--- a\//p' $(flag_patch) | sed '$$d'; \
	    for file in $(filter-out tests/cases/%,$(FLAG_FILES)); do \
	        diff -uN --label a/$$file --label b/$$file $(flag_eco)/patch/a/$$file $(flag_tree)/$$file; \
	        test $$? -le 1 || exit 1; \
	    done; } > $(flag_eco)/patch/saturation_flag.patch
	mv $(flag_eco)/patch/saturation_flag.patch $(flag_patch)

# testbench of the copy in Verilator, run from the project's root like the sign-off
# command's bench check, so that the bench finds the copy's cases
# $(call flag_verilate,FOLDER,CORE_RTL_FOLDER)
define flag_verilate
	@mkdir -p $(1)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -I$(flag_src)/tb --top-module calo_tb --x-initial unique \
	  --x-assign unique --Mdir $(1)/obj -j $(BENCH_JOBS) -o Vcalo_tb $(CELL_MODELS) $(SRAM_MODEL) \
	  $(flag_src)/rtl/lib/*.sv $(flag_src)/rtl/ecal_part/*.sv $(2)/*.sv $(flag_src)/tb/calo_tb.sv \
	  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

# $(call flag_run,BINARY,NAME,PLUSARGS,LOG)
flag_run = $(1) $(3) +period_ns=$(PERIOD_NS) > $(4) 2>&1; code=$$?; \
    grep -h '^\(ERROR\|CHECK\|FIGURE\|SUMMARY\|BENCH\)' $(4) | head -60 | sed "s/^/$(2): /"

flag_bench := $(flag_eco)/bench

$(flag_bench)/obj/Vcalo_tb: $(flag_src)/.patched $(SRAM_MODEL) flow/flag_eco.mk
	$(call flag_verilate,$(flag_bench),$(flag_src)/rtl/calo_core)

# every run that the design description lists
.PHONY: flag-eco-bench
flag-eco-bench: $(flag_bench)/obj/Vcalo_tb
	@status=0; \
	while read -r name plusargs; do \
	    $(call flag_run,$<,$$name,$$plusargs,$(flag_bench)/$$name.log); \
	    test $$code -eq 0 && grep -q '^BENCH PASS' $(flag_bench)/$$name.log \
	        && ! grep -q 'BENCH FAIL' $(flag_bench)/$$name.log || { echo "$$name: failed"; status=1; }; \
	done < <($(PYTHON) -c "import json, sys; \
	    [print(''.join(word.split('=')[1] + '.' for word in args.split())[:-1], args) \
	     for args in json.load(open(sys.argv[1]))['bench']['plusargs']]" $(flag_design)); \
	exit $$status

# Bad case: the flag test on the copy with the core level's RTL as committed, which
# has no flag. It passes only when the test ran and failed.
flag_unpatched := $(flag_eco)/unpatched

$(flag_unpatched)/obj/Vcalo_tb: $(flag_src)/.patched $(SRAM_MODEL) flow/flag_eco.mk
	@! grep -q '^+++ b/rtl/calo_core/' $(flag_base_patch) \
	    || { echo "$(flag_base_patch) changes rtl/calo_core, which the bad case takes as committed"; exit 1; }
	rm -rf $(flag_unpatched) && mkdir -p $(flag_unpatched)
	git archive HEAD rtl/calo_core | tar -x -C $(flag_unpatched)
	$(call flag_verilate,$(flag_unpatched),$(flag_unpatched)/rtl/calo_core)

.PHONY: flag-eco-bench-bad
flag-eco-bench-bad: $(flag_unpatched)/obj/Vcalo_tb
	@$(call flag_run,$<,$(FLAG_TEST),+test=$(FLAG_TEST),$(flag_unpatched)/$(FLAG_TEST).log); \
	if grep -q '^ERROR: \(unknown test\|no stream\)' $(flag_unpatched)/$(FLAG_TEST).log; then \
	    echo "$(FLAG_TEST): the test did not run"; exit 1; fi; \
	if grep -q '^BENCH PASS' $(flag_unpatched)/$(FLAG_TEST).log || ! grep -q '^ERROR' $(flag_unpatched)/$(FLAG_TEST).log; then \
	    echo "$(FLAG_TEST): passed on the core level's RTL without the flag"; exit 1; fi; \
	echo "$(FLAG_TEST): failed on the core level's RTL without the flag, as it must"
