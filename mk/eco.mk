# Release 1.2: the elastic buffers' flush handshake and the issued windows, fixed in the RTL and
# carried into release 1.1's routed layout by one ECO. The RTL changes stand as patches in eco/,
# applied to a copy of rtl/, so that rtl/ stays the frozen RTL that builds release 1.1's layout.

ECO_PATCHES = $(sort $(wildcard eco/*.patch))
# relative, because the sign-off's design file and the benches name these files
ECO_RTL = build/eco/rtl
ECO_RTL_FILES = $(addprefix $(ECO_RTL)/,$(notdir $(RTL_FILES)))

.PHONY: eco-rtl

$(ECO_RTL)/patched: $(RTL_FILES) $(ECO_PATCHES)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_RTL)
	cp $(RTL_FILES) $(ECO_RTL)/
	for patch in $(ECO_PATCHES); do patch --no-backup-if-mismatch -s -d $(ECO_RTL) -p2 < $$patch; done
	touch $@
$(ECO_RTL_FILES): $(ECO_RTL)/patched
eco-rtl: $(ECO_RTL)/patched

# Synthesis of the patched RTL with release 1.1's settings. Its netlist is the sign-off's
# files.synth, and its hints guide the equivalence check of the ECO's final netlist.
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_SYNTH = $(ECO_BUILD)/synth

# $(call eco_stamp,NAME,FILES): a checksum of FILES that changes only with their content
define eco_stamp
$(ECO_STAMPS)/$(1).sum: FORCE_STAMP
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: eco-synth eco-patch eco-final equivalence-eco

ECO_SYNTH_INPUTS = $(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc /opt/signoff/sdc.tcl \
  $(ECO_STAMPS)/settings.txt
$(ECO_STAMPS)/synth.sum: $(ECO_STAMPS)/settings.txt | $(ECO_RTL)/patched
# release 1.1's synthesis settings, a file rewritten only when they change
$(ECO_STAMPS)/settings.txt: FORCE_STAMP
	@mkdir -p $(@D)
	@echo "clock gating: $(CLOCK_GATING)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call eco_stamp,synth,$(ECO_SYNTH_INPUTS)))
$(ECO_SYNTH)/iwf.v: $(ECO_STAMPS)/synth.sum
	@mkdir -p $(ECO_SYNTH)
	rm -rf $(ECO_SYNTH)/stages $(ECO_SYNTH)/hints
	CLOCK_GATING='$(CLOCK_GATING)' NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS) $(ECO_SYNTH) constraints/func.sdc $(ECO_RTL_FILES) \
	  > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	@grep -E '^(cells|registers|area|worst slack)' $(ECO_SYNTH)/results.txt
eco-synth: $(ECO_SYNTH)/iwf.v

# ECO stage on release 1.1's final database, in an OpenROAD-flow-scripts work folder of its own.
# The patch comes from comparing the two synthesized netlists with the layout's netlist.
ECO_RESULTS = $(ECO_BUILD)/results/asap7/iwf/base
ECO_LOGS = $(ECO_BUILD)/logs/asap7/iwf/base
ECO_ORFS_LATE = $(subst $(FLOW_BUILD),$(ECO_BUILD),$(ORFS_LATE))
ECO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS = $(foreach vt,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(ECO_LEF_DIR)/$(macro).lef)
ECO_LIBERTY = $(foreach vt,R L SL,$(foreach group,AO OA INVBUF SIMPLE SEQ,\
  $(firstword $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*))))

# release 1.1's layout is read, never written: its files are checksummed here, not its stamps
ECO_START_FILES = $(ORFS_RESULTS)/6_final.odb $(ORFS_RESULTS)/6_1_fill.sdc $(ORFS_RESULTS)/5_route.sdc \
  $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final_max.spef $(FLOW_BUILD)/scan_chains.txt $(FLOW_BUILD)/synth/iwf.v
ECO_INPUTS = $(ECO_STAMPS)/synth.sum $(ECO_START_FILES) flow/eco_cones.py flow/eco_patch.tcl flow/spares.tcl \
  flow/open_extraction.tcl flow/extract.tcl flow/cut_resistance.tcl flow/route.mk flow/config.mk
$(ECO_STAMPS)/eco.sum: | $(ECO_SYNTH)/iwf.v $(FLOW_BUILD)/final.def
$(eval $(call eco_stamp,eco,$(ECO_INPUTS)))
$(ECO_BUILD)/eco.done: $(ECO_STAMPS)/eco.sum
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_BUILD)/reports $(ECO_BUILD)/objects
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_BUILD)/floorplan.mk $(ECO_BUILD)/
	ln -s $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	PYTHONHASHSEED=0 $(PYTHON) flow/eco_cones.py $(FLOW_BUILD)/synth/iwf.v $(ECO_SYNTH)/iwf.v $(FLOW_BUILD)/final.v \
	  $(FLOW_BUILD)/final.def $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --out $(ECO_BUILD)/patch.txt > $(ECO_BUILD)/eco_cones.log 2>&1 || (tail -5 $(ECO_BUILD)/eco_cones.log; exit 1)
	@grep -E '^eco_cones: [0-9]' $(ECO_BUILD)/eco_cones.log
	$(ECO_ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_PATCH=$(ECO_BUILD)/patch.txt ECO_START_SPEF=$(FLOW_BUILD)/final_max.spef \
	  ECO_START_CHAINS=$(FLOW_BUILD)/scan_chains.txt > /dev/null
	@grep -E '^eco:' $(ECO_LOGS)/5_4_eco.log
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO_BUILD)/
	touch $@
eco-patch: $(ECO_BUILD)/eco.done

# Final database, DEF, netlist, parasitics and GDS of the ECO, with the final stage of mk/flow.mk
ECO_FINAL_INPUTS = $(ECO_STAMPS)/eco.sum flow/final_prepare.tcl flow/final_report.tcl flow/gds_pins.py
$(ECO_STAMPS)/final.sum: | $(ECO_BUILD)/eco.done
$(eval $(call eco_stamp,final,$(ECO_FINAL_INPUTS)))
$(ECO_BUILD)/final.def: $(ECO_STAMPS)/final.sum
	rm -f $(ECO_RESULTS)/6_final* $(ECO_RESULTS)/6_1_merged.gds $(ECO_LOGS)/6_report.log
	$(ECO_ORFS_LATE) do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final.gds
	cp $(ECO_RESULTS)/6_final_max.spef $(ECO_BUILD)/final_max.spef
	cp $(ECO_RESULTS)/6_final_min.spef $(ECO_BUILD)/final_min.spef
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final.v
	cp $(ECO_RESULTS)/6_final.def $@
eco-final: $(ECO_BUILD)/final.def

# Equivalence of the ECO's final netlist with the patched RTL, guided by the new synthesis
equivalence-eco: $(ECO_BUILD)/final.def
	$(call equivalence_check,$(ECO_BUILD)/equivalence,$(ECO_BUILD)/final.v,$(ECO_SYNTH)/hints,$(ECO_RTL_FILES))

# Release 1.2's final layout is the ECO's
ifeq ($(RELEASE),1.2)
final: eco-final
endif
