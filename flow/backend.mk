PFE_BACKEND_THREADS ?= 6
PFE_ROUTE_THREADS   ?= 12
PFE_ECO_REPAIR      ?= 1
PFE_ROUTE_END_ITER  ?= 64
PFE_SLEW_SHARE      ?= 0.98
PFE_HANDOFF         ?= $(PFE_BUILD)/handoff
PYTHON_EXE          ?= python3

# SETTINGS
PFE_SRAM_OFFSET_PS := 40
PFE_CORNERS        := slow typical fast
PFE_SIGNOFF_OUT    ?= build/signoff/pfe

export PFE_BACKEND_THREADS PFE_SRAM_OFFSET_PS PFE_ECO_REPAIR PFE_ROUTE_END_ITER PFE_SLEW_SHARE

.PHONY: cts grt route eco slew vt final handoff own-checks own-sims own-metrics backend bumps signoff

cts: $(PFE_BUILD)/4_cts.odb
grt: $(PFE_BUILD)/5_grt.odb
route: $(PFE_BUILD)/5_route.odb
eco: $(PFE_BUILD)/6_final.odb
slew: $(PFE_BUILD)/6_slew.odb
vt: $(PFE_BUILD)/6_vt.odb
final: $(PFE_BUILD)/6_vt.odb $(PFE_BUILD)/6_final.gds
handoff: $(PFE_HANDOFF)/stamp
backend: final handoff own-checks

# CLOCK TREE
$(PFE_BUILD)/stamps/cts: $(PFE_BUILD)/placed.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/cts.tcl $(PFE_SDC),PFE_SRAM_OFFSET_PS)

$(PFE_BUILD)/4_cts.odb: $(PFE_BUILD)/stamps/cts
	$(call pfe_openroad,cts.tcl,4_cts)
	@cat $(PFE_BUILD)/reports/cts_clocks_repaired.txt

# GLOBAL ROUTE AND REPAIR
$(PFE_BUILD)/stamps/grt: $(PFE_BUILD)/4_cts.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/grt.tcl $(PFE_SDC),)

$(PFE_BUILD)/5_grt.odb: $(PFE_BUILD)/stamps/grt
	$(call pfe_openroad,grt.tcl,5_grt)
	@cat $(PFE_BUILD)/reports/grt_figures.txt

# FILL AND DETAILED ROUTE
$(PFE_BUILD)/stamps/route: $(PFE_BUILD)/5_grt.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/droute.tcl $(PFE_SDC),PFE_ROUTE_THREADS PFE_ROUTE_END_ITER)

$(PFE_BUILD)/5_route.odb: $(PFE_BUILD)/stamps/route
	PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/5_route.log $(PFE_FLOW)/droute.tcl > /dev/null \
	  || { tail -40 $(PFE_LOGS)/5_route.log; exit 1; }
	@cat $(PFE_BUILD)/reports/route_figures.txt

# TIMING ECO
# Each round extracts its routed database in one session and repairs it in the next, which reroutes
# only what the repair touched. The second round repairs what the first one's estimates missed. A
# round with nothing to repair passes its database on as it is.
$(PFE_BUILD)/stamps/eco: $(PFE_BUILD)/5_route.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/eco.tcl $(PFE_FLOW)/eco_route.tcl $(PFE_SDC),PFE_ROUTE_THREADS PFE_ECO_REPAIR)

$(PFE_BUILD)/stamps/eco2: $(PFE_BUILD)/6_eco.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/eco.tcl $(PFE_FLOW)/eco_route.tcl $(PFE_SDC),PFE_ROUTE_THREADS PFE_ECO_REPAIR)

define pfe_eco_round
	PFE_ECO_ROUND=$(1) PFE_ECO_STEP=extract $(OPENROAD) -log $(PFE_LOGS)/6_extract$(2).log $(PFE_FLOW)/eco.tcl > /dev/null \
	  || { tail -40 $(PFE_LOGS)/6_extract$(2).log; exit 1; }
	PFE_ECO_ROUND=$(1) PFE_ECO_STEP=repair PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/6_eco$(2).log \
	  $(PFE_FLOW)/eco.tcl > /dev/null || { tail -40 $(PFE_LOGS)/6_eco$(2).log; exit 1; }
	PFE_ECO_ROUND=$(1) PFE_ECO_STEP=route PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/6_eco$(2)_route.log \
	  $(PFE_FLOW)/eco.tcl > /dev/null || { test -f $(PFE_BUILD)/reports/eco$(2)_route_stopped.txt \
	  || { tail -40 $(PFE_LOGS)/6_eco$(2)_route.log; exit 1; }; \
	  echo "eco: the route step stopped on a pin without access point; the reroute step follows"; \
	  PFE_ECO_ROUND=$(1) PFE_ECO_STEP=reroute PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) \
	  -log $(PFE_LOGS)/6_eco$(2)_reroute.log $(PFE_FLOW)/eco.tcl > /dev/null \
	  || { tail -40 $(PFE_LOGS)/6_eco$(2)_reroute.log; exit 1; }; }
	@cat $(PFE_BUILD)/reports/eco$(2)_figures.txt
endef

$(PFE_BUILD)/6_eco.odb: $(PFE_BUILD)/stamps/eco
	$(call pfe_eco_round,1,)

$(PFE_BUILD)/6_final.odb: $(PFE_BUILD)/stamps/eco2
	$(call pfe_eco_round,2,2)

# SLEW ECO
# Nets with a pin near the slew limit on the second round's route get buffers, and the nets
# around them are routed again (see slew_eco.tcl).
$(PFE_BUILD)/stamps/slew: $(PFE_BUILD)/6_final.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/eco_route.tcl $(PFE_FLOW)/slew_eco.tcl $(PFE_SDC),PFE_ROUTE_THREADS PFE_SLEW_SHARE)

$(PFE_BUILD)/6_slew.odb: $(PFE_BUILD)/stamps/slew
	PFE_SLEW_STEP=extract $(OPENROAD) -log $(PFE_LOGS)/6_slew_extract.log $(PFE_FLOW)/slew_eco.tcl > /dev/null \
	  || { tail -40 $(PFE_LOGS)/6_slew_extract.log; exit 1; }
	PFE_SLEW_STEP=repair PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/6_slew.log \
	  $(PFE_FLOW)/slew_eco.tcl > /dev/null || { tail -40 $(PFE_LOGS)/6_slew.log; exit 1; }
	@step=route; for try in 0 1 2 3; do \
	  echo "slew: $$step step"; \
	  PFE_SLEW_STEP=$$step PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/6_slew_$$step$$try.log \
	    $(PFE_FLOW)/slew_eco.tcl > /dev/null && break; \
	  test -f $(PFE_BUILD)/reports/slew_route_stopped.txt || { tail -40 $(PFE_LOGS)/6_slew_$$step$$try.log; exit 1; }; \
	  echo "slew: the router stopped on $$(cat $(PFE_BUILD)/reports/slew_route_stopped.txt), without access point"; \
	  step=retry; test $$try -lt 2 || step=reroute; \
	  test $$try -lt 3 || exit 1; \
	done
	@cat $(PFE_BUILD)/reports/slew_figures.txt

# VT RECOVERY
# LVT cells with setup slack to spare take their RVT twins on the last route, with no cell moved
# and no wire changed (see vt_swap.tcl). Its database is the one signed off.
$(PFE_BUILD)/stamps/vt: $(PFE_BUILD)/6_slew.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/corners.tcl $(PFE_FLOW)/rvt.tcl $(PFE_FLOW)/vt_swap.tcl $(PFE_SDC),PFE_ROUTE_THREADS PFE_VT_ROUNDS)

$(PFE_BUILD)/6_vt.odb: $(PFE_BUILD)/stamps/vt
	PFE_VT_STEP=extract $(OPENROAD) -log $(PFE_LOGS)/6_vt_extract.log $(PFE_FLOW)/vt_swap.tcl > /dev/null \
	  || { tail -40 $(PFE_LOGS)/6_vt_extract.log; exit 1; }
	PFE_VT_STEP=swap PFE_BACKEND_THREADS=$(PFE_ROUTE_THREADS) $(OPENROAD) -log $(PFE_LOGS)/6_vt.log $(PFE_FLOW)/vt_swap.tcl \
	  > /dev/null || { tail -40 $(PFE_LOGS)/6_vt.log; exit 1; }
	@cat $(PFE_BUILD)/reports/vt_figures.txt

# GDS AND HAND-OFF VIEWS
$(PFE_BUILD)/6_final.gds: $(PFE_BUILD)/6_vt.odb $(PFE_FLOW)/finish.tcl
	@mkdir -p $(PFE_LOGS)
	PFE_VIEW=layout $(OPENROAD) -log $(PFE_LOGS)/6_layout.log $(PFE_FLOW)/finish.tcl > /dev/null || { tail -20 $(PFE_LOGS)/6_layout.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_picture.py --shapes $(PFE_BUILD)/reports/clock_tree_shapes.txt --out $(PFE_BUILD)/clock_tree.png

PFE_MODE_FILES := $(wildcard constraints/*.sdc)

# The corner views come first, since each mode's constraints take their reference pins with the
# slow corner's parasitics. Every written SDC is then read into a fresh OpenSTA with the hand-off
# netlist and the kit's Liberty alone.
$(PFE_HANDOFF)/stamp: $(PFE_BUILD)/6_final.gds $(PFE_MODE_FILES) scripts/check_handoff_sdc.py
	@for corner in $(PFE_CORNERS); do \
	  PFE_VIEW=corner PFE_VIEW_CORNER=$$corner $(OPENROAD) -log $(PFE_LOGS)/6_views_$$corner.log $(PFE_FLOW)/finish.tcl > /dev/null \
	    || { tail -20 $(PFE_LOGS)/6_views_$$corner.log; exit 1; }; \
	done
	@for sdc in $(PFE_MODE_FILES); do \
	  PFE_VIEW=mode PFE_MODE_SDC=$$sdc $(OPENROAD) -log $(PFE_LOGS)/6_sdc_$$(basename $$sdc .sdc).log $(PFE_FLOW)/finish.tcl > /dev/null \
	    || { tail -20 $(PFE_LOGS)/6_sdc_$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	$(PYTHON) scripts/check_handoff_sdc.py --netlist $(PFE_HANDOFF)/$(PFE_TOP).v \
	  --sdc $(addprefix $(PFE_HANDOFF)/,$(notdir $(PFE_MODE_FILES))) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --macros $(PFE_MACROS) --work $(PFE_BUILD)/own/handoff_sdc
	$(PYTHON) scripts/spare_cells.py --def $(PFE_BUILD)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --list $(PFE_HANDOFF)/$(PFE_TOP)_spares.csv > $(PFE_BUILD)/reports/spare_cells_handoff.txt \
	  || { cat $(PFE_BUILD)/reports/spare_cells_handoff.txt; exit 1; }
	@ls $(PFE_HANDOFF)
	@touch $@

# OWN CHECKS
# Scan shift, MBIST and four-state simulations of the hand-off netlist, and the targets that
# sign-off does not measure, the spare cells' reach among them. The metrics read sign-off's power report of the same layout, so they
# come last.
own-checks: own-sims own-metrics

own-sims: $(PFE_BUILD)/6_final.gds
	python3 scripts/scan_shift_sim --netlist $(PFE_HANDOFF)/$(PFE_TOP).v --chains $(PFE_BUILD)/reports/scan_chains.txt \
	  --work $(PFE_BUILD)/own/scan
	python3 scripts/mbist_gate_sim --netlist $(PFE_HANDOFF)/$(PFE_TOP).v --work $(PFE_BUILD)/own/mbist
	python3 scripts/xcheck --netlist $(PFE_HANDOFF)/$(PFE_TOP).v --work $(PFE_BUILD)/own/xcheck

own-metrics: $(PFE_BUILD)/6_final.gds
	python3 scripts/metrics.py --def $(PFE_BUILD)/6_final.def --netlist $(PFE_BUILD)/1_synth.v \
	  --lef-dir $(PLATFORM_DIR)/lef --power $(PFE_SIGNOFF_OUT)/power/instances.tsv \
	  --scan-report $(PFE_BUILD)/reports/scan_chains.txt --utilization $(PFE_UTILIZATION)
	$(PFE_CHECK) --def $(PFE_BUILD)/6_final.def
	$(PYTHON) scripts/spare_cells.py --def $(PFE_BUILD)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
	  --power $(PFE_SIGNOFF_OUT)/power/instances.tsv > $(PFE_BUILD)/reports/spare_cells.txt; \
	  rc=$$?; cat $(PFE_BUILD)/reports/spare_cells.txt; exit $$rc
	$(MAKE) power-breakdown

# BUMP FEED POINTS
# The drop analysis feeds each supply at its bumps. The points follow the die and the M9 straps, so
# they are written again from every new layout; the file is committed for the sign-off runs of CI.
bumps: $(PFE_BUILD)/placed.odb
	$(PYTHON) scripts/bump_sources.py $(PFE_BUILD)/placed.def signoff/pfe.bumps.toml

# SIGN-OFF
# Every stage from the sources to the GDS, then the whole sign-off run beside the hand-off views and
# the own simulations, which read the layout and not sign-off's reports, and last the metrics,
# which read its power report. Sign-off's threads and the views' single sessions fill the
# machine together. Every part runs whatever the others gave, and the target fails if any failed.
signoff: final bumps
	@mkdir -p build/signoff
	@rc=0; { $(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_THREADS) --out $(PFE_SIGNOFF_OUT) \
	    > build/signoff/pfe.log 2>&1; echo $$? > build/signoff/pfe.rc; } & \
	  $(MAKE) handoff || rc=1; $(MAKE) own-sims || rc=1; wait; cat build/signoff/pfe.log; \
	  test "$$(cat build/signoff/pfe.rc)" = 0 || rc=1; $(MAKE) own-metrics || rc=1; exit $$rc
