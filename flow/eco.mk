# release 1.1, made by ECO on the routed 1.0 levels
# the patch in eco/ is applied to a copy of the RTL, testbench and model, and every 1.1 result is written
# under ECO, so that no 1.0 stage reads a changed input.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/release_1_1.patch
ECO_SLICE := $(ECO)/tseq_slice
ECO_TOP := $(ECO)/tseq_top

.PHONY: eco-src eco-synth eco-slice eco-top eco-sim eco-chains eco-checks eco-views eco-results eco-pictures \
	signoff-slice-eco signoff-top-eco eco-saturate

# patched copy
$(ECO_SRC)/patch.sum: $(ECO_PATCH) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.sv model/*.sv)) FORCE
	$(refresh_sum)
$(ECO_SRC)/patched: $(ECO_SRC)/patch.sum
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(ECO_PATCH)
	touch $@
eco-src: $(ECO_SRC)/patched

ECO_COMMON_RTL := $(ECO_SRC)/rtl/common/tseq_pkg.sv \
	$(addprefix $(ECO_SRC)/,$(filter-out rtl/common/tseq_pkg.sv,$(sort $(wildcard rtl/common/*.sv))))
ECO_SLICE_RTL := $(ECO_COMMON_RTL) $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/slice/*.sv) rtl/slice/tseq_lock_stats.sv))
ECO_TOP_RTL := $(ECO_SLICE_RTL) $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/top/*.sv)))

# the patched RTL resynthesized, against which equivalence proves the ECO's netlists
$(ECO_TOP_RTL) $(addprefix $(ECO_SRC)/,tb/tseq_tb.sv model/tseq_model_pkg.sv): $(ECO_SRC)/patched
$(ECO_SLICE)/synth.sum: $(ECO_SLICE_RTL) tools/synth.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(ECO_SLICE)/synth/tseq_slice.v: $(ECO_SLICE)/synth.sum
	$(call synthesize,tseq_slice,$(ECO_SLICE)/synth,$(ECO_SLICE_RTL)) > $(ECO_SLICE)/synth.log 2>&1 || (tail -20 $(ECO_SLICE)/synth.log; exit 1)
$(ECO_TOP)/synth.sum: $(ECO_TOP_RTL) tools/synth.tcl constraints/tseq_top.sdc FORCE
	$(refresh_sum)
$(ECO_TOP)/synth/tseq_top.v: $(ECO_TOP)/synth.sum
	$(call synthesize,tseq_top,$(ECO_TOP)/synth,$(ECO_TOP_RTL)) > $(ECO_TOP)/synth.log 2>&1 || (tail -20 $(ECO_TOP)/synth.log; exit 1)
eco-synth: $(ECO_SLICE)/synth/tseq_slice.v $(ECO_TOP)/synth/tseq_top.v

# the slice's logic difference, synthesized alone
$(ECO_SLICE)/diff.sum: $(ECO_SRC)/rtl/common/tseq_pkg.sv $(ECO_SRC)/rtl/slice/tseq_lock_stats.sv eco/tseq_slice_eco.sv \
		eco/tseq_slice_eco.sdc tools/synth.tcl FORCE
	$(refresh_sum)
$(ECO_SLICE)/diff/tseq_slice_eco.v: $(ECO_SLICE)/diff.sum
	SYNTH_SDC=eco/tseq_slice_eco.sdc $(call synthesize,tseq_slice_eco,$(ECO_SLICE)/diff,\
		$(ECO_SRC)/rtl/common/tseq_pkg.sv $(ECO_SRC)/rtl/slice/tseq_lock_stats.sv eco/tseq_slice_eco.sv) \
		> $(ECO_SLICE)/diff.log 2>&1 || (tail -20 $(ECO_SLICE)/diff.log; exit 1)

# $(call eco_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT): a stage of the ECO in the level's ECO folder
define eco_stage
$(ECO)/$(1)/$(2).sum: $(3) $(4) flow/common.tcl flow/eco_common.tcl flow/$(1)/settings.tcl constraints/$(1).sdc FORCE
	$$(refresh_sum)
$(ECO)/$(1)/$(2).odb: $(ECO)/$(1)/$(2).sum
	@mkdir -p $(ECO)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(ECO)/$(1) $(5) $$(call layout,$(3),$(ECO)/$(1)/logs/$(2).log) > /dev/null \
		|| (tail -30 $(ECO)/$(1)/logs/$(2).log; exit 1)
endef

# the slice: the difference placed into the routed 1.0 slice, then filled and extracted as in the flow
$(eval $(call eco_stage,tseq_slice,12_eco,flow/eco_slice.tcl,$(SLICE)/13_final.odb $(ECO_SLICE)/diff/tseq_slice_eco.v \
	flow/chain_trace.tcl,START_DB=$(SLICE)/13_final.odb DIFFERENCE=$(ECO_SLICE)/diff/tseq_slice_eco.v))
$(eval $(call eco_stage,tseq_slice,13_final,flow/finish.tcl,$(ECO_SLICE)/12_eco.odb))
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/13_final.odb flow/stream.py
	$(call stream,tseq_slice,$(PLATFORM)/lef/fakeregfile_128x64.lef,,$(ECO_SLICE))

# the slice's views for the top, one corner a session
ECO_SLICE_VIEWS := $(ECO_SLICE)/views/tseq_slice.lef $(foreach corner,slow typical fast,$(ECO_SLICE)/views/tseq_slice_$(corner).lib)
$(ECO_SLICE)/views.sum: $(ECO_SLICE)/13_final.odb flow/views.tcl flow/common.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(ECO_SLICE_VIEWS) &: $(ECO_SLICE)/views.sum
	@mkdir -p $(ECO_SLICE)/views $(ECO_SLICE)/logs
	for corner in slow typical fast; do \
		LEVEL=tseq_slice BUILD_DIR=$(ECO_SLICE) CORNER=$$corner VIEWS_STAGE=13_final \
			$(call side_layout,flow/views.tcl,$(ECO_SLICE)/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
eco-slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)

# the top: the three constant bits changed on the routed 1.0 top, timed with the 1.1 slice's views
$(eval $(call eco_stage,tseq_top,12_eco,flow/eco_top.tcl,$(TOP)/13_final.odb $(ECO_SLICE_VIEWS),\
	START_DB=$(TOP)/13_final.odb SLICE_VIEWS=$(ECO_SLICE)/views))
$(eval $(call eco_stage,tseq_top,13_final,flow/finish.tcl,$(ECO_TOP)/12_eco.odb $(ECO_SLICE_VIEWS),SLICE_VIEWS=$(ECO_SLICE)/views))
$(ECO_TOP)/final.gds: $(ECO_TOP)/13_final.odb $(ECO_SLICE)/final.gds flow/stream.py
	$(call stream,tseq_top,$(ECO_SLICE)/views/tseq_slice.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
		$(PLATFORM)/lef/fakeram_256x64.lef,$(ECO_SLICE)/final.gds,$(ECO_TOP))
eco-top: $(ECO_TOP)/final.gds

# sign-off of release 1.1, one whole run at a time
signoff-slice-eco: $(ECO_SLICE)/final.gds $(ECO_SLICE)/synth/tseq_slice.v $(ECO_SRC)/patched $(MACRO_LIBS)
	signoff run signoff/tseq_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top-eco: $(ECO_TOP)/final.gds $(ECO_TOP)/synth/tseq_top.v $(ECO_SLICE_VIEWS) $(ECO_SRC)/patched $(MACRO_LIBS)
	signoff run signoff/tseq_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the testbench on the patched RTL
ECO_BENCH_FILES := $(ECO_TOP_RTL) rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv \
	$(addprefix $(ECO_SRC)/,tb/cells/ICGx1_ASAP7_75t_R.sv tb/tseq_tb_pkg.sv model/tseq_model_pkg.sv tb/tseq_axi_master.sv \
	tb/tseq_tap_driver.sv tb/tseq_tb.sv)
$(ECO)/tb/obj/tseq_tb: $(ECO_SRC)/patched
	@mkdir -p $(ECO)/tb
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tseq_tb $(ECO_BENCH_FILES) \
		-Mdir $(ECO)/tb/obj -o tseq_tb -j $(SIDE_THREADS) > $(ECO)/tb/build.log 2>&1 || (tail -20 $(ECO)/tb/build.log; exit 1)
eco-sim: $(ECO)/tb/obj/tseq_tb
	@$(MAKE) --no-print-directory sim_runs BENCH_BINARY=$< BENCH_LOGS=$(ECO)/tb

# both LOCK_STATS fields through saturation, about 470,000 cycles, outside the twelve runs and CI
eco-saturate: $(ECO)/tb/obj/tseq_tb
	$< +test=regs +saturate +limit_us=1000 +period_ns=1.111 > $(ECO)/tb/saturate.log 2>&1; \
		grep -h -e '^saturation' -e '^BENCH' $(ECO)/tb/saturate.log; \
		[ "$$(grep -E '^BENCH (PASS|FAIL)' $(ECO)/tb/saturate.log | tail -1)" = "BENCH PASS" ]

# chain reports of the 1.1 levels, from the ECO's final databases, which hold the new flops on the chains
$(ECO_SLICE)/reports/chains.sum: FORCE
	$(call content_sum,$(ECO_SLICE)/13_final.odb flow/chain_report.tcl flow/chain_trace.tcl flow/common.tcl)
$(ECO_SLICE)/reports/chains.tsv: $(ECO_SLICE)/reports/chains.sum
	LEVEL=tseq_slice BUILD_DIR=$(ECO_SLICE) STAGE=$(ECO_SLICE)/13_final.odb RELEASE=1.1 TARGET="make eco-chains" \
		$(call side_layout,flow/chain_report.tcl,$(ECO_SLICE)/logs/chains.log) > /dev/null \
		|| (tail -5 $(ECO_SLICE)/logs/chains.log; exit 1)
$(ECO_TOP)/reports/chains.sum: $(ECO_SLICE)/reports/chains.tsv FORCE
	$(call content_sum,$(ECO_TOP)/13_final.odb $(ECO_SLICE)/reports/chains.tsv flow/chain_report.tcl flow/chain_trace.tcl \
		flow/common.tcl)
$(ECO_TOP)/reports/chains.tsv: $(ECO_TOP)/reports/chains.sum
	LEVEL=tseq_top BUILD_DIR=$(ECO_TOP) STAGE=$(ECO_TOP)/13_final.odb SLICE_REPORTS=$(ECO_SLICE)/reports RELEASE=1.1 \
		TARGET="make eco-chains" SLICE_VIEWS=$(ECO_SLICE)/views \
		$(call side_layout,flow/chain_report.tcl,$(ECO_TOP)/logs/chains.log) > /dev/null \
		|| (tail -5 $(ECO_TOP)/logs/chains.log; exit 1)
eco-chains: $(ECO_TOP)/reports/chains.tsv
	@grep '^chains:' $(ECO_SLICE)/logs/chains.log $(ECO_TOP)/logs/chains.log

# the project's checks, the views and the BIST and IR results on the 1.1 levels and the patched sources
ECO_CHECKS := CHECKS_DIR=$(ECO)/checks CHECK_SLICE=$(ECO_SLICE) CHECK_TOP=$(ECO_TOP) \
	CHECK_SLICE_START=$(SLICE)/1_floorplan.odb CHECK_SLICE_STITCHED=$(ECO_SLICE)/13_final.odb \
	CHECK_TOP_STITCHED=$(ECO_TOP)/13_final.odb CHECK_PKG=$(ECO_SRC)/rtl/common/tseq_pkg.sv \
	CHECK_RTL="$(ECO_TOP_RTL)" CHECK_BENCH="$(addprefix $(ECO_SRC)/,tb/tseq_tb_pkg.sv model/tseq_model_pkg.sv \
	tb/tseq_axi_master.sv tb/tseq_tap_driver.sv tb/tseq_tb.sv)"
eco-checks: eco-chains
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)
eco-views: $(ECO_SLICE)/13_final.odb $(ECO_TOP)/13_final.odb $(ECO_SLICE)/final.gds $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory views-release VIEWS=$(ECO)/views VIEWS_SLICE_IN=$(ECO_SLICE) VIEWS_TOP_IN=$(ECO_TOP) \
		VIEWS_CHAINS_STAGE=13_final
eco-results: $(ECO_SLICE)/final.v $(ECO_TOP)/final.v
	$(MAKE) --no-print-directory bist-results ir-results $(ECO_CHECKS) RESULTS_SLICE=$(ECO_SLICE) RESULTS_TOP=$(ECO_TOP) \
		RESULTS_DIR=$(ECO)/results RESULTS_LOADS=$(ECO)/checks RESULTS_SLICE_CONFIG=signoff/tseq_slice_eco.toml \
		RESULTS_TOP_CONFIG=signoff/tseq_top_eco.toml BIST_RELEASE=1.1

# the documents' pictures, of the 1.1 layouts
eco-pictures: $(ECO_SLICE)/final.gds $(ECO_TOP)/final.gds $(ECO_SLICE_VIEWS)
	$(MAKE) --no-print-directory pictures PICTURE_SLICE=$(ECO_SLICE) PICTURE_TOP=$(ECO_TOP)

views: eco-views
