# property proofs of the core level, outside continuous integration

FORMAL_DIR := build/formal
FORMAL_TASKS := prove margin held_valids held_valids_two_samples held_valids_short_reset
FORMAL_WITNESS := $(FORMAL_DIR)/bin/yosys-witness
FORMAL_JOBS ?= 4

.PHONY: proof proof-closest

# The installed trace converter stops at inputs without a name (the start
# values of unnamed registers), so a copy that skips them converts the
# counterexamples. It reads its Python modules from the installed tree.
$(FORMAL_WITNESS):
	mkdir -p $(dir $@)
	sed -e 's/^\( *\)values\[bit\] = v$$/\1if bit is not None:\n\1    values[bit] = v/' \
	    -e 's#os.path.dirname(os.path.realpath(__file__))#"$(dir $(shell which yosys-witness))"#' \
	    $(shell which yosys-witness) > $@
	chmod +x $@

# every task must end with its expected status: the proofs pass and the run
# with a master that ignores the AXI reset fails with a counterexample
proof: $(FORMAL_WITNESS)
	cd formal && sby -f -j $(FORMAL_JOBS) --witness $(CURDIR)/$(FORMAL_WITNESS) \
	    --prefix $(CURDIR)/$(FORMAL_DIR)/page_drain page_drain.sby $(FORMAL_TASKS)

# the closest write to a drained page, as a counterexample trace (up to 15 minutes)
proof-closest: $(FORMAL_WITNESS)
	cd formal && sby -f --witness $(CURDIR)/$(FORMAL_WITNESS) \
	    --prefix $(CURDIR)/$(FORMAL_DIR)/page_drain page_drain.sby closest
