# Settings of the 1 GHz grade, on top of flow/config.mk: release 1.1's
# sources, release 1.0's outline and pins, and a 1,000 ps core clock

BUILD ?= build/1ghz

# design: release 1.0's RTL with the size-bin patch of release 1.1
RELEASE_RTL_FILES := $(RTL_FILES)
RTL_FILES := $(addprefix $(BUILD)/src/,$(RELEASE_RTL_FILES))
DESIGN_JSON := grades/1ghz/design.json
FUNC_SDC := constraints/bseg_1ghz_func.sdc
SHIFT_SDC := constraints/bseg_1ghz_shift.sdc

# synthesis
CLOCK_PERIOD_PS = 1000
# Logic maps to LVT alone: the release's lane compute cycle was mostly RVT
# cells (run F12, 924 ps of logic), and LVT is not limited. The flow still
# reads the release's flavors, for the clock gates, taps and port drivers
# in RVT and for setup repair in SLVT.
SYNTH_MAP_VT = L
export SYNTH_MAP_VT

# clock tree: a buffer at the core_clk pin once the tree is built, since the
# port's BUFx4 gave the root buffers 160 ps edges at SS over 130 um of wire
# (run A3)
CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L

# BUFx4 taps drove the histogram macros' two clock pins with
# 163 ps edges at SS (run A1), over the 150 ps clock-path limit
MACRO_TAP_BUFFER = BUFx8_ASAP7_75t_L
export MACRO_TAP_BUFFER

# own checks: outline, keep-out, pins and M7 straps held to release 1.1's
# final database
REFERENCE_ODB ?= build/flow/size_bins/final/bseg.odb
export REFERENCE_ODB

# the clock-path slew limit of the grade's constraints
CLOCK_SLEW_LIMIT_PS = 150
