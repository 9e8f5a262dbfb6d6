# Commands and options of the synthesis, layout and equivalence tools

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/netsim.mk

# Synthesis
# gatesyn reads its inputs from the environment in tools/synth.tcl. The
# leakage price keeps SLVT below its share of the cells.
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.1

synthesize = env SYNTH_TOP='$(TOP)' \
	SYNTH_FILES='$(RTL_FILES)' \
	SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_PARAMETERS='$(RTL_PARAMETERS)' \
	SYNTH_UNITS='$(UNIT_MODULES)' \
	SYNTH_RESETS='$(RESET_PORTS)' \
	SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' \
	SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	SYNTH_WIRE_RC='$(WIRE_RC)' \
	SYNTH_DONT_USE='$(DONT_USE)' \
	SYNTH_SDC='$(SDC_FUNC)' \
	SYNTH_SDC_DIRS='$(SIGNOFF_HOME)' \
	SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	SYNTH_OUT='$(1)' \
	gatesyn --run-record $(1)/run.json $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(1)/synth.log

# Layout
# The flow runs its stages in laypnr, which takes OpenROAD's commands and
# variables and writes databases that only it reads.
PNR_EXE := $(shell command -v laypnr)
FLOW_TOOL_VARIABLES = OPENROAD_EXE=$(PNR_EXE)

# Equivalence
# eqcheck refuses paths through links and inputs in its working folder, so it
# runs in the real folder $(1) with its inputs one level below. $(2) is the
# netlist to prove. The reference has no scan outputs, and the netlist's copy
# keeps them as inner wires. The clocks are asynchronous, so the pulse rule is
# off and crossings are left to sign-off's own check.
EQUIV_WALL_SECONDS ?= 1800
comma := ,
space := $(subst ,, )
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(1))))

define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$(TOP)'
verilog_design2_top: '$(TOP)'
liberty_files: [$(call quoted_list,$(SLOW_LIBS) $(MACRO_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_dsp', 'clk_reg']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_dsp_n: 0, rst_reg_n: 0}
reset_cycles: 8
hints: ['in/stages']
threads: 4
budget_rss_gb: 12
budget_wall_s: $(EQUIV_WALL_SECONDS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

define inner_scan_outputs
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
rest = re.sub(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out;", r"wire\1 scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ");" + rest)
endef
export inner_scan_outputs

prove_equivalence = $(shell mkdir -p $(1))$(file >$(1)/job.yaml,$(equivalence_job)) \
	rm -rf $(1)/in $(1)/report.json $(1)/eqcheck.log && mkdir -p $(1)/in && \
	gatesyn ref --top $(TOP) $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
		$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(1)/in/reference.v $(RTL_FILES) && \
	python3 -c "$$inner_scan_outputs" $(2) $(1)/in/netlist.v && \
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages && \
	cd $$(realpath $(1)) && eqcheck --config job.yaml
