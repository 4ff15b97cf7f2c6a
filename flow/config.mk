DESIGN = correlator
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# kit views, slow corner
# LVT comes first: it gives the flops and the buffers that the tools reach for.
MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
CELL_LIBS = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
    SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
LIBERTY_FILES = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIBS)))) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
# fast corner, for hold from the clock tree on
# The SRAMs have only their typical view, which stands in at both corners.
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
FAST_LIBERTY_FILES = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(vt),$(FAST_CELL_LIBS)))) \
    $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis
# the design's own list of sources, in order, else every file in rtl/
RTL_FILES = $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
    rtl/correlator_pkg.sv $(sort $(filter-out rtl/correlator_pkg.sv,$(wildcard rtl/*.sv))))
FUNC_SDC_1000 = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc

# floorplan
CORE_ASPECT = 1.3
CORE_MARGIN = 1.08
ARRAY_UNITS = u_lag_array u_capture
MIDDLE_UNITS = u_corner_turn u_doppler_fft u_detector
EAST_UNITS = u_tracker u_scheduler u_result_stream u_register_file u_ring_node
MACRO_HALO_X = 2.16
MACRO_HALO_Y = 1.08
MACRO_STACK_GAP = 0.096
TAP_DISTANCE = 25

# pins
PIN_LAYER_HORIZONTAL = M4
PIN_LAYER_VERTICAL = M5

# power grid
M9_STRAP_WIDTH = 0.4
M8_STRAP_WIDTH = 0.08

# scan
ASYNC_INPUTS = rst_n ring_rst_n
SCAN_CHAINS_CORE = 7
SCAN_CHAINS_RING = 1

# placement
SIGNAL_LAYERS = M2-M7
CLOCK_LAYERS = M4-M7

# spare cells
# Groups go in after global placement and stay fixed, and their flops join the
# chains. A window of about SPARE_PITCH um that holds a register of a control
# unit gets a group, and of the other windows every SPARE_SPARSE_STEP-th in
# each direction. A group lies within SPARE_SEARCH um of its window's centre.
# SPARE_REACH, in um along x and y, is what make spares allows from a control
# register to the farthest gate of its nearest group and to a spare flop.
SPARE_CONTROL_UNITS = u_ring_node u_register_file u_scheduler u_tracker u_detector u_result_stream u_capture.u_write
SPARE_SPARSE_STEP = 2
SPARE_GROUP_WIDTH = 3.5
SPARE_SEARCH = 15
SPARE_REACH = 20
# A group and 2 um around it may use at most this share of the tracks that the
# trial route may use. On the globally placed layout, 0.65 leaves out about
# the busiest tenth of the places where a group fits.
SPARE_CONGESTION_LIMIT = 0.65
# Each group holds these gates, SPARE_FLOPS scan flops and one tie cell of each
# kind. ASAP7 has no MUX2, so AO22x1 with a spare inverter on the select stands
# in for one. The hold cells are the ones that hold repair takes. Spares are
# placed by script, so set_dont_use, which keeps the xp sizes from repair,
# does not bar them. The inputs of SPARE_HIGH_GATES sit on the tie-high cell.
SPARE_GATES = INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L \
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L \
    AO32x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L $(HOLD_CELLS)
SPARE_HIGH_GATES = NOR2x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
SPARE_FLOP = SDFHx1_ASAP7_75t_L
SPARE_FLOPS = 2
SPARE_TIE_LOW = TIELOx1_ASAP7_75t_L
SPARE_TIE_HIGH = TIEHIx1_ASAP7_75t_L

# scan enable tree
# Built at detail placement before repair, whose buffering it is kept from,
# with the port buffer (PORT_BUFFER) as its first stage, so buffer_ports skips
# scan_en. The SRAMs' clock gates take their clock straight from the port and
# hang on drivers of their own off the port buffer. The other clock gates and
# the ring_clk registers hang on a shallow branch: the gates are clocked about
# 200 ps ahead of the registers, and the ring's bound ignores the capture
# latency. The other pins go to a grid of regions with one
# branch for each column. Each level takes the smallest of the buffers within
# SCAN_ENABLE_SIZE_TOLERANCE ps of the fastest, SLVT among them. Spans are in
# um, and a pull is the share of the way from a driver's loads towards its own
# driver.
SCAN_ENABLE_PORT = scan_en
SCAN_ENABLE_SIZES = BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f
SCAN_ENABLE_COLUMNS = 6
SCAN_ENABLE_ROWS = 5
SCAN_ENABLE_LEAF_FANOUT = 20
SCAN_ENABLE_LEAF_SPAN = 14
SCAN_ENABLE_PULL = 0.5
SCAN_ENABLE_ROOT_PULL = 0.5
SCAN_ENABLE_FAST_CELLS = ICG*
SCAN_ENABLE_FAST_CLOCKS = ring_clk
SCAN_ENABLE_FAST_FANOUT = 10
SCAN_ENABLE_FAST_SPAN = 60
SCAN_ENABLE_FAST_PULL = 0.8
SCAN_ENABLE_MEMORY_FANOUT = 4
SCAN_ENABLE_MEMORY_SPAN = 60
SCAN_ENABLE_SIZE_TOLERANCE = 2
SCAN_ENABLE_SIZE_PASSES = 2

# clock tree
# LVT buffers, as for the flops. A BUFx16f root drives the trunk up from the
# south edge, and the leaves get the smaller sizes. Skew and slew are at the
# slow corner, in ps. Sign-off holds every register on a port path within
# 50 ps of the mean arrival, and with scan_en free that is every register, so
# the tree is held to 30 ps and routing keeps the rest. A slew of 60 ps at SS
# is about 40 ps at TT, against sign-off's 60.
CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_MEMORY_BUFFER = BUFx12f_ASAP7_75t_L
# Each SRAM has a clock spine of its own from the clock port: repeaters of
# CTS_MEMORY_BUFFER and, beside the SRAM, one clock gate for each clock pin,
# resized to CTS_MEMORY_GATE. The synthesized ICGx1 took 17 ps into a BUFx12f
# and over 30 ps into a long wire at FF; ICGx5 has the same function and
# drives the SRAM pin alone.
CTS_MEMORY_GATE = ICGx5_ASAP7_75t_L
# Each spine is held CTS_MEMORY_GUARD ps at FF ahead of its SRAM's reference
# (set by part).
# a root buffer farther from its clock port, in um, moves beside the port
CTS_ROOT_REACH = 20
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
CLOCK_FANOUT_LIMIT = 80
# The chains are ordered again once the tree is built. A hop into a branch
# that is clocked later is taken only where it saves more than this many um
# of chain wire per ps of later arrival.
SCAN_STEP_WEIGHT = 2

# port buffers, as the drivers and loads that the constraints give the ports
PORT_BUFFER = BUFx4_ASAP7_75t_L

# repair, in ps
# Each estimate moves the hold slack of the ends near zero by a few ps either
# way, so a margin held at both the tree and global route pays for both tails.
# After the tree, hold is mended only where it fails. At global route it keeps
# 5 ps on the tree stage's estimate, as extraction took up to 4.9 ps from 19 of
# 20 ends there. The ECO keeps 5 ps on the extracted layout, where sign-off
# read 3.2 ps less (runs/hold_repair.rst). Hold repair alone may use the kit's
# hold-delay cells.
SETUP_MARGIN = 10
CTS_HOLD_MARGIN = 0
HOLD_MARGIN = 5
ECO_HOLD_MARGIN = 5
HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# routing
ROUTE_ADJUSTMENT = 0.25
ROUTE_THREADS = 8
# Each threshold has its own implant, so the gaps beside LVT and SLVT cells
# take fillers of the same threshold.
FILL_CELLS = $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(FILL_CELLS)

# the part: its outline, floorplan, pins, grid, constraints, references and
# check targets (flow/part_standard.mk for release 2.0's part of both grades,
# flow/part_compact.mk for the compact part)
PART ?= standard
include flow/part_$(PART).mk
