# Synthesis, floorplan, placement, early sign-off and equivalence of iwf.
# A stage runs again only when the content of its inputs changed: each stage keeps a checksum of
# its inputs in build/flow/stamps, rewritten only when it differs.

ifndef SYNTHESIS
include tools/tools.mk
endif

FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/iwf/base
ORFS_LOGS = $(FLOW_BUILD)/logs/asap7/iwf/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/asap7/iwf/base
# The platform sets its own list of barred cells, so ours goes on the command line; it adds the flop
# that has no scan twin
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*'
STAMPS = $(FLOW_BUILD)/stamps
FORCE_STAMP:

# $(call content_stamp,NAME,FILES): a checksum of FILES that changes only with their content
define content_stamp
$(STAMPS)/$(1).sum: FORCE_STAMP
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place early equivalence flow-ci flow-picture

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc /opt/signoff/sdc.tcl
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(FLOW_BUILD)/synth/iwf.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW_BUILD)/synth
	rm -rf $(FLOW_BUILD)/synth/stages
	NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS) $(FLOW_BUILD)/synth constraints/func.sdc $(RTL_FILES) \
	  > $(FLOW_BUILD)/synth/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(FLOW_BUILD)/synth/results.txt
synth: $(FLOW_BUILD)/synth/iwf.v

# Floorplan: outline, macros, fences, scan swap and power grid
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth/iwf.v constraints/func.sdc flow/config.mk flow/floorplan.py \
  flow/fences.tcl flow/pdn.tcl flow/scan_swap.tcl tools/tools.mk
$(STAMPS)/floorplan.sum: | $(FLOW_BUILD)/synth/iwf.v
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(FLOW_BUILD)/floorplan.done: $(STAMPS)/floorplan.sum
	python3 flow/floorplan.py $(FLOW_BUILD)/synth/iwf.v $(FLOW_BUILD) $(FLOORPLAN_ARGS)
	rm -f $(ORFS_RESULTS)/1_* $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_* $(FLOW_BUILD)/placed.def
	$(ORFS) do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	cp $(ORFS_RESULTS)/2_floorplan.def $(FLOW_BUILD)/floorplan.def
	touch $@
floorplan: $(FLOW_BUILD)/floorplan.done

# Placement: first global placement, scan stitch, pins, timing-driven placement, repair, legalization
PLACE_INPUTS = $(STAMPS)/floorplan.sum $(FLOW_BUILD)/pins.tcl flow/config.mk flow/scan_stitch.tcl flow/report_placed.tcl
$(STAMPS)/place.sum: | $(FLOW_BUILD)/floorplan.done
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(FLOW_BUILD)/placed.def: $(STAMPS)/place.sum
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp \
	  do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_1_place_gp_skip_io.def $(FLOW_BUILD)/first_place.def
	cp $(ORFS_RESULTS)/scan_chains.txt $(ORFS_REPORTS)/placed.txt $(FLOW_BUILD)/
	cp $(ORFS_RESULTS)/3_place.def $(FLOW_BUILD)/placed.def
	@cat $(FLOW_BUILD)/placed.txt
place: $(FLOW_BUILD)/placed.def

# Placed design against the floorplan and scan targets
$(FLOW_BUILD)/check_floorplan.ok: $(FLOW_BUILD)/placed.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(FLOW_BUILD)/placed.def --plan $(FLOW_BUILD)/floorplan.json \
	  --config flow/config.mk
	touch $@

# Early sign-off on the placed layout
early: $(FLOW_BUILD)/placed.def
	signoff run signoff/iwf.toml --early $(FLOW_BUILD)/placed.def

# Equivalence of the placed netlist with the RTL, with scan held off
equivalence: $(FLOW_BUILD)/placed.def
	$(call equivalence_check,$(FLOW_BUILD)/equivalence,$(ORFS_RESULTS)/3_place.v,$(FLOW_BUILD)/synth/stages,$(RTL_FILES))

# What CI runs: placement with its checks, the floorplan check, early sign-off and equivalence
flow-ci: $(FLOW_BUILD)/check_floorplan.ok early equivalence

# Picture of the placed layout
flow-picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)
