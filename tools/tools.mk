# Command lines of the team's tools; the rest of the build names only these variables

# Synthesis: gatesyn with the project's script (words: output folder, SDC, RTL files)
SYNTHESIS = gatesyn tools/synth.tcl

# Place and route: laypnr, under OpenROAD-flow-scripts and for scripts of its own
PNR_EXE = /usr/local/bin/laypnr
PNR = $(PNR_EXE) -exit -no_splash -threads 8

# Simulation: Poppy
SIMULATOR = poppy

# Libraries of the slow corner as synthesis reads them, macros last
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,L R SL,$(foreach group,SEQ INVBUF SIMPLE AO OA,$(firstword $(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))) \
  $(foreach macro,fakeram7_256x256 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(SYNTH_LIB_DIR)/$(macro).lib)

# $(call equivalence_check,FOLDER,NETLIST,STAGES,RTL): eqcheck of a netlist against the RTL.
# The job runs in the real folder with its inputs one folder below; scan_en is held at 0 and the
# scan outputs leave both designs. Several clocks need control_rule off, so glitches and crossings
# are not checked here. Only exit 0 passes.
define equivalence_check
	rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: reference of the RTL in $(1)/in/reference.v"
	@gatesyn ref --top iwf --threads 8 $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v --findings $(1)/findings.txt $(4) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  head, rest = text.split(");", 1); \
	  head = ", ".join(p for p in head.split(",") if p.strip() != "scan_out"); \
	  rest = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", rest, 1); \
	  open(sys.argv[2], "w").write(head + ");" + rest)' $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/stages
	@echo "equivalence: eqcheck on $(2), log in $(1)/eqcheck.log"
	@cd $$(realpath $(1)) && { \
	  echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'iwf'"; \
	  echo "verilog_design2_top: 'iwf'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYNTH_LIBS),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > job.yaml && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  && grep -h "Verdict" eqcheck.log || { tail -20 eqcheck.out; exit 1; }
endef
comma := ,
empty :=
space := $(empty) $(empty)

# $(call four_state_sim,FILE_LIST,TOP): a four-state run of the simulator
four_state_sim = $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 --threads 1 --build-threads 4
