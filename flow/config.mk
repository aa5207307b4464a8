# Flow settings, read by the Makefile and passed to the tools through the environment

# run
THREADS ?= 8
QUEUE_DEPTH ?= 16

# design
DESIGN_NAME = bseg
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit, used in place
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
MACROS = fakeram_256x128 fakeram7_2048x39 fakeregfile_64x64

# synthesis: LVT and RVT for logic and flops, SLVT only in timing repair
SYNTH_VT = L R
REPAIR_VT = SL
CLOCK_PERIOD_PS = 1111
# Adders by ABC's &nf mapping against the clock; placed at 12 entries it met
# as well as the map -B script with 8% fewer cells, and the kit's adder
# cells (adder_cells) missed by 280 ps.
SYNTH_ADDERS ?= noabc_speed

# floorplan
CORE_UTILIZATION = 53
ASPECT_RATIO = 1.3
# Outline fixed at RTL freeze: the scan netlist's 6,670.2 um2 of cells and
# 19,868.1 um2 of macros at 53% give a core of 50,078 um2, snapped to 4,731 sites
# by 726 rows, inside a die of 257.634 x 198.180 um.
CORE_WIDTH = 255.474
CORE_HEIGHT = 196.020
KEEPOUT_SIZE = 25
MACRO_HALO = 2

# routing
MIN_ROUTING_LAYER = M2
MIN_CLOCK_LAYER = M4
MAX_ROUTING_LAYER = M7

export THREADS QUEUE_DEPTH DESIGN_NAME RTL_FILES PLATFORM_DIR LIB_DIR LEF_DIR MACROS
export SYNTH_VT REPAIR_VT CLOCK_PERIOD_PS SYNTH_ADDERS
export CORE_UTILIZATION ASPECT_RATIO CORE_WIDTH CORE_HEIGHT KEEPOUT_SIZE MACRO_HALO
export MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
