LSQ_FLOW := $(abspath $(dir $(DESIGN_CONFIG)))
LSQ_ROOT := $(abspath $(LSQ_FLOW)/..)

# DESIGN
export DESIGN_NAME = lsq
export PLATFORM = asap7
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES := $(addprefix $(LSQ_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(LSQ_ROOT)/design.json'))['files']))"))
endif
export SDC_FILE = $(LSQ_FLOW)/constraints/lsq_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# LIBRARIES
# The first threshold voltage named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(OBJECTS_DIR)/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock full-adder map (FAx1, HAxp5) is slow at SS, so adders are left to ABC's delay mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE :=

# FLOORPLAN
# The core is sized for the routed design. Scan adds the SDFH-to-DFFHQN difference of every
# flop, and clock tree, repair and hold buffers add 8 to 24% after that, of which we take the middle.
export LSQ_UTILISATION = 0.54
export LSQ_ROUTED_GROWTH = 1.16
# The outline derived from the routed area of run release1 (specification, Floorplan) had 166 steps,
# a core of 179.28 x 134.46 um. Release 1.4 takes about 400 um2 of tree and hold cells out. On its
# core of 163 steps run release9 routed 12,672 um2 of cells, taps and macros, 54.52%, so the core of
# 164 steps (177.12 x 132.84 um), at about 53.9%, is the one nearest 54%.
export LSQ_CORE_STEPS = 164
# Release 1.4's tree and hold repair add fewer cells: from global placement to routing the cells
# grew by 4.1% in run power3 and 4.3% to the tree stage in run power6, against 8 to 24% before.
export LSQ_GROWTH_RANGE = 1.03 1.24
export PRE_FLOORPLAN_TCL = $(LSQ_FLOW)/scripts/outline.tcl
export POST_FLOORPLAN_TCL = $(LSQ_FLOW)/scripts/scan_replace.tcl
export LSQ_MACRO_CHANNEL = 10.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.81
export MACRO_PLACEMENT_TCL = $(LSQ_FLOW)/scripts/macros.tcl
export PDN_TCL = $(LSQ_FLOW)/scripts/grid.tcl
export POST_PDN_TCL = $(LSQ_FLOW)/scripts/check_grid.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
# Routed wires raised slew above the placement estimate by up to a quarter on long nets (run route6:
# 0.403 ns on scan_en against the 0.32 ns limit), so slew is repaired with a 25% margin.
export SLEW_MARGIN = 25
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LSQ_FLOW)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LSQ_FLOW)/scripts/pins.tcl
export POST_DETAIL_PLACE_TCL = $(LSQ_FLOW)/scripts/check_place.tcl
# CLOCK TREE
# The tree is built without timing repair, which waits until the constraints are read again on it.
export LSQ_FLOW_SDC = $(LSQ_FLOW)/constraints/lsq_flow.sdc
export PRE_CTS_TCL = $(LSQ_FLOW)/scripts/cts_pre.tcl
# The tree takes SLVT buffers, which cut the insertion delay by about 40 ps at SS.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL
# Leaf nets behind the load ports' gates averaged 75 um of wire a sink in run route6 and broke the
# 60 ps clock slew limit at TT; sink clusters are kept within 30 um.
export CTS_CLUSTER_DIAMETER = 30
# Dummy loads only slow light branches to the heaviest; they switch every cycle and cost clock power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -buf_list $(CTS_BUF_LIST) -dont_use_dummy_load
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LSQ_FLOW)/scripts/cts_post.tcl
export HOLD_SLACK_MARGIN = 15
# Scan links are held to a smaller margin with delay cells (flow/scripts/hold_cells.tcl). Routing
# took up to 6 ps from the links held to 8 ps in run power3, which left 2.4 ps at FF. A scan input
# takes delay cells only with setup slack at SS for two of them in series when the tree is built.
export LSQ_SCAN_HOLD_MARGIN = 10
export LSQ_DELAY_CELL_SLACK = 400
export LSQ_DELAY_CELL_PINS = $(RESULTS_DIR)/4_1_delay_cells.txt
# Paths from input ports and between clk and axi_clk lost up to 18 ps of hold in routing (run power6).
# The one-corner sessions after the tree repair them 15 ps beyond the margins above, so that they keep
# the 4.3 ps that release 1.4 asks for at FF with a few picoseconds to spare.
export LSQ_PORT_HOLD_ALLOWANCE = 15
# Detailed routing cost the worst setup path about 20 ps after global route (run route6: -2.6 ps at
# global route, -21.1 ps routed; run route7: +20.9 ps at global route, -2.1 ps routed), so setup is
# repaired with a 30 ps margin.
export SETUP_SLACK_MARGIN = 30

# ROUTING
# Clock nets route on M5 to M7, the layers that the tree was sized for.
export PRE_GLOBAL_ROUTE_TCL = $(LSQ_FLOW)/scripts/grt_pre.tcl
export MIN_CLK_ROUTING_LAYER = M5
# The router judged M6 over the register files by the free tracks of all layers, so clock nets that
# cross the array were sent round its south edge (run route9: 287 um of global route for a 112 um
# net, 170 ps of slew at its far sinks). Resistance-aware routing takes that net straight across.
export ENABLE_RESISTANCE_AWARE = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# FINISH
export PRE_FINAL_REPORT_TCL = $(LSQ_FLOW)/scripts/final_pre.tcl
# The register files ship with no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fake.*
