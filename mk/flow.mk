# Synthesis, floorplan, placement, early sign-off and equivalence of iwf.
# A stage runs again only when the content of its inputs changed: each stage keeps a checksum of
# its inputs in build/flow/stamps, rewritten only when it differs.

ifndef SYNTHESIS
include tools/tools.mk
endif

# Release: 1.2, the default, is release 1.1's layout with the elastic buffers' flush handshake
# fixed by an ECO on its routed database (mk/eco.mk). 1.1 clocks the registers of load-enabled
# words through clock gates that synthesis infers (specification, Clocking, Register clock gating);
# 1.0 builds release 1.0's layout, without them, into a folder of its own. Both come from the
# frozen RTL in rtl/, and release 1.2 starts from release 1.1's layout.
RELEASE ?= 1.2
ifeq ($(filter 1.0 1.1 1.2,$(RELEASE)),)
$(error RELEASE is 1.2, 1.1 or 1.0, not $(RELEASE))
endif
# the release whose flow builds the layout, and the folder that holds the final layout
FLOW_RELEASE = $(if $(filter 1.2,$(RELEASE)),1.1,$(RELEASE))
ECO_BUILD ?= $(CURDIR)/build/eco
ifeq ($(FLOW_RELEASE),1.1)
FLOW_BUILD ?= $(CURDIR)/build/flow
# gate cell, fewest bits behind one enable, most bits behind one gate (0: one gate for each enable,
# however wide; the tree builder sizes and buffers the gate's branch)
CLOCK_GATING = ICGx2_ASAP7_75t_SL 8 0
# The outline, macros and pins of release 1.0, which the RTL freeze fixed: the floorplan is sized
# from release 1.0's synthesized cell area with scan flops, not from the smaller gated netlist's
FLOORPLAN_ARGS = --cell-area 29370.4
else
FLOW_BUILD ?= $(CURDIR)/build/flow-1.0
CLOCK_GATING =
endif
LAYOUT_BUILD = $(if $(filter 1.2,$(RELEASE)),$(ECO_BUILD),$(FLOW_BUILD))
# the sign-off configuration of the release: release 1.2 has its own, with the ECO's frozen set
SIGNOFF_CONFIG = $(if $(filter 1.2,$(RELEASE)),signoff/iwf-eco.toml,signoff/iwf.toml)
# the equivalence check follows synthesis by its stages, and by its hints once it gates clocks
SYNTH_HINTS = $(FLOW_BUILD)/synth/$(if $(CLOCK_GATING),hints,stages)
FLOW_THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/iwf/base
ORFS_LOGS = $(FLOW_BUILD)/logs/asap7/iwf/base
ORFS_REPORTS = $(FLOW_BUILD)/reports/asap7/iwf/base
# The platform sets its own list of barred cells, so ours goes on the command line; it adds the flop
# that has no scan twin
ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(FLOW_BUILD) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_BUILD=$(FLOW_BUILD) WORK_HOME=$(FLOW_BUILD) \
  NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) RELEASE=$(FLOW_RELEASE) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*'
# Clock tree onwards: the stage settings of flow/route.mk, which reads flow/config.mk
ORFS_LATE = $(subst flow/config.mk,flow/route.mk,$(ORFS))
STAMPS = $(FLOW_BUILD)/stamps
FORCE_STAMP:

# $(call content_stamp,NAME,FILES): a checksum of FILES that changes only with their content
define content_stamp
$(STAMPS)/$(1).sum: FORCE_STAMP
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: synth floorplan place early equivalence equivalence-final flow-ci flow-picture

# Synthesis
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc /opt/signoff/sdc.tcl $(STAMPS)/release.txt
# the release's synthesis settings, a file rewritten only when they change
$(STAMPS)/synth.sum: $(STAMPS)/release.txt
$(STAMPS)/release.txt: FORCE_STAMP
	@mkdir -p $(@D)
	@echo "release $(FLOW_RELEASE), clock gating: $(or $(CLOCK_GATING),none), floorplan: $(or $(FLOORPLAN_ARGS),from the netlist)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(FLOW_BUILD)/synth/iwf.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW_BUILD)/synth
	rm -rf $(FLOW_BUILD)/synth/stages $(FLOW_BUILD)/synth/hints
	CLOCK_GATING='$(CLOCK_GATING)' NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS) $(FLOW_BUILD)/synth constraints/func.sdc $(RTL_FILES) \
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
	$(call equivalence_check,$(FLOW_BUILD)/equivalence,$(ORFS_RESULTS)/3_place.v,$(SYNTH_HINTS),$(RTL_FILES))

# Equivalence of the final netlist with the RTL. The scan chain ordering after the tree rewires
# nets, and its first version moved functional pins that only this and the sign-off could see.
equivalence-final: $(FLOW_BUILD)/final.def
	$(call equivalence_check,$(FLOW_BUILD)/equivalence_final,$(FLOW_BUILD)/final.v,$(SYNTH_HINTS),$(RTL_FILES))

# What CI runs: placement with its checks, the floorplan check, early sign-off and equivalence
flow-ci: $(FLOW_BUILD)/check_floorplan.ok early equivalence

# Picture of the placed layout
flow-picture: $(FLOW_BUILD)/placed.png
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_BUILD)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  > $(FLOW_BUILD)/picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/picture.log; exit 1)

# Clock tree: SRAM clock pins off the tree, the tree, cfg_clk matched to the core trunk, SRAMs on
# the register tree, constraints at the built tree and repair at both corners
.PHONY: cts global-route route eco final handoff signoff signoff-run route-picture
CTS_INPUTS = $(STAMPS)/place.sum flow/route.mk flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_leaf_order.tcl
$(STAMPS)/cts.sum: | $(FLOW_BUILD)/placed.def
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(FLOW_BUILD)/cts.def: $(STAMPS)/cts.sum
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_LATE) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.def $@
cts: $(FLOW_BUILD)/cts.def

# Global route with repair on its parasitics; detailed routing starts from it
GLOBAL_ROUTE_INPUTS = $(STAMPS)/cts.sum flow/global_route_prepare.tcl flow/global_route_report.tcl
$(STAMPS)/global_route.sum: | $(FLOW_BUILD)/cts.def
$(eval $(call content_stamp,global_route,$(GLOBAL_ROUTE_INPUTS)))
$(FLOW_BUILD)/global_route.def: $(STAMPS)/global_route.sum
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_LATE) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.def $@
	@grep -hE 'overflow|^(worst slack|tns)' $(ORFS_LOGS)/5_1_grt.log | tail -8
global-route: $(FLOW_BUILD)/global_route.def

# Detailed route, antenna repair and filler cells
ROUTE_INPUTS = $(STAMPS)/global_route.sum
$(STAMPS)/route.sum: | $(FLOW_BUILD)/global_route.def
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(FLOW_BUILD)/route.done: $(STAMPS)/route.sum
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route* $(ORFS_RESULTS)/6_*
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@
route: $(FLOW_BUILD)/route.done

# ECO on the routed database: the last setup and hold misses, routed incrementally
ECO_INPUTS = $(STAMPS)/route.sum flow/eco.tcl flow/open_extraction.tcl flow/extract.tcl flow/cut_resistance.tcl
$(STAMPS)/eco.sum: | $(FLOW_BUILD)/route.done
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))
$(FLOW_BUILD)/eco.done: $(STAMPS)/eco.sum
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@grep -E '^eco:' $(ORFS_LOGS)/5_4_eco.log
	touch $@
eco: $(FLOW_BUILD)/eco.done

# Final database, DEF, netlist, parasitics at both corners and GDS
FINAL_INPUTS = $(STAMPS)/eco.sum flow/final_prepare.tcl flow/final_report.tcl flow/gds_pins.py
$(STAMPS)/final.sum: | $(FLOW_BUILD)/eco.done
$(eval $(call content_stamp,final,$(FINAL_INPUTS)))
$(FLOW_BUILD)/final.def: $(STAMPS)/final.sum
	rm -f $(ORFS_RESULTS)/6_final* $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_LOGS)/6_report.log
	$(ORFS_LATE) do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final.gds
	cp $(ORFS_RESULTS)/6_final_max.spef $(FLOW_BUILD)/final_max.spef
	cp $(ORFS_RESULTS)/6_final_min.spef $(FLOW_BUILD)/final_min.spef
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_BUILD)/final.v
	cp $(ORFS_RESULTS)/6_final.def $@
final: $(FLOW_BUILD)/final.def

# Hand-off views from the final database: timing models one mode and corner a session, so that the
# fast view keeps its own clock-to-output, and each mode's constraints against the built tree. The
# shift models carry scan_en's arcs, which the functional models lack because they hold it at 0. The
# views that are committed get a first line that names their generator in place of the tool's own.
HANDOFF ?= $(LAYOUT_BUILD)/handoff
ORFS_VIEWS = $(subst flow/config.mk,flow/views.mk,$(ORFS))
LEF_GENERATOR = \# Abstract of iwf, written by flow/abstract.tcl (make handoff) from the final database
LIBERTY_GENERATOR = /* Timing model of iwf in $$mode_name mode at $$name, written by flow/abstract.tcl (make handoff) from the final database */
# $(call generator_line,FILE,LINE): LINE first, in place of a tool's generated-by line
generator_line = { echo "$(2)"; sed '1{/generated-by/d}' $(1); } > $(1).new && mv $(1).new $(1)

HANDOFF_REPORTS = $(foreach report,clock_tree gray_bus,$(foreach corner,ss ff,$(CHECKS_BUILD)/$(report)_report_$(corner).txt))

handoff: $(FLOW_BUILD)/final.def
	@for report in $(HANDOFF_REPORTS); do \
	  test -s $$report || { echo "handoff: FAIL: no $$report, run make own-checks on the final layout first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	rm -f $(ORFS_RESULTS)/iwf.lef $(ORFS_RESULTS)/iwf_*.lib $(ORFS_RESULTS)/iwf_*.sdc
	for mode in func shift; do grep -v '^set_driving_cell' constraints/$$mode.sdc > $(ORFS_RESULTS)/views_$$mode.sdc; done
	for view in func:slow:SS func:typical:TT func:fast:FF shift:slow:SS shift:fast:FF; do \
	  IFS=: read mode corner name <<< "$$view"; \
	  case $$mode in \
	    func) mode_name=functional; lib=iwf_$${name,,}.lib; log=abstract_$$corner;; \
	    shift) mode_name=shift; lib=iwf_shift_$${name,,}.lib; log=abstract_shift_$$corner;; \
	  esac; \
	  $(ORFS_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=$$log MODE=$$mode CORNERS=$$corner > /dev/null; \
	  test -s $(ORFS_RESULTS)/$$lib || { echo "handoff: FAIL: no $$mode_name timing model at $$name"; exit 1; }; \
	  cp $(ORFS_RESULTS)/$$lib $(HANDOFF)/; \
	  $(call generator_line,$(HANDOFF)/$$lib,$(LIBERTY_GENERATOR)); \
	done
	for mode in func shift; do \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/mode_constraints.tcl RUN_LOG_NAME_STEM=constraints_$$mode MODE=$$mode \
	    CORNERS='slow fast' > /dev/null; \
	  test -s $(ORFS_RESULTS)/iwf_$$mode.sdc || { echo "handoff: FAIL: no constraints for $$mode"; exit 1; }; \
	  $(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/mode_constraints.tcl RUN_LOG_NAME_STEM=constraints_$${mode}_check MODE=$$mode \
	    CORNERS='slow fast' CONSTRAINTS_CHECK=1 > /dev/null; \
	  diff -q <(grep -v '^#' $(ORFS_RESULTS)/iwf_$${mode}_resolved.sdc) <(grep -v '^#' $(ORFS_RESULTS)/iwf_$${mode}_reread.sdc) \
	    || { echo "handoff: FAIL: iwf_$$mode.sdc does not read back as constraints/$$mode.sdc"; exit 1; }; \
	  cp $(ORFS_RESULTS)/iwf_$$mode.sdc $(HANDOFF)/; \
	done
	test -s $(ORFS_RESULTS)/iwf.lef || { echo "handoff: FAIL: no abstract"; exit 1; }
	cp $(ORFS_RESULTS)/iwf.lef $(HANDOFF)/iwf.lef
	$(call generator_line,$(HANDOFF)/iwf.lef,$(LEF_GENERATOR))
	cp $(FLOW_BUILD)/final.gds $(HANDOFF)/iwf.gds
	grep -o "LEF Cell '[^']*' ignored" $(ORFS_LOGS)/6_1_merge.log | cut -d"'" -f2 | sort > $(HANDOFF)/iwf_gds_empty_cells.txt
	cp $(FLOW_BUILD)/final.v $(HANDOFF)/iwf.v
	cp $(FLOW_BUILD)/final_max.spef $(HANDOFF)/iwf_max.spef
	cp $(FLOW_BUILD)/final_min.spef $(HANDOFF)/iwf_min.spef
	$(PYTHON) flow/pin_order.py $(FLOW_BUILD)/final.def $(HANDOFF)/iwf_pins.csv
	cat $(filter $(CHECKS_BUILD)/clock_tree%,$(HANDOFF_REPORTS)) > $(HANDOFF)/clock_tree.rpt
	cat $(filter $(CHECKS_BUILD)/gray_bus%,$(HANDOFF_REPORTS)) > $(HANDOFF)/gray_bus.rpt
	@echo "handoff: macros without layout in iwf.gds: $$(tr '\n' ' ' < $(HANDOFF)/iwf_gds_empty_cells.txt)"
	@ls $(HANDOFF)

# The committed views, copied from the last hand-off for a commit; the rebuilt check compares them
VIEW_FILES = iwf.lef iwf_ss.lib iwf_tt.lib iwf_ff.lib iwf_shift_ss.lib iwf_shift_ff.lib iwf_pins.csv
.PHONY: views views-compare
views:
	@for file in $(VIEW_FILES); do \
	  test -s $(HANDOFF)/$$file || { echo "views: FAIL: no $$file in $(HANDOFF), run make handoff"; exit 1; }; \
	done
	mkdir -p views
	cp $(addprefix $(HANDOFF)/,$(VIEW_FILES)) views/
	{ echo "Clock-tree and Gray-bus reports at SS and FF, excerpts written by make views from the hand-off"; \
	  echo; cat $(HANDOFF)/clock_tree.rpt; echo; \
	  awk '/^Gray pointer bus report/ { print; getline; print; getline; print; getline; print; print "" } \
	    /^Per bus/ { show = 1 } show { print } /^gray-bus-report/ { show = 0; print "" }' $(HANDOFF)/gray_bus.rpt; \
	} > views/clock_and_gray_reports.txt

# Timing models beside flat timing of the same layout (netlist, parasitics, functional constraints)
# for a few ports of each interface, at SS and FF, in the hand-off folder
COMPARE_THREADS ?= 4
COMPARE_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
compare_libs = $(foreach vt,R L SL,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(firstword $(wildcard $(COMPARE_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2*.lib*)))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(COMPARE_LIB_DIR)/$(macro).lib)
views-compare:
	@for file in iwf_ss.lib iwf_ff.lib iwf.v iwf_max.spef iwf_min.spef; do \
	  test -s $(HANDOFF)/$$file || { echo "views-compare: FAIL: no $$file in $(HANDOFF), run make handoff"; exit 1; }; \
	done
	rm -rf $(HANDOFF)/compare $(HANDOFF)/views_compare.txt && mkdir -p $(HANDOFF)/compare
	for corner in ss ff; do \
	  case $$corner in \
	    ss) libs='$(strip $(call compare_libs,SS))'; spef=iwf_max.spef;; \
	    ff) libs='$(strip $(call compare_libs,FF))'; spef=iwf_min.spef;; \
	  esac; \
	  for side in model flat; do \
	    figures=$(HANDOFF)/compare/$${side}_$$corner.txt; \
	    env COMPARE_SIDE=$$side COMPARE_LIBS="$$libs" COMPARE_MODEL=$(HANDOFF)/iwf_$$corner.lib \
	      COMPARE_NETLIST=$(HANDOFF)/iwf.v COMPARE_SPEF=$(HANDOFF)/$$spef COMPARE_SDC=constraints/func.sdc \
	      COMPARE_OUT=$$figures sta -no_init -no_splash -threads $(COMPARE_THREADS) -exit scripts/views_compare.tcl \
	      > $${figures%.txt}.log 2>&1; \
	    test -s $$figures || { grep -i error $${figures%.txt}.log | tail -5; echo "views-compare: FAIL: $$side at $$corner"; exit 1; }; \
	  done; \
	done
	COMPARE_SIDE=table COMPARE_FIGURES="$(addprefix $(HANDOFF)/compare/,model_ss.txt flat_ss.txt model_ff.txt flat_ff.txt)" \
	  COMPARE_OUT=$(HANDOFF)/views_compare.txt sta -no_init -no_splash -exit scripts/views_compare.tcl > $(HANDOFF)/compare/table.log 2>&1
	@test -s $(HANDOFF)/views_compare.txt || { cat $(HANDOFF)/compare/table.log; echo "views-compare: FAIL: no table"; exit 1; }
	@cat $(HANDOFF)/views_compare.txt

# Picture of the routed layout
route-picture: $(LAYOUT_BUILD)/routed.png
$(LAYOUT_BUILD)/routed.png: $(LAYOUT_BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  > $(LAYOUT_BUILD)/routed_picture.log 2>&1 || (tail -20 $(LAYOUT_BUILD)/routed_picture.log; exit 1)

# Every stage from the sources, the project's own checks on the final layout (four at a time), the
# hand-off views, which the rebuilt check compares, and then the sign-off command. Each part runs however the one
# before it ended, and any failure fails, so the hand-off does not run a failed final stage again.
# Release 1.2 judges the ECO's layout in build/eco, against the patched RTL. SIGNOFF_FLAGS go to the
# sign-off command (--release, --record).
SIGNOFF_JOBS ?= 12
SIGNOFF_FLAGS ?=
FINAL_EQUIVALENCE = $(if $(filter 1.2,$(RELEASE)),equivalence-eco,equivalence-final)
FINAL_CHECKS = CHECK_DEF=$(LAYOUT_BUILD)/final.def CHECK_SPEF=$(LAYOUT_BUILD)/final_max.spef \
  CHECK_PLACED_DEF=$(FLOW_BUILD)/placed.def CHECK_SCAN_NETLIST=$(LAYOUT_BUILD)/final.v
signoff:
	status=0; \
	$(MAKE) final || status=1; \
	$(MAKE) $(FINAL_EQUIVALENCE) -o $(LAYOUT_BUILD)/final.def || status=1; \
	$(MAKE) -k -j 4 own-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) handoff $(if $(filter 1.2,$(RELEASE)),FLOW_BUILD=$(ECO_BUILD)) -o $(LAYOUT_BUILD)/final.def || status=1; \
	$(MAKE) signoff-run || status=1; \
	exit $$status

# The sign-off command alone, a target of its own so that make -n signoff only prints it
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) -D flow=$(LAYOUT_BUILD) $(SIGNOFF_FLAGS)
