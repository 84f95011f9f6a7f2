# release 1.3, a metal-only change on the signed-off 1.2 levels
# the patch in eco/ is applied to a copy of the RTL, testbench and model, and every 1.3 result is written
# under R13, so that no 1.2 stage reads a changed input.
R13 := $(BUILD)/r13
R13_SRC := $(R13)/src
R13_PATCH := eco/release_1_3.patch
R13_SLICE := $(R13)/tseq_slice
R13_TOP := $(R13)/tseq_top
BASE_DIGESTS := eco/base_1_2

.PHONY: r13-src r13-synth r13-slice r13-top r13-sim r13-chains r13-checks r13-views r13-results r13-pictures \
	signoff-slice-13 signoff-top-13 base-digest test-base

# patched copy
$(R13_SRC)/patch.sum: $(R13_PATCH) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/cells/*.sv model/*.sv)) FORCE
	$(refresh_sum)
$(R13_SRC)/patched: $(R13_SRC)/patch.sum
	rm -rf $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/model
	cp -r rtl tb model $(R13_SRC)/
	cd $(R13_SRC) && patch -p1 -s --no-backup-if-mismatch < $(CURDIR)/$(R13_PATCH)
	touch $@
r13-src: $(R13_SRC)/patched

R13_SLICE_RTL := $(addprefix $(R13_SRC)/,$(SLICE_RTL))
R13_TOP_RTL := $(addprefix $(R13_SRC)/,$(TOP_RTL))
$(R13_TOP_RTL) $(addprefix $(R13_SRC)/,tb/tseq_tb.sv model/tseq_model_pkg.sv): $(R13_SRC)/patched

# the patched RTL resynthesized, against which equivalence proves the changed netlists
$(R13_SLICE)/synth.sum: $(R13_SLICE_RTL) tools/synth.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(R13_SLICE)/synth/tseq_slice.v: $(R13_SLICE)/synth.sum
	$(call synthesize,tseq_slice,$(R13_SLICE)/synth,$(R13_SLICE_RTL)) > $(R13_SLICE)/synth.log 2>&1 \
		|| (tail -20 $(R13_SLICE)/synth.log; exit 1)
$(R13_TOP)/synth.sum: $(R13_TOP_RTL) tools/synth.tcl constraints/tseq_top.sdc FORCE
	$(refresh_sum)
$(R13_TOP)/synth/tseq_top.v: $(R13_TOP)/synth.sum
	$(call synthesize,tseq_top,$(R13_TOP)/synth,$(R13_TOP_RTL)) > $(R13_TOP)/synth.log 2>&1 \
		|| (tail -20 $(R13_TOP)/synth.log; exit 1)
r13-synth: $(R13_SLICE)/synth/tseq_slice.v $(R13_TOP)/synth/tseq_top.v

# the signed-off base
# the digests were written from the final databases and GDS of the 1.2 release build (run 023). each 1.3 stage
# checks the rebuilt 1.2 against its level's digest before it edits anything.
BASE_ORIGIN = signed-off base of release 1.2, commit 1bfa993, release build of run 023
base-digest:
	@test -n "$(BASE_BUILD)" || { echo "base-digest: BASE_BUILD is not set"; exit 2; }
	@mkdir -p $(BASE_DIGESTS)
	for level in tseq_slice tseq_top; do \
		LEVEL=$$level BUILD_DIR=$(BASE_BUILD)/$$level BASE_DB=$(BASE_BUILD)/$$level/13_final.odb \
			BASE_GDS=$(BASE_BUILD)/$$level/final.gds MODE=write DIGEST=$(BASE_DIGESTS)/$$level.digest \
			ORIGIN="$(BASE_ORIGIN)" $(call side_layout,flow/base_digest.tcl,$(R13)/base_digest_$$level.log) > /dev/null \
			|| { tail -5 $(R13)/base_digest_$$level.log; exit 1; }; \
	done

# the check refuses a base with one cell moved
test-base: $(SLICE)/13_final.odb $(SLICE)/final.gds
	@mkdir -p $(R13)/test_base
	@if LEVEL=tseq_slice BUILD_DIR=$(R13)/test_base BASE_DB=$(SLICE)/13_final.odb BASE_GDS=$(SLICE)/final.gds MODE=check \
		SPOIL=1 DIGEST=$(BASE_DIGESTS)/tseq_slice.digest $(call side_layout,flow/base_digest.tcl,$(R13)/test_base/spoiled.log) \
		> /dev/null; then echo "test-base: a moved cell was not refused"; exit 1; fi
	@grep -q 'base: the rebuilt 1.2 is not the signed-off base: instance_sha256' $(R13)/test_base/spoiled.log \
		|| { tail -3 $(R13)/test_base/spoiled.log; echo "test-base: refused for another reason"; exit 1; }
	@grep -h 'base:' $(R13)/test_base/spoiled.log | head -2

# $(call r13_stage,LEVEL,STAGE,SCRIPT,INPUTS,ENVIRONMENT): a stage of the change in the level's 1.3 folder
define r13_stage
$(R13)/$(1)/$(2).sum: $(3) $(4) flow/common.tcl flow/eco_common.tcl flow/metal_common.tcl flow/$(1)/settings.tcl \
		constraints/$(1).sdc FORCE
	$$(refresh_sum)
$(R13)/$(1)/$(2).odb: $(R13)/$(1)/$(2).sum
	@mkdir -p $(R13)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(R13)/$(1) $(5) $$(call layout,$(3),$(R13)/$(1)/logs/$(2).log) > /dev/null \
		|| (tail -30 $(R13)/$(1)/logs/$(2).log; exit 1)
endef

# the slice: the flags' gates and the feed of the clock buffer's rails, on the final 1.2 slice
$(eval $(call r13_stage,tseq_slice,12_eco,flow/metal_slice.tcl,$(SLICE)/13_final.odb $(SLICE)/final.gds \
	$(BASE_DIGESTS)/tseq_slice.digest,START_DB=$(SLICE)/13_final.odb BASE_GDS=$(SLICE)/final.gds \
	BASE_DIGEST=$(BASE_DIGESTS)/tseq_slice.digest))
$(eval $(call r13_stage,tseq_slice,13_final,flow/finish.tcl,$(R13_SLICE)/12_eco.odb))
$(R13_SLICE)/final.gds: $(R13_SLICE)/13_final.odb flow/stream.py
	$(call stream,tseq_slice,$(PLATFORM)/lef/fakeregfile_128x64.lef,,$(R13_SLICE))

# the slice's views for the top, one corner a session
R13_SLICE_VIEWS := $(R13_SLICE)/views/tseq_slice.lef $(foreach corner,slow typical fast,$(R13_SLICE)/views/tseq_slice_$(corner).lib)
$(R13_SLICE)/views.sum: $(R13_SLICE)/13_final.odb flow/views.tcl flow/common.tcl constraints/tseq_slice.sdc FORCE
	$(refresh_sum)
$(R13_SLICE_VIEWS) &: $(R13_SLICE)/views.sum
	@mkdir -p $(R13_SLICE)/views $(R13_SLICE)/logs
	for corner in slow typical fast; do \
		LEVEL=tseq_slice BUILD_DIR=$(R13_SLICE) CORNER=$$corner VIEWS_STAGE=13_final \
			$(call side_layout,flow/views.tcl,$(R13_SLICE)/logs/views_$$corner.log) > /dev/null || exit 1; \
	done
r13-slice: $(R13_SLICE)/final.gds $(R13_SLICE_VIEWS)

# the top: the interrupt, its enable, ID and IDCODE on the final 1.2 top, timed with the 1.3 slice's views
$(eval $(call r13_stage,tseq_top,12_eco,flow/metal_top.tcl,$(TOP)/13_final.odb $(TOP)/final.gds \
	$(BASE_DIGESTS)/tseq_top.digest $(R13_SLICE_VIEWS),START_DB=$(TOP)/13_final.odb BASE_GDS=$(TOP)/final.gds \
	BASE_DIGEST=$(BASE_DIGESTS)/tseq_top.digest SLICE_VIEWS=$(R13_SLICE)/views))
$(eval $(call r13_stage,tseq_top,13_final,flow/finish.tcl,$(R13_TOP)/12_eco.odb $(R13_SLICE_VIEWS),SLICE_VIEWS=$(R13_SLICE)/views))
$(R13_TOP)/final.gds: $(R13_TOP)/13_final.odb $(R13_SLICE)/final.gds flow/stream.py
	$(call stream,tseq_top,$(R13_SLICE)/views/tseq_slice.lef $(PLATFORM)/lef/fakeram7_64x256.lef \
		$(PLATFORM)/lef/fakeram_256x64.lef,$(R13_SLICE)/final.gds,$(R13_TOP))
r13-top: $(R13_TOP)/final.gds

# sign-off of release 1.3, one whole run at a time
signoff-slice-13: $(R13_SLICE)/final.gds $(R13_SLICE)/synth/tseq_slice.v $(R13_SRC)/patched $(MACRO_LIBS)
	signoff run signoff/tseq_slice_1_3.toml -j $(THREADS) $(SIGNOFF_FLAGS)
signoff-top-13: $(R13_TOP)/final.gds $(R13_TOP)/synth/tseq_top.v $(R13_SLICE_VIEWS) $(R13_SRC)/patched $(MACRO_LIBS)
	signoff run signoff/tseq_top_1_3.toml -j $(THREADS) $(SIGNOFF_FLAGS)

# the testbench on the patched RTL
R13_BENCH_FILES := $(addprefix $(R13_SRC)/,$(BENCH_FILES))
$(R13)/tb/obj/tseq_tb: $(R13_SRC)/patched
	$(call build_bench,$(R13_BENCH_FILES),$(@D))
r13-sim: $(R13)/tb/obj/tseq_tb
	@$(MAKE) --no-print-directory sim_runs BENCH_BINARY=$< BENCH_LOGS=$(R13)/tb BENCH_DESIGN=designs/tseq_top_1_3.json

# chain reports of the 1.3 levels, from their final databases, whose chains are those of 1.2
$(R13_SLICE)/reports/chains.sum: FORCE
	$(call content_sum,$(R13_SLICE)/13_final.odb flow/chain_report.tcl flow/chain_trace.tcl flow/common.tcl)
$(R13_SLICE)/reports/chains.tsv: $(R13_SLICE)/reports/chains.sum
	LEVEL=tseq_slice BUILD_DIR=$(R13_SLICE) STAGE=$(R13_SLICE)/13_final.odb RELEASE=1.3 TARGET="make r13-chains" \
		$(call side_layout,flow/chain_report.tcl,$(R13_SLICE)/logs/chains.log) > /dev/null \
		|| (tail -5 $(R13_SLICE)/logs/chains.log; exit 1)
$(R13_TOP)/reports/chains.sum: $(R13_SLICE)/reports/chains.tsv FORCE
	$(call content_sum,$(R13_TOP)/13_final.odb $(R13_SLICE)/reports/chains.tsv flow/chain_report.tcl flow/chain_trace.tcl \
		flow/common.tcl)
$(R13_TOP)/reports/chains.tsv: $(R13_TOP)/reports/chains.sum
	LEVEL=tseq_top BUILD_DIR=$(R13_TOP) STAGE=$(R13_TOP)/13_final.odb SLICE_REPORTS=$(R13_SLICE)/reports RELEASE=1.3 \
		TARGET="make r13-chains" SLICE_VIEWS=$(R13_SLICE)/views DOC=$(R13_TOP)/reports/chains.rst \
		$(call side_layout,flow/chain_report.tcl,$(R13_TOP)/logs/chains.log) > /dev/null \
		|| (tail -5 $(R13_TOP)/logs/chains.log; exit 1)
r13-chains: $(R13_TOP)/reports/chains.tsv
	@grep '^chains:' $(R13_SLICE)/logs/chains.log $(R13_TOP)/logs/chains.log
	@cmp -s $(SLICE)/reports/chains.tsv $(R13_SLICE)/reports/chains.tsv && cmp -s $(TOP)/reports/chains.tsv $(R13_TOP)/reports/chains.tsv \
		&& echo "chains: the 1.3 chains are those of 1.2" || { echo "chains: the 1.3 chains differ from 1.2's"; exit 1; }

# the project's checks, the views and the BIST and IR results on the 1.3 levels and the patched sources
R13_CHECKS := CHECKS_DIR=$(R13)/checks CHECK_SLICE=$(R13_SLICE) CHECK_TOP=$(R13_TOP) \
	CHECK_SLICE_START=$(SLICE)/1_floorplan.odb CHECK_SLICE_STITCHED=$(R13_SLICE)/13_final.odb \
	CHECK_TOP_STITCHED=$(R13_TOP)/13_final.odb CHECK_PKG=$(R13_SRC)/rtl/common/tseq_pkg.sv \
	CHECK_RTL="$(R13_TOP_RTL)" CHECK_BENCH="$(addprefix $(R13_SRC)/,$(CHECK_BENCH))" \
	SPARE_SLICE_USED=$(R13_SLICE)/reports/spares_used.tsv SPARE_TOP_USED=$(R13_TOP)/reports/spares_used.tsv
r13-checks: r13-chains $(R13_SRC)/patched
	$(MAKE) --no-print-directory checks $(R13_CHECKS)
r13-views: $(R13_SLICE)/13_final.odb $(R13_TOP)/13_final.odb $(R13_SLICE)/final.gds $(R13_TOP)/final.gds
	$(MAKE) --no-print-directory views-release VIEWS=$(R13)/views VIEWS_SLICE_IN=$(R13_SLICE) VIEWS_TOP_IN=$(R13_TOP) \
		VIEWS_CHAINS_STAGE=13_final \
		SPARE_SLICE_USED=$(R13_SLICE)/reports/spares_used.tsv SPARE_TOP_USED=$(R13_TOP)/reports/spares_used.tsv
r13-results: $(R13_SLICE)/final.v $(R13_TOP)/final.v
	$(MAKE) --no-print-directory bist-results ir-results $(R13_CHECKS) RESULTS_SLICE=$(R13_SLICE) RESULTS_TOP=$(R13_TOP) \
		RESULTS_DIR=$(R13)/results RESULTS_LOADS=$(R13)/checks RESULTS_SLICE_CONFIG=signoff/tseq_slice_1_3.toml \
		RESULTS_TOP_CONFIG=signoff/tseq_top_1_3.toml BIST_RELEASE=1.3

# the documents' pictures, of the 1.3 layouts
r13-pictures: $(R13_SLICE)/final.gds $(R13_TOP)/final.gds $(R13_SLICE_VIEWS)
	$(MAKE) --no-print-directory pictures PICTURE_SLICE=$(R13_SLICE) PICTURE_TOP=$(R13_TOP) VIEWS=$(R13)/views

views: r13-views

# the skew bounds of axi_aclk that the 1.3 top's views allow
r13-axi-skew:
	$(MAKE) --no-print-directory axi-skew test-axi-skew VIEWS=$(R13)/views VIEWS_TOP_IN=$(R13_TOP)

# a wrong metal edit must fail the gate-level run: IRQ_STATUS bit 4's clear term left on its cluster's tie, in a
# copy of the 1.3 top's netlist. the same run passes on the unspoiled netlist.
METAL := $(R13)/metal
METAL_RUN ?= +test=refuse
METAL_SPOIL ?= "IRQ_STATUS bit 4 clear" B
METAL_BENCH = $(CHECK_MODELS) $(METAL)/tseq_slice.v $(1) $(R13_SRC)/rtl/common/tseq_pkg.sv $(addprefix $(R13_SRC)/,$(CHECK_BENCH))
$(METAL)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	@OUTPUT=$@ yosys -q -c scripts/cell_models.tcl > /dev/null
$(METAL)/files.f: $(METAL)/cells.v $(R13_SLICE)/final.v $(R13_TOP)/final.v $(R13_TOP)/reports/spares_used.tsv scripts/spoil_spare.py \
		$(R13_SRC)/patched
	grep -E -v '$(SCAN_PHYSICAL)' $(R13_SLICE)/final.v > $(METAL)/tseq_slice.v
	grep -E -v '$(SCAN_PHYSICAL)' $(R13_TOP)/final.v > $(METAL)/tseq_top.v
	$(PYTHON) scripts/spoil_spare.py $(METAL)/tseq_top.v $(R13_TOP)/reports/spares_used.tsv $(METAL_SPOIL) \
		$(METAL)/tseq_top_spoiled.v
	printf '%s\n' $(METAL)/cells.v $(call METAL_BENCH,$(METAL)/tseq_top.v) > $@
	printf '%s\n' $(METAL)/cells.v $(call METAL_BENCH,$(METAL)/tseq_top_spoiled.v) > $(METAL)/spoiled.f
test-metal: $(METAL)/files.f
	@for netlist in files spoiled; do \
		timeout 900 $(call simulate,$(METAL)/$$netlist.f,tseq_tb,1) $(METAL_RUN) +period_ns=1.111 > $(METAL)/$$netlist.log 2>&1; \
		echo "simulator exit $$?" >> $(METAL)/$$netlist.log; \
		printf 'test-metal: %-8s %s\n' $$netlist "$$(grep -E '^BENCH (PASS|FAIL)' $(METAL)/$$netlist.log | tail -1)"; \
	done
	@grep -q '^BENCH PASS' $(METAL)/files.log || { tail -5 $(METAL)/files.log; echo "test-metal: the 1.3 top fails the run"; exit 1; }
	@grep -q '^BENCH FAIL' $(METAL)/spoiled.log && grep -m 2 '^ERROR' $(METAL)/spoiled.log \
		|| { tail -5 $(METAL)/spoiled.log; echo "test-metal: the spoiled edit was not caught"; exit 1; }
