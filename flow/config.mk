# Flow settings by stage, read by the Makefile and passed to the scripts through the environment

export DESIGN = tmu
export BANKS ?= 8
export THREADS = 8
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# SRAM macro of the texel store, as the kit names its LEF and Liberty and the testbench its model
export SRAM_MACRO = fakeram7_256x32
export RTL_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/func.sdc
export SHIFT_SDC_FILE = constraints/shift.sdc

# Synthesis at the slow corner. Only flops with a scan twin (DFFHQNx1-3) and the synchronizers' DFFASRHQNx1 are
# left, all LVT; latches, negative-edge flops, scan flops and the platform's thin cells are out.
export SYNTH_EFFORT = medium

# Thresholds that synthesis may use, the first for flops and clock gates
export SYNTH_VTS = LVT SLVT RVT

# Synthesis builds paths 10% longer than layout times them, as room for the clock tree's skew and derates
export SYNTH_EXTRA_DERATE = 0.10
export DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG* DFF*_75t_R DFF*_75t_SL

# Layout keeps the thin cells and latches out, lets the clock gates and scan flops be sized in LVT
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* DFF*_75t_R DFF*_75t_SL SDF*_75t_R \
    SDF*_75t_SL ICG*_75t_R ICG*_75t_SL ICG*DC_*

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT = 1.45
export CORE_MARGIN = 2.16
export M8_STRAP_WIDTH = 0.576

# Pitch of the M5 pairs over the SRAMs, in um
export SRAM_M5_PITCH = 2.7

# M5 pairs through the cell rows just outside both ends of the SRAM row (0: the core grid's alone)
export SRAM_END_STRAPS = 0

# M8 pairs just under the SRAM row's halo and along the core's top edge (0: the core grid's alone)
export SRAM_ROW_M8_PAIRS = 0

# The outline, frozen: core width and height in um
export CORE_WIDTH ?= 151.416
export CORE_HEIGHT ?= 104.220
# Pins from a list of an earlier layout's shapes (empty: placed by the data flow's edges)
export PIN_LIST =
export SRAM_CHANNEL = 6.048
export SRAM_GAP = 1.08
export SRAM_HALO = 1.08
export TAP_STRIP = 21.6
export TAP_DISTANCE = 25
# A unit whose cells get a region of their own under the tap pins (empty: none)
export TAP_REGION =
# Cells, by name pattern, that get a band of their own right under the SRAM row (empty: none)
export SRAM_BAND_REGION =
export ROW_MIN_WIDTH = 14
export HOLD_BUFFERS_PER_SRAM_INPUT = 5
export FLOPS_PER_SCAN_ENABLE_BUFFER = 20
export FLOPS_PER_CLOCK_BUFFER = 16

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export CLOCK_MIN_LAYER = M5
export ROUTE_LAYER_ADJUSTMENT = M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1
export ROUTE_ITERATIONS = 100
export ROUTE_TIME_LIMIT = 4800

# Placement
export PLACE_DENSITY = 0.62
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Slew and load limits of the kit less a share, in percent, since sign-off's extraction comes out above the
# estimates
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export SCAN_CHAINS_CLK = 16
export SCAN_CHAINS_PCLK = 1

# Spare cells: each cluster's cells and counts, one tie cell that holds their inputs low, and a grid of columns
# by rows over the core; a cluster is left out where it would come within the margin (um) of a keep-out. The kit
# has no two-input mux, so AO22 with one of the inverters stands in for one.
export SPARE_MIX = NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 BUFx4_ASAP7_75t_R 1 \
    AO22x1_ASAP7_75t_R 1 AOI22x1_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 OA21x2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_COLUMNS = 8
export SPARE_ROWS = 6
export SPARE_MARGIN = 2

# Clock tree
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export CTS_MAX_SKEW = 40
export CTS_NDR = root_only

# A buffer between the clock pin and the tree's root, to match an earlier layout's clock arrival (empty: none)
export CLOCK_ROOT_DELAY =

# The pclk registers' scan enables on a branch of their own from the port's buffer (flow/scan_enable_branch.tcl)
export SCAN_ENABLE_PCLK_BRANCH = 0

# Repair of the scan enable in shift mode once the tree is built (0: at placement and on the routed database only)
export CTS_SHIFT_REPAIR = 0

# SRAM clock buffers: cell, how far ahead of the registers' mean the SRAMs are clocked (ps), and how far from the
# pin channel's mouth a feed may be taken (um)
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_LEAD = 20
export SRAM_CLOCK_REACH = 40
# What the SRAMs are aimed at: empty for the ungated registers' mean at the slow corner, banks for the earliest
# fast-corner clock of the registers that drive each SRAM's inputs
export SRAM_CLOCK_AIM =

# Delay buffers behind the clock gates of the registers that drive the SRAMs' write data: cell (empty: none) and
# how many in a row
export SRAM_DATA_CLOCK_DELAY =
export SRAM_DATA_CLOCK_STAGES = 1

# SRAMs behind clock gates of their own: the tree step keeps each gate in front of its SRAM (0: SRAMs on the tree)
export SRAM_CLOCK_GATES = 0

# Repair, in ps, from the clock tree on. Hold keeps a margin of its own because flat timing at the top reads hold
# inside the block a few ps worse than the block timed alone.
export SETUP_MARGIN = 10
export HOLD_MARGIN = 8

# Repair on the routed database, in ps, and fill
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 4
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
