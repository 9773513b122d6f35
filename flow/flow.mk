FLOW_HOME    ?= /opt/orfs/flow
PFE_TOP      ?= pfe_top
PFE_BUILD    ?= build/pfe
PFE_FLOW     ?= flow
PFE_RTL      ?= $(filter-out rtl/fakeram%,$(sort $(wildcard rtl/*.sv)))
PFE_THREADS  ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SETTINGS
PFE_MACROS      := fakeram_256x128 fakeram7_256x32 fakeram7_64x256
PFE_CLOCK_PS    := 1067
PFE_UTILIZATION := 0.53
PFE_ASPECT      := 1.4
PFE_CORE_UM     := 270.216 193.050
PFE_DIE_UM      := 275.422 196.730
PFE_SDC         := constraints/func.sdc
PFE_CHAINS      := 16
PFE_TIMING_DRIVEN ?= 1
PFE_TAG0_MACROS ?= g_bank\[0\]
PFE_TAG1_MACROS ?= g_bank\[1\]
PFE_TRAIN_MACROS ?= u_train_table

export FLOW_HOME PFE_TOP PFE_BUILD PFE_FLOW PFE_RTL PFE_THREADS PLATFORM_DIR
export PFE_MACROS PFE_CLOCK_PS PFE_UTILIZATION PFE_ASPECT PFE_CORE_UM PFE_DIE_UM PFE_SDC PFE_CHAINS
export PFE_TAG0_MACROS PFE_TAG1_MACROS PFE_TRAIN_MACROS PFE_TIMING_DRIVEN

OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PFE_LOGS := $(PFE_BUILD)/logs

# A stage's stamp holds a hash of its inputs' content and of its settings, and is rewritten only
# when that hash changes. The stage then reruns on a changed input but never on a touched one.
define pfe_stamp
	@mkdir -p $(dir $@)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

define pfe_openroad
	@mkdir -p $(PFE_LOGS) $(PFE_BUILD)/reports
	$(OPENROAD) -log $(PFE_LOGS)/$(2).log $(PFE_FLOW)/$(1) > /dev/null || { tail -40 $(PFE_LOGS)/$(2).log; exit 1; }
endef

.PHONY: synth floorplan pdn place spares scan-stitch dplace placed-report flow flow-ci flow-modes flow-check flow-check-ci flow-clean pfe-force
pfe-force:

synth: $(PFE_BUILD)/1_synth.v
floorplan: $(PFE_BUILD)/2_floorplan.odb
pdn: $(PFE_BUILD)/2_pdn.odb
place: $(PFE_BUILD)/3_place.odb
spares: $(PFE_BUILD)/3_spares.odb
scan-stitch: $(PFE_BUILD)/3_scan.odb
dplace: $(PFE_BUILD)/placed.odb
placed-report: $(PFE_BUILD)/reports/placed_timing.txt
flow: placed-report flow-check flow-modes

# SYNTHESIS
$(PFE_BUILD)/stamps/synth: pfe-force
	$(call pfe_stamp,$(PFE_RTL) $(PFE_FLOW)/synth.tcl $(PFE_FLOW)/scan_cells.v $(PFE_FLOW)/noscan_cells.v,PFE_TOP PFE_RTL PFE_MACROS PFE_CLOCK_PS)

$(PFE_BUILD)/1_synth.v: $(PFE_BUILD)/stamps/synth
	@mkdir -p $(PFE_LOGS)
	yosys -q -l $(PFE_LOGS)/1_synth.log -c $(PFE_FLOW)/synth.tcl > /dev/null || { tail -40 $(PFE_LOGS)/1_synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(PFE_BUILD)/reports/synth_stat.txt | tail -2

# FLOORPLAN
$(PFE_BUILD)/stamps/floorplan: $(PFE_BUILD)/1_synth.v pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/floorplan.tcl $(PFE_SDC),PFE_UTILIZATION PFE_ASPECT PFE_CORE_UM PFE_DIE_UM PFE_TAG0_MACROS PFE_TAG1_MACROS PFE_TRAIN_MACROS)

$(PFE_BUILD)/2_floorplan.odb: $(PFE_BUILD)/stamps/floorplan
	$(call pfe_openroad,floorplan.tcl,2_floorplan)

# POWER GRID
$(PFE_BUILD)/stamps/pdn: $(PFE_BUILD)/2_floorplan.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/pdn.tcl,)

$(PFE_BUILD)/2_pdn.odb: $(PFE_BUILD)/stamps/pdn
	$(call pfe_openroad,pdn.tcl,2_pdn)

# GLOBAL PLACEMENT
$(PFE_BUILD)/stamps/place: $(PFE_BUILD)/2_pdn.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/place.tcl $(PFE_SDC),PFE_TIMING_DRIVEN)

$(PFE_BUILD)/3_place.odb: $(PFE_BUILD)/stamps/place
	$(call pfe_openroad,place.tcl,3_place)

# SPARE CELLS
$(PFE_BUILD)/stamps/spares: $(PFE_BUILD)/3_place.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/spares.tcl,)

$(PFE_BUILD)/3_spares.odb: $(PFE_BUILD)/stamps/spares
	$(call pfe_openroad,spares.tcl,3_spares)
	@grep -h "^spares:" $(PFE_LOGS)/3_spares.log

# SCAN STITCHING
$(PFE_BUILD)/stamps/scan: $(PFE_BUILD)/3_spares.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/scan.tcl $(PFE_SDC),PFE_CHAINS)

$(PFE_BUILD)/3_scan.odb: $(PFE_BUILD)/stamps/scan
	$(call pfe_openroad,scan.tcl,3_scan)

# DETAILED PLACEMENT
$(PFE_BUILD)/stamps/dplace: $(PFE_BUILD)/3_scan.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/dplace.tcl $(PFE_SDC),)

$(PFE_BUILD)/placed.odb: $(PFE_BUILD)/stamps/dplace
	$(call pfe_openroad,dplace.tcl,4_dplace)

$(PFE_BUILD)/stamps/report: $(PFE_BUILD)/placed.odb pfe-force
	$(call pfe_stamp,$(filter-out pfe-force,$^) $(PFE_FLOW)/settings.tcl $(PFE_FLOW)/report.tcl $(PFE_SDC),)

$(PFE_BUILD)/reports/placed_timing.txt: $(PFE_BUILD)/stamps/report
	$(call pfe_openroad,report.tcl,5_report)
	@grep -E "^(wns|tns|worst)" $@

# CHECKS
# The floorplan check holds a DEF of the database to the plan and to the settings above.
PFE_CHECK = python3 scripts/check_floorplan.py --lef-dir $(PLATFORM_DIR)/lef --netlist $(PFE_BUILD)/1_synth.v \
  --settings $(PFE_FLOW)/settings.tcl --utilization $(PFE_UTILIZATION) --aspect $(PFE_ASPECT) --core $(PFE_CORE_UM) --die $(PFE_DIE_UM) \
  --chains $(PFE_CHAINS) --tag0 '$(PFE_TAG0_MACROS)' --tag1 '$(PFE_TAG1_MACROS)'

flow-check: $(PFE_BUILD)/placed.odb
	$(PFE_CHECK) --def $(PFE_BUILD)/placed.def
	python3 scripts/spare_cells.py --def $(PFE_BUILD)/placed.def --lef-dir $(PLATFORM_DIR)/lef

# Every mode's constraints are read on the stitched database, each in its own session.
PFE_MODES := func shift capture bist

flow-modes: $(PFE_BUILD)/3_scan.odb
	@for mode in $(PFE_MODES); do \
	  PFE_MODE_SDC=constraints/$$mode.sdc PFE_MODE_DB=3_scan.odb $(OPENROAD) -log $(PFE_LOGS)/mode_$$mode.log \
	    $(PFE_FLOW)/modes.tcl > /dev/null || { grep -h "^check:" $(PFE_LOGS)/mode_$$mode.log; exit 1; }; \
	  cat $(PFE_BUILD)/reports/mode_$$mode.txt; \
	done

# The CI run stops after global placement and the scan stitch, and places without the timing-driven
# mode to stay short. The stages fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply.
flow-ci flow-check-ci: PFE_TIMING_DRIVEN = 0
flow-ci: $(PFE_BUILD)/3_scan.odb flow-modes
	@grep -h "^check:" $(PFE_LOGS)/2_floorplan.log $(PFE_LOGS)/2_pdn.log $(PFE_LOGS)/3_place.log $(PFE_LOGS)/3_spares.log \
	  $(PFE_LOGS)/3_scan.log

flow-check-ci: $(PFE_BUILD)/3_scan.odb
	$(PFE_CHECK) --def $(PFE_BUILD)/3_scan.def --global-placement

flow-clean:
	rm -rf $(PFE_BUILD)
