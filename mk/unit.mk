# Unit benches of tb/unit/runs.txt, each run in Verilator and in the simulator (four states). A run
# passes only when it prints BENCH PASS; results go to build/unit/results.txt. For release 1.2 the
# file lists name the patched copy of the RTL (mk/eco.mk) in place of rtl/.

UNIT_BUILD ?= build/unit
UNIT_JOBS ?= 4
UNIT_RUNS ?= tb/unit/runs.txt
VERILATOR ?= verilator
BENCH_RTL = $(if $(filter 1.2,$(RELEASE)),$(ECO_RTL),rtl)

.PHONY: unit

unit: $(if $(filter 1.2,$(RELEASE)),eco-rtl)
	@mkdir -p $(UNIT_BUILD)/lists
	@test -n '$(value four_state_sim)' || { echo "unit: FAIL: the simulator's command four_state_sim is not defined"; exit 1; }
	@rm -f $(UNIT_BUILD)/results.txt
	@status=0; number=0; built=' '; \
	while read -r top list plusargs; do \
	  case "$$top" in ''|\#*) continue ;; esac; \
	  number=$$((number + 1)); \
	  name=$$top.$$number; \
	  sed 's|^rtl/|$(BENCH_RTL)/|' $$list > $(UNIT_BUILD)/lists/$$name.f; \
	  list=$(UNIT_BUILD)/lists/$$name.f; \
	  case "$$built" in *" $$top "*) ;; *) \
	    rm -rf $(UNIT_BUILD)/verilator/$$top; mkdir -p $(UNIT_BUILD)/verilator; \
	    $(VERILATOR) --binary --timing -j $(UNIT_JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	      --timescale 1ns/1ps --Mdir $(UNIT_BUILD)/verilator/$$top --top-module $$top -o sim -f $$list \
	      > $(UNIT_BUILD)/verilator/$$top.build.log 2>&1 || echo "$$top: Verilator build failed"; \
	    built="$$built$$top "; ;; \
	  esac; \
	  $(UNIT_BUILD)/verilator/$$top/sim $$plusargs > $(UNIT_BUILD)/$$name.verilator.log 2>&1 || true; \
	  if tail -5 $(UNIT_BUILD)/$$name.verilator.log | grep -q '^BENCH PASS'; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$top $$plusargs: Verilator $$verdict" | tee -a $(UNIT_BUILD)/results.txt; \
	  $(call four_state_sim,$$list,$$top) $$plusargs > $(UNIT_BUILD)/$$name.sim.log 2>&1 || true; \
	  if tail -5 $(UNIT_BUILD)/$$name.sim.log | grep -q '^BENCH PASS'; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  echo "$$top $$plusargs: simulator $$verdict" | tee -a $(UNIT_BUILD)/results.txt; \
	done < $(UNIT_RUNS); \
	if [ $$number -eq 0 ]; then echo "unit: FAIL: no run in $(UNIT_RUNS)"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "unit: FAIL, see $(UNIT_BUILD)"; exit 1; fi; \
	echo "unit: PASS, $$number runs in both simulators"
