# Project checks beyond the sign-off command. Each writes into build/checks and fails on a miss, but
# scan-en-report, which only reports.

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Inputs: the routed layout by default; CHECK_DEF and CHECK_SPEF may name a placed or earlier one
CHECK_DEF ?= build/flow/final.def
CHECK_SPEF ?=
CHECK_PLACED_DEF ?= build/flow/placed.def
CHECK_SCAN_NETLIST ?= build/flow/results/asap7/iwf/base/3_place.v
CHECK_SLVT_DESIGN ?= $(CHECK_DEF)
CHECK_SDC ?= constraints/func.sdc

# The specification's targets
SKEW_LIMIT_PS = 80
INSERTION_LIMIT_PS = 350
PORT_OFFSET_LIMIT_PS = 40
GRAY_SPREAD_LIMIT_PS = 250
GRAY_DELAY_LIMIT_PS = 700
SLVT_LIMIT_PCT = 28
OUTLINE_ASPECT = 1.5

# What they apply to: every lane buffer has a write and a read pointer
INSERTION_CLOCKS = core_clk rx_clk*
WINDOW_CLOCKS = core_clk cfg_clk
PORT_GROUPS = tu_* dl_* m_axis_* s_axil_* lane*
GRAY_BUSES = 8
# worst clock-gate enable paths listed for setup and for hold
GATE_PATHS = 5

# The core is sized on whole rows and sites, which moves the aspect by less than this (percent)
OUTLINE_ASPECT_TOLERANCE = 1

CORNERS = ss ff
STA_SETTINGS = CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) \
  CHECK_SKEW_PS=$(SKEW_LIMIT_PS) CHECK_INSERTION_PS=$(INSERTION_LIMIT_PS) \
  CHECK_PORT_OFFSET_PS=$(PORT_OFFSET_LIMIT_PS) CHECK_INSERTION_CLOCKS='$(INSERTION_CLOCKS)' \
  CHECK_WINDOW_CLOCKS='$(WINDOW_CLOCKS)' CHECK_PORT_GROUPS='$(PORT_GROUPS)' \
  CHECK_GRAY_SPREAD_PS=$(GRAY_SPREAD_LIMIT_PS) CHECK_GRAY_DELAY_PS=$(GRAY_DELAY_LIMIT_PS) \
  CHECK_GRAY_BUSES=$(GRAY_BUSES) CHECK_GATE_PATHS=$(GATE_PATHS)

.PHONY: own-checks clock-tree-report gray-bus-report gate-enable-report slvt-share outline-report scan-shift reset-x frame-wrap \
  scan-en-report

own-checks: clock-tree-report gray-bus-report gate-enable-report slvt-share outline-report scan-shift reset-x

# $(call corner_report,NAME,SCRIPT): one session a corner; both must pass and end on their verdict
define corner_report
	@mkdir -p $(CHECKS_BUILD)
	@test -f $(CHECK_DEF) || { echo "$(1): FAIL: missing layout $(CHECK_DEF) (set CHECK_DEF)"; exit 1; }
	@status=0; \
	for corner in $(CORNERS); do \
	  report=$(CHECKS_BUILD)/$(subst -,_,$(1))_$$corner.txt; \
	  rm -f $$report; \
	  env $(STA_SETTINGS) CHECK_CORNER=$$corner CHECK_REPORT=$$report \
	    $(OPENROAD) -exit -no_splash -threads $(CHECKS_THREADS) $(2) > $${report%.txt}.log 2>&1 || status=1; \
	  grep -E '^(FAIL|$(1))' $${report%.txt}.log || true; \
	  grep -q '^$(1) .*: PASS' $$report 2>/dev/null || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, see $(CHECKS_BUILD)"; exit 1; fi
endef

clock-tree-report:
	$(call corner_report,clock-tree-report,scripts/clock_tree_report.tcl)

gray-bus-report:
	$(call corner_report,gray-bus-report,scripts/gray_bus_report.tcl)

# Clock-gate enables: worst setup and hold paths into the gates' enable pins, on extracted parasitics
gate-enable-report:
	$(call corner_report,gate-enable-report,scripts/gate_enable_report.tcl)

slvt-share:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/slvt_share.py $(CHECK_SLVT_DESIGN) --limit $(SLVT_LIMIT_PCT) --macro 'fake.*' \
	  --out $(CHECKS_BUILD)/slvt_share.txt

outline-report:
	@mkdir -p $(CHECKS_BUILD)
	@$(PYTHON) scripts/outline_report.py $(CHECK_PLACED_DEF) --aspect $(OUTLINE_ASPECT) \
	  --aspect-tolerance $(OUTLINE_ASPECT_TOLERANCE) --out $(CHECKS_BUILD)/outline.txt \
	  $(foreach lef,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $(wildcard $(PLATFORM_DIR)/lef/fake*.lef),--lef $(lef))

scan-shift:
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) scripts/scan_shift.py $(CHECK_SCAN_NETLIST) --bench tb/scan/scan_shift_tb.sv \
	  $(foreach model,$(wildcard macros/*.v),--model $(model)) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --build $(CHECKS_BUILD)/scan --report $(CHECKS_BUILD)/scan_shift.txt --jobs $(CHECKS_THREADS)

# Report of the paths from scan_en in a mode, at SS and FF, on the routed netlist and its extraction
# (a report, not a check: the sign-off command's timing judges these paths)
SCAN_EN_LAYOUT ?= build/flow
SCAN_EN_SDC ?= constraints/shift.sdc
scan-en-report:
	@mkdir -p $(CHECKS_BUILD)
	@for corner in $(CORNERS); do \
	  spef=$(SCAN_EN_LAYOUT)/final_$$(case $$corner in ss) echo max;; *) echo min;; esac).spef; \
	  report=$(CHECKS_BUILD)/scan_en_$$corner.txt; rm -f $$report; \
	  env CHECK_CORNER=$$corner CHECK_NETLIST=$(SCAN_EN_LAYOUT)/final.v CHECK_SPEF=$$spef CHECK_SDC=$(SCAN_EN_SDC) \
	    CHECK_REPORT=$$report PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(STA) -no_init -exit -threads $(CHECKS_THREADS) scripts/scan_en_report.tcl > $${report%.txt}.log 2>&1 \
	    || { tail -5 $${report%.txt}.log; exit 1; }; \
	  grep -E '^(scan|clock)' $$report; \
	done

# Four-state reset run of the RTL in the simulator
# the release's RTL: the patched copy for release 1.2
RESET_X_FILES = $(patsubst rtl/%,$(BENCH_RTL)/%,$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))) \
  $(wildcard macros/*.v) $(wildcard tb/cells/*.sv) tb/xcheck/reset_x_tb.sv

reset-x: $(if $(filter 1.2,$(RELEASE)),eco-rtl)
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@test -n '$(value four_state_sim)' || { echo "reset-x: FAIL: the simulator's command four_state_sim is not defined"; exit 1; }
	@printf '%s\n' $(RESET_X_FILES) > $(CHECKS_BUILD)/reset_x/files.f
	@status=0; \
	$(call four_state_sim,$(CHECKS_BUILD)/reset_x/files.f,reset_x_tb) > $(CHECKS_BUILD)/reset_x.log 2>&1 || status=1; \
	grep '^reset-x' $(CHECKS_BUILD)/reset_x.log || true; \
	grep -q '^reset-x: PASS' $(CHECKS_BUILD)/reset_x.log || status=1; \
	if [ $$status -ne 0 ]; then echo "reset-x: FAIL, see $(CHECKS_BUILD)/reset_x.log"; exit 1; fi

# Bench run with the first frame pulse at frame 1023, in Verilator and in the simulator. It simulates
# 10 ms, so it stays out of the sign-off's bench list. FRAME_WRAP_EXTRA adds plusargs (+inject=...).
FRAME_WRAP_BUILD ?= $(CHECKS_BUILD)/frame_wrap
FRAME_WRAP_EXTRA ?=
VERILATOR ?= verilator

frame-wrap: $(if $(filter 1.2,$(RELEASE)),eco-rtl)
	@rm -rf $(FRAME_WRAP_BUILD) && mkdir -p $(FRAME_WRAP_BUILD)
	@sed 's|^rtl/|$(BENCH_RTL)/|' tb/files.f > $(FRAME_WRAP_BUILD)/files.f
	@test -n '$(value four_state_sim)' || { echo "frame-wrap: FAIL: the simulator's command four_state_sim is not defined"; exit 1; }
	@status=0; \
	start=$$(date +%s); \
	$(VERILATOR) --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	  --Mdir $(FRAME_WRAP_BUILD)/verilator --top-module iwf_tb -o sim -f $(FRAME_WRAP_BUILD)/files.f \
	  > $(FRAME_WRAP_BUILD)/verilator_build.log 2>&1 || echo "frame-wrap: Verilator build failed"; \
	built=$$(date +%s); \
	$(FRAME_WRAP_BUILD)/verilator/sim +test=frame_wrap $(FRAME_WRAP_EXTRA) > $(FRAME_WRAP_BUILD)/verilator.log 2>&1 \
	  && grep -q '^BENCH PASS' $(FRAME_WRAP_BUILD)/verilator.log && verdict=pass || { verdict=FAIL; status=1; }; \
	echo "frame_wrap: Verilator $$verdict, build $$((built - start)) s, run $$(( $$(date +%s) - built )) s" \
	  | tee $(FRAME_WRAP_BUILD)/results.txt; \
	start=$$(date +%s); \
	$(call four_state_sim,$(FRAME_WRAP_BUILD)/files.f,iwf_tb) +test=frame_wrap $(FRAME_WRAP_EXTRA) > $(FRAME_WRAP_BUILD)/sim.log 2>&1 \
	  && grep -q '^BENCH PASS' $(FRAME_WRAP_BUILD)/sim.log && verdict=pass || { verdict=FAIL; status=1; }; \
	echo "frame_wrap: simulator $$verdict, build and run $$(( $$(date +%s) - start )) s" | tee -a $(FRAME_WRAP_BUILD)/results.txt; \
	grep -h '^BENCH\|^ERROR' $(FRAME_WRAP_BUILD)/verilator.log $(FRAME_WRAP_BUILD)/sim.log | head -6 || true; \
	if [ $$status -ne 0 ]; then echo "frame-wrap: FAIL, see $(FRAME_WRAP_BUILD)"; exit 1; fi; \
	echo "frame-wrap: PASS in both simulators"
