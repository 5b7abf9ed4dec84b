# Partition flow settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PLATFORM = asap7
export DESIGN_NAME = wau_partition
export DESIGN_NICKNAME = wau_partition

# Sources and constraints
# The partition's own files, as its design description lists them, with the package first, or slang fails to
# elaborate. The spine's files are left out, so that a change there leaves the partition's stamps alone.
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; \
  print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/wau_partition.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/wau_partition.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/wau_partition.shift.sdc

# Memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. ABC maps to LVT and RVT only, because it picks SLVT
# for 40% of the cells where it may, and the specification allows 28%. Timing repair after placement may
# still use SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross the kept hierarchy, so that no clock gate is inferred for an enable that a parent ties high.
# OpenSTA passes no clock through a gate whose enable is held at 1, which leaves its registers untimed.
export SYNTH_OPT_HIER = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Corners for placement and later stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 0.54
export MACRO_COLUMNS = *bank0* *bank1* *output_buffer*
export MACRO_COLUMN_ALIGN = bottom bottom top
export MACRO_HALO = 1.08
export SCAN_FLOP_CELL = SDFHx1_ASAP7_75t_L

# Pins and routing
export PIN_LAYERS = M4 M6
export PIN_PITCH = 0.192
export PIN_GROUP_GAP = 8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SUPPLY_PIN_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62

# Clock tree
# LVT buffers, from the strongest at the root to the leaf clusters, routed on M4 and above. Leaf clusters of
# 12 sinks keep the clock slew at the registers within 60 ps at the typical corner.
export MEMORY_CLOCK_PINS = clk rclk wclk
export MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 30
export MIN_CLK_ROUTING_LAYER = M4

# Timing repair margins
# The hold margin covers the difference between this level alone and flat timing of both levels.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Timing ECO
# The threshold-voltage swaps left 8 normalizer registers of run 29 at 67.1 ps of clock slew at typical, against
# 60 ps, behind a leaf buffer about 65 um away, so the ECO also buffers what the swaps leave.
export ECO_BUFFERS = 1
