# timing budget of the release 1.3 layouts with the core clock at 1.000 ns

ifeq ($(origin side_layout),undefined)
include tools/tools.mk
endif
PYTHON ?= python3

BUDGET_BUILD ?= build
BUDGET_OUT ?= build/budget
BUDGET_1G_PERIOD ?= 1000.0
BUDGET_1G_LEVELS := slice top flat
BUDGET_1G_MODES := func shift capture bist
BUDGET_1G_CORNERS := slow fast

# what the sessions read from the release build
BUDGET_1G_INPUTS := $(addprefix $(BUDGET_BUILD)/, \
	r13/tseq_slice/13_final.odb r13/tseq_slice/final.v r13/tseq_slice/final.spef \
	r13/tseq_top/13_final.odb r13/tseq_top/final.v r13/tseq_top/final.spef \
	$(foreach corner,$(BUDGET_1G_CORNERS),r13/tseq_slice/views/tseq_slice_$(corner).lib) \
	$(foreach level,tseq_slice_1_3 tseq_top_1_3,$(foreach code,SS FF,signoff/$(level)/parasitics/$(code).spef \
		$(foreach mode,$(BUDGET_1G_MODES),signoff/$(level)/timing/$(mode)/$(code)/sta.tsv))) \
	$(foreach macro,fakeregfile_128x64 fakeram7_64x256 fakeram_256x64,macros/$(macro).lib) \
	$(foreach mode,$(BUDGET_1G_MODES),$(foreach corner,$(BUDGET_1G_CORNERS),r13/checks/flat/$(mode)_$(corner).tsv)))

# one session for each level or the flat design, mode and corner
# study/ holds the sessions at the study's period, signed/ and check/ those at the signed-off period, by
# sign-off's reading and by the flat check's
budget_1g_sessions = $(foreach level,$(2),$(foreach mode,$(BUDGET_1G_MODES),$(foreach corner,$(BUDGET_1G_CORNERS),$(BUDGET_OUT)/$(1)/$(level)_$(mode)_$(corner).done)))
BUDGET_1G_STUDY := $(call budget_1g_sessions,study,$(BUDGET_1G_LEVELS))
BUDGET_1G_SIGNED := $(call budget_1g_sessions,signed,$(BUDGET_1G_LEVELS))
BUDGET_1G_CHECK := $(call budget_1g_sessions,check,flat)

.PHONY: budget-1g budget-1g-inputs

budget-1g-inputs:
	@missing=0; for file in $(BUDGET_1G_INPUTS); do \
		[ -r $$file ] || { echo "budget: $$file cannot be read"; missing=1; }; \
	done; exit $$missing

# $(call budget_1g_session,PERIOD,AS_CHECK)
define budget_1g_session
@mkdir -p $(@D)
@set -- $(subst _, ,$*); BUDGET_BUILD=$(BUDGET_BUILD) LEVEL=$$1 MODE=$$2 CORNER=$$3 PERIOD=$(1) AS_CHECK=$(2) OUT=$(@D) \
	$(call side_layout,scripts/budget_1g.tcl,$(@D)/$*.log) > $(@D)/$*.out 2>&1 \
	|| { echo "budget: session $* failed:"; grep -v '^\[WARNING' $(@D)/$*.out | tail -5; exit 1; }
@echo "budget: $(notdir $(@D)) $* done"
@touch $@
endef

$(BUDGET_OUT)/study/%.done: scripts/budget_1g.tcl | budget-1g-inputs
	$(call budget_1g_session,$(BUDGET_1G_PERIOD),0)
$(BUDGET_OUT)/signed/%.done: scripts/budget_1g.tcl | budget-1g-inputs
	$(call budget_1g_session,,0)
$(BUDGET_OUT)/check/%.done: scripts/budget_1g.tcl | budget-1g-inputs
	$(call budget_1g_session,,1)

# the func sessions take the clock shifts and slvt swaps that the slow corner and the slice chose
$(BUDGET_OUT)/study/slice_func_fast.done: $(BUDGET_OUT)/study/slice_func_slow.done
$(BUDGET_OUT)/study/top_func_slow.done: $(BUDGET_OUT)/study/slice_func_slow.done
$(BUDGET_OUT)/study/top_func_fast.done: $(BUDGET_OUT)/study/top_func_slow.done $(BUDGET_OUT)/study/slice_func_fast.done
$(BUDGET_OUT)/study/flat_func_slow.done: $(BUDGET_OUT)/study/slice_func_slow.done $(BUDGET_OUT)/study/top_func_slow.done
$(BUDGET_OUT)/study/flat_func_fast.done: $(BUDGET_OUT)/study/slice_func_fast.done $(BUDGET_OUT)/study/top_func_fast.done

# the summary fails on a missing or unreadable table and on a calibration off by more than a picosecond
budget-1g: $(BUDGET_1G_SIGNED) $(BUDGET_1G_CHECK) $(BUDGET_1G_STUDY)
	$(PYTHON) scripts/budget_1g.py $(BUDGET_BUILD) $(BUDGET_OUT)
