# core level with the ECO partition: the core level's routed layout is kept
# as it is, since the ECO keeps the partition's outline and pins; only the
# merged GDS, the partition's views and the RTL of the sign-off run change

eco_core := build/eco/calo_core

# design description of the patched copy, every path moved into it
$(eco_core)/design.json: design.json $(eco_src)/.patched
	@mkdir -p $(@D)
	$(PYTHON) -c "import json, sys; \
	    d = json.load(open('design.json')); src = 'build/eco/src/'; \
	    d['files'] = [src + f for f in d['files']]; \
	    d['bench'].update({k: [src + f for f in d['bench'][k]] for k in ('files', 'inc', 'data')}); \
	    d['model'] = src + d['model']; \
	    json.dump(d, sys.stdout, indent=2)" > $@

# the same sign-off configuration, pointed at the ECO partition and this GDS
$(eco_core)/calo_core_eco.toml: signoff/calo_core.toml
	@mkdir -p $(@D)
	sed -e 's#^design = "design.json"#design = "$(eco_core)/design.json"#' \
	    -e 's#^gds = "build/calo_core/5_finish.gds"#gds = "$(eco_core)/5_finish.gds"#' \
	    -e 's#build/ecal_part/views/#$(eco_part)/views/#g' \
	    -e 's#^gds = "build/ecal_part/5_finish.gds"#gds = "$(eco_part)/6_eco.gds"\nreport = "build/signoff/ecal_part_eco/report.json"#' \
	    signoff/calo_core.toml > $@
	@grep -q '$(eco_part)/6_eco.gds' $@ || { echo "$@: the partition's GDS was not replaced"; exit 1; }

$(eco_core)/5_finish.gds: $(calo_core)/5_finish.odb $(eco_part)/6_eco.gds
	@mkdir -p $(eco_core)/logs
	klayout -zz -r flow/calo_core/gds.py -rd def=$(calo_core)/5_finish.def -rd gds=$@ -rd top=calo_core \
	    -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(calo_core_sram_lef) $(eco_views)/ecal_part.lef" \
	    -rd cells=$(calo_core_cell_gds) -rd macros=$(calo_core_sram_gds) -rd blocks=ecal_part=$(eco_part)/6_eco.gds \
	    -rd layers=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(eco_core)/logs/5_finish_gds.log 2>&1 \
	    || { tail -20 $(eco_core)/logs/5_finish_gds.log; exit 1; }

.PHONY: calo_core-eco calo_core-eco-signoff
calo_core-eco: eco $(eco_core)/5_finish.gds $(eco_core)/design.json $(eco_core)/calo_core_eco.toml

calo_core-eco-signoff: calo_core-eco
	$(SIGNOFF) run $(eco_core)/calo_core_eco.toml
