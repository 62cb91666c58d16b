# huacho-ccf on ihp-sg13g2, flat chip with pad ring

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = huacho_ccf
export DESIGN_NICKNAME = huacho_ccf

# The make flow reads this file and the hooks from the stage input folder,
# where they are copied only when their content changes.
FLOW_INPUTS := $(dir $(DESIGN_CONFIG))

# netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(FLOW_INPUTS)1_2_yosys.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_INPUTS)1_2_yosys.sdc

# corners and macros
export CORNERS = slow fast
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS += $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)

# cells kept out of repair: pads, scan flops and clock gates come only from
# the netlist and the scan swap
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_sdf*
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export FLOORPLAN_UTILIZATION = 52
# The outline was fixed at RTL freeze, when 52% gave this core side. Later
# RTL changes keep it, so the floorplan script takes this side instead of
# sizing the core again from the cells.
export FLOORPLAN_CORE_SIDE = 2147.04
export FLOORPLAN_SLOT_MIN = 100
export FLOORPLAN_RING_SPACE = 60
export MACRO_PLACE_HALO = 40 40
export PRE_FLOORPLAN_TCL = $(FLOW_INPUTS)init_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_INPUTS)pad_ring.tcl
export MAKE_TRACKS = $(FLOW_INPUTS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_INPUTS)route_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_INPUTS)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_INPUTS)floorplan.tcl
export TAPCELL_TCL = $(FLOW_INPUTS)rows.tcl
export PDN_TCL = $(FLOW_INPUTS)pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
# Signals stay below TopMetal2: the router does not know the kit's rule
# for space beside wide TopMetal2 lines (TM2.bR, 5 um beside the 10 um
# core ring), which a result pad net broke in the last whole sign-off run.
# TopMetal2 carries the ring and the straps.
export MAX_ROUTING_LAYER = TopMetal1

# repair limits
# Sign-off's electrical check holds every net to Liberty's limits, and on
# IHP to the library's default fanout of 8, on clocks too. That 8 is a
# default and no bound of the tables, but it is the figure checked, so the
# repairs, the planned trees and the recovery keep it. The slew limit
# (2.507 ns) and each output's capacitance limit (300 fF a unit of drive)
# are the last points of the cells' delay tables. The repairs keep 10% of
# both in hand, so that sign-off's maximum RC, about 11% above the flow's
# nominal wires on the wire part of each load, leaves every driver inside
# its characterized table.
export REPAIR_MAX_FANOUT = 8
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_INPUTS)scan_stitch.tcl
# Reset and scan enable nets get planned trees before the placement
# repair (static_trees.tcl), and so do the buffered trees of switching
# nets whose driver keeps 1 ns of setup slack on the placement estimate. A
# planned tree can be up to four levels deeper than the placer's for its
# nearest sinks, at about 0.25 ns a level at the slow corner.
export PRE_RESIZE_TCL = $(FLOW_INPUTS)place_trees.tcl
export PLANNED_TREE_SLACK = 1.0
# Setup repair behind the placement sizes cells, swaps pins and takes
# buffers out, and puts none in (run record "Repair buffers by cause").
export SETUP_MOVE_SEQUENCE = unbuffer,size,swap

# clock tree
# IHP's fanout limit of 8 holds on clock nets too, so leaf clusters stay at
# 8 sinks. The tree builder keeps at least 40 rows (151 um) between its
# cells, so 160 um is the shortest step it takes.
export PRE_CTS_TCL = $(FLOW_INPUTS)cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160
# The tree's cells are the kit's buffers and inverters of 1 to 8 units.
# On the release 1.2 layout the 121 tree cells of 16 units drove 67 fF at
# the median and 143 fF at most, under 6% of an 8-unit cell's load table
# (2.4 pF), and drew 1.02 of the tree's 10.78 mW in the sustained run.
# Without them the tree draws less inside its cells and in its nets; with
# cells of 1 to 4 units alone its insertion delay grew by 1.1 ns and the
# core skew broke its limit (run record "Wire estimates, the placement's
# buffers and the clock tree's power").
export CTS_BUF_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 \
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) $(CTS_TOOL_ARGS) \
  -buf_list "$(CTS_BUF_CELLS)"
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_INPUTS)post_cts.tcl
export CONSTRAINTS_SDC = $(SDC_FILE)
# hold into the SRAM data inputs
export HOLD_SLACK_MARGIN = 0.1
# Hold in the scan and BIST modes is repaired on placement estimates
# behind the tree, and again by the routed ECO. The functional margin is
# used: with 0.2 ns the repair added 13,000 buffers, 4.6% of the cell area.
export TEST_MODE_HOLD_MARGIN = 0.1
# scan_en's delay chain for the link branches: the margin above plus the
# 0.3 ns by which routed link trees came later than their estimates
export SCAN_EN_LINK_HOLD_MARGIN = 0.4

# global route
# Antennas are repaired in the hook, with a 30% margin on the ratios.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_INPUTS)global_route.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route and fill
# Decap cells break rule M1.b beside the routing, so rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_FILLCELL_TCL = $(FLOW_INPUTS)eco.tcl
# The routed ECO extracts at the nominal corner and sign-off at each
# corner's own. On the release 1.1 layout, of the ends that the ECO read
# under 0.3 ns, sign-off's fast corner read hold at most 0.093 ns worse
# (func and bist, SRAM BIST inputs; 0.066 ns in shift and capture), and no
# end came near the margin at the slow corner. The margin is that 0.093 ns
# plus 0.02 ns for the change between layouts, rounded up to 5 ps (run
# record "Routed ECO hold margin").
export ECO_HOLD_MARGIN = 0.115
# Area recovery before the routed ECO's hold repair (recover.tcl). A
# repair buffer goes, and cells are sized down, only where every mode keeps
# 0.5 ns of setup slack on the routed extraction, beside the delay that a
# merged load adds at its driver. Sign-off reads wires at maximum RC, about
# 11% slower than this extraction, and the changed nets are routed again
# only after the choice, so the margin covers wire delay that the choice
# cannot see. A buffer also keeps the hold margin plus its own delay at the
# slow corner, 0.2 ns for the sizes that repairs use at their usual loads.
export RECOVER_SETUP_MARGIN = 0.5
export RECOVER_BUFFER_DELAY = 0.2

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_INPUTS)final.tcl
