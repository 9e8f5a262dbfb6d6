# Commands and options of the synthesis, layout and equivalence tools

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(TOOLS_DIR)/netsim.mk
include $(TOOLS_DIR)/unknown_start.mk

# Synthesis
# gatesyn reads its inputs from the environment in tools/synth.tcl. The
# leakage price keeps SLVT below its share of the cells.
SYNTH_THREADS ?= 8
SYNTH_LEAK_PRICE ?= 0.1

synthesize = env SYNTH_TOP='$(TOP)' \
	SYNTH_FILES='$(or $(2),$(RTL_FILES))' \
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
# netlist to prove, or a layout database that is written out as one first.
# The reference has no scan outputs, and the netlist's copy keeps them as
# inner wires and loses its tap, fill and decap cells. The clocks are
# asynchronous, so the pulse rule is off and crossings are left to sign-off's
# own check.
EQUIV_WALL_SECONDS ?= 600
EQUIV_THREADS ?= 3
EQUIV_HINTS ?= 'in/stages'
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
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
hints: [$(EQUIV_HINTS)]
threads: $(EQUIV_THREADS)
budget_rss_gb: 12
budget_wall_s: $(EQUIV_WALL_SECONDS)
report_json: 'report.json'
log_file: 'eqcheck.log'
endef

prove_equivalence = $(shell mkdir -p $(1))$(file >$(1)/job.yaml,$(equivalence_job)) \
	rm -rf $(1)/in $(1)/layout.v $(1)/report.json $(1)/eqcheck.log && mkdir -p $(1)/in && \
	gatesyn ref --top $(TOP) $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
		$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
		-o $(1)/in/reference.v $(RTL_FILES) && \
	$(if $(filter %.odb,$(2)),$(FLOW_AFTER_SYNTH) run NUM_CORES=$(EQUIV_THREADS) \
		RUN_SCRIPT=$(abspath $(TOOLS_DIR)/equiv_netlist.tcl) RUN_LOG_NAME_STEM=netlist LOG_DIR=$(abspath $(1)) \
		EQUIV_DATABASE=$(abspath $(2)) EQUIV_VERILOG=$(abspath $(1))/layout.v && ) \
	python3 $(TOOLS_DIR)/equiv_netlist.py --top $(TOP) --inner scan_out $(foreach lef,$(CELL_LEFS),--lef $(lef)) \
		$(if $(filter %.odb,$(2)),$(1)/layout.v,$(2)) $(1)/in/netlist.v && \
	cp -r $(EQUIV_STAGES) $(1)/in/stages && \
	cd $$(realpath $(1)) && eqcheck --config job.yaml

# Hints for a netlist that a metal ECO changed: the base synthesis stages with
# the condition $(3) gated by the complement of register $(4), as the patch
# does, in each stage. $(5) is the flag register that the condition sets.
# The hints are only a guide, so a wrong gate leaves the proof open and never
# passes it.
eco_stages = python3 $(TOOLS_DIR)/eco_stages.py --condition $(3) --qualifier $(4) --flag $(5) $(1) $(2)

# A case that the proof must reject ends in a difference at an output that
# starts with $(2), not in no answer or a refused input.
equivalence_refuted = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	differences = report["comparison"]["differences"]; \
	print(report["verdict"], report["exit_code"], [difference["golden"] for difference in differences]); \
	sys.exit(not (report["exit_code"] == 1 and differences and differences[0]["golden"].startswith(sys.argv[2])))' \
	$(1)/report.json $(2)

# The copy for the proof must refuse a tap cell that has a connection.
refuse_connected_tap = ! python3 $(TOOLS_DIR)/equiv_netlist.py --top $(TOP) --inner scan_out \
	$(foreach lef,$(CELL_LEFS),--lef $(lef)) $(1) $(2) 2> $(2).log && \
	grep -q 'physical-only instance with a connection' $(2).log

# Registers whose next state differs between two synthesized netlists, with
# registers paired by name. The proof that the others agree ran out of its
# budget after 14 minutes, so the list names what differs and no more. $(1)
# is the folder, $(2) the older netlist with its synthesis folder's stages
# in $(3), and $(4) the newer one.
NETLIST_COMPARE_SECONDS ?= 1200
netlist_compare = rm -rf $(1) && mkdir -p $(1)/in$(file >$(1).job.yaml,$(equivalence_job)) && \
	sed -e 's/^budget_wall_s: .*/budget_wall_s: $(NETLIST_COMPARE_SECONDS)/' -e 's/^threads: .*/threads: 4/' \
		$(1).job.yaml > $(1)/job.yaml && \
	cp $(2) $(1)/in/reference.v && cp $(4) $(1)/in/netlist.v && cp -r $(3)/stages $(1)/in/stages && \
	echo '/* no boxes */' > $(1)/in/reference.v.boxes && \
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1 || true; } && \
	python3 -c 'import json; report = json.load(open("report.json")); \
		failing = report.get("diagnosis", {}).get("failing", []); \
		print("\n".join(point["golden"].split("$$")[0] for point in failing))' > changed.txt
