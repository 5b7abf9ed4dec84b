# Top flow settings

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PARTITION_DIR ?= $(PROJECT_DIR)/build/wau_partition
export PLATFORM = asap7
export DESIGN_NAME = wau_top
export DESIGN_NICKNAME = wau_top

# Sources and constraints
# The package must come first, or slang fails to elaborate.
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/wau_pkg.sv \
  $(filter-out %/wau_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/wau_top.func.sdc
export SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/wau_top.shift.sdc

# Bitmap memory and the hardened partition
export PARTITION_MASTER = wau_partition
export SYNTH_BLACKBOXES = wau_partition
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(PARTITION_DIR)/wau_partition.lef
export ADDITIONAL_GDS = $(PARTITION_DIR)/final.gds
# The partition's memory is listed too, because slang still resolves the modules inside a black box.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Synthesis
# LVT comes first, so flops and clock buffers are LVT. ABC maps to LVT and RVT only, because it picks SLVT
# for 40% of the cells where it may, and the specification allows 28%. Timing repair after placement may
# still use SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R

# Corners for placement and later stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/wau_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/wau_partition_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PARTITION_DIR)/wau_partition_typical.lib

# Floorplan
export SPINE_WIDTH = 80
export PARTITION_CHANNEL = 10
export CORE_MARGIN = 2.16
export MACRO_HALO = 1.08
export BITMAP_PATTERN = *bitmap*
export BITMAP_OFFSET_X = 4

# Supply straps over the bitmap memory
# Four straps of each supply at 2.16 um in place of the core's two at 5.4 um, the first about 1.2 um from the
# memory's signal pin edge: twice the vias into its M4 rails and at most 1.4 um of rail to a via, against
# 2.7 um. Run 28 put its IR drop of 2.12% at this memory, about 5 mV more than at the cells beside it.
export MEMORY_STRAP_PITCH = 2.16
export MEMORY_STRAP_OFFSET = 1.3
# M7 straps at 2.7 um over the memory, in place of the core's 10.8 um, which crossed it only at its edges. On run
# 32's placed cells the drop at the memory fell by 28% with these (20.5 to 14.8 mV in a drop analysis of the
# project's own, fed from the whole M9 mesh), and M5 straps at 1.08 um took nothing off.
export MEMORY_M7_STRAP_PITCH = 2.7
export MEMORY_M7_STRAP_OFFSET = 1.35

# Pins and routing
export PIN_LAYERS = M5 M7
export PIN_PITCH = 0.192
export PIN_GROUP_GAP = 8
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9

# Placement
export PLACE_DENSITY = 0.62

# Layer capacitance
# The extraction of run 32 gave its wires 9% more capacitance than the platform's values, 38% more on M7 and 13%
# on M5, where the long spine and crossbar nets run, and global routing read -9.7 ps of setup where the extracted
# layout had -38.8 ps. The fitted values (scripts/fit_layer_rc.py) make placement and global routing repair see it.
export LAYER_RC_FILE = $(PROJECT_DIR)/flow/wau_top/layer_rc.tcl

# Clock tree
# LVT buffers, from the strongest at the root to the leaf clusters, routed on M4 and above.
export MEMORY_CLOCK_PINS = clk rclk wclk
export MEMORY_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Leaf clusters of 20 sinks within 40 um, as in run 24.
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
export MIN_CLK_ROUTING_LAYER = M4
# Gated groups more than 20 ps ahead of the mean register latency get a root buffer for each 18 ps, about the
# delay of one at the slow corner.
export GATE_BALANCE_MARGIN = 20
export GATE_BALANCE_STEP = 18
# Gated groups more than the same margin after the mean have their gate moved up the tree first.
export CTS_LATE_GATES_TCL = $(PROJECT_DIR)/flow/wau_top/cts_late_gates.tcl

# Partitions whose registers would be clocked more than 10 ps ahead of the top's mean register latency, counted
# with the mean latency that the partition writes beside its views, get root buffers ahead of their pin buffer.
export PARTITION_BALANCE_MARGIN = 10
# Entry lockup latches are clocked from their partition's clock pin.
export LOCKUP_AT_PARTITION_CLOCK = 1
# Leaf sinks more than 30 um from their buffer get a buffer of their own group.
export LEAF_REACH = 30

# Timing repair margins
# Slew is repaired to 30% under the limit after global routing, because run 24's extracted layout put 334 nets
# at up to 499 ps against 320 ps at SS, most of them long spine-to-partition nets that the estimate had passed.
export SLEW_MARGIN = 30
# A hold margin of 25 ps (run 27) gave 10,880 endpoints to repair after the tree, so it stays at 10 ps.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The input-port paths into the token and query stations reached sign-off in run 28 at -14.1 ps at FF, 24 ps
# below the 10 ps that the repair after global routing had aimed for, so their repair aims 30 ps higher.
export INPUT_HOLD_MARGIN = 30
export INPUT_HOLD_PORTS = token_* query_* result_ready

# Timing ECO
# The buffer phase stopped in run 30's trial on DRT-1231 at pins beside new buffers: insert_buffer had renamed the
# buffers, so their padding was never set. It now finds them by the placement snapshot, puts clock buffers half way
# to far registers and buffers the nets over the slew limit.
export ECO_BUFFERS = 1
