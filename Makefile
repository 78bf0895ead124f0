# Oughterard-RC route_computer: synthesis to GDS, hand-off views and sign-off

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
VARIANT ?= base
BUILD := build/flow/$(VARIANT)
THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)

RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
SETTINGS_OVERRIDE ?=

# The platform sets DONT_USE_CELLS, so the whole list goes on make's command
# line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE_CELLS
export FLOW_DIR := $(CURDIR)/flow
export QT_QPA_PLATFORM := offscreen
.DELETE_ON_ERROR:

# Synthesis
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(THREADS) \
	RTL_FILES="$(RTL_FILES)" \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
SYNTH_RESULTS := $(BUILD)/orfs/results/asap7/route_computer/$(VARIANT)
NETLIST := $(SYNTH_RESULTS)/1_2_yosys.v

.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) flow/config.mk constraints/func.sdc
	rm -f $(SYNTH_RESULTS)/1_* $(SYNTH_RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys

# Floorplan, taps, scan flops and power grid
.PHONY: floorplan
floorplan: $(BUILD)/pdn.odb

$(BUILD)/floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/corners.tcl flow/settings.tcl $(SETTINGS_OVERRIDE)
	NETLIST=$(NETLIST) OUTPUT=$@ SETTINGS_OVERRIDE=$(SETTINGS_OVERRIDE) \
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/taps.odb: $(BUILD)/floorplan.odb flow/taps.tcl flow/settings.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BUILD)/taps.log flow/taps.tcl

$(BUILD)/scan.odb: $(BUILD)/taps.odb flow/scan.tcl flow/settings.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/pdn.odb: $(BUILD)/scan.odb flow/pdn.tcl flow/settings.tcl
	INPUT=$< OUTPUT=$@ $(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

# Placement, scan stitching and repair
.PHONY: place
place: $(BUILD)/place.odb

$(BUILD)/place.odb: $(BUILD)/pdn.odb flow/place.tcl flow/place_regions.tcl flow/unit_groups.tcl flow/scan_stitch.tcl \
		flow/buffer_chains.tcl flow/settings.tcl $(SETTINGS_OVERRIDE) constraints/func.sdc constraints/flow.sdc
	mkdir -p $(BUILD)/reports
	INPUT=$< OUTPUT=$@ HOLD_TRIAL=$(BUILD)/place_hold_trial.odb PICTURE=$(BUILD)/place.png \
	REPORTS=$(BUILD)/reports SCAN_CHAINS=$(BUILD)/scan_chains.txt SDC=constraints/flow.sdc \
	SETTINGS_OVERRIDE=$(SETTINGS_OVERRIDE) $(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

# Worst path into each pipeline stage
.PHONY: stage-report
stage-report: $(BUILD)/place.odb
	PLACED=$< SDC=constraints/flow.sdc $(OPENROAD) -log $(BUILD)/stage_report.log flow/report_stages.tcl

# Floorplan and scan targets on the placed design
.PHONY: check-floorplan
check-floorplan: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb START=$(BUILD)/scan.odb \
	$(OPENROAD) -log $(BUILD)/check_floorplan.log flow/check_floorplan.tcl

# The check seen failing: the placed design with one SRAM turned to R0
.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/place.odb
	PLACED=$(BUILD)/place.odb START=$(BUILD)/scan.odb BREAK=tests/cases/floorplan_wrong_orientation.tcl \
	$(OPENROAD) -log $(BUILD)/check_floorplan_bad.log flow/check_floorplan.tcl

# The floorplan seen failing: an outline too narrow for 5 um channels
.PHONY: floorplan-narrow
floorplan-narrow: $(NETLIST)
	mkdir -p $(BUILD)/narrow
	NETLIST=$(NETLIST) OUTPUT=$(BUILD)/narrow/floorplan.odb \
	SETTINGS_OVERRIDE=tests/cases/floorplan_narrow_outline.tcl \
	$(OPENROAD) -log $(BUILD)/narrow/floorplan.log flow/floorplan.tcl

# The placement stage seen failing: a constraint that matches nothing, and
# endpoints without a constraint
.PHONY: place-unmatched place-unconstrained
place-unmatched place-unconstrained: place-%: $(BUILD)/pdn.odb
	mkdir -p $(BUILD)/$*
	INPUT=$< OUTPUT=$(BUILD)/$*/place.odb HOLD_TRIAL=$(BUILD)/$*/place_hold_trial.odb \
	PICTURE=$(BUILD)/$*/place.png REPORTS=$(BUILD)/$* SCAN_CHAINS=$(BUILD)/$*/scan_chains.txt \
	SDC=tests/cases/flow_$*.sdc $(OPENROAD) -log $(BUILD)/$*/place.log flow/place.tcl

# Constraints and taps before routing
.PHONY: early
early: $(BUILD)/place.odb
	signoff run signoff/route_computer.toml --early $(BUILD)/place.odb

# Continuous integration: the model, sign-off's quick groups, then the flow
# through placement with its own checks. Every step runs, and the last line
# counts them.
CI_STEPS := ci-model ci-signoff ci-flow
.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 tests/test_model.py
	python3 model/gen_cases.py build/model/route_cases.hex
	cmp build/model/route_cases.hex tests/cases/route_cases.hex
	python3 model/route_computer.py check tests/cases/route_cases.hex

ci-signoff:
	signoff run signoff/route_computer.toml --only lock,design,bench,mutants,coverage

ci-flow: place check-scan-tables check-floorplan early

# Bench runs outside sign-off, in Verilator with our own clock gate and SRAM
# models. bench-rtl repeats sign-off's bench runs on the RTL with the stall
# copies and health copies assertions bound in, which sign-off's bench may not
# hold because they reach inside the design, and replays each run's
# transaction log against the reference model. bench-workload does the same
# for the workload alone.
# CI runs both, and the RTL check of the tables across a shift. Each -bad
# target runs a check on a broken input from tests/cases and must fail.
BENCH := build/bench
BENCH_MODELS := checks/icg_model.v checks/fakeram_model.v
DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
	tb/stall_copies_check.sv tb/health_copies_check.sv
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	--top-module route_computer_tb -Itb -Irtl -I. -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"
BENCH_TIMEOUT := timeout 300
CI_STEPS += ci-bench

# Build folder, RTL files
define bench_build
	mkdir -p $(1)/obj
	$(BENCH_VERILATOR) --Mdir $(1)/obj -o bench $(BENCH_MODELS) $(2) $(BENCH_TB) > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; echo "bench: FAIL, Verilator cannot build the bench"; exit 1; }
endef

# Build folder, log name, plusargs. Passes when the run ends with BENCH PASS
# and the stall copies and health copies were compared. The health copies
# line comes after BENCH PASS.
define bench_run
	$(BENCH_TIMEOUT) $(1)/obj/bench $(3) +period_ns=0.889 > $(1)/$(2).log 2>&1; \
	  status=$$?; grep -E 'BENCH|ERROR|Error|^(stall|health) copies' $(1)/$(2).log | head -20; \
	  test $$status -eq 0 && test "$$(grep -Ev '^(- |health copies )' $(1)/$(2).log | tail -1)" = "BENCH PASS" && \
	  grep -q '^stall copies equal at [1-9]' $(1)/$(2).log && \
	  grep -q '^health copies equal at [1-9]' $(1)/$(2).log
endef

# Copy of one RTL file under a sed script, which must change it. Folder,
# file, sed script.
define rtl_altered
	mkdir -p $(1)
	sed -f $(3) rtl/$(2) > $(1)/$(2)
	! cmp -s rtl/$(2) $(1)/$(2)
endef

# Bench on rtl/ with one file replaced by its altered copy. Build folder,
# file, sed script.
define bench_altered
	$(call rtl_altered,$(1),$(2),$(3))
	$(call bench_build,$(1),$(subst rtl/$(2),$(1)/$(2),$(DESIGN_FILES)))
endef

.PHONY: ci-bench bench-rtl bench-workload bench-workload-bad bench-stall-copies-bad bench-health-copies-bad \
	bench-reset-write-bad
ci-bench: bench-rtl bench-workload check-scan-reset

$(BENCH)/rtl/obj/bench: $(wildcard rtl/*.sv tb/*.sv tb/*.svh) $(BENCH_MODELS) design.json
	$(call bench_build,$(BENCH)/rtl,$(DESIGN_FILES))

bench-rtl: $(BENCH)/rtl/obj/bench
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(BENCH)/rtl/runs.txt
	@status=0; number=0; while read -r plusargs; do \
	  number=$$((number + 1)); \
	  if $(MAKE) --no-print-directory -s bench-rtl-run NUMBER=$$number PLUSARGS="$$plusargs" \
	      > $(BENCH)/rtl/run$$number.out 2>&1; then \
	    echo "pass $$plusargs: $$(grep '^stall copies' $(BENCH)/rtl/run$$number.log)"; \
	    echo "  $$(grep '^health copies' $(BENCH)/rtl/run$$number.log)"; \
	    echo "  replay: $$(tail -1 $(BENCH)/rtl/run$$number.out)"; \
	  else \
	    echo "FAIL $$plusargs, see $(BENCH)/rtl/run$$number.log and run$$number.out"; status=1; \
	  fi; \
	done < $(BENCH)/rtl/runs.txt; \
	test $$number -gt 0 && exit $$status

.PHONY: bench-rtl-run
bench-rtl-run:
	$(call bench_run,$(BENCH)/rtl,run$(NUMBER),$(PLUSARGS) +transactions)
	grep '^txn ' $(BENCH)/rtl/run$(NUMBER).log > $(BENCH)/rtl/run$(NUMBER).txn
	python3 model/route_computer.py replay $(BENCH)/rtl/run$(NUMBER).txn

bench-workload: $(BENCH)/rtl/obj/bench
	$(call bench_run,$(BENCH)/rtl,workload,+test=workload +transactions)
	grep '^txn ' $(BENCH)/rtl/workload.log > $(BENCH)/workload.txn
	python3 model/route_computer.py replay $(BENCH)/workload.txn

# The replay seen failing: one response's cost changed by one in the log
bench-workload-bad: bench-workload
	python3 tests/cases/transactions_wrong_cost.py $(BENCH)/workload.txn $(BENCH)/workload_bad.txn
	python3 model/route_computer.py replay $(BENCH)/workload_bad.txn

# The stall copies assertion seen failing: one copy's input altered
bench-stall-copies-bad:
	$(call bench_altered,$(BENCH)/stall_copies_bad,rc_stall_control.sv,tests/cases/stall_copy_altered.sed)
	$(call bench_run,$(BENCH)/stall_copies_bad,backpressure,+test=backpressure)

# The health copies assertion seen failing: one copy's words gated by the next word's enable
bench-health-copies-bad:
	$(call bench_altered,$(BENCH)/health_copies_bad,rc_config.sv,tests/cases/health_copy_altered.sed)
	$(call bench_run,$(BENCH)/health_copies_bad,workload,+test=workload)

# The reset register write test seen failing: a write in S6 kept through reset
bench-reset-write-bad:
	$(call bench_altered,$(BENCH)/reset_write_bad,rc_pipeline_registers.sv,tests/cases/reset_register_write_kept.sed)
	$(call bench_run,$(BENCH)/reset_write_bad,reset_register_write,+test=reset_register_write)

# Clock tree, with setup and hold repair at both corners
.PHONY: cts
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl flow/scan_reorder.tcl flow/hold_repair.tcl flow/buffer_chains.tcl \
		flow/corners.tcl flow/settings.tcl constraints/func.sdc constraints/flow.sdc
	mkdir -p $(BUILD)/reports
	INPUT=$< OUTPUT=$@ PICTURE=$(BUILD)/cts.png REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc \
	SCAN_TREE_CHAINS=$(BUILD)/scan_chains_tree.txt \
	$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl

# Global route with repair, then detailed route. Detailed routing starts
# only when global-route timing is within ROUTE_GATE ps of met.
ROUTE_GATE ?= 10
.PHONY: grt route
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb

$(BUILD)/grt.odb: $(BUILD)/cts.odb flow/route.tcl flow/hold_repair.tcl flow/buffer_chains.tcl flow/corners.tcl flow/settings.tcl \
		constraints/func.sdc constraints/flow.sdc
	STEP=global INPUT=$< OUTPUT=$@ STAGE_PREFIX=$(BUILD)/grt CONGESTION_PICTURE=$(BUILD)/congestion.png \
	REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc \
	$(OPENROAD) -log $(BUILD)/grt.log flow/route.tcl

$(BUILD)/route.odb: $(BUILD)/grt.odb flow/route.tcl flow/corners.tcl flow/settings.tcl
	STEP=detailed ROUTE_GATE=$(ROUTE_GATE) INPUT=$< OUTPUT=$@ REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc \
	$(OPENROAD) -log $(BUILD)/route.log flow/route.tcl

# Timing ECO on the routed database: a clock trim by flavor swaps, a hold
# touch-up, which routes the block again when it adds a buffer, then Vt
# recovery timed on the touched-up database's extraction. The flavors share
# footprint and pins, so the trim and the recovery keep every wire and the
# extraction they are timed on stays exact.
.PHONY: eco
eco: $(BUILD)/power.odb

$(BUILD)/eco.spef: $(BUILD)/route.odb flow/eco.tcl flow/settings.tcl
	STEP=extract INPUT=$< SPEF=$@ $(OPENROAD) -log $(BUILD)/eco_extract.log flow/eco.tcl

$(BUILD)/clock.odb: $(BUILD)/eco.spef flow/eco.tcl flow/settings.tcl constraints/func.sdc
	STEP=clock INPUT=$(BUILD)/route.odb SPEF=$< OUTPUT=$@ SDC=constraints/func.sdc \
	$(OPENROAD) -log $(BUILD)/clock.log flow/eco.tcl

$(BUILD)/eco_hold.odb: $(BUILD)/clock.odb $(BUILD)/eco.spef flow/eco.tcl flow/corners.tcl flow/settings.tcl \
		constraints/func.sdc constraints/flow.sdc
	STEP=hold INPUT=$< SPEF=$(BUILD)/eco.spef OUTPUT=$@ REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc \
	$(OPENROAD) -log $(BUILD)/eco_hold.log flow/eco.tcl

$(BUILD)/eco_hold.spef: $(BUILD)/eco_hold.odb flow/eco.tcl flow/settings.tcl
	STEP=extract INPUT=$< SPEF=$@ $(OPENROAD) -log $(BUILD)/eco_hold_extract.log flow/eco.tcl

$(BUILD)/power.odb: $(BUILD)/eco_hold.spef flow/eco.tcl flow/hold_repair.tcl flow/corners.tcl flow/settings.tcl \
		constraints/func.sdc constraints/flow.sdc
	STEP=power INPUT=$(BUILD)/eco_hold.odb SPEF=$< OUTPUT=$@ SDC=constraints/flow.sdc \
	$(OPENROAD) -log $(BUILD)/power.log flow/eco.tcl

# Two repair rounds, each with its own extraction, for a routed database
# that misses setup. They are out of the chain since the placement columns:
# the routed database met setup by 29 ps, and in the fifth release 1.1 build
# the rounds' reroute of 1,200 to 2,500 nets stopped on DRT-1231 and then on
# 394 router violations that it could not clear.
.PHONY: eco-rounds
eco-rounds: $(BUILD)/eco2.odb

$(BUILD)/eco.odb: $(BUILD)/power.odb $(BUILD)/eco_hold.spef flow/eco.tcl flow/hold_repair.tcl flow/corners.tcl flow/settings.tcl \
		constraints/func.sdc constraints/flow.sdc
	STEP=repair INPUT=$< SPEF=$(BUILD)/eco_hold.spef OUTPUT=$@ REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc ROUND=1 \
	$(OPENROAD) -log $(BUILD)/eco.log flow/eco.tcl

$(BUILD)/eco2.spef: $(BUILD)/eco.odb flow/eco.tcl flow/settings.tcl
	STEP=extract INPUT=$< SPEF=$@ $(OPENROAD) -log $(BUILD)/eco2_extract.log flow/eco.tcl

$(BUILD)/eco2.odb: $(BUILD)/eco2.spef flow/eco.tcl flow/hold_repair.tcl flow/corners.tcl flow/settings.tcl \
		constraints/func.sdc constraints/flow.sdc
	STEP=repair INPUT=$(BUILD)/eco.odb SPEF=$< OUTPUT=$@ REPORTS=$(BUILD)/reports SDC=constraints/flow.sdc ROUND=2 \
	$(OPENROAD) -log $(BUILD)/eco2.log flow/eco.tcl

# Fill, final database, DEF, netlist and GDS, at the paths that sign-off reads
FINAL := build/flow/final
.PHONY: finish gds
finish: $(FINAL)/route_computer.odb
gds: $(FINAL)/route_computer.gds

$(FINAL)/route_computer.odb: $(BUILD)/power.odb flow/finish.tcl flow/corners.tcl flow/settings.tcl
	mkdir -p $(FINAL)
	INPUT=$< FINAL_DIR=$(FINAL) PICTURE=$(FINAL)/route_computer.png REPORTS=$(BUILD)/reports \
	SDC=constraints/flow.sdc $(OPENROAD) -log $(BUILD)/finish.log flow/finish.tcl

# The routed block's picture in doc/: the final stage's picture at half size, in 64 colors
.PHONY: layout-picture
layout-picture: $(FINAL)/route_computer.odb
	convert $(FINAL)/route_computer.png -resize 50% -colors 64 PNG8:doc/route_computer_1_4.png

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
$(FINAL)/route_computer.gds: $(FINAL)/route_computer.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL)/asap7.lyt --reference-dir $(FINAL) \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		$(foreach flavor,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=route_computer \
		-rd in_def=$(FINAL)/route_computer.def \
		-rd in_files="$(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(FINAL)/asap7.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/gds.log 2>&1 || (tail $(BUILD)/gds.log; rm -f $@; exit 1)
	grep -E "ERROR|WARN" $(BUILD)/gds.log || true

# Hand-off views: abstract, timing models and SPEF one corner a session,
# netlist, and the SDC of each mode. With a build older than the checkout,
# make -o $(FINAL)/route_computer.odb views rebuilds the views alone.
VIEWS := build/flow/views
VIEW_MODES := func shift
.PHONY: views
views: $(VIEWS)/route_computer.lef $(VIEWS)/route_computer_slow.lib $(VIEWS)/route_computer_fast.lib \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/route_computer_$(mode).sdc) $(FINAL)/route_computer.gds

$(VIEWS)/no_margin/route_computer_%.lib: $(FINAL)/route_computer.odb flow/views.tcl flow/settings.tcl constraints/func.sdc
	mkdir -p $(VIEWS)
	VIEW=$* INPUT=$< VIEWS=$(VIEWS) SDC=constraints/func.sdc \
	$(OPENROAD) -log $(VIEWS)/$*.log flow/views.tcl

$(VIEWS)/route_computer.lef: $(FINAL)/route_computer.odb flow/views.tcl
	mkdir -p $(VIEWS)
	VIEW=abstract INPUT=$< VIEWS=$(VIEWS) NETLIST=$(FINAL)/route_computer.v \
	$(OPENROAD) -log $(VIEWS)/abstract.log flow/views.tcl

$(VIEWS)/route_computer_%.sdc: $(FINAL)/route_computer.odb $(VIEWS)/no_margin/route_computer_slow.lib flow/views.tcl \
		flow/settings.tcl constraints/%.sdc
	VIEW=sdc MODE=$* INPUT=$< VIEWS=$(VIEWS) SPEF=$(VIEWS)/route_computer_slow.spef SDC=constraints/$*.sdc \
	$(OPENROAD) -log $(VIEWS)/sdc_$*.log flow/views.tcl

# The two-instance top timed with each model, and the netlist timed flat
# with its SPEF, in each corner and mode: $(1) output folder, $(2) abstract,
# $(3) top, $(4) folder of the models
READBACK_OPENROAD := openroad -exit -no_init -threads 4
port_timing = for corner in slow fast; do for mode in $(VIEW_MODES); do \
	  CORNER=$$corner MODE=$$mode LEF=$(2) VIEWS=$(VIEWS) MODELS=$(4) TOP=$(3) OUT=$(1) \
	    $(READBACK_OPENROAD) -log $(1)/top_$${corner}_$$mode.log flow/readback_top.tcl > /dev/null || status=1; \
	  grep -E '^readback' $(1)/top_$${corner}_$$mode.log || status=1; \
	  CORNER=$$corner MODE=$$mode VIEWS=$(VIEWS) OUT=$(1) sta -no_init -no_splash -threads 4 -exit flow/readback_flat.tcl \
	    > $(1)/flat_$${corner}_$$mode.log 2>&1 || status=1; \
	  grep -E '^readback|^Error' $(1)/flat_$${corner}_$$mode.log || status=1; \
	done; done

# The models as write_timing_model gives them read better than the flat
# netlist, since it leaves out the derates. Each port's arcs get the
# difference from the read-back timing of those models as a margin.
MODEL_INPUTS := $(VIEWS)/no_margin/route_computer_slow.lib $(VIEWS)/no_margin/route_computer_fast.lib \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/route_computer_$(mode).sdc) $(VIEWS)/route_computer.lef
$(VIEWS)/route_computer_slow.lib $(VIEWS)/route_computer_fast.lib &: $(MODEL_INPUTS) flow/model_margins.py \
		flow/readback_top.tcl flow/readback_flat.tcl tests/cases/nic_top.v
	mkdir -p $(VIEWS)/margins
	status=0; \
	$(call port_timing,$(VIEWS)/margins,$(VIEWS)/route_computer.lef,tests/cases/nic_top.v,$(VIEWS)/no_margin); \
	test $$status = 0
	python3 flow/model_margins.py --timing $(VIEWS)/margins $(VIEWS)/no_margin $(VIEWS)

# Read-back of the views as the NIC top reads them: two instances linked
# from the abstract and timed with each model in each mode, the netlist
# timed flat with its SPEF and the mode SDC, and the GDS against the
# abstract. The -bad target reads an abstract without one pin and must
# fail.
READBACK := build/integration/readback
.PHONY: views-readback views-readback-bad views-readback-optimistic-bad
define readback
	mkdir -p $(1)
	for view in $(2) $(4)/route_computer_slow.lib $(4)/route_computer_fast.lib \
	    $(foreach mode,$(VIEW_MODES),$(VIEWS)/route_computer_$(mode).sdc) $(VIEWS)/route_computer.v \
	    $(VIEWS)/route_computer_slow.spef $(VIEWS)/route_computer_fast.spef $(FINAL)/route_computer.gds; do \
	  test -s $$view || { echo "readback: FAIL, no view $$view"; exit 1; }; \
	done
	status=0; \
	$(call port_timing,$(1),$(2),$(3),$(4)); \
	$(PYTHON_EXE) flow/readback_gds.py $(FINAL)/route_computer.gds $(2) > $(1)/gds.log || status=1; \
	cat $(1)/gds.log; \
	python3 flow/readback_ports.py $(1) $(VIEWS) $(2) $(4) > $(1)/ports.log || status=1; \
	cat $(1)/ports.log; \
	exit $$status
endef

views-readback:
	$(call readback,$(READBACK),$(VIEWS)/route_computer.lef,tests/cases/nic_top.v,$(VIEWS))

views-readback-bad:
	mkdir -p $(READBACK)_bad
	sed -f tests/cases/readback_drop_pin.sed $(VIEWS)/route_computer.lef > $(READBACK)_bad/route_computer.lef
	! cmp -s $(VIEWS)/route_computer.lef $(READBACK)_bad/route_computer.lef
	$(call readback,$(READBACK)_bad,$(READBACK)_bad/route_computer.lef,tests/cases/nic_top.v,$(VIEWS))

# The models rebuilt with the empty margin table of the case, as
# write_timing_model leaves them, must fail the comparison with flat timing.
views-readback-optimistic-bad:
	mkdir -p $(READBACK)_optimistic
	python3 flow/model_margins.py --margins tests/cases/model_margins_none.tsv $(VIEWS)/no_margin $(READBACK)_optimistic
	$(call readback,$(READBACK)_optimistic,$(VIEWS)/route_computer.lef,tests/cases/nic_top.v,$(READBACK)_optimistic)

# Clock insertion delay at the flops and SRAM clock pins, on the final
# database with its SPEF, one corner a session. It fails when the mean flop
# insertion delay at SS is over the goal of the plan, section Clocking. The
# -bad run adds 50 ps of source latency to the clock and must fail.
VIEWS_CLOCK_GOAL_SLOW := 164.5
define views_clock
	test -f $(FINAL)/route_computer.odb && test -f $(FINAL)/route_computer.spef || \
	  { echo "views-clock: FAIL, no final database or SPEF"; exit 1; }
	mkdir -p $(READBACK)
	status=0; for corner in slow fast; do \
	  CORNER=$$corner INPUT=$(FINAL)/route_computer.odb SPEF=$(FINAL)/route_computer.spef SDC=constraints/func.sdc \
	    FLOP_MEAN_GOAL=$$(test $$corner = slow && echo $(VIEWS_CLOCK_GOAL_SLOW)) BREAK=$(1) \
	    OUT=$(READBACK) $(READBACK_OPENROAD) -log $(READBACK)/clock_$(2)$$corner.log flow/readback_clock.tcl > /dev/null || status=1; \
	  grep -E '^readback|rror' $(READBACK)/clock_$(2)$$corner.log; \
	done; exit $$status
endef
.PHONY: views-clock views-clock-bad
views-clock:
	$(call views_clock,,)

views-clock-bad:
	$(call views_clock,tests/cases/clock_source_latency.tcl,bad_)

# Every stage that is out of date (all of them from a clean checkout),
# sign-off, then the project's own checks (make targets named in
# OWN_CHECKS). RECORD=--record writes the figures to runs/signoff.csv.
OWN_CHECKS ?= check-floorplan own-checks views-readback views-clock
RECORD ?=
.PHONY: signoff
signoff:
	$(MAKE) gds views
	status=0; \
	signoff run signoff/route_computer.toml -j 6 $(RECORD) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# Layout review of the final database: unit placement, SRAM input buffers,
# cell origins and the worst paths of the lane groups. Each fails when a
# group matches nothing or a count cannot be made.
REVIEW := build/layout_review
REVIEW_DB := $(FINAL)/route_computer.odb
REVIEW_OPENROAD := openroad -exit -no_init -threads 4
.PHONY: placement-groups placement-groups-bad placement-groups-mirrored-bad macro-channels cell-classes group-paths \
	group-paths-placed
placement-groups:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) CELLS_OUT=$(REVIEW)/cells.txt $(REVIEW_OPENROAD) -log $(REVIEW)/placement_groups.log \
	  flow/placement_groups.tcl
	python3 doc/placement_quads.py $(REVIEW)/cells.txt doc/placement_quads.png

# Seen failing: a group for a lane that does not exist
placement-groups-bad:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) BREAK=tests/cases/placement_groups_lane16.tcl $(REVIEW_OPENROAD) \
	  -log $(REVIEW)/placement_groups_bad.log flow/placement_groups.tcl

# Seen failing: the placement mirrored, so that each quad lies below the
# banks of another
placement-groups-mirrored-bad:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) BREAK=tests/cases/placement_groups_mirrored.tcl $(REVIEW_OPENROAD) \
	  -log $(REVIEW)/placement_groups_mirrored_bad.log flow/placement_groups.tcl

macro-channels:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) $(REVIEW_OPENROAD) -log $(REVIEW)/macro_channels.log flow/macro_channels.tcl

cell-classes:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) SYNTH_NETLIST=$(NETLIST) $(REVIEW_OPENROAD) -log $(REVIEW)/cell_classes.log flow/cell_classes.tcl

# Sign-off's per-instance power on the workload, summed by cell class and
# flavor; -bad reads a table with a value that is not a number and must fail
.PHONY: power-split power-split-bad
power-split:
	python3 flow/power_split.py build/signoff/route_computer/power/instances.tsv

power-split-bad:
	python3 flow/power_split.py tests/cases/power_split_unparsed.tsv

group-paths:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) SPEF=$(FINAL)/route_computer.spef SDC=constraints/func.sdc $(REVIEW_OPENROAD) \
	  -log $(REVIEW)/group_paths.log flow/group_paths.tcl

# The same paths on the database after the tree, with wires estimated from
# the placement, to judge a placement before routing
group-paths-placed:
	mkdir -p $(BUILD)/reports
	INPUT=$(BUILD)/cts.odb SPEF= SDC=constraints/func.sdc $(REVIEW_OPENROAD) \
	  -log $(BUILD)/reports/group_paths_placed.log flow/group_paths.tcl

# Seen failing: an SRAM address pin without a driver, a placed cell of no
# class, and a path group that names no pin
.PHONY: macro-channels-bad cell-classes-bad group-paths-bad
macro-channels-bad:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) BREAK=tests/cases/macro_channels_undriven_address.tcl $(REVIEW_OPENROAD) \
	  -log $(REVIEW)/macro_channels_bad.log flow/macro_channels.tcl

cell-classes-bad:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) SYNTH_NETLIST=$(NETLIST) BREAK=tests/cases/cell_classes_stray_buffer.tcl $(REVIEW_OPENROAD) \
	  -log $(REVIEW)/cell_classes_bad.log flow/cell_classes.tcl

group-paths-bad:
	mkdir -p $(REVIEW)
	INPUT=$(REVIEW_DB) SPEF=$(FINAL)/route_computer.spef SDC=constraints/func.sdc BREAK=tests/cases/group_paths_lane16.tcl \
	  $(REVIEW_OPENROAD) -log $(REVIEW)/group_paths_bad.log flow/group_paths.tcl

# Own checks: scan shift, tables across a shift on the netlist and on the
# RTL, four-state reset, Vt mix and clock tree. Each reads the newest
# database that exists and never builds one. The -bad targets run a check on
# a broken input from tests/cases and must fail.
CHECKS := build/checks
CHECK_OPENROAD := openroad -exit -no_init -threads 1
CHECK_TIMEOUT := timeout 900
FINAL := build/flow/final
NEWEST_DB := $(firstword $(wildcard $(FINAL)/route_computer.odb $(BUILD)/cts.odb) $(BUILD)/place.odb)
SCAN_DB ?= $(NEWEST_DB)
VT_DB ?= $(NEWEST_DB)
CLOCK_DB ?= $(NEWEST_DB)
CHECK_MODELS := checks/icg_model.v checks/fakeram_model.v
ASAP7_SS_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*))

.PHONY: own-checks check-scan check-scan-tables check-scan-reset check-xprop check-vt check-clocks
.PHONY: check-scan-bad check-scan-tables-bad check-scan-reset-armed-bad check-scan-reset-enable-bad check-xprop-bad \
	check-vt-bad check-clocks-bad
own-checks:
	@mkdir -p $(CHECKS)
	@status=0; for check in check-scan check-scan-tables check-scan-reset check-xprop check-vt check-clocks; do \
	  if $(MAKE) --no-print-directory $$check > $(CHECKS)/$$check.log 2>&1; then \
	    echo "$$check: pass"; \
	  else \
	    echo "$$check: FAIL, see $(CHECKS)/$$check.log"; status=1; \
	  fi; \
	done; exit $$status

# Cell functions from the kit's Liberty; the clock gate and SRAM models are our own
$(CHECKS)/cells.v:
	mkdir -p $(@D)
	yosys -q -l $(CHECKS)/cells.log -p "$(foreach lib,$(ASAP7_SS_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# Gate-level runs of a scan testbench (checks/NAME_tb.sv) on the netlist
# written from the database, or on SCAN_NETLIST when given. The chains are
# traced and compared with the record that placement wrote beside the
# database, or, from the tree on, with the reordered one. Folder, input,
# break script, stitch record, testbench NAME; passes on the line NAME: PASS.
SCAN_RECORD = $(if $(filter %/place.odb,$(SCAN_DB)),$(dir $(SCAN_DB))scan_chains.txt,$(BUILD)/scan_chains_tree.txt)
define scan_sim
	test -f $(2) || { echo "$(5): FAIL, no input $(2)"; exit 1; }
	mkdir -p $(1)
	$(if $(filter %.v,$(2)),cp $(2) $(1)/netlist.v,INPUT=$(2) OUTPUT=$(1)/netlist.v BREAK=$(3) \
	  $(CHECK_OPENROAD) -log $(1)/netlist.log checks/write_netlist.tcl > $(1)/netlist.out 2>&1 || \
	  { grep -E '^(Error|ERROR)' $(1)/netlist.out; echo "$(5): FAIL, no netlist"; exit 1; })
	test -f $(4) || { echo "$(5): FAIL, no stitch record $(4)"; exit 1; }
	python3 checks/scan_chains.py $(1)/netlist.v $(1)/chains.args $(4)
	iverilog -g2012 -Ichecks -o $(1)/$(5).vvp -s $(5)_tb checks/$(5)_tb.sv $(CHECKS)/cells.v $(CHECK_MODELS) $(1)/netlist.v \
	  > $(1)/compile.log 2>&1 || { grep -i error $(1)/compile.log | head; echo "$(5): FAIL, Icarus cannot build the testbench"; exit 1; }
	$(CHECK_TIMEOUT) vvp -n $(1)/$(5).vvp $$(cat $(1)/chains.args) | tee $(1)/$(5).log
	grep -q '^$(5): PASS' $(1)/$(5).log
endef

check-scan: $(CHECKS)/cells.v
	$(call scan_sim,$(CHECKS)/scan,$(or $(SCAN_NETLIST),$(SCAN_DB)),,$(SCAN_RECORD),scan_shift)

check-scan-bad: $(CHECKS)/cells.v
	$(call scan_sim,$(CHECKS)/scan_bad,$(SCAN_DB),tests/cases/scan_enable_tied_low.tcl,$(SCAN_RECORD),scan_shift)

# Table contents across scan shifts, each ended by a reset that holds across
# two edges with scan_en low. The -bad run ties the table_armed flop's output
# at its armed value, so that the block reset alone gates the SRAM enables.
check-scan-tables: $(CHECKS)/cells.v
	$(call scan_sim,$(CHECKS)/scan_tables,$(or $(SCAN_NETLIST),$(SCAN_DB)),,$(SCAN_RECORD),scan_tables)

check-scan-tables-bad: $(CHECKS)/cells.v
	$(call scan_sim,$(CHECKS)/scan_tables_bad,$(SCAN_DB),tests/cases/table_armed_tied.tcl,$(SCAN_RECORD),scan_tables)

# Four-state runs of the RTL in Icarus, of a testbench checks/NAME_tb.sv.
# Folder, RTL files, NAME; passes on the line NAME: PASS.
define rtl_sim
	mkdir -p $(1)
	iverilog -g2012 -Ichecks -o $(1)/$(3).vvp -s $(3)_tb checks/$(3)_tb.sv $(CHECK_MODELS) $(2) > $(1)/compile.log 2>&1 || \
	  { cat $(1)/compile.log; echo "$(3): FAIL, Icarus cannot build the RTL"; exit 1; }
	$(CHECK_TIMEOUT) vvp -n $(1)/$(3).vvp | tee $(1)/$(3).log
	grep -q '^$(3): PASS' $(1)/$(3).log
endef

# The same with one file replaced by its altered copy. Folder, file, sed
# script, NAME.
define rtl_sim_altered
	$(call rtl_altered,$(1),$(2),$(3))
	$(call rtl_sim,$(1),$(subst rtl/$(2),$(1)/$(2),$(DESIGN_FILES)),$(4))
endef

# No control output unknown after reset
check-xprop:
	$(call rtl_sim,$(CHECKS)/xprop,$(DESIGN_FILES),xprop)

check-xprop-bad:
	$(call rtl_sim_altered,$(CHECKS)/xprop_bad,rc_response_buffer.sv,tests/cases/xprop_unreset_response.sed,xprop)

# Table contents across a shift and the reset after it, with the state that a
# shift can leave forced into the RTL's flops. The -bad runs are sign-off's
# surviving mutants: table_armed never set again after a shift, and the path
# bank enables without table_enable.
check-scan-reset:
	$(call rtl_sim,$(CHECKS)/scan_reset,$(DESIGN_FILES),scan_reset)

check-scan-reset-armed-bad:
	$(call rtl_sim_altered,$(CHECKS)/scan_reset_armed_bad,rc_reset_sync.sv,tests/cases/table_armed_never_set.sed,scan_reset)

check-scan-reset-enable-bad:
	$(call rtl_sim_altered,$(CHECKS)/scan_reset_enable_bad,rc_table_sequencer.sv,tests/cases/table_enable_ignored.sed,scan_reset)

# SLVT share of the placed cells
define vt_share
	test -f $(1) || { echo "vt_share: FAIL, no database $(1)"; exit 1; }
	mkdir -p $(CHECKS)/vt
	INPUT=$(1) BREAK=$(2) $(CHECK_OPENROAD) -log $(CHECKS)/vt/$(3).log checks/vt_share.tcl
endef

check-vt:
	$(call vt_share,$(VT_DB),,check)

check-vt-bad:
	$(call vt_share,$(VT_DB),tests/cases/vt_slvt_heavy.tcl,bad)

# Clock insertion delay and skew at both corners
define clock_tree
	test -f $(1) || { echo "clock_tree: FAIL, no database $(1)"; exit 1; }
	mkdir -p $(CHECKS)/clocks
	status=0; for corner in slow fast; do \
	  CORNER=$$corner INPUT=$(1) BREAK=$(2) SPEF=$(if $(filter $(FINAL)/route_computer.odb,$(1)),$(FINAL)/route_computer.spef) \
	    $(CHECK_OPENROAD) -log $(CHECKS)/clocks/$(3)_$$corner.log \
	    checks/clock_tree.tcl > /dev/null || status=1; \
	  grep -E '^(slow|fast|clock_tree|note)|ERROR' $(CHECKS)/clocks/$(3)_$$corner.log; \
	done; exit $$status
endef

check-clocks:
	$(call clock_tree,$(CLOCK_DB),,check)

check-clocks-bad:
	$(call clock_tree,$(CLOCK_DB),tests/cases/clock_sram_on_root.tcl,bad)
