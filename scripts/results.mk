# BIST and IR results of the routed block, written as documents

RESULTS_SLICE ?= build/tseq_slice
RESULTS_TOP ?= build/tseq_top
RESULTS_DIR ?= build/results
RESULTS_CPUS ?= 0-$$(($(SIDE_THREADS) - 1))
BIST_DOC ?= doc/bist_results.rst
IR_DOC ?= doc/ir_results.rst
IR_PICTURE ?= doc/images/tseq_top_ir.png
RESULTS_SLICE_CONFIG ?= signoff/tseq_slice.toml
BIST_RELEASE ?= 2.0 base
RESULTS_TOP_CONFIG ?= signoff/tseq_top.toml

.PHONY: bist-results ir-results results-loads test-results

# BIST runs of the testbench on the routed top with the slice's netlist in its four instances
# the bench's verdict is judged by bist_results.py, so a run that ends is kept whatever its status. a run
# that is cut short leaves only its .new file, and runs again.
BIST_DIR := $(RESULTS_DIR)/bist
BIST_TIMEOUT ?= 900
BIST_FAULT_RUN = $(shell $(PYTHON) -c 'import json; print(next(run for run in json.load(open("designs/tseq_top.json"))["bench"]["plusargs"] if run.split()[0] == "+test=bist_fault"))')

$(BIST_DIR)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(@D)
	@OUTPUT=$@ yosys -q -c scripts/cell_models.tcl > /dev/null
$(BIST_DIR)/files.f: $(BIST_DIR)/cells.v $(RESULTS_SLICE)/final.v $(RESULTS_TOP)/final.v
	grep -E -v '$(SCAN_PHYSICAL)' $(RESULTS_TOP)/final.v > $(BIST_DIR)/tseq_top.v
	grep -E -v '$(SCAN_PHYSICAL)' $(RESULTS_SLICE)/final.v > $(BIST_DIR)/tseq_slice.v
	printf '%s\n' $(BIST_DIR)/cells.v $(CHECK_MODELS) $(BIST_DIR)/tseq_slice.v $(BIST_DIR)/tseq_top.v $(CHECK_PKG) \
		$(CHECK_BENCH) > $@

# $(call bist_run,LOG,PLUSARGS)
# the bench keeps the 1.111 ns period of release 1.3 unless told otherwise, so each run is given the core
# period, and its log opens with that period for the results script to hold it to.
define bist_run
echo "bench period_ns $(CORE_PERIOD_NS)" > $(1).new; \
	timeout $(BIST_TIMEOUT) taskset --cpu-list $(RESULTS_CPUS) $(call simulate,$(BIST_DIR)/files.f,tseq_tb,1) $(2) +period_ns=$(CORE_PERIOD_NS) \
	>> $(1).new 2>&1; echo "simulator exit $$?" >> $(1).new; mv $(1).new $(1)
endef
$(BIST_DIR)/bist.log: $(BIST_DIR)/files.f $(CHECK_MODELS) $(CHECK_BENCH)
	$(call bist_run,$@,+test=bist)
$(BIST_DIR)/bist_fault.log: $(BIST_DIR)/files.f $(CHECK_MODELS) $(CHECK_BENCH) designs/tseq_top.json
	$(call bist_run,$@,$(foreach word,$(filter-out +period_ns=%,$(BIST_FAULT_RUN)),'$(word)'))

bist-results: $(BIST_DIR)/bist.log $(BIST_DIR)/bist_fault.log
	$(PYTHON) scripts/bist_results.py $^ --output $(BIST_DOC) --release "$(BIST_RELEASE)"
	$(PYTHON) -m docutils --halt=warning $(BIST_DOC) /dev/null

# activity windows of both loads, made by the power check's own rules from these netlists
RESULTS_LOADS ?= $(CHECKS_DIR)
RESULTS_SAIF := $(RESULTS_LOADS)/power/workload_window.saif $(RESULTS_LOADS)/power/bist_window.saif
results-loads:
	taskset --cpu-list $(RESULTS_CPUS) $(MAKE) --no-print-directory CHECKS_DIR=$(RESULTS_LOADS) \
		CHECK_SLICE_NETLIST=$(RESULTS_SLICE)/final.v CHECK_TOP_NETLIST=$(RESULTS_TOP)/final.v $(RESULTS_SAIF)

# static drop of each level and load, the slice's first, since the top draws each slice at its power
IR_DIR := $(RESULTS_DIR)/ir
IR_ENV = SLICE_VIEWS=$(RESULTS_SLICE)/views MACRO_LIBERTY=$(BUILD)/macros \
	SAIF_WORKLOAD=$(RESULTS_LOADS)/power/workload_window.saif SAIF_BIST=$(RESULTS_LOADS)/power/bist_window.saif
IR_SLICE_ENV = LEVEL=tseq_slice BUILD_DIR=$(RESULTS_SLICE) STAGE=$(RESULTS_SLICE)/13_final.odb \
	PARASITICS=$(RESULTS_SLICE)/final.spef LIMITS=signoff/tseq_slice.limits.toml CONFIG=$(RESULTS_SLICE_CONFIG) \
	OUTPUT=$(IR_DIR)/tseq_slice.tsv
IR_TOP_ENV = LEVEL=tseq_top BUILD_DIR=$(RESULTS_TOP) STAGE=$(RESULTS_TOP)/13_final.odb \
	PARASITICS=$(RESULTS_TOP)/final.spef LIMITS=signoff/tseq_top.limits.toml CONFIG=$(RESULTS_TOP_CONFIG) \
	OUTPUT=$(IR_DIR)/tseq_top.tsv SLICE_TABLE=$(IR_DIR)/tseq_slice.tsv

# $(call ir_layout,NAME,ENVIRONMENT): a layout session that shows only the script's report
ir_layout = mkdir -p $(IR_DIR); rm -f $(IR_DIR)/$(1).txt; \
	$(2) CHECK_REPORT=$(IR_DIR)/$(1).txt taskset --cpu-list $(RESULTS_CPUS) \
		$(call side_layout,scripts/ir_results.tcl,$(IR_DIR)/$(1).log) > /dev/null; status=$$?; \
	cat $(IR_DIR)/$(1).txt 2> /dev/null; [ $$status -eq 0 ] || { tail -3 $(IR_DIR)/$(1).log; exit $$status; }

ir-results: results-loads $(MACRO_LIBS)
	@$(call ir_layout,tseq_slice,$(IR_ENV) $(IR_SLICE_ENV))
	@$(call ir_layout,tseq_top,$(IR_ENV) $(IR_TOP_ENV))
	$(PYTHON) scripts/ir_picture.py $(IR_DIR)/tseq_top.tsv $(IR_DIR)/tseq_top_outline.tsv $(IR_PICTURE)
	tclsh scripts/ir_results.tcl report $(IR_DIR)/tseq_slice.tsv $(IR_DIR)/tseq_top.tsv signoff/tseq_slice.limits.toml \
		signoff/tseq_top.limits.toml $(IR_DOC) $(patsubst doc/%,%,$(IR_PICTURE)) "make ir-results"
	$(PYTHON) -m docutils --halt=warning $(IR_DOC) /dev/null

# both result scripts on bad inputs, which they must refuse with the message named, and on good ones
CASES := tests/cases/results
TRIAL := $(RESULTS_DIR)/trial
test-results: $(MACRO_LIBS)
	@mkdir -p $(TRIAL)
	$(call expect,bist-results,cannot be read,$(PYTHON) scripts/bist_results.py $(CASES)/no_such.log $(CASES)/bist_fault.log \
		--output $(TRIAL)/bist.rst)
	$(call expect,bist-results,reports 11 macros,$(PYTHON) scripts/bist_results.py $(CASES)/bist_eleven_macros.log \
		$(CASES)/bist_fault.log --output $(TRIAL)/bist.rst)
	$(call expect,bist-results,cannot read the BIST line,$(PYTHON) scripts/bist_results.py $(CASES)/bist_unreadable_line.log \
		$(CASES)/bist_fault.log --output $(TRIAL)/bist.rst)
	$(call expect,bist-results,did not end with BENCH PASS,$(PYTHON) scripts/bist_results.py $(CASES)/bist_bench_fail.log \
		$(CASES)/bist_fault.log --output $(TRIAL)/bist.rst)
	$(call expect,bist-results,which +mem_fault does not name,$(PYTHON) scripts/bist_results.py $(CASES)/bist.log \
		$(CASES)/bist_fault_other_macro.log --output $(TRIAL)/bist.rst)
	$(call expect,bist-results,not at 1.000 ns,$(PYTHON) scripts/bist_results.py $(CASES)/bist_slow_clock.log \
		$(CASES)/bist_fault.log --output $(TRIAL)/bist.rst)
	$(call expect,bist-results,over 5.000,$(PYTHON) scripts/bist_results.py $(CASES)/bist_slow.log $(CASES)/bist_fault.log \
		--output $(TRIAL)/bist.rst)
	$(call expect,ir-results,over its share,tclsh scripts/ir_results.tcl report $(CASES)/ir_slice.tsv $(CASES)/ir_top_high.tsv \
		signoff/tseq_slice.limits.toml signoff/tseq_top.limits.toml $(TRIAL)/ir.rst images/none.png "make test-results")
	$(call expect,ir-results,of the pins have activity,$(IR_ENV) $(IR_SLICE_ENV) SAIF_WORKLOAD=$(UNRELATED) \
		OUTPUT=$(TRIAL)/ir_slice.tsv taskset --cpu-list $(RESULTS_CPUS) $(call side_layout,scripts/ir_results.tcl,$(TRIAL)/ir_slice.log))
	$(PYTHON) scripts/bist_results.py $(CASES)/bist.log $(CASES)/bist_fault.log --output $(TRIAL)/bist.rst \
		--target "make test-results"
	$(PYTHON) -m docutils --halt=warning $(TRIAL)/bist.rst /dev/null
	tclsh scripts/ir_results.tcl report $(CASES)/ir_slice.tsv $(CASES)/ir_top.tsv signoff/tseq_slice.limits.toml \
		signoff/tseq_top.limits.toml $(TRIAL)/ir.rst images/none.png "make test-results"
	$(PYTHON) -m docutils --halt=warning $(TRIAL)/ir.rst /dev/null
