include tools/tools.mk

BUILD := build
SLICE := $(BUILD)/tseq_slice
TOP := $(BUILD)/tseq_top
SLICE_VIEWS := $(SLICE)/views/tseq_slice.lef $(foreach corner,slow typical fast,$(SLICE)/views/tseq_slice_$(corner).lib)

COMMON_RTL := rtl/common/tseq_pkg.sv $(filter-out rtl/common/tseq_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL := $(SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: all ci synth-slice synth-top floorplan-slice place-slice floorplan-top place-top \
	global-slice views-slice paths equivalence early early-slice early-top early-placed \
	route-slice gds-slice route-top gds-top chains clocks power-sources macro-libs signoff-slice signoff-top \
	check-floorplan check-floorplan-slice check-floorplan-top test-flow \
	ci-signoff unit test-inputs sim sim-900m sim_runs model saturate signoff clean pictures spare-pictures FORCE

all: place-slice place-top

# content sums
# a stamp is rewritten only when the sum of its inputs changes, so a stage reruns when the content of
# what it reads has changed, not its date.
define refresh_sum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
$(SLICE)/synth.sum: $(SLICE_RTL) tools/synth.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(SLICE)/synth/tseq_slice.v: $(SLICE)/synth.sum
	$(call synthesize,tseq_slice,$(SLICE)/synth,$(SLICE_RTL)) > $(SLICE)/synth.log 2>&1 || (tail -20 $(SLICE)/synth.log; exit 1)

$(TOP)/synth.sum: $(TOP_RTL) tools/synth.tcl constraints/tseq_top.sdc FORCE
	$(refresh_sum)
$(TOP)/synth/tseq_top.v: $(TOP)/synth.sum
	$(call synthesize,tseq_top,$(TOP)/synth,$(TOP_RTL)) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

synth-slice: $(SLICE)/synth/tseq_slice.v
synth-top: $(TOP)/synth/tseq_top.v

# layout stages
# $(call stage,LEVEL,STAGE,SCRIPT,INPUTS): the database of STAGE from SCRIPT and INPUTS
# every stage of the top reads the slice's views, so each is redone when they change.
define stage
$(BUILD)/$(1)/$(2).sum: $(3) $(4) flow/common.tcl flow/$(1)/settings.tcl constraints/$(1).sdc \
		$(if $(filter tseq_top,$(1)),$(SLICE_VIEWS)) FORCE
	$$(refresh_sum)
$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).sum
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v SLICE_VIEWS=$(SLICE)/views \
		$$(call layout,$(3),$(BUILD)/$(1)/logs/$(2).log) > /dev/null || (tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1)
endef

$(eval $(call stage,tseq_slice,1_floorplan,flow/floorplan.tcl,$(SLICE)/synth/tseq_slice.v))
$(eval $(call stage,tseq_slice,2_macros,flow/tseq_slice/macros.tcl,$(SLICE)/1_floorplan.odb))
$(eval $(call stage,tseq_slice,3_pins,flow/tseq_slice/pins.tcl,$(SLICE)/2_macros.odb))
$(eval $(call stage,tseq_slice,4_grid,flow/tseq_slice/grid.tcl,$(SLICE)/3_pins.odb))
$(eval $(call stage,tseq_slice,5_scan,flow/scan_swap.tcl,$(SLICE)/4_grid.odb))
$(eval $(call stage,tseq_slice,6_global,flow/global_place.tcl,$(SLICE)/5_scan.odb))
$(eval $(call stage,tseq_slice,7_placed,flow/detail_place.tcl,$(SLICE)/6_global.odb flow/spares.tcl flow/revision_cells.tcl))
$(eval $(call stage,tseq_slice,8_chains,flow/scan_stitch.tcl,$(SLICE)/7_placed.odb))
$(eval $(call stage,tseq_slice,9_cts,flow/clock_tree.tcl,$(SLICE)/8_chains.odb flow/rail_feeds.tcl))
$(eval $(call stage,tseq_slice,10_groute,flow/global_route.tcl,$(SLICE)/9_cts.odb))
$(eval $(call stage,tseq_slice,11_route,flow/detail_route.tcl,$(SLICE)/10_groute.odb))
$(eval $(call stage,tseq_slice,12_eco,flow/eco.tcl,$(SLICE)/11_route.odb))
$(eval $(call stage,tseq_slice,12_ports,flow/eco_ports.tcl,$(SLICE)/12_eco.odb))
$(eval $(call stage,tseq_slice,13_final,flow/finish.tcl,$(SLICE)/12_ports.odb))

$(eval $(call stage,tseq_top,1_floorplan,flow/floorplan.tcl,$(TOP)/synth/tseq_top.v $(SLICE)/views/tseq_slice.lef $(SLICE)/views/tseq_slice_slow.lib))
$(eval $(call stage,tseq_top,2_macros,flow/tseq_top/macros.tcl,$(TOP)/1_floorplan.odb))
$(eval $(call stage,tseq_top,3_pins,flow/tseq_top/pins.tcl,$(TOP)/2_macros.odb signoff/reference/tseq_top_1_1.def))
$(eval $(call stage,tseq_top,4_grid,flow/tseq_top/grid.tcl,$(TOP)/3_pins.odb))
$(eval $(call stage,tseq_top,5_scan,flow/scan_swap.tcl,$(TOP)/4_grid.odb))
$(eval $(call stage,tseq_top,6_global,flow/global_place.tcl,$(TOP)/5_scan.odb))
$(eval $(call stage,tseq_top,7_placed,flow/detail_place.tcl,$(TOP)/6_global.odb flow/spares.tcl flow/revision_cells.tcl))
$(eval $(call stage,tseq_top,8_chains,flow/scan_stitch.tcl,$(TOP)/7_placed.odb))
$(eval $(call stage,tseq_top,9_cts,flow/clock_tree.tcl,$(TOP)/8_chains.odb flow/rail_feeds.tcl))
$(eval $(call stage,tseq_top,10_groute,flow/global_route.tcl,$(TOP)/9_cts.odb))
$(eval $(call stage,tseq_top,11_route,flow/detail_route.tcl,$(TOP)/10_groute.odb))
$(eval $(call stage,tseq_top,12_eco,flow/eco.tcl,$(TOP)/11_route.odb))
$(eval $(call stage,tseq_top,12_ports,flow/eco_ports.tcl,$(TOP)/12_eco.odb))
$(eval $(call stage,tseq_top,13_final,flow/finish.tcl,$(TOP)/12_ports.odb))

# GDS, merged from the DEF and the cells' layouts with the platform's layer map
# the SRAM abstracts have no layout, so their cells stay empty.
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_GDS := $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
# $(call stream,LEVEL,MACRO_LEFS,MACRO_GDS,FOLDER): FOLDER/final.gds from FOLDER/final.def, FOLDER by default
# the level's own build folder
stream = klayout -zz -rd design=$(1) -rd def_file=$(or $(4),$(BUILD)/$(1))/final.def -rd lyt=$(PLATFORM)/KLayout/asap7.lyt \
	-rd lefs="$(CELL_LEFS) $(2)" -rd gds_files="$(CELL_GDS) $(3)" -rd allow_empty='fake.*' \
	-rd out=$(or $(4),$(BUILD)/$(1))/final.gds -r flow/stream.py > $(or $(4),$(BUILD)/$(1))/logs/stream.log 2>&1 \
	|| (tail -20 $(or $(4),$(BUILD)/$(1))/logs/stream.log; exit 1)

$(SLICE)/final.gds: $(SLICE)/13_final.odb flow/stream.py
	$(call stream,tseq_slice,$(PLATFORM)/lef/fakeregfile_128x64.lef,)
$(TOP)/final.gds: $(TOP)/13_final.odb $(SLICE)/final.gds flow/stream.py
	$(call stream,tseq_top,$(SLICE)/views/tseq_slice.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x64.lef,$(SLICE)/final.gds)

floorplan-slice: $(SLICE)/4_grid.odb
global-slice: $(SLICE)/6_global.odb
place-slice: $(SLICE)/7_placed.odb
route-slice: $(SLICE)/13_final.odb
gds-slice: $(SLICE)/final.gds
floorplan-top: $(TOP)/4_grid.odb
place-top: $(TOP)/7_placed.odb
route-top: $(TOP)/13_final.odb
gds-top: $(TOP)/final.gds

# slice views for the top, one corner a session, from constraints without driving cells
# they are written from the routed slice, and in CI, which does not route, from the placed one.
VIEWS_STAGE ?= 13_final
$(SLICE)/views.sum: $(SLICE)/$(VIEWS_STAGE).odb flow/views.tcl flow/common.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(SLICE_VIEWS) &: $(SLICE)/views.sum
	@mkdir -p $(SLICE)/views $(SLICE)/logs
	for corner in slow typical fast; do \
		LEVEL=tseq_slice BUILD_DIR=$(SLICE) CORNER=$$corner VIEWS_STAGE=$(VIEWS_STAGE) \
			$(call side_layout,flow/views.tcl,$(SLICE)/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
views-slice: $(SLICE)/views/tseq_slice.lef

# chain reports of both levels, from the stitched databases
# their sums read the databases without making them, so that a report is redone whenever the chains change
# and never starts the flow; a database that is missing stops the report.
define content_sum
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new || { rm -f $@.new; exit 2; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef
$(SLICE)/reports/chains.sum: FORCE
	$(call content_sum,$(SLICE)/8_chains.odb flow/chain_report.tcl flow/chain_trace.tcl flow/common.tcl)
$(SLICE)/reports/chains.tsv: $(SLICE)/reports/chains.sum
	LEVEL=tseq_slice BUILD_DIR=$(SLICE) $(call side_layout,flow/chain_report.tcl,$(SLICE)/logs/chains.log) > /dev/null \
		|| (tail -5 $(SLICE)/logs/chains.log; exit 1)
$(TOP)/reports/chains.sum: $(SLICE)/reports/chains.tsv FORCE
	$(call content_sum,$(TOP)/8_chains.odb $(SLICE)/reports/chains.tsv flow/chain_report.tcl flow/chain_trace.tcl flow/common.tcl)
$(TOP)/reports/chains.tsv: $(TOP)/reports/chains.sum
	LEVEL=tseq_top BUILD_DIR=$(TOP) DOC=$(TOP)/reports/chains.rst \
		$(call side_layout,flow/chain_report.tcl,$(TOP)/logs/chains.log) > /dev/null \
		|| (tail -5 $(TOP)/logs/chains.log; exit 1)
chains: $(TOP)/reports/chains.tsv
	@grep '^chains:' $(SLICE)/logs/chains.log $(TOP)/logs/chains.log

# setup and hold of the tester's test inputs in shift mode, at both corners, from each level's routed database
test-inputs: $(SLICE)/13_final.odb $(TOP)/13_final.odb
	@for level in tseq_slice tseq_top; do for corner in slow fast; do \
		mkdir -p $(BUILD)/$$level/reports; \
		LEVEL=$$level BUILD_DIR=$(BUILD)/$$level MODE=shift CORNER=$$corner \
			REPORT=$(BUILD)/$$level/reports/test_inputs_shift_$$corner.tsv \
			$(call side_layout,scripts/test_inputs.tcl,$(BUILD)/$$level/logs/test_inputs_$$corner.log) > /dev/null \
			|| { tail -5 $(BUILD)/$$level/logs/test_inputs_$$corner.log; exit 1; }; \
		grep '^test inputs:' $(BUILD)/$$level/logs/test_inputs_$$corner.log; \
	done; done

# insertion delay, skew and hold buffers of each level's routed database
clocks: $(SLICE)/13_final.odb $(TOP)/13_final.odb
	LEVEL=tseq_slice BUILD_DIR=$(SLICE) STAGE=$(SLICE)/13_final.odb PARASITICS=extracted \
		$(call side_layout,flow/clock_report.tcl,$(SLICE)/logs/clocks.log) > /dev/null
	LEVEL=tseq_top BUILD_DIR=$(TOP) STAGE=$(TOP)/13_final.odb PARASITICS=extracted \
		$(call side_layout,flow/clock_report.tcl,$(TOP)/logs/clocks.log) > /dev/null

# the top's bump feed points for the static drop, from the routed top's M9 straps
power-sources: $(TOP)/13_final.odb
	LEVEL=tseq_top BUILD_DIR=$(TOP) $(call side_layout,flow/power_sources.tcl,$(TOP)/logs/power_sources.log) > /dev/null
	@grep -c '"M9"' signoff/tseq_top.toml

# the 1.1 outline, macros and pins, which sign-off's frozen check holds the layouts to, taken from the final
# layouts of make signoff at commit f2431f7 (PIN_REFERENCE_BUILD, that checkout's build folder)
PIN_REFERENCE_ORIGIN = the final layout of release 1.1 (make signoff at commit f2431f7)
pin-reference:
	@test -n "$(PIN_REFERENCE_BUILD)" || { echo "pin-reference: PIN_REFERENCE_BUILD is not set"; exit 2; }
	@mkdir -p signoff/reference
	$(PYTHON_EXE) scripts/pin_reference.py $(PIN_REFERENCE_BUILD)/eco/tseq_slice/final.def \
		signoff/reference/tseq_slice_1_1.def "$(PIN_REFERENCE_ORIGIN)" fakeregfile_128x64
	$(PYTHON_EXE) scripts/pin_reference.py $(PIN_REFERENCE_BUILD)/eco/tseq_top/final.def \
		signoff/reference/tseq_top_1_1.def "$(PIN_REFERENCE_ORIGIN)" tseq_slice fakeram7_64x256 fakeram_256x64

# worst paths at the slow corner in func mode
paths: $(SLICE)/7_placed.odb $(TOP)/7_placed.odb
	LEVEL=tseq_slice BUILD_DIR=$(SLICE) $(call side_layout,flow/report_paths.tcl,$(SLICE)/logs/paths.log) > /dev/null
	LEVEL=tseq_top BUILD_DIR=$(TOP) $(call side_layout,flow/report_paths.tcl,$(TOP)/logs/paths.log) > /dev/null

# equivalence of the last netlist of the CI flow with the RTL
equivalence: $(SLICE)/6_global.odb
	$(call equivalence,tseq_slice,$(SLICE)/6_global.v,$(SLICE)/eq,$(SLICE_RTL))

# floorplan and scan targets
check-floorplan-slice: $(SLICE)/6_global.odb
	LEVEL=tseq_slice BUILD_DIR=$(SLICE) STAGE=$(SLICE)/6_global.odb \
		$(call side_layout,flow/check_floorplan.tcl,$(SLICE)/logs/check_floorplan.log)
check-floorplan-top: $(TOP)/6_global.odb
	LEVEL=tseq_top BUILD_DIR=$(TOP) STAGE=$(TOP)/6_global.odb \
		$(call side_layout,flow/check_floorplan.tcl,$(TOP)/logs/check_floorplan.log)
check-floorplan: check-floorplan-slice

# constraints and taps before routing
early-slice: $(SLICE)/6_global.odb
	signoff run signoff/tseq_slice.toml --early $(SLICE)/6_global.def
early-top: $(TOP)/synth/tseq_top.v $(SLICE_VIEWS)
	signoff run signoff/tseq_top.toml --early $(TOP)/synth/tseq_top.v
early: early-slice early-top
early-placed: $(SLICE)/7_placed.odb $(TOP)/7_placed.odb
	signoff run signoff/tseq_slice.toml --early $(SLICE)/placed.def
	signoff run signoff/tseq_top.toml --early $(TOP)/placed.def

# the floorplan checks, each on a bad input that must fail
test-flow: $(SLICE)/7_placed.odb $(TOP)/7_placed.odb
	LEVEL=tseq_slice BUILD_DIR=$(SLICE) STAGE=$(SLICE)/7_placed.odb \
		$(call side_layout,tests/cases/flow/bad_inputs.tcl,$(SLICE)/logs/test_flow.log)
	LEVEL=tseq_top BUILD_DIR=$(TOP) STAGE=$(TOP)/7_placed.odb \
		$(call side_layout,tests/cases/flow/bad_inputs.tcl,$(TOP)/logs/test_flow.log)

# continuous integration
# the slice is tested where it stands, by the top's testbench, so its own run stops at its design.
# the slice's bench is the top's, with the slice as dut.u_slice0; mutants are drawn over every module of the
# top's RTL, the slices' included, so they run once, at the top. nothing else runs beside these checks, so
# they take the level flows' thread count.
ci-signoff:
	signoff run signoff/tseq_slice.toml --only lock,design,bench --out $(BUILD)/signoff/ci_slice -j $(THREADS)
	signoff run signoff/tseq_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(THREADS)
ci:
	$(MAKE) VIEWS_STAGE=7_placed ci-signoff unit global-slice equivalence check-floorplan-slice test-flow early

# unit benches of the slice and of the top's units, each a script beside its benches
UNIT_BENCHES := slice_back slice_front top access
unit:
	@mkdir -p $(BUILD)
	@for bench in $(UNIT_BENCHES); do \
		bash tests/cases/unit/$$bench/run.sh > $(BUILD)/unit_$$bench.log 2>&1 \
			&& echo "unit $$bench: pass" || { tail -20 $(BUILD)/unit_$$bench.log; echo "unit $$bench: FAIL"; exit 1; }; \
	done
	@for bench in back slice; do \
		top=$$([ $$bench = back ] && echo tseq_slice_back_tb || echo tseq_slice_tb); \
		$(call simulate,$(BUILD)/slice_back/$$bench.f,$$top,1) > $(BUILD)/unit_four_state_$$bench.log 2>&1 \
			&& grep -q '^BENCH PASS' $(BUILD)/unit_four_state_$$bench.log && echo "unit slice $$bench, four states: pass" \
			|| { tail -20 $(BUILD)/unit_four_state_$$bench.log; echo "unit slice $$bench, four states: FAIL"; exit 1; }; \
	done

# room for the testbench, the reference model and sign-off
# testbench and reference model
BENCH_DESIGN ?= designs/tseq_top.json
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", "@") for run in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
BENCH_FILES := $(TOP_RTL) rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
	$(sort $(wildcard tb/cells/*.sv)) tb/tseq_tb_pkg.sv model/tseq_model_pkg.sv tb/tseq_axi_master.sv tb/tseq_tap_driver.sv tb/tseq_tb.sv

$(BUILD)/tb/obj/tseq_tb: $(BENCH_FILES)
	@mkdir -p $(BUILD)/tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tseq_tb $(BENCH_FILES) \
		-Mdir $(BUILD)/tb/obj -o tseq_tb -j $(SIDE_THREADS) > $(BUILD)/tb/build.log 2>&1 || (tail -20 $(BUILD)/tb/build.log; exit 1)

sim: $(BUILD)/tb/obj/tseq_tb
	@$(MAKE) --no-print-directory sim_runs BENCH_BINARY=$< BENCH_LOGS=$(BUILD)/tb

# the same runs at the 1.x period, axi_aclk at twice it and tck at 20 ns
sim-900m: $(BUILD)/tb/obj/tseq_tb
	@mkdir -p $(BUILD)/tb/900m
	@$(MAKE) --no-print-directory sim_runs BENCH_BINARY=$< BENCH_LOGS=$(BUILD)/tb/900m BENCH_PERIOD=1.111

# every run of a built testbench, BENCH_BINARY, with its logs in BENCH_LOGS, at BENCH_PERIOD in ns, in
# place of the period that the run list gives
BENCH_PERIOD ?= 1.000
sim_runs:
	@echo "clk period $(BENCH_PERIOD) ns"
	@for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | sed 's/^+test=//; s/@.*//'); \
		$(BENCH_BINARY) $$(echo $$run | tr '@' ' ' | sed 's/ *+period_ns=[0-9.]*//') +period_ns=$(BENCH_PERIOD) > $(BENCH_LOGS)/$$name.log 2>&1; \
		printf '%-10s %s\n' $$name "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$$name.log | tail -1)"; \
		grep -h '^FIGURE' $(BENCH_LOGS)/$$name.log || true; \
		[ "$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_LOGS)/$$name.log | tail -1)" = "BENCH PASS" ] || status=1; \
	done; exit $${status:-0}

$(BUILD)/tb/demo/demo: model/tseq_model_pkg.sv model/tseq_loop_demo.sv
	@mkdir -p $(BUILD)/tb
	verilator --binary --timing -Wno-fatal model/tseq_model_pkg.sv model/tseq_loop_demo.sv \
		--top-module tseq_loop_demo -Mdir $(BUILD)/tb/demo -o demo > $(BUILD)/tb/demo.log 2>&1 || (tail -20 $(BUILD)/tb/demo.log; exit 1)

model: $(BUILD)/tb/demo/demo
	$(BUILD)/tb/demo/demo

# both LOCK_STATS fields through saturation, about 470,000 cycles, outside the twelve runs and CI
saturate: $(BUILD)/tb/obj/tseq_tb
	$< +test=regs +saturate +limit_us=1000 +period_ns=1.000 > $(BUILD)/tb/saturate.log 2>&1; \
		grep -h -e '^saturation' -e '^BENCH' $(BUILD)/tb/saturate.log; \
		[ "$$(grep -E '^BENCH (PASS|FAIL)' $(BUILD)/tb/saturate.log | tail -1)" = "BENCH PASS" ]
# SRAM Liberty for sign-off's power, with the macros' own energy and leakage at zero
MACRO_LIBS := $(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64,$(BUILD)/macros/$(macro).lib)
$(MACRO_LIBS) &: scripts/macro_liberty.tcl
	tclsh scripts/macro_liberty.tcl $(BUILD)/macros $(PLATFORM)/lib/NLDM $(basename $(notdir $(MACRO_LIBS)))
macro-libs: $(MACRO_LIBS)

# every sign-off run reads them, the early and partial ones of CI too
early-slice early-top early-placed ci-signoff: $(MACRO_LIBS)

# sign-off, one whole run at a time
# SIGNOFF_FLAGS passes --record or --release
signoff-slice: $(SLICE)/final.gds $(MACRO_LIBS)
	signoff run signoff/tseq_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top: $(TOP)/final.gds $(SLICE_VIEWS) $(MACRO_LIBS)
	signoff run signoff/tseq_top.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the mainline from a clean checkout: both levels to GDS and their sign-off, then on the final layouts the
# project's own checks and their bad-input tests, the saturation and long-count runs, the hand-off views, the
# BIST and IR results and the skew bounds of axi_aclk. the results stay in the build folder, and the documents
# are written by make bist-results and make ir-results.
BUILD_RESULTS := BIST_DOC=$(BUILD)/results/bist_results.rst IR_DOC=$(BUILD)/results/ir_results.rst \
	IR_PICTURE=$(BUILD)/results/tseq_top_ir.png
signoff:
	$(MAKE) clean
	$(MAKE) gds-slice views-slice
	$(MAKE) gds-top power-sources chains clocks
	$(MAKE) signoff-slice
	$(MAKE) signoff-top
	$(MAKE) checks test-checks saturate long-counts test-unit-mutants test-inputs
	$(MAKE) views-release test-views bist-results ir-results test-results $(BUILD_RESULTS)
	$(MAKE) axi-skew test-axi-skew

clean:
	rm -rf $(SLICE) $(TOP)

PYTHON_EXE ?= python3

# pictures of the routed levels for the documents, signal metals under the outlines of the slices and macros
# each picture is drawn at the width the documents show it, so that its labels are not scaled.
PICTURE_SLICE ?= $(SLICE)
PICTURE_TOP ?= $(TOP)
pictures: $(PICTURE_SLICE)/final.gds $(PICTURE_TOP)/final.gds $(PICTURE_SLICE)/views/tseq_slice.lef flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_SLICE)/final.gds doc/images/tseq_slice_routed.png 300 \
		$(PLATFORM)/lef/fakeregfile_128x64.lef
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_TOP)/final.gds doc/images/tseq_top_routed.png 640 \
		$(PICTURE_SLICE)/views/tseq_slice.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x64.lef \
		$(PLATFORM)/lef/fakeregfile_128x64.lef

# the spare clusters marked on both levels, from the spare lists of the hand-off views
pictures: spare-pictures
spare-pictures: $(PICTURE_SLICE)/final.gds $(PICTURE_TOP)/final.gds $(BUILD)/views/tseq_slice/spares.tsv \
		$(BUILD)/views/tseq_top/spares.tsv flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py --spares $(BUILD)/views/tseq_slice/spares.tsv $(PICTURE_SLICE)/final.gds \
		doc/images/tseq_slice_spares.png 300 $(PLATFORM)/lef/fakeregfile_128x64.lef
	$(PYTHON_EXE) flow/layout_picture.py --spares $(BUILD)/views/tseq_top/spares.tsv $(PICTURE_TOP)/final.gds \
		doc/images/tseq_top_spares.png 640 $(PICTURE_SLICE)/views/tseq_slice.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
		$(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

# the project's own checks
include scripts/checks.mk

# hand-off views, and the BIST and IR results
include flow/views.mk

include scripts/results.mk

# the timing, clock skew and drop of the signed-off 1.3 layouts read at 1.000 ns (run 026)
include scripts/budget.mk
include scripts/budget_clock_ir.mk

# long counts, outside the twelve runs and CI
# the fail counters through saturation and the log's drop counters past bit 17 run on the bench of make sim.
# COMPARE_COUNT past bit 25 starts from a deposit instead, made by tb/tseq_preload.sv, whose hierarchical
# references only this bench compiles, so that the benches on the netlists stay without them.
.PHONY: long-counts test-long-counts
LONG_LIMIT_US := 400
MUTANTS := $(BUILD)/mutants

# $(call build_bench,FILES,FOLDER): the testbench of FILES, as FOLDER/tseq_tb
build_bench = mkdir -p $(2) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tseq_tb $(1) \
	-Mdir $(2) -o tseq_tb -j $(SIDE_THREADS) > $(2)/build.log 2>&1 || (tail -20 $(2)/build.log; exit 1)

$(BUILD)/tb/preload/tseq_tb: $(BENCH_FILES) tb/tseq_preload.sv
	$(call build_bench,$^,$(@D))

# $(call long_run,BINARY,TEST,LOG): one run, its result lines and time; false unless it passes
long_run = start=$$(date +%s%N); \
	$(1) +test=$(2) +limit_us=$(LONG_LIMIT_US) +period_ns=1.000 > $(3) 2>&1; \
	tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	verdict="$$(grep -E '^BENCH (PASS|FAIL)' $(3) | tail -1)"; \
	printf '%-17s %-11s %d.%d s\n' $(2) "$${verdict:-no verdict}" $$((tenths / 10)) $$((tenths % 10)); \
	grep -h -e '^long' -e '^preload' -e '^run ' $(3); grep -m 4 '^ERROR' $(3); \
	[ "$$verdict" = "BENCH PASS" ]

long-counts: $(BUILD)/tb/obj/tseq_tb $(BUILD)/tb/preload/tseq_tb
	@mkdir -p $(BUILD)/tb/long
	@status=0; \
	{ $(call long_run,$(BUILD)/tb/obj/tseq_tb,long_fails,$(BUILD)/tb/long/long_fails.log); } || status=1; \
	{ $(call long_run,$(BUILD)/tb/obj/tseq_tb,long_drops,$(BUILD)/tb/long/long_drops.log); } || status=1; \
	{ $(call long_run,$(BUILD)/tb/preload/tseq_tb,preload_compares,$(BUILD)/tb/long/preload_compares.log); } || status=1; \
	exit $$status

# $(call mutant,NAME,FILE,SED,TEST,EXTRA_FILES,ERROR): the test on a copy of the RTL with one change, which
# must fail with an error that names ERROR
define mutant
	@rm -rf $(MUTANTS)/$(1) && mkdir -p $(MUTANTS)/$(1) && cp -r rtl $(MUTANTS)/$(1)/rtl
	@sed -i "$(3)" $(MUTANTS)/$(1)/$(2)
	@! cmp -s $(2) $(MUTANTS)/$(1)/$(2) || { echo "mutant $(1): $(2) left unchanged"; exit 1; }
	@$(call build_bench,$(patsubst rtl/%,$(MUTANTS)/$(1)/rtl/%,$(BENCH_FILES)) $(5),$(MUTANTS)/$(1)/obj)
	@$(MUTANTS)/$(1)/obj/tseq_tb +test=$(4) $(MUTANT_PLUSARGS_$(1)) +limit_us=$(LONG_LIMIT_US) +period_ns=1.000 > $(MUTANTS)/$(1)/run.log 2>&1; \
		verdict="$$(grep -E '^BENCH (PASS|FAIL)' $(MUTANTS)/$(1)/run.log | tail -1)"; \
		printf '%-17s %-17s %s\n' $(1) $(4) "$${verdict:-no verdict}"; \
		grep -m 2 '^ERROR' $(MUTANTS)/$(1)/run.log; \
		[ "$$verdict" = "BENCH FAIL" ] && grep -q '^ERROR.*$(6)' $(MUTANTS)/$(1)/run.log \
			|| { echo "mutant $(1) not caught by $(4)"; exit 1; }
endef

# the three mutants, after the unmutated runs have passed
test-long-counts: long-counts
	$(call mutant,fail_saturation,rtl/slice/tseq_fail_counters.sv,s/count\[15:1\] == 15'h7FFF/count[15:1] == 15'h7FFD/,long_fails,,FAIL_COUNT)
	$(call mutant,drop_bit17,rtl/top/tseq_log.sv,s/running <= total;/running <= total \& 32'hFFFD_FFFF;/,long_drops,,dropped)
	$(call mutant,compare_bit25,rtl/slice/tseq_run_counters.sv,s/compare_count_o <= compare_plus\([12]\);/compare_count_o <= compare_plus\1 \& 32'hFDFF_FFFF;/,preload_compares,tb/tseq_preload.sv,COMPARE_COUNT)

# the survivors of sign-off's mutant draw of run 028 that no run of the twelve can reach, each caught by a unit
# bench on a copy of the sources with one change, with an error that names ERROR
# $(call unit_mutant,NAME,FILE,SED,BENCHES,ERROR)
define unit_mutant
	@rm -rf $(MUTANTS)/unit_$(1) && mkdir -p $(MUTANTS)/unit_$(1)/tb $(MUTANTS)/unit_$(1)/tests/cases
	@cp -r rtl $(MUTANTS)/unit_$(1)/ && cp -r tb/cells $(MUTANTS)/unit_$(1)/tb/ && cp -r tests/cases/unit $(MUTANTS)/unit_$(1)/tests/cases/
	@sed -i "$(3)" $(MUTANTS)/unit_$(1)/$(2)
	@! cmp -s $(2) $(MUTANTS)/unit_$(1)/$(2) || { echo "mutant $(1): $(2) left unchanged"; exit 1; }
	@if bash $(MUTANTS)/unit_$(1)/tests/cases/unit/$(4)/run.sh > $(MUTANTS)/unit_$(1)/run.log 2>&1; then \
		echo "mutant $(1) not caught by the $(4) benches"; exit 1; fi; \
	grep -m 1 -e '$(5)' $(MUTANTS)/unit_$(1)/run.log > /dev/null \
		|| { echo "mutant $(1): the $(4) benches failed without an error naming $(5)"; tail -5 $(MUTANTS)/unit_$(1)/run.log; exit 1; }; \
	printf '%-20s caught by the %s benches: %s\n' $(1) $(4) "$$(grep -m 1 -e '$(5)' $(MUTANTS)/unit_$(1)/run.log)"
endef
.PHONY: test-unit-mutants
comma := ,
test-unit-mutants: unit
	$(call unit_mutant,lock_losses,rtl/slice/tseq_lock_stats.sv,s/if (lock_fall \&\& losses != 16'hFFFF) begin/if (lock_fall \&\& losses == 16'hFFFF) begin/,slice_back,lock stats)
	$(call unit_mutant,tap_command,rtl/top/tseq_tap_command.sv,s/      command <= command_i;/      command <= {1'b1$(comma) command_i[0]};/,access,tseq_tap_tb: [0-9]* errors)
	$(call unit_mutant,bridge_outstanding,rtl/top/tseq_reg_bridge.sv,s/      if (!outstanding_o) begin/      if (1'b1) begin/,access,creq_addr_o held)

# the five survivors of sign-off's mutant draw with --seed 3, each caught by one of the twelve runs. the slice
# BIST's descending element shows only on the coupling faults of the bist_fault run, whose plusargs it takes.
.PHONY: test-mutants-3
MUTANT_PLUSARGS_bist_descending = $(subst @, ,$(patsubst +test=bist_fault@%,%,$(filter +test=bist_fault@%,$(BENCH_RUNS))))
test-mutants-3: sim
	$(call mutant,bist_descending,rtl/slice/tseq_slice_bist.sv,s/(element == 3'd3) | (element == 3'd4)/(element == 3'd3) | (element == 3'd6)/,bist_fault,,BIST_STATUS)
	$(call mutant,axi_write_decode,rtl/top/tseq_axi_slave.sv,s/assign write_bridged = core_range(axi_awaddr_i\[15:8\])/assign write_bridged = 1'b0/,resets,,core write accepted)
	$(call mutant,fail_wrap,rtl/slice/tseq_fail_counters.sv,s/count_next = (count == 16'hFFFF) ?/count_next = 1'b0 ?/,fails,,FAIL_COUNT.*past saturation)
	$(call mutant,logging_empty,rtl/top/tseq_log.sv,s/assign logging_empty_o = count == 9'd0;/assign logging_empty_o = 1'b1;/,refuse,,logging bank)
	$(call mutant,merge_last,rtl/top/tseq_log_merge.sv,s/last_q      <= winner;/last_q      <= winner | 2'd1;/,fails,,merge)
	$(call mutant,level_bit4,rtl/slice/tseq_vec_pointer.sv,s/occupancy - 9'd1 >= start_level_i/(occupancy | 9'd16) - 9'd1 >= start_level_i/,credits,,ARM in RUN below START_LEVEL)
	$(call mutant,level_default,rtl/slice/tseq_vec_pointer.sv,s/3'b110:  level_next/(3'd4 * write_i + advance):  level_next/,credits,,at START_LEVEL 64)
	$(call mutant,level_inverted,rtl/slice/tseq_vec_pointer.sv,s/3'b010:  level_next/(((3'd4 * write_i + advance) == 3'b010) ? 3'b101 : (3'd4 * write_i + advance)):  level_next/,credits,,at START_LEVEL 64)
	$(call mutant,loop_status_reset,rtl/slice/tseq_track_loop.sv,s/error_status <= '0;/error_status <= 14'sd2;/,regs,,LOOP_STATUS reset)
