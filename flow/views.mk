# hand-off views of both levels
# they are written from the routed levels, or from copies named by VIEWS_SLICE_IN and VIEWS_TOP_IN, into
# VIEWS; the top's views read the slice's from there. stamps, logs and reports go to VIEWS/logs.
VIEWS ?= $(BUILD)/views
VIEWS_SLICE_IN ?= $(SLICE)
VIEWS_TOP_IN ?= $(TOP)
VIEW_MODES := func shift capture bist
VIEW_LOGS := $(VIEWS)/logs
# the database whose chains the chain lists trace
VIEWS_CHAINS_STAGE ?= 8_chains

.PHONY: views views-release views-tseq_slice views-tseq_top test-views

# $(call view_layout,LEVEL,INPUT,SCRIPT,LOG,ENVIRONMENT,NAME): one session of the layout tool and its time
define view_layout
	@mkdir -p $(VIEWS)/$(1) $(VIEW_LOGS)/$(1)
	@start=$$(date +%s.%N); \
	LEVEL=$(1) BUILD_DIR=$(2) SLICE_VIEWS=$(VIEWS)/tseq_slice VIEWS_OUT=$(VIEWS)/$(1) VIEWS_REPORTS=$(VIEW_LOGS)/$(1) \
		VIEWS_STAGE=13_final $(5) $(call side_layout,$(3),$(VIEW_LOGS)/$(1)/$(4).log) > /dev/null \
		|| { tail -20 $(VIEW_LOGS)/$(1)/$(4).log; rm -f $@ $<; exit 1; }; \
	echo "$$start $$(date +%s.%N)" | awk '{ printf "views: %-34s %5.1f s\n", "$(6)", $$2 - $$1 }'
endef

# $(call level_views,LEVEL,INPUT,SLICE_TIMING,SLICE_CHAINS,USED): every view of one level
# SLICE_TIMING and SLICE_CHAINS are the slice's views that the top reads, empty for the slice. USED is the
# level's list of used spares after a metal change (SPARE_SLICE_USED or SPARE_TOP_USED), or empty.
define level_views
$(VIEW_LOGS)/$(1)/gds.sum: $(2)/final.gds FORCE
	$$(refresh_sum)
$(VIEWS)/$(1)/$(1).gds: $(VIEW_LOGS)/$(1)/gds.sum
	@mkdir -p $$(@D)
	cp $(2)/final.gds $$@

$(VIEW_LOGS)/$(1)/timing.sum: $(2)/13_final.odb flow/views.tcl flow/common.tcl flow/$(1)/settings.tcl \
		constraints/$(1).sdc $(3) FORCE
	$$(refresh_sum)
$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1)_slow.lib &: $(VIEW_LOGS)/$(1)/timing.sum
	$$(call view_layout,$(1),$(2),flow/views.tcl,views_slow,CORNER=slow,$(1) LEF and slow Liberty)
$(VIEWS)/$(1)/$(1)_typical.lib: $(VIEW_LOGS)/$(1)/timing.sum
	$$(call view_layout,$(1),$(2),flow/views.tcl,views_typical,CORNER=typical,$(1) typical Liberty)
$(VIEWS)/$(1)/$(1)_fast.lib: $(VIEW_LOGS)/$(1)/timing.sum
	$$(call view_layout,$(1),$(2),flow/views.tcl,views_fast,CORNER=fast,$(1) fast Liberty)

$(VIEW_LOGS)/$(1)/parasitics.sum: $(2)/13_final.odb flow/views_parasitics.tcl flow/common.tcl \
		flow/$(1)/settings.tcl FORCE
	$$(refresh_sum)
$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_rcmax.spef $(VIEWS)/$(1)/$(1)_rcmin.spef &: $(VIEW_LOGS)/$(1)/parasitics.sum
	$$(call view_layout,$(1),$(2),flow/views_parasitics.tcl,parasitics,,$(1) netlist and SPEF)

$(VIEW_LOGS)/$(1)/constraints.sum: $(2)/13_final.odb flow/views_sdc.tcl flow/common.tcl flow/$(1)/settings.tcl \
		constraints/$(1).sdc /opt/signoff/sdc.tcl $(3) FORCE
	$$(refresh_sum)

$(VIEW_LOGS)/$(1)/chains.sum: $(2)/$(VIEWS_CHAINS_STAGE).odb $(VIEWS)/$(1)/$(1).v flow/views_chains.tcl flow/chain_trace.tcl \
		flow/common.tcl flow/$(1)/settings.tcl constraints/$(1).sdc $(4) FORCE
	$$(refresh_sum)
$(VIEWS)/$(1)/scan_chains/chains.tsv: $(VIEW_LOGS)/$(1)/chains.sum
	$$(call view_layout,$(1),$(2),flow/views_chains.tcl,chains,CHAINS_STAGE=$(VIEWS_CHAINS_STAGE),$(1) chain lists)

$(VIEW_LOGS)/$(1)/spares.sum: $(2)/13_final.odb flow/views_spares.tcl flow/chain_trace.tcl flow/common.tcl \
		flow/$(1)/settings.tcl constraints/$(1).sdc $(3) $(5) FORCE
	$$(refresh_sum)
$(VIEWS)/$(1)/spares.tsv: $(VIEW_LOGS)/$(1)/spares.sum
	$$(call view_layout,$(1),$(2),flow/views_spares.tcl,spares,REVISION_PATTERN='$$(REVISION_PATTERN)' SPARE_USED=$(5),$(1) spare list)

views-$(1): $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).lef \
	$(foreach corner,slow typical fast,$(VIEWS)/$(1)/$(1)_$(corner).lib) \
	$(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_rcmax.spef $(VIEWS)/$(1)/$(1)_rcmin.spef \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) $(VIEWS)/$(1)/scan_chains/chains.tsv \
	$(VIEWS)/$(1)/spares.tsv
endef

# $(call same_slack,PROJECT,CHECK,FILE): every endpoint's slack at both corners alike in the reports
# PROJECT_CORNER.end and CHECK_CORNER.end, or FILE is removed
define same_slack
for corner in slow fast; do \
		cmp -s $(1)_$$corner.end $(2)_$$corner.end || { \
			echo "views: $(strip $(3)) times the level otherwise than its constraints at $$corner:"; \
			diff $(1)_$$corner.end $(2)_$$corner.end | head -6; rm -f $(strip $(3)); exit 1; }; \
	done
endef

# $(call mode_constraints,LEVEL,INPUT,MODE): the constraints of one mode as the timer writes them
# a second session reads the file back alone, and every endpoint's slack at both corners must be the same
# as with the project's constraints.
define mode_constraints
$(VIEWS)/$(1)/$(1)_$(3).sdc: $(VIEW_LOGS)/$(1)/constraints.sum
	$$(call view_layout,$(1),$(2),flow/views_sdc.tcl,sdc_$(3),MODE=$(3),$(1) $(3) SDC)
	$$(call view_layout,$(1),$(2),flow/views_sdc.tcl,sdc_$(3)_check,MODE=$(3) CHECK_SDC=$$@,$(1) $(3) SDC read back)
	@$$(call same_slack,$(VIEW_LOGS)/$(1)/$(1)_$(3)_project,$(VIEW_LOGS)/$(1)/$(1)_$(3)_check,$$@)
endef

SLICE_TIMING_VIEWS := $(VIEWS)/tseq_slice/tseq_slice.lef \
	$(foreach corner,slow typical fast,$(VIEWS)/tseq_slice/tseq_slice_$(corner).lib)
$(eval $(call level_views,tseq_slice,$(VIEWS_SLICE_IN),,,$(SPARE_SLICE_USED)))
$(eval $(call level_views,tseq_top,$(VIEWS_TOP_IN),$(SLICE_TIMING_VIEWS),$(VIEWS)/tseq_slice/scan_chains/chains.tsv,$(SPARE_TOP_USED)))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,tseq_slice,$(VIEWS_SLICE_IN),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call mode_constraints,tseq_top,$(VIEWS_TOP_IN),$(mode))))

# the views of the release
views-release: views-tseq_slice views-tseq_top
views: views-release

# the views' own checks, each on a bad input that it must refuse: the slice's func constraints without the
# scan enable's case analysis, which time the slice otherwise, and a final netlist without one scan flop
VIEW_BAD := $(VIEW_LOGS)/bad
test-views: $(VIEWS)/tseq_slice/tseq_slice_func.sdc $(VIEWS)/tseq_slice/tseq_slice.v
	@mkdir -p $(VIEW_BAD)
	@grep -v '^set_case_analysis 0 \[get_ports {scan_en_i}\]' $(VIEWS)/tseq_slice/tseq_slice_func.sdc \
		> $(VIEW_BAD)/tseq_slice_func.sdc
	@LEVEL=tseq_slice BUILD_DIR=$(VIEWS_SLICE_IN) VIEWS_OUT=$(VIEW_BAD) VIEWS_REPORTS=$(VIEW_BAD) MODE=func \
		CHECK_SDC=$(VIEW_BAD)/tseq_slice_func.sdc \
		$(call side_layout,flow/views_sdc.tcl,$(VIEW_BAD)/sdc_func_check.log) > /dev/null
	@if ( $(call same_slack,$(VIEW_LOGS)/tseq_slice/tseq_slice_func_project,$(VIEW_BAD)/tseq_slice_func_check,\
		$(VIEW_BAD)/tseq_slice_func.sdc) ); then \
		echo "test-views: the read-back check passed constraints without the scan enable's case analysis"; exit 1; \
	fi
	@echo "test-views: the read-back check fails as it must"
	@sed '0,/^ SDFH/{/^ SDFH/d}' $(VIEWS)/tseq_slice/tseq_slice.v > $(VIEW_BAD)/tseq_slice.v
	@if LEVEL=tseq_slice BUILD_DIR=$(VIEWS_SLICE_IN) VIEWS_OUT=$(VIEW_BAD) FINAL_NETLIST=$(VIEW_BAD)/tseq_slice.v \
		$(call side_layout,flow/views_chains.tcl,$(VIEW_BAD)/chains.log) > /dev/null; then \
		echo "test-views: the chain lists were written against a netlist that lacks one of their flops"; exit 1; \
	fi
	@grep -q 'is not in the final netlist' $(VIEW_BAD)/chains.log || { tail -3 $(VIEW_BAD)/chains.log; exit 1; }
	@echo "test-views: the chain lists fail as they must:" \
		"$$(grep -m 1 -o '[^ ]* of the chains is not in the final netlist' $(VIEW_BAD)/chains.log)"

# the skew between axi_aclk and clk that the top's views allow at its pins, by the hold slack between the two
# clocks at each corner, a session a corner (Integration Notes, section Clocks)
# the views are not prerequisites, so that the measurement cannot start the flow: make views first.
AXI_SKEW := $(VIEW_LOGS)/tseq_top/axi_skew
.PHONY: axi-skew
axi-skew:
	@mkdir -p $(AXI_SKEW)
	@for corner in slow fast; do \
		rm -f $(AXI_SKEW)/$$corner.tsv; \
		LEVEL=tseq_top BUILD_DIR=$(VIEWS_TOP_IN) SLICE_VIEWS=$(VIEWS)/tseq_slice VIEWS_DIR=$(VIEWS) CORNER=$$corner \
			OUTPUT=$(AXI_SKEW)/$$corner.tsv $(call side_layout,scripts/axi_skew.tcl,$(AXI_SKEW)/$$corner.log) > /dev/null; \
		status=$$?; grep -E '^(slow|fast) |^axi_skew: ' $(AXI_SKEW)/$$corner.log; \
		[ $$status -eq 0 ] && [ -s $(AXI_SKEW)/$$corner.tsv ] || { echo "axi-skew: $$corner did not run (exit $$status)"; exit 2; }; \
	done

# the measurement on a bad input that it must refuse: func constraints with every path between the two
# clocks false, which leave nothing to measure
AXI_SKEW_BAD := $(AXI_SKEW)/bad
.PHONY: test-axi-skew
test-axi-skew:
	@rm -rf $(AXI_SKEW_BAD) && mkdir -p $(AXI_SKEW_BAD)/tseq_top
	@ln -s $(abspath $(VIEWS)/tseq_slice) $(AXI_SKEW_BAD)/tseq_slice
	@for file in tseq_top.v tseq_top_rcmax.spef tseq_top_rcmin.spef; do \
		ln -s $(abspath $(VIEWS)/tseq_top/$$file) $(AXI_SKEW_BAD)/tseq_top/$$file; done
	@cp $(VIEWS)/tseq_top/tseq_top_func.sdc $(AXI_SKEW_BAD)/tseq_top/
	@printf '%s\n' 'set_false_path -from [get_clocks clk] -to [get_clocks axi_clk]' \
		'set_false_path -from [get_clocks axi_clk] -to [get_clocks clk]' >> $(AXI_SKEW_BAD)/tseq_top/tseq_top_func.sdc
	@if LEVEL=tseq_top BUILD_DIR=$(VIEWS_TOP_IN) SLICE_VIEWS=$(AXI_SKEW_BAD)/tseq_slice VIEWS_DIR=$(AXI_SKEW_BAD) CORNER=fast \
		OUTPUT=$(AXI_SKEW_BAD)/fast.tsv $(call side_layout,scripts/axi_skew.tcl,$(AXI_SKEW_BAD)/fast.log) > /dev/null; then \
		echo "test-axi-skew: the measurement ran on constraints with no path between clk and axi_clk"; exit 1; \
	fi
	@grep -q '^axi_skew: ERROR: no path from clk to axi_clk at fast' $(AXI_SKEW_BAD)/fast.log || \
		{ echo "test-axi-skew: the measurement failed otherwise than expected:"; tail -5 $(AXI_SKEW_BAD)/fast.log; exit 1; }
	@echo "test-axi-skew: the measurement refuses constraints with no path between the clocks, as it must"
