# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref

# PLACE AND ROUTE
PNR = laypnr -exit
export FLOW_HOOKS = tools/hooks

# SIMULATION
SIMULATE = poppy sim
# Netlists run without the cell models' timing blocks, which hold only zero delays.
SIMULATE_NETLIST_OPTIONS = -nospecify --threads 2 --build-threads 2
# Long RTL runs that go side by side with others keep to four threads.
SIMULATE_PINNED_OPTIONS = --threads 4 --build-threads 4

# EQUIVALENCE
EQUIV = eqcheck

# EQUIVALENCE JOB
# $(1) folder that holds the job, $(2) reference, $(3) netlist.
# An X of the reference may take either value, as in the sign-off equivalence check. The
# reference reads X where u_interp indexes past its seven history words, which no state
# after reset reaches, and with X left free the search ends undecided.
define equiv_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(2)', '$(2).boxes']" \
	  "  - ['$(3)', '$(2).boxes']" \
	  "verilog_design1_top: '$(DESIGN_TOP)'" \
	  "verilog_design2_top: '$(DESIGN_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_host]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: report.json" \
	  > $(1)/job.yaml
endef
