PFE_METAL_BASE_BUILD ?= build/pfe_base
PFE_METAL_CHANGE     ?= eco/metal_change.txt
PFE_METAL_CONFIG     ?= signoff/pfe_metal_eco.toml

.PHONY: metal-base metal-eco metal-eco-views metal-eco-signoff

# BASE
# The frozen release is rebuilt by the flow as it stands, in a build folder of its own, so that the
# change's result can take the names that sign-off's configuration reads in build/pfe.
metal-base:
	$(MAKE) final PFE_BUILD=$(PFE_METAL_BASE_BUILD)

# METAL-ONLY CHANGE
# The stage writes build/pfe/6_vt.odb from the base and the change file. The rules of the timing
# ECO and the Vt recovery are bypassed on purpose: their stamps would rebuild the database from the
# route.
metal-eco: metal-base $(PFE_METAL_CHANGE)
	@mkdir -p $(PFE_LOGS) $(PFE_BUILD)/reports
	PFE_METAL_BASE=$(PFE_METAL_BASE_BUILD)/6_vt.odb PFE_METAL_CHANGE=$(PFE_METAL_CHANGE) \
	  PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/7_metal_eco.log $(PFE_FLOW)/metal_eco.tcl \
	  > /dev/null || { tail -40 $(PFE_LOGS)/7_metal_eco.log; exit 1; }
	@cat $(PFE_BUILD)/reports/metal_eco_figures.txt

# GDS AND HAND-OFF VIEWS
metal-eco-views: metal-eco
	PFE_VIEW=layout $(OPENROAD) -log $(PFE_LOGS)/7_layout.log $(PFE_FLOW)/finish.tcl > /dev/null \
	  || { tail -20 $(PFE_LOGS)/7_layout.log; exit 1; }
	@for corner in $(PFE_CORNERS); do \
	  PFE_VIEW=corner PFE_VIEW_CORNER=$$corner $(OPENROAD) -log $(PFE_LOGS)/7_views_$$corner.log $(PFE_FLOW)/finish.tcl > /dev/null \
	    || { tail -20 $(PFE_LOGS)/7_views_$$corner.log; exit 1; }; \
	done
	@for sdc in $(PFE_MODE_FILES); do \
	  PFE_VIEW=mode PFE_MODE_SDC=$$sdc $(OPENROAD) -log $(PFE_LOGS)/7_sdc_$$(basename $$sdc .sdc).log $(PFE_FLOW)/finish.tcl > /dev/null \
	    || { tail -20 $(PFE_LOGS)/7_sdc_$$(basename $$sdc .sdc).log; exit 1; }; \
	done

# SIGN-OFF
# The equivalence and RTL checks read build/pfe/1_synth.v, the netlist of the RTL that the change
# implements.
metal-eco-signoff: metal-eco-views synth
	@mkdir -p build/signoff
	$(SIGNOFF) run $(PFE_METAL_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out build/signoff/pfe_metal_eco
