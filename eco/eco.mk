# ============================================================================
# eco.mk    Rounding revision: patched sources, tests and layout ECO
# ============================================================================

ECO        := build/eco
ECO_SRC    := $(ECO)/src
ECO_RUN    := $(ECO)/run
ECO_LOGS   := $(ECO)/logs
ECO_PATCH  := eco/rounding.patch
ECO_ORFS   := $(ECO)/orfs
ECO_SIGNOFF := signoff run signoff/urchin_otx_eco.toml -j 3

ECO_SPEF   := $(foreach corner,$(CORNERS),$(ECO)/final_$(corner).spef)
ECO_VIEWS  := $(call HANDOFF,$(ECO))

.PHONY: eco_rtl eco_test eco_synth eco_route eco_size eco eco_finish eco_views eco_gds eco_checks eco_signoff

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------

# The base's sources stay as they are. The copy holds the patched RTL, model,
# testbench and specification, and cases written by the patched model.
$(ECO)/src.stamp: FORCE
	@mkdir -p $(ECO)
	@$(STAMP) $@ "" $(RTL) model/*.py tb/urchin_otx_tb.sv doc/specification.rst \
	    $(ECO_PATCH) eco/design_json.py design.json

$(ECO_SRC)/.patched: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb doc $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 $(ECO_SRC)/model/gen_cases.py --width $(FFT_WIDTH) --out $(ECO_SRC)/tests/cases
	python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO)/design.json
	touch $@

eco_rtl: $(ECO_SRC)/.patched

# ----------------------------------------------------------------------------
# Tests of the revision
# ----------------------------------------------------------------------------

# The revision's rounding logic is built from library cells, simulated with
# the kit's functional models
KIT_VERILOG   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
ROUND_SOURCES := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v rtl/clock_gate.sv \
                 eco/tests/pre_eq_round_tb.sv
VERILATE      := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 \
                 -DFUNCTIONAL -DUNIT_DELAY= --top-module pre_eq_round_tb

# Model against the rounding rule, the pre-equalizer against rule and model,
# and the same bench on the base's truncation, where it must fail. Then the
# base's benches on the revision.
eco_test: eco_rtl
	@mkdir -p $(ECO)/test
	python3 eco/tests/round_vectors.py --model $(ECO_SRC)/model --out $(ECO)/test/round_vectors.hex
	$(VERILATE) --Mdir $(ECO)/test/revision $(ECO_SRC)/rtl/pre_eq.sv $(ROUND_SOURCES) > $(ECO)/test/revision.log 2>&1
	$(ECO)/test/revision/Vpre_eq_round_tb +vectors=$(ECO)/test/round_vectors.hex | tee $(ECO)/test/revision_run.log
	grep -q '^BENCH PASS' $(ECO)/test/revision_run.log
	$(VERILATE) --Mdir $(ECO)/test/base rtl/pre_eq.sv $(ROUND_SOURCES) > $(ECO)/test/base.log 2>&1
	$(ECO)/test/base/Vpre_eq_round_tb +vectors=$(ECO)/test/round_vectors.hex > $(ECO)/test/base_run.log; true
	@if grep -q '^BENCH FAIL vector' $(ECO)/test/base_run.log && ! grep -q '^BENCH PASS' $(ECO)/test/base_run.log; then \
	    echo "Base truncation fails the rounding bench, as it must:"; \
	    grep 'Workload mean error' $(ECO)/test/base_run.log; \
	else \
	    echo "the rounding bench does not fail on the truncating base"; exit 1; \
	fi
	$(ECO_SIGNOFF) --only design,bench --out build/signoff/eco_bench

# ----------------------------------------------------------------------------
# Synthesis of the revision
# ----------------------------------------------------------------------------

# Expanded when the recipe runs, once the patched copy exists
ECO_ORFS_RUN = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(ECO_ORFS) FFT_WIDTH=$(FFT_WIDTH) NUM_CORES=4 \
               SRAM_VIEWS=$(ECO)/sram VERILOG_FILES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"

$(ECO)/synth.stamp: $(ECO_SRC)/.patched FORCE
	@$(STAMP) $@ "FFT_WIDTH=$(FFT_WIDTH)" $(wildcard $(ECO_SRC)/rtl/*.sv) $(SDC) flow/config.mk flow/sram_views.sh

$(ECO)/1_synth.v: $(ECO)/synth.stamp
	@mkdir -p $(ECO_LOGS)
	flow/sram_views.sh $(ECO)/sram
	$(ECO_ORFS_RUN) clean_synth
	$(TIME) -o $(ECO_LOGS)/1_synth.time $(ECO_ORFS_RUN) synth > $(ECO_LOGS)/1_synth.log
	cp $(ECO_ORFS)/results/sky130hd/urchin_otx/base/1_2_yosys.v $@

eco_synth: $(ECO)/1_synth.v

# ----------------------------------------------------------------------------
# Layout ECO on the base's routed database
# ----------------------------------------------------------------------------

$(ECO)/patch.tcl: $(ECO)/1_synth.v $(BUILD)/1_synth.v eco/cone_patch.py
	python3 eco/cone_patch.py --netlist $(ECO)/1_synth.v --base $(BUILD)/1_synth.v \
	    --module '^\\pre_eq\$$' --instance u_pre_eq --lef $(CELL_LEF) --out $@

$(ECO)/route.stamp: $(ECO)/patch.tcl $(BUILD)/final.odb FORCE
	@$(STAMP) $@ "ROUTE_WITH_VIOLATIONS=$(ROUTE_WITH_VIOLATIONS)" $(BUILD)/final.odb $(ECO)/patch.tcl \
	    eco/eco.tcl flow/drive_size.tcl flow/route_eco.tcl $(ROUTE)

$(ECO)/9_detail_route.odb: $(ECO)/route.stamp
	@mkdir -p $(ECO_LOGS)
	$(TIME) -o $(ECO_LOGS)/eco.time openroad -no_splash -exit -threads 4 \
	    eco/eco.tcl > $(ECO_LOGS)/eco.log 2>&1
	$(call route_eco,$(ECO),9_detail_route,4)

eco_route: $(ECO)/9_detail_route.odb

# Drive sizes of the revision's cells on the parasitics of its route, then
# a route of the nets that sizing changed, in two rounds. Arguments: the
# routed stage, the extraction, the sized stage.
define eco_size_round
$(ECO)/$(3).stamp: $(ECO)/$(1).odb FORCE
	@$(STAMP) $$@ "ROUTE_WITH_VIOLATIONS=$(ROUTE_WITH_VIOLATIONS)" $(ECO)/$(1).odb \
	    flow/route_extract.tcl eco/eco_size.tcl flow/drive_size.tcl flow/net_names.tcl flow/route_eco.tcl $(ROUTE)

$(ECO)/$(3).odb: $(ECO)/$(3).stamp $(ECO_RUN)/.linked
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_RUN) && EXTRACT_FROM=$(1) EXTRACT_TO=$(2) $(TIME) -o $(CURDIR)/$(ECO_LOGS)/$(2).time \
	    openroad -no_splash -exit -threads 4 -log $(CURDIR)/$(ECO_LOGS)/$(2).log flow/route_extract.tcl > /dev/null
	cd $(ECO_RUN) && SIZE_FROM=$(2) SIZE_TO=$(3) $(TIME) -o $(CURDIR)/$(ECO_LOGS)/$(3).time \
	    openroad -no_splash -exit -threads 4 -log $(CURDIR)/$(ECO_LOGS)/$(3).log $(CURDIR)/eco/eco_size.tcl > /dev/null
	$$(call route_eco,$(ECO),$(3),4)
endef

$(eval $(call eco_size_round,9_detail_route,10_eco_extract,10_eco_size))
$(eval $(call eco_size_round,10_eco_size,11_eco_extract,11_eco_size))

eco_size: $(ECO)/11_eco_size.odb

# The base's finish, view and GDS scripts run unchanged in a folder whose
# build/flow is build/eco, so that they read and write the revision's files
$(ECO_RUN)/.linked:
	@mkdir -p $(ECO_RUN)/build $(ECO)
	ln -sfn $(CURDIR)/flow $(ECO_RUN)/flow
	ln -sfn $(CURDIR)/constraints $(ECO_RUN)/constraints
	ln -sfn $(CURDIR)/$(ECO) $(ECO_RUN)/build/flow
	touch $@

$(ECO)/finish.stamp: $(ECO)/11_eco_size.odb FORCE
	@$(STAMP) $@ "" $< flow/finish.tcl flow/net_names.tcl $(ROUTE)

# The revision's sized route is finished as it is, without the base's repair
$(ECO)/final.odb: export ROUTED_DB = build/flow/11_eco_size.odb
$(ECO)/final.odb: $(ECO)/finish.stamp $(ECO_RUN)/.linked
	cd $(ECO_RUN) && $(TIME) -o $(CURDIR)/$(ECO_LOGS)/finish.time openroad -no_splash -exit \
	    -threads 4 -log $(CURDIR)/$(ECO_LOGS)/finish.log flow/finish.tcl > /dev/null

$(ECO)/final.def $(ECO)/final.v $(ECO_SPEF) $(ECO)/urchin_otx_abstract.lef: $(ECO)/final.odb ;

$(ECO)/views.stamp: $(ECO)/final.odb FORCE
	@$(STAMP) $@ "" $< $(ECO_SPEF) flow/timing_model.tcl $(SDC)

$(ECO)/views/urchin_otx_%.lib: $(ECO)/views.stamp $(ECO_RUN)/.linked
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_RUN) && CORNER=$* openroad -no_splash -exit -threads 4 \
	    -log $(CURDIR)/$(ECO_LOGS)/model_$*.log flow/timing_model.tcl > /dev/null

$(ECO)/gds.stamp: $(ECO)/final.odb FORCE
	@$(STAMP) $@ "" $(ECO)/final.def flow/gds.sh flow/stream.py $(ECO)/sram/*.lef

$(ECO)/final.gds: $(ECO)/gds.stamp $(ECO_RUN)/.linked
	@mkdir -p $(ECO_LOGS)
	cd $(ECO_RUN) && flow/gds.sh > $(CURDIR)/$(ECO_LOGS)/gds.log

$(eval $(call handoff_rules,$(ECO)))

eco eco_finish: $(ECO)/final.odb
eco_views: $(ECO_VIEWS)
eco_gds: $(ECO)/final.gds

# ----------------------------------------------------------------------------
# Own checks on the revision
# ----------------------------------------------------------------------------

# Scan shift, four-state reset and floorplan on the revision's final netlist,
# slack at the changed registers, and the room at the output stage before and
# after the change. Every check runs, and the target fails if any did. The
# room's limits are the base's provisions for the change, so on the revision
# its figures are recorded and not judged, but the report must be complete.
eco_checks: $(ECO)/final.odb
	@mkdir -p $(ECO)/checks
	@status=0; \
	python3 scripts/scan_shift.py --database $(ECO)/final.odb --build $(ECO)/checks/scan_shift || status=1; \
	python3 scripts/reset_xcheck.py --database $(ECO)/final.odb --build $(ECO)/checks/reset_xcheck || status=1; \
	openroad -python -no_splash scripts/check_floorplan.py --db $(ECO)/final.odb --config flow/config.mk || status=1; \
	DATABASE=$(BUILD)/final.odb SPEF=$(BUILD)/final_ss_100C_1v60.spef \
	    openroad -no_splash -exit -threads 4 scripts/eco_room.tcl > $(ECO)/checks/eco_room_base.log || status=1; \
	DATABASE=$(ECO)/final.odb SPEF=$(ECO)/final_ss_100C_1v60.spef \
	    openroad -no_splash -exit -threads 4 scripts/eco_room.tcl > $(ECO)/checks/eco_room_revision.log; \
	grep -q '^ECO ROOM \(PASS\|FAIL\)' $(ECO)/checks/eco_room_revision.log || status=1; \
	openroad -no_splash -exit -threads 4 eco/eco_timing.tcl > $(ECO)/checks/eco_timing.log || status=1; \
	sed -n '/^Worst/p' $(ECO)/checks/eco_timing.log; \
	for side in base revision; do \
	    echo "Room at the output stage, $$side"; \
	    sed -n '/^Output stage/,$$p' $(ECO)/checks/eco_room_$$side.log; \
	done; \
	exit $$status

eco_signoff: $(ECO)/final.odb $(ECO)/final.gds
	$(ECO_SIGNOFF)
