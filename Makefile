# Pelister-SR

SIGNOFF ?= signoff
CORES ?= 4

.PHONY: all test ci-function ci-physical model-test lint bench bench-part early reset-sim reset-sim-bad mul-check mul-check-bad \
	signoff signoff-part signoff-top own-checks handoff clean

all: place-part

include flow/flow.mk
include model/murphi/model.mk
include checks.mk
include flow/handoff.mk

# Reference model
model-test:
	@echo "test: reference model"
	python3 -m pytest -q tests

# Lint
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
lint:
	@echo "lint: psr_top with Verilator"
	verilator --lint-only -Wall -Wno-fatal --top-module psr_top $(sort $(wildcard rtl/*.sv)) \
		$(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
		tb/cell_model_sg13g2_slgcp_1.v -DFUNCTIONAL

# Bench through the sign-off tool
bench:
	$(SIGNOFF) run signoff/psr_top.toml --only lock,design,bench -j $(CORES) --out build/signoff/psr_top.bench

bench-part:
	$(SIGNOFF) run signoff/psr_part.toml --only lock,design,bench -j $(CORES) --out build/signoff/psr_part.bench

# Constraints before routing
early: place-part synth-top
	$(SIGNOFF) run signoff/psr_part.toml --early build/psr_part/4_place.odb -j $(CORES)
	$(SIGNOFF) run signoff/psr_top.toml --early $(TOP_NETLIST) -j $(CORES)

# Four-state reset simulation
reset-sim:
	scripts/reset_sim.sh

reset-sim-bad:
	@mkdir -p build/checks
	@for fault in no_router no_fabric; do \
		echo "reset-sim: fault mode $$fault must fail"; \
		scripts/reset_sim.sh --bad $$fault >build/checks/reset_sim_$$fault.log 2>&1; status=$$?; \
		grep -E '^(reset X check|FAIL [0-9]+ failed|PASS)' build/checks/reset_sim_$$fault.log; \
		if [ $$status -ne 0 ] && grep -q "^reset X check, fault mode $$fault" build/checks/reset_sim_$$fault.log \
			&& grep -qE '^FAIL [0-9]+ failed checks' build/checks/reset_sim_$$fault.log \
			&& ! grep -q '^PASS' build/checks/reset_sim_$$fault.log; then \
			echo "reset-sim: fault mode $$fault failed as expected"; \
		else \
			echo "reset-sim: fault mode $$fault was not caught"; exit 1; \
		fi; \
	done

# Exhaustive check of the decay multiplier
mul-check:
	scripts/mul_check.sh

mul-check-bad:
	@echo "mul_check: the faulty multiplier must fail"
	scripts/mul_check.sh --bad

# Continuous integration
# The function checks and the physical checks share no build folder, so they run side by side.
ci-function:
	$(MAKE) model-test
	$(MAKE) mul-check
	$(MAKE) mul-check-bad
	$(MAKE) reset-sim
	$(MAKE) reset-sim-bad
	$(SIGNOFF) run signoff/psr_top.toml --only lock,design,bench,coverage,mutants -j $(CORES) --out build/signoff/psr_top.ci
	$(SIGNOFF) run signoff/psr_part.toml --only lock,design,bench -j $(CORES) --out build/signoff/psr_part.ci

ci-physical:
	$(MAKE) ci-flow
	$(MAKE) check-floorplan-bad
	$(SIGNOFF) run signoff/psr_part.toml --early build/psr_part/4_place.odb -j $(CORES)
	$(MAKE) synth-top
	$(SIGNOFF) run signoff/psr_top.toml --early $(TOP_NETLIST) -j $(CORES)

test:
	$(MAKE) -j 2 ci-function ci-physical

# Full sign-off of both levels
# Every level is rebuilt to GDS first, then the sign-off tool and the project's own checks run.
signoff-part: final-part abstract-part
	-$(SIGNOFF) run signoff/psr_part.toml -j $(CORES) --out build/signoff/psr_part --record

signoff-top: final-top signoff-part
	-$(SIGNOFF) run signoff/psr_top.toml -j $(CORES) --out build/signoff/psr_top --record

own-checks: scan-shift reset-sim reset-sim-netlist flat-timing clock-tree grid-current trunk-report check-floorplan check-floorplan-channel-bad \
	check-grade

# A level whose sign-off fails still gets the other level's run and the own checks; the verdicts are judged last.
signoff: signoff-part signoff-top
	@status=0; $(MAKE) -k own-checks || status=1; python3 -c 'import json, sys; verdicts = {level: json.load(open(f"build/signoff/{level}/report.json"))["verdict"] for level in ("psr_part", "psr_top")}; print("signoff:", verdicts); sys.exit(0 if all(v in ("PASS", "OPEN") for v in verdicts.values()) else 1)' || status=1; exit $$status

clean:
	rm -rf build/psr_part build/psr_top build/grade build/signoff
