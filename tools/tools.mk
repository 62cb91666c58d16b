# The team's tools: how each step is run

# synthesis: gatesyn with the Tcl script beside this file
SYNTH_VERSION_CMD = gatesyn --version
define synthesize
SYNTH_TOP='$(DESIGN)' SYNTH_THREADS='$(THREADS)' SYNTH_TECH_LEF='$(TECH_LEF)' \
SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
SYNTH_CLOCK_GATE='$(CLOCK_GATE_CELL)' SYNTH_SOURCES='$(RTL_SOURCES)' \
SYNTH_SDC='$(FLOW_SDC)' SYNTH_SDC_DIR='$(SDC_INCLUDE_DIR)' \
SYNTH_STAGES='$(1)/stages' SYNTH_NETLIST='$(1)/$(DESIGN).v' \
gatesyn tools/synth.tcl > $(1)/synth.log 2>&1
endef

# place and route: laypnr under the make flow, which calls it in place of openroad
PNR_EXE := $(shell command -v laypnr)
PNR_VERSION_CMD = laypnr -version

# simulation and equivalence
SIM_EXE := $(shell command -v poppy)
EQUIV_EXE := $(shell command -v eqcheck)

# equivalence of the placed netlist with the RTL
include tools/eqcheck.mk

# Clock tree options of laypnr's own, appended to the flow's CTS_ARGS. The
# tree builder spends skew on timing unless -max_skew bounds it, and the
# limit also holds its reserve for legalizing and routing (CTS-0911). On
# the netlist of the repaired matcher, labeler and status units, 0.35 ns
# left no room beside a 346 ps reserve: the core tree came out at 425 ps
# with branches up to 38 cells deep, the global route spread it to 501 ps,
# and the own check read 0.605 ns against the 0.6 ns core limit. At 0.40 ns
# the tree came out at 380 ps, the global route at 376 ps, and the own
# check at 0.409 ns in func and 0.457 ns in shift.
export CTS_TOOL_ARGS = -max_skew 0.40

# The routed ECO's hold repair in laypnr keeps slack in hand at ends that
# already meet its margin: on the release 1.1 route, 153 ends were under
# the 0.1 ns margin, and its 2,136 buffers also fed 2,166 ends above it.
# With this option it buffers only the ends under the margin.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only

# With a few ends short, laypnr's setup repair before routing sizes and
# buffers the whole design together: behind the tree one output 65 ps
# short took 3,139 buffers in and 2,265 out. This option keeps it to the
# cells of the failing paths.
export TREE_REPAIR_TOOL_ARGS = -few_cells

# laypnr's extraction drops its whole result on an open, and it counts the
# 51 port nets as open where each bond pad only abuts its pad cell's pin.
# The router's own check finds that metal joined, so the result is kept.
export EXTRACT_TOOL_ARGS = -allow_connection_faults

# A repair of the clock tree on the global route, in laypnr's own command,
# which the flow's global route hook sources.
export GLOBAL_ROUTE_TOOL_TCL = $(CURDIR)/tools/clock_tree_repair.tcl
