# the project's own checks of the targets that sign-off does not measure

CHECKS_DIR := build/checks
CHECK_SLICE := build/tseq_slice
CHECK_TOP := build/tseq_top

# inputs, the routed and extracted levels unless CHECK_STAGE=placed
ifeq ($(CHECK_STAGE),placed)
CHECK_SLICE_DB ?= $(CHECK_SLICE)/7_placed.odb
CHECK_TOP_DB ?= $(CHECK_TOP)/7_placed.odb
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/placed.def
CHECK_TOP_DEF ?= $(CHECK_TOP)/placed.def
CHECK_SLICE_NETLIST ?= $(CHECKS_DIR)/flat/placed/tseq_slice.v
CHECK_TOP_NETLIST ?= $(CHECKS_DIR)/flat/placed/tseq_top.v
CHECK_SLICE_SPEF ?= $(CHECKS_DIR)/flat/placed/tseq_slice.spef
CHECK_TOP_SPEF ?= $(CHECKS_DIR)/flat/placed/tseq_top.spef
CHECK_TREE ?= 0
else
CHECK_SLICE_DB ?= $(CHECK_SLICE)/13_final.odb
CHECK_TOP_DB ?= $(CHECK_TOP)/13_final.odb
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/final.def
CHECK_TOP_DEF ?= $(CHECK_TOP)/final.def
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/final.v
CHECK_SLICE_SPEF ?= $(CHECK_SLICE)/final.spef
CHECK_TOP_SPEF ?= $(CHECK_TOP)/final.spef
CHECK_TREE ?= 1
endif
CHECK_SLICE_START ?= $(CHECK_SLICE)/1_floorplan.odb
CHECK_SLICE_CHAINS ?= $(CHECK_SLICE)/reports/chains.tsv
CHECK_TOP_CHAINS ?= $(CHECK_TOP)/reports/chains.tsv
CHECK_SLICE_STITCHED ?= $(CHECK_SLICE)/8_chains.odb
CHECK_TOP_STITCHED ?= $(CHECK_TOP)/8_chains.odb
CHECK_MODES ?= func shift capture bist
CHECK_CORNERS ?= slow fast
MACROS := fakeregfile_128x64 fakeram7_64x256 fakeram_256x64
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PYTHON ?= python3

CHECK_RTL := rtl/common/tseq_pkg.sv $(filter-out rtl/common/tseq_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/slice/*.sv)) $(sort $(wildcard rtl/top/*.sv))
CHECK_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_128x64.sv
CHECK_BENCH := tb/tseq_tb_pkg.sv model/tseq_model_pkg.sv tb/tseq_axi_master.sv tb/tseq_tap_driver.sv tb/tseq_tb.sv
CHECK_PKG := rtl/common/tseq_pkg.sv
# revision cells by instance name, the first group the field (id or idcode) and the second the bit
REVISION_PATTERN ?= rev_(idcode|id)\w*\[(\d+)\]

CHECKS := macro-liberty bump-sources utilization layout-rules clock-tree slvt-share hold-buffers spares chain-balance \
	scan-shift loop-latency xcheck flat-timing north-budget power-loads

.PHONY: checks checks-start test-checks test-scan-shift test-spares test-flat-timing test-north-budget $(CHECKS)

# core period of the simulated runs, in ns
CORE_PERIOD_NS := 1.000

# each level's session, and what flat timing and power read
SLICE_ENV = CHECKS_DIR=$(CHECKS_DIR) CLOCKS_DIR=$(CHECKS_DIR)/clocks LEVEL=tseq_slice BUILD_DIR=$(CHECK_SLICE) STAGE=$(CHECK_SLICE_DB)
TOP_ENV = CHECKS_DIR=$(CHECKS_DIR) CLOCKS_DIR=$(CHECKS_DIR)/clocks LEVEL=tseq_top BUILD_DIR=$(CHECK_TOP) STAGE=$(CHECK_TOP_DB)
FLAT_ENV = LEVEL=tseq_top BUILD_DIR=$(CHECK_TOP) TREE=$(CHECK_TREE) TOP_NETLIST=$(CHECK_TOP_NETLIST) FOLDER=$(CHECKS_DIR)/flat \
	SLICE_NETLIST=$(CHECK_SLICE_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF)
TOP_ALONE_ENV = LEVEL=tseq_top BUILD_DIR=$(CHECK_TOP) SLICE_VIEWS=$(CHECK_SLICE)/views TREE=$(CHECK_TREE) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF)
POWER_ENV = TREE=$(CHECK_TREE) MACRO_LIBERTY=$(CHECKS_DIR)/macro_liberty
SPARE_ENV = PACKAGE=$(CHECK_PKG) REVISION_PATTERN='$(REVISION_PATTERN)'
# each level's list of used spares after a metal change (release 1.3), which the spare check holds the
# spares to and the spare list gives the use of
SPARE_SLICE_USED ?=
SPARE_TOP_USED ?=

# verdicts
# a check's script ends with 3 on a missed limit and with anything else on a fault. each run is recorded in
# verdicts.txt; a fault stops make, and a miss does too unless CHECK_KEEP_GOING is 1, as under checks.
define verdict
mkdir -p $(CHECKS_DIR)/logs; \
	$(2); status=$$?; \
	case $$status in 0) result=pass;; 3) result=miss;; *) result=error;; esac; \
	echo "$(1) $$result" >> $(CHECKS_DIR)/verdicts.txt; \
	if [ $$result = error ]; then echo "$(1): could not run"; exit 2; fi; \
	if [ $$result = miss ] && [ "$(CHECK_KEEP_GOING)" != 1 ]; then exit 1; fi
endef

# a layout session that shows only its script's report: $(call check_layout,SCRIPT,NAME,ENVIRONMENT)
# the session's whole log stays in logs/NAME.log, whose end is shown when the script could not run.
check_layout = rm -f $(CHECKS_DIR)/logs/$(2).txt; \
	$(3) CHECK_REPORT=$(CHECKS_DIR)/logs/$(2).txt $(call side_layout,$(1),$(CHECKS_DIR)/logs/$(2).log) > /dev/null; status=$$?; \
	cat $(CHECKS_DIR)/logs/$(2).txt 2> /dev/null; \
	case $$status in 0|3) ;; *) tail -3 $(CHECKS_DIR)/logs/$(2).log;; esac; (exit $$status)

# every check in order, misses recorded
.NOTPARALLEL: checks
checks: CHECK_KEEP_GOING = 1
checks: checks-start $(CHECKS)
	@echo; cat $(CHECKS_DIR)/verdicts.txt; ! grep -q ' miss$$' $(CHECKS_DIR)/verdicts.txt
checks-start:
	@mkdir -p $(CHECKS_DIR); rm -f $(CHECKS_DIR)/verdicts.txt

# SRAM Liberty without power
macro-liberty:
	@$(call verdict,macro-liberty,tclsh scripts/macro_liberty.tcl $(CHECKS_DIR)/macro_liberty $(PLATFORM_LIB) $(MACROS))

# bump feed points of the top
bump-sources:
	@$(call verdict,bump-sources,tclsh scripts/bump_sources.tcl $(CHECK_TOP_DEF) $(CHECK_SLICE_DEF) \
		$(CHECKS_DIR)/bumps/tseq_top_sources.toml)

# utilization of each level, and the slice's at its start
utilization:
	@$(call verdict,utilization slice,$(call check_layout,scripts/utilization.tcl,utilization_slice,$(SLICE_ENV)))
	@$(call verdict,utilization slice start,$(call check_layout,scripts/utilization.tcl,utilization_start,\
		CHECKS_DIR=$(CHECKS_DIR) LEVEL=tseq_slice BUILD_DIR=$(CHECK_SLICE) STAGE=$(CHECK_SLICE_START) START_PCT=53))
	@$(call verdict,utilization top,$(call check_layout,scripts/utilization.tcl,utilization_top,$(TOP_ENV)))

# keep-outs, macro orientation, pin sides, scan stitching and routing layers of each level
# utilization is left to its own check, since fill cells count in the floorplan's.
LAYOUT_RULES ?= keepouts macros pins scan layers
define layout_rules
rm -f $(CHECKS_DIR)/logs/$(2).txt; \
	$(1) FLOORPLAN_CHECKS="$(3)" $(call side_layout,flow/check_floorplan.tcl,$(CHECKS_DIR)/logs/$(2).log) \
		> $(CHECKS_DIR)/logs/$(2).txt 2>&1; \
	grep -e '^  ' -e ': FAIL' -e '^floorplan checks' $(CHECKS_DIR)/logs/$(2).txt; \
	if grep -q '^floorplan checks passed' $(CHECKS_DIR)/logs/$(2).txt; then (exit 0); \
	elif grep -q '^floorplan checks failed' $(CHECKS_DIR)/logs/$(2).txt; then (exit 3); \
	else tail -3 $(CHECKS_DIR)/logs/$(2).log; (exit 2); fi
endef
layout-rules:
	@$(call verdict,layout-rules slice,$(call layout_rules,$(SLICE_ENV),rules_slice,$(LAYOUT_RULES)))
	@$(call verdict,layout-rules top,$(call layout_rules,$(TOP_ENV),rules_top,$(LAYOUT_RULES)))

# skew and insertion delay after the tree; the top's check reads the slice's figures
clock-tree:
	@rm -f $(CHECKS_DIR)/clocks/tseq_slice.tsv
	@$(call verdict,clock-tree slice,$(call check_layout,scripts/clock_tree.tcl,clock_tree_slice,\
		$(SLICE_ENV) PARASITICS=$(CHECK_SLICE_SPEF)))
	@$(call verdict,clock-tree top,$(call check_layout,scripts/clock_tree.tcl,clock_tree_top,\
		$(TOP_ENV) PARASITICS=$(CHECK_TOP_SPEF) SLICE_CLOCKS=$(CHECKS_DIR)/clocks/tseq_slice.tsv))

# SLVT share of the cells
slvt-share:
	@$(call verdict,slvt-share slice,$(call check_layout,scripts/slvt_share.tcl,slvt_slice,$(SLICE_ENV)))
	@$(call verdict,slvt-share top,$(call check_layout,scripts/slvt_share.tcl,slvt_top,$(TOP_ENV)))

# hold buffers against the cell area
hold-buffers:
	@$(call verdict,hold-buffers slice,$(call check_layout,scripts/hold_buffers.tcl,hold_slice,$(SLICE_ENV)))
	@$(call verdict,hold-buffers top,$(call check_layout,scripts/hold_buffers.tcl,hold_top,$(TOP_ENV)))

# spare clusters, spare connections and revision cells
spares:
	@$(call verdict,spares slice,$(call check_layout,scripts/spare_check.tcl,spares_slice,$(SLICE_ENV) $(SPARE_ENV) \
		SPARE_USED=$(SPARE_SLICE_USED)))
	@$(call verdict,spares top,$(call check_layout,scripts/spare_check.tcl,spares_top,$(TOP_ENV) $(SPARE_ENV) \
		SPARE_USED=$(SPARE_TOP_USED)))

# chain balance, from the chain reports
chain-balance: $(CHECK_TOP_CHAINS) $(CHECK_SLICE_CHAINS)
	@$(call verdict,chain-balance,tclsh scripts/chain_balance.tcl $(CHECK_TOP_CHAINS) $(CHECK_TOP_STITCHED) \
		$(CHECK_SLICE_CHAINS) $(CHECK_SLICE_STITCHED))

# scan shift through every chain of the routed top and its slices, in the four-state simulator
# fill and tap cells have no function and are left out of the copies, which builds five times faster. the
# simulator starts a thread for every core that it sees, so it is held to SIDE_THREADS cores.
SCAN := $(CHECKS_DIR)/scan
SCAN_BENCH := tb/tseq_tap_driver.sv tests/cases/scan/tseq_scan_tb.sv
SCAN_PHYSICAL := ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]* \(\);
SCAN_TIMEOUT ?= 600
$(SCAN)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	@OUTPUT=$@ yosys -q -c scripts/cell_models.tcl > /dev/null
# $(call scan_shift,TOP_NETLIST,FOLDER,PLUSARGS)
define scan_shift
( mkdir -p $(2) && grep -E -v '$(SCAN_PHYSICAL)' $(1) > $(2)/tseq_top.v && \
	grep -E -v '$(SCAN_PHYSICAL)' $(CHECK_SLICE_NETLIST) > $(2)/tseq_slice.v && \
	printf '%s\n' $(SCAN)/cells.v $(CHECK_MODELS) $(2)/tseq_slice.v $(2)/tseq_top.v $(SCAN_BENCH) > $(2)/files.f || exit 2; \
	timeout $(SCAN_TIMEOUT) taskset --cpu-list 0-$$(($(SIDE_THREADS) - 1)) $(call simulate,$(2)/files.f,tseq_scan_tb,1) $(3) \
		> $(2)/shift.log 2>&1; \
	tclsh scripts/scan_shift.tcl $(2)/shift.log $$? $(CHECK_TOP_CHAINS) )
endef
scan-shift: $(SCAN)/cells.v $(CHECK_TOP_CHAINS)
	@$(call verdict,scan-shift,$(call scan_shift,$(CHECK_TOP_NETLIST),$(SCAN)))

# loop latency, from the testbench's loop run in the simulator
$(CHECKS_DIR)/loop/files.f: $(CHECK_RTL) $(CHECK_MODELS) $(CHECK_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) $(sort $(wildcard tb/cells/*.sv)) $(CHECK_BENCH) > $@
loop-latency: $(CHECKS_DIR)/loop/files.f
	@$(call verdict,loop-latency,$(call simulate,$<,tseq_tb,1) +test=loop > $(CHECKS_DIR)/loop/loop.log 2>&1; \
		tclsh scripts/loop_latency.tcl $(CHECKS_DIR)/loop/loop.log doc/loop.rst)

# four-state run of the top's RTL: no control output unknown after reset
# the simulator ends with 1 on any error, so the bench's own verdict line tells a miss from a fault.
XCHECK_BENCH := tests/cases/checks/xcheck/tseq_xcheck_tb.sv
define xcheck_run
$(call simulate,$(1),tseq_xcheck_tb,1) > $(2) 2>&1; \
	grep -m 5 -e 'is unknown' -e '^XCHECK' $(2); \
	if grep -q '^XCHECK PASS' $(2); then (exit 0); elif grep -q 'XCHECK FAIL' $(2); then (exit 3); else tail -5 $(2); (exit 2); fi
endef
$(CHECKS_DIR)/xcheck/files.f: $(CHECK_RTL) $(CHECK_MODELS) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MODELS) $(sort $(wildcard tb/cells/*.sv)) $(XCHECK_BENCH) > $@
xcheck: $(CHECKS_DIR)/xcheck/files.f
	@$(call verdict,xcheck,$(call xcheck_run,$<,$(CHECKS_DIR)/xcheck/xcheck.log))

# the register from which the top's port budgets count: $(call top_reference,MODE,CORNER,TABLE)
# the top alone, the slices as their timing views, read by sign-off's own timer. under the layout tool's
# timer, which lacks the inner commands that sign-off's at_mean_arrival uses, the proc falls back to a
# ranking of its own, which picked another clk register on the 1.3 layouts.
SIGNOFF_TIMER ?= openroad
# by default the register is the one that sign-off's own run of the top took in that mode and corner,
# read from its facts (REFERENCE_FROM=signoff); REFERENCE_FROM=session finds it in a session of its own,
# for a layout that sign-off has not read.
REFERENCE_FROM ?= signoff
SIGNOFF_TOP_TIMING ?= build/signoff/tseq_top/timing
ifeq ($(REFERENCE_FROM),signoff)
# the corner is a shell variable in the flat check's loop, so it is mapped to sign-off's folder by the shell
define top_reference
tclsh scripts/signoff_reference.tcl $(SIGNOFF_TOP_TIMING)/$(1)/$$(case $(2) in slow) echo SS;; *) echo FF;; esac)/sta.tsv $(3)
endef
else
define top_reference
rm -f $(CHECKS_DIR)/logs/reference_$(1)_$(2).txt; mkdir -p $(dir $(3)); \
	$(TOP_ALONE_ENV) MODE=$(1) CORNER=$(2) REFERENCE=$(3) CHECK_REPORT=$(CHECKS_DIR)/logs/reference_$(1)_$(2).txt \
		$(SIGNOFF_TIMER) -exit -no_init -no_splash -threads $(SIDE_THREADS) -log $(CHECKS_DIR)/logs/reference_$(1)_$(2).log \
		scripts/top_reference.tcl > /dev/null; status=$$?; \
	cat $(CHECKS_DIR)/logs/reference_$(1)_$(2).txt 2> /dev/null; \
	case $$status in 0) ;; *) tail -3 $(CHECKS_DIR)/logs/reference_$(1)_$(2).log; status=2;; esac; (exit $$status)
endef
endif

# flat timing of the top with the four slices' netlists and parasitics, every mode and corner
# placed databases have no extraction, so their netlists and estimated parasitics are written first. the
# layout's own files are never prerequisites here, so that a check cannot start the flow. the port budgets
# count from the register that sign-off's run of the top took in the same mode and corner.
flat-timing:
	@if [ "$(CHECK_STAGE)" = placed ]; then for level in tseq_slice tseq_top; do \
		LEVEL=$$level BUILD_DIR=build/$$level STAGE=build/$$level/7_placed.odb OUTPUT=$(CHECKS_DIR)/flat/placed/$$level \
			$(call side_layout,scripts/estimate_spef.tcl,$(CHECKS_DIR)/logs/estimate_$$level.log) > /dev/null || exit 2; \
	done; fi
	@for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
		( $(call verdict,flat-timing $$mode $$corner,\
			( $(call top_reference,$${mode},$${corner},$(CHECKS_DIR)/flat/reference_$${mode}_$$corner.tsv) ) && \
			( $(call check_layout,scripts/flat_timing.tcl,flat_$${mode}_$$corner,$(FLAT_ENV) SLICE_SPEF=$(CHECK_SLICE_SPEF) \
				MODE=$$mode CORNER=$$corner REFERENCE=$(CHECKS_DIR)/flat/reference_$${mode}_$$corner.tsv)) ) ) || exit $$?; \
	done; done

# the top's side of every north path of the slices, in func mode at the slow corner
north-budget:
	@$(call verdict,north-budget,( $(call top_reference,func,slow,$(CHECKS_DIR)/north/reference.tsv) ) && \
		( $(call check_layout,scripts/north_budget.tcl,north,$(TOP_ALONE_ENV) CHECKS_DIR=$(CHECKS_DIR) \
			REFERENCE=$(CHECKS_DIR)/north/reference.tsv)))

# power of the workload and BIST runs
# both runs are simulated on the two levels' netlists with the kit's cells, each twice: once stopped where its
# active window starts and once where it ends, so that the difference of the two activity files is the window.
POWER := $(CHECKS_DIR)/power
$(POWER)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	OUTPUT=$@ yosys -q -c scripts/cell_models.tcl
POWER_FILES = $(POWER)/cells.v $(CHECK_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_PKG) \
	$(CHECK_BENCH) scripts/power_window.sv
$(POWER)/obj/tseq_tb: $(POWER_FILES)
	verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MULTIDRIVEN -fno-gate --top-module tseq_tb $(POWER_FILES) -Mdir $(POWER)/obj -o tseq_tb -j $(SIDE_THREADS) \
		> $(POWER)/build.log 2>&1 || (tail -20 $(POWER)/build.log; exit 1)
$(POWER)/%_window.saif: $(POWER)/obj/tseq_tb scripts/saif_window.py
	for stop in start end; do \
		$(POWER)/obj/tseq_tb +test=$* +period_ns=$(CORE_PERIOD_NS) +power_run=$* +power_stop=$$stop +power_saif=$(POWER)/$*_$$stop.saif \
			+verilator+rand+reset+2 > $(POWER)/$*_$$stop.log 2>&1; \
		grep "^POWER WINDOW $$stop " $(POWER)/$*_$$stop.log || { tail -5 $(POWER)/$*_$$stop.log; exit 1; }; \
	done
	$(PYTHON) scripts/saif_window.py $(POWER)/$*_start.saif $(POWER)/$*_end.saif $@
power-loads: macro-liberty $(POWER)/workload_window.saif $(POWER)/bist_window.saif
	@$(call verdict,power-loads slice,$(call check_layout,scripts/power_loads.tcl,power_slice,$(SLICE_ENV) $(POWER_ENV) \
		PARASITICS=$(CHECK_SLICE_SPEF) SAIF_WORKLOAD=$(POWER)/workload_window.saif SAIF_BIST=$(POWER)/bist_window.saif \
		OUTPUT=$(POWER)/tseq_slice.tsv))
	@$(call verdict,power-loads top,$(call check_layout,scripts/power_loads.tcl,power_top,$(TOP_ENV) $(POWER_ENV) \
		PARASITICS=$(CHECK_TOP_SPEF) SAIF_WORKLOAD=$(POWER)/workload_window.saif SAIF_BIST=$(POWER)/bist_window.saif \
		OUTPUT=$(POWER)/tseq_top.tsv))
	@$(call verdict,power-loads summary,tclsh scripts/power_summary.tcl $(POWER)/tseq_slice.tsv $(POWER)/tseq_top.tsv \
		signoff/tseq_slice.limits.toml signoff/tseq_top.limits.toml $(POWER)/loads.txt)

# each check on a bad input, which it must fail with the message named
# $(call expect,CHECK,MESSAGE,COMMAND)
define expect
	@printf '%-14s ' $(1); output=$$( $(3) 2>&1 ); status=$$?; \
	if [ $$status -ne 0 ] && echo "$$output" | grep -q -e "$(2)"; then \
		echo "fails as it must: $$(echo "$$output" | grep -m 1 -e "$(2)")"; \
	else \
		echo "does not fail as it must (exit $$status)"; echo "$$output" | tail -5; exit 1; \
	fi
endef

BAD := $(CHECKS_DIR)/bad
UNRELATED := tests/cases/checks/power/unrelated.saif
test-checks: $(CHECKS_DIR)/xcheck/files.f test-scan-shift test-spares test-flat-timing test-north-budget
	@mkdir -p $(BAD)/liberty $(BAD)/xcheck $(BAD)/logs
	@head -n -12 $(PLATFORM_LIB)/fakeram_256x64.lib > $(BAD)/liberty/fakeram_256x64.lib
	$(call expect,macro-liberty,groups are not closed,tclsh scripts/macro_liberty.tcl $(BAD)/liberty_out $(BAD)/liberty fakeram_256x64)
	$(call expect,bump-sources,has no M9 straps,tclsh scripts/bump_sources.tcl tests/cases/checks/bumps/grid_without_m9.def \
		$(CHECK_SLICE_DEF) $(BAD)/sources.toml)
	$(call expect,utilization,starting utilization of tseq_slice is,LEVEL=tseq_slice BUILD_DIR=$(CHECK_SLICE) \
		STAGE=$(CHECK_SLICE)/7_placed.odb START_PCT=53 $(call side_layout,scripts/utilization.tcl,$(BAD)/logs/utilization.log))
	$(call expect,layout-rules,is outside,$(call layout_rules,$(SLICE_ENV),../bad/logs/rules,utilization))
	$(call expect,clock-tree,far spare flop .* ps from the register mean at,$(TOP_ENV) PARASITICS=$(CHECK_TOP_SPEF) \
		SLICE_CLOCKS=$(CHECKS_DIR)/clocks/tseq_slice.tsv SPOIL=spare $(call side_layout,scripts/clock_tree.tcl,$(BAD)/logs/clock_tree_spare.log))
	$(call expect,clock-tree,insertion delay is,$(SLICE_ENV) CLOCKS_DIR=$(BAD)/clocks PARASITICS=$(CHECK_SLICE_SPEF) SPOIL=1 \
		$(call side_layout,scripts/clock_tree.tcl,$(BAD)/logs/clock_tree.log))
	$(call expect,slvt-share,are SLVT,$(SLICE_ENV) SPOIL=1 $(call side_layout,scripts/slvt_share.tcl,$(BAD)/logs/slvt.log))
	$(call expect,hold-buffers,not under 8%,$(SLICE_ENV) SPOIL=1 $(call side_layout,scripts/hold_buffers.tcl,$(BAD)/logs/hold.log))
	$(call expect,chain-balance,over the shortest,tclsh scripts/chain_balance.tcl tests/cases/checks/chains/top_unbalanced.tsv - \
		tests/cases/checks/chains/slice.tsv -)
	@mkdir -p $(BAD)/chains; cp tests/cases/checks/chains/slice.tsv $(BAD)/chains/chains.tsv; echo stitched > $(BAD)/chains/stitched.odb
	@printf '%s  %s\n' 0000 $(BAD)/chains/stitched.odb > $(BAD)/chains/chains.sum
	$(call expect,chain-balance,was written from another,tclsh scripts/chain_balance.tcl tests/cases/checks/chains/top_unbalanced.tsv - \
		$(BAD)/chains/chains.tsv $(BAD)/chains/stitched.odb)
	$(call expect,loop-latency,over 6,tclsh scripts/loop_latency.tcl tests/cases/checks/loop/latency_seven.log doc/loop.rst)
	@sed '0,/state <= tseq_pkg::ST_IDLE;/{/state <= tseq_pkg::ST_IDLE;/d}' rtl/slice/tseq_vec_pointer.sv > $(BAD)/xcheck/tseq_vec_pointer.sv
	@sed 's|^rtl/slice/tseq_vec_pointer.sv$$|$(BAD)/xcheck/tseq_vec_pointer.sv|' $(CHECKS_DIR)/xcheck/files.f > $(BAD)/xcheck/files.f
	$(call expect,xcheck,evt_busy_o is unknown,$(call simulate,$(BAD)/xcheck/files.f,tseq_xcheck_tb,1))
	$(call expect,power-loads,of the pins have activity,$(SLICE_ENV) $(POWER_ENV) PARASITICS=$(CHECK_SLICE_SPEF) \
		SAIF_WORKLOAD=$(UNRELATED) SAIF_BIST=$(UNRELATED) OUTPUT=$(BAD)/power.tsv \
		$(call side_layout,scripts/power_loads.tcl,$(BAD)/logs/power.log))

# flat timing with the top's parasitics in the slices, and with a reference register that the netlists lack
FLAT_CASES := tests/cases/checks/flat
test-flat-timing:
	@mkdir -p $(BAD)/logs
	$(call expect,flat-timing,parasitics do not fit,$(FLAT_ENV) SLICE_SPEF=$(CHECK_TOP_SPEF) MODE=func CORNER=slow \
		REFERENCE=$(FLAT_CASES)/missing_reference.tsv $(call side_layout,scripts/flat_timing.tcl,$(BAD)/logs/flat_timing.log))
	$(call expect,flat-timing,is not in this netlist,$(FLAT_ENV) FOLDER=$(BAD)/flat SLICE_SPEF=$(CHECK_SLICE_SPEF) MODE=func \
		CORNER=slow REFERENCE=$(FLAT_CASES)/missing_reference.tsv \
		$(call side_layout,scripts/flat_timing.tcl,$(BAD)/logs/flat_reference.log))

# the north budget held to 100 ps, below every slice's top side
test-north-budget:
	@mkdir -p $(BAD)/logs
	@( $(call top_reference,func,slow,$(BAD)/north/reference.tsv) ) > /dev/null || exit 1
	$(call expect,north-budget,top side is over 100,$(TOP_ALONE_ENV) CHECKS_DIR=$(BAD) REFERENCE=$(BAD)/north/reference.tsv \
		NORTH_LIMIT=100 $(call side_layout,scripts/north_budget.tcl,$(BAD)/logs/north.log))

# the scan shift with one chain cut at a lockup latch, and with axi_aclk divided in shift
test-scan-shift: $(SCAN)/cells.v $(CHECK_TOP_CHAINS)
	@mkdir -p $(BAD)/scan
	@sed -f tests/cases/scan/cut_lockup.sed $(CHECK_TOP_NETLIST) > $(BAD)/scan/tseq_top.v
	$(call expect,scan-shift,is unknown at,$(call scan_shift,$(BAD)/scan/tseq_top.v,$(BAD)/scan/cut))
	$(call expect,scan-shift,does not return its pattern,$(call scan_shift,$(CHECK_TOP_NETLIST),$(BAD)/scan/divided,+axi_divided))

# the spare check passes each level, and misses on a copy with one cluster's NAND2 removed, one spare's input
# open and, at the top, one revision bit moved to its partner
# $(call spare_test,LEVEL,BUILD_DIR,DATABASE,MESSAGES)
define spare_test
	@mkdir -p $(BAD)/spares; rm -f $(BAD)/spares/$(1)_*.txt
	@LEVEL=$(1) BUILD_DIR=$(2) STAGE=$(3) CHECKS_DIR=$(BAD)/spares CHECK_REPORT=$(BAD)/spares/$(1)_good.txt $(SPARE_ENV) SPARE_USED= \
		$(call side_layout,scripts/spare_check.tcl,$(BAD)/spares/$(1)_good.log) > /dev/null \
		|| { cat $(BAD)/spares/$(1)_good.txt; echo "test-spares: the check does not pass $(3)"; exit 1; }
	@STAGE=$(3) OUTPUT=$(BAD)/spares/$(1)_spoiled.odb $(SPARE_ENV) \
		$(call side_layout,tests/cases/checks/spares/spoil.tcl,$(BAD)/spares/$(1)_spoil.log) > /dev/null \
		|| { tail -3 $(BAD)/spares/$(1)_spoil.log; exit 1; }
	@LEVEL=$(1) BUILD_DIR=$(2) STAGE=$(BAD)/spares/$(1)_spoiled.odb CHECKS_DIR=$(BAD)/spares CHECK_REPORT=$(BAD)/spares/$(1)_bad.txt \
		$(SPARE_ENV) SPARE_USED= $(call side_layout,scripts/spare_check.tcl,$(BAD)/spares/$(1)_bad.log) > /dev/null; status=$$?; \
	if [ $$status -ne 3 ]; then \
		echo "test-spares: the check ends with $$status on the spoiled $(1), not 3"; tail -3 $(BAD)/spares/$(1)_bad.log; exit 1; \
	fi; \
	echo "spares $(1): passes, and fails as it must on the spoiled copy:"; \
	for message in $(4); do \
		grep -m 1 -e "$$message" $(BAD)/spares/$(1)_bad.txt \
			|| { echo "test-spares: the spoiled $(1) lacks the miss \"$$message\""; cat $(BAD)/spares/$(1)_bad.txt; exit 1; }; \
	done
endef
test-spares:
	$(call spare_test,tseq_slice,$(CHECK_SLICE),$(CHECK_SLICE_DB),'nand2 of the' 'driven by nothing' 'odd number of inverters')
	$(call spare_test,tseq_top,$(CHECK_TOP),$(CHECK_TOP_DB),'nand2 of the' 'driven by nothing' 'the package sets' 'odd number of inverters')
