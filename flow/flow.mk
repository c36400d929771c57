# Physical flow targets

FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
FLOW_ORFS_RESULTS = orfs/results/ihp-sg13g2
PART_NETLIST = build/psr_part/1_synth.v
TOP_NETLIST = build/psr_top/1_synth.v
FLOW_SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
PART_SRAM_VIEWS = $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
	$(FLOW_SRAM_LEF)/$(macro).lef $(FLOW_SRAM_GDS)/$(macro).gds)
TOP_SRAM_VIEWS = $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(FLOW_SRAM_GDS)/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
GRADE_FILES = build/grade/derate.tcl build/grade/transition.tcl build/grade/clock_trunk_ndr.tcl \
	build/grade/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FLOW_RTL = $(sort $(wildcard rtl/*.sv))
FLOW_STAGE = flow/run_stage.sh
PART_INPUTS = flow/psr_part/settings.tcl flow/psr_part.sdc $(GRADE_FILES)
TOP_INPUTS = flow/psr_top/settings.tcl flow/psr_top.sdc $(GRADE_FILES) build/psr_part/psr_part.lef \
	build/psr_part/psr_part_slow_1p08V_125C_eol.lib build/psr_part/psr_part_fast_1p32V_m40C_eol.lib \
	build/psr_part/clock_late_end.tcl

.PHONY: grade synth-part place-part route-part final-part abstract-part synth-top place-top route-top final-top backend \
	trunk-report trunk-report-bad ci-flow check-floorplan check-floorplan-bad check-floorplan-channel-bad

# Grade set-up
grade: $(GRADE_FILES)

$(GRADE_FILES) &: scripts/grade_setup.tcl
	@echo "grade: building the grade rules from the kit"
	tclsh scripts/grade_setup.tcl build/grade

# Synthesis
synth-part: $(PART_NETLIST)
	@flow/count_cells.sh psr_part build/psr_part/orfs/reports/ihp-sg13g2/psr_part/base/synth_stat.txt

$(PART_NETLIST): $(FLOW_RTL) flow/psr_part/config.mk
	@echo "synth: psr_part through ORFS"
	$(FLOW_ORFS) DESIGN_CONFIG=flow/psr_part/config.mk clean_synth
	$(FLOW_ORFS) DESIGN_CONFIG=flow/psr_part/config.mk build/psr_part/$(FLOW_ORFS_RESULTS)/psr_part/base/1_2_yosys.v
	cp build/psr_part/$(FLOW_ORFS_RESULTS)/psr_part/base/1_2_yosys.v $@

synth-top: $(TOP_NETLIST)
	@flow/count_cells.sh psr_top build/psr_top/orfs/reports/ihp-sg13g2/psr_top/base/synth_stat.txt

$(TOP_NETLIST): $(FLOW_RTL) flow/psr_top/config.mk flow/psr_top/canonicalize.tcl
	@echo "synth: psr_top through ORFS"
	$(FLOW_ORFS) DESIGN_CONFIG=flow/psr_top/config.mk clean_synth
	$(FLOW_ORFS) DESIGN_CONFIG=flow/psr_top/config.mk build/psr_top/$(FLOW_ORFS_RESULTS)/psr_top/base/1_2_yosys.v
	cp build/psr_top/$(FLOW_ORFS_RESULTS)/psr_top/base/1_2_yosys.v $@

# Partition floorplan, scan, power grid and placement
place-part: grade synth-part
	@$(FLOW_STAGE) psr_part 1_floorplan flow/floorplan_part.tcl $(PART_NETLIST) $(PART_INPUTS)
	@$(FLOW_STAGE) psr_part 2_scan flow/scan.tcl build/psr_part/1_floorplan.odb $(PART_INPUTS)
	@$(FLOW_STAGE) psr_part 3_pdn flow/pdn_part.tcl build/psr_part/2_scan.odb $(PART_INPUTS)
	@$(FLOW_STAGE) psr_part 4_place flow/place.tcl build/psr_part/3_pdn.odb $(PART_INPUTS)
	@flow/image.sh psr_part 4_place $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(FLOW_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Partition clock tree and routing
route-part: place-part
	@$(FLOW_STAGE) psr_part 5_cts flow/cts.tcl build/psr_part/4_place.odb $(PART_INPUTS)
	@$(FLOW_STAGE) psr_part 6_route flow/route.tcl build/psr_part/5_cts.odb $(PART_INPUTS)

# Partition ECO on the routed wires, then its database, netlist and GDS
final-part: route-part
	@$(MAKE) --no-print-directory build/psr_part/6_route_max.spef
	@$(FLOW_STAGE) psr_part 6_eco flow/eco.tcl build/psr_part/6_route.odb build/psr_part/6_route_max.spef build/psr_part/6_route_min.spef flow/psr_part/eco.tcl $(PART_INPUTS)
	@$(FLOW_STAGE) psr_part 6_final flow/finish.tcl build/psr_part/6_eco.odb $(PART_INPUTS)
	@flow/gds.sh psr_part $(PART_SRAM_VIEWS)
	@flow/image.sh psr_part 6_final $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $(FLOW_SRAM_LEF)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Routed parasitics for the ECO, rewritten only with the routed database, since each SPEF carries its date
build/psr_part/6_route_max.spef build/psr_top/6_route_max.spef: build/%/6_route_max.spef: build/%/6_route.odb flow/extract.tcl
	@echo "extract: $* 6_route"
	@PSR_LEVEL=$* PSR_STAGE=6_route openroad -threads 4 -no_splash -exit flow/extract.tcl >build/$*/logs/6_extract.log 2>&1

# Partition abstract from the routed partition, one corner a session
abstract-part: final-part
	@flow/abstract.sh psr_part build/psr_part/6_final.odb

# Top floorplan, scan, power grid and placement
place-top: grade synth-top abstract-part
	@$(FLOW_STAGE) psr_top 1_floorplan flow/floorplan_top.tcl $(TOP_NETLIST) $(TOP_INPUTS)
	@$(FLOW_STAGE) psr_top 2_scan flow/scan.tcl build/psr_top/1_floorplan.odb $(TOP_INPUTS)
	@$(FLOW_STAGE) psr_top 3_pdn flow/pdn_top.tcl build/psr_top/2_scan.odb $(TOP_INPUTS)
	@$(FLOW_STAGE) psr_top 4_place flow/place.tcl build/psr_top/3_pdn.odb $(TOP_INPUTS)
	@flow/image.sh psr_top 4_place $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/psr_part/psr_part.lef

# Top clock tree and routing
route-top: place-top
	@$(FLOW_STAGE) psr_top 5_cts flow/cts.tcl build/psr_top/4_place.odb flow/psr_top/tree.tcl $(TOP_INPUTS)
	@$(FLOW_STAGE) psr_top 6_route flow/route.tcl build/psr_top/5_cts.odb $(TOP_INPUTS)

# Top ECO on the routed wires and its setup trim, then its database, netlist and GDS with the partition's layout
# merged
final-top: route-top
	@$(MAKE) --no-print-directory build/psr_top/6_route_max.spef
	@$(FLOW_STAGE) psr_top 6_eco flow/eco.tcl build/psr_top/6_route.odb build/psr_top/6_route_max.spef build/psr_top/6_route_min.spef flow/psr_top/eco.tcl $(TOP_INPUTS)
	@$(FLOW_STAGE) psr_top 6_trim flow/trim.tcl build/psr_top/6_eco.odb build/psr_top/6_eco_max.spef build/psr_top/6_eco_min.spef flow/psr_top/eco.tcl $(TOP_INPUTS)
	@PSR_FINAL_SOURCE=6_trim $(FLOW_STAGE) psr_top 6_final flow/finish.tcl build/psr_top/6_trim.odb $(TOP_INPUTS)
	@flow/gds.sh psr_top $(TOP_SRAM_VIEWS) $(PART_SRAM_VIEWS) build/psr_part/psr_part.lef build/psr_part/6_final.gds
	@flow/image.sh psr_top 6_final $(FLOW_SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef build/psr_part/psr_part.lef

# Both levels to GDS
backend: final-part abstract-part final-top

# Clock trunk layers and widths of both routed levels
trunk-report:
	@PSR_LEVEL=psr_part openroad -threads 4 -no_splash -exit flow/trunk_report.tcl
	@PSR_LEVEL=psr_top openroad -threads 4 -no_splash -exit flow/trunk_report.tcl

trunk-report-bad:
	@echo "trunk: a trunk layer named wrongly must fail"
	@PSR_LEVEL=psr_part PSR_TRUNK_LAYER=Metal4 openroad -threads 4 -no_splash -exit flow/trunk_report.tcl \
		>build/psr_part/trunk_bad.log 2>&1; status=$$?; grep '^trunk:' build/psr_part/trunk_bad.log | tail -3; \
	if [ $$status -ne 0 ] && grep -q 'trunk: FAILED' build/psr_part/trunk_bad.log; then \
		echo "trunk: the wrong layer failed as expected"; \
	else \
		echo "trunk: the wrong layer was not caught"; exit 1; \
	fi

# Partition through placement with its checks, for CI
ci-flow: grade place-part
	@echo "ci: partition floorplan and scan targets"
	openroad -python -exit scripts/check_floorplan.py build/psr_part/4_place.odb flow/psr_part/settings.tcl
	@echo "ci: flow passed"

# Floorplan and scan targets
check-floorplan:
	@echo "check: partition floorplan and scan targets"
	openroad -python -exit scripts/check_floorplan.py build/psr_part/4_place.odb flow/psr_part/settings.tcl
	@echo "check: top floorplan and scan targets"
	openroad -python -exit scripts/check_floorplan.py build/psr_top/4_place.odb flow/psr_top/settings.tcl

check-floorplan-bad:
	@mkdir -p $(CHECKS_LOG)
	@echo "check: a wrong routing layer and pin side must fail"
	@openroad -python -exit scripts/check_floorplan.py build/psr_part/4_place.odb tests/cases/floorplan_bad_settings.tcl \
		>$(CHECKS_LOG)/floorplan_bad.log 2>&1; status=$$?; grep '^check:' $(CHECKS_LOG)/floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q 'check: routing layer: FAILED' $(CHECKS_LOG)/floorplan_bad.log \
		&& grep -q 'check: pins east: FAILED' $(CHECKS_LOG)/floorplan_bad.log; then \
		echo "check: the bad settings failed as expected"; \
	else \
		echo "check: the bad settings were not caught"; exit 1; \
	fi

# The top's case needs the placed top, which CI does not build
check-floorplan-channel-bad:
	@mkdir -p $(CHECKS_LOG)
	@echo "check: a channel limit below the top's channels must fail"
	@openroad -python -exit scripts/check_floorplan.py build/psr_top/4_place.odb tests/cases/floorplan_bad_channel.tcl \
		>$(CHECKS_LOG)/floorplan_bad_channel.log 2>&1; status=$$?; \
	grep -E '^check: (psr_top|partitions|channel|spine)' $(CHECKS_LOG)/floorplan_bad_channel.log; \
	if [ $$status -ne 0 ] \
		&& grep -qx 'check: channel u_part0-u_part2: FAILED, horizontal 20.16 um, limit 10.0 um' $(CHECKS_LOG)/floorplan_bad_channel.log \
		&& grep -qx 'check: psr_top FAILED: channel u_part0-u_part2, channel u_part1-u_part3' $(CHECKS_LOG)/floorplan_bad_channel.log; then \
		echo "check: the narrow channel limit failed as expected"; \
	else \
		echo "check: the narrow channel limit was not caught"; exit 1; \
	fi
