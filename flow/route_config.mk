# Clock tree, routing and hand-off settings for foa, by stage of the flow

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so no cluster may be
# larger. Slew and skew are at the slow corner.
CTS_ROOT_BUFFER      := sg13g2_buf_16
CTS_BUFFERS          := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CTS_CLUSTER_SIZE     := 8
CTS_CLUSTER_DIAMETER := 60
CTS_MAX_SLEW         := 0.15
CTS_MAX_SKEW         := 0.15
CTS_SMALL_BUFFER     := sg13g2_buf_4

# repair at both corners
# The router's hold slack already allows for switching neighbours, so a hold
# margin is paid twice. At 0.1 ns nine of ten hold repairs at global route
# were for the margin alone, and the 2,000 buffers that it added on the band
# unit's operand nets cost 1.9 ns of setup. The SRAMs' hold is finished on
# extracted wires after routing. Slew and load keep 10% in hand for what
# extraction adds to the estimates.
SETUP_SLACK_MARGIN   := 0.0
HOLD_SLACK_MARGIN    := 0.03
SLEW_MARGIN          := 10
CAP_MARGIN           := 10
PORT_BUFFER          := sg13g2_buf_4

# global route
ROUTE_LAYERS         := Metal2-Metal5
GRT_ADJUST_METAL2    := 0.65
GRT_ADJUST_METAL3    := 0.5
GRT_ADJUST_UPPER     := 0.15
ANTENNA_DIODE        := sg13g2_antennanp
ANTENNA_MARGIN       := 30

# Detailed route starts only above this setup slack at global route (ns).
# The estimates of global route read long repaired nets pessimistically:
# the base at -0.453 ns there came out at +0.320 ns once routed and repaired
# on extracted wires.
ROUTE_SLACK_FLOOR    := -0.6
ROUTE_SEED           := 0

# finish
# Repair after routing works on extracted wires, so hold needs no margin for
# the estimates there. Sign-off's slow corner takes the extracted capacitance
# times 1.12, so the load margin there is 12%: at 10% one repair buffer of
# release 1.2's trial layout drove 300.6 fF against its 300 fF limit.
ROUTED_HOLD_MARGIN   := 0.0
ROUTED_CAP_MARGIN    := 12

# ECO
# The kit's cells draw NWell up to 0.39 um and pSD up to 0.30 um past their
# outline, so the rows beside the keep-out must start this far east of it
# (eco/keepout_wells.tcl).
KEEPOUT_CELL_MARGIN  := 0.39

# Hold in the scan shift mode is read on the finished layout and mended in
# the ECO stage (flow/shift_hold.tcl, eco/shift_hold.tcl), with delay cells
# given as master and slow-corner delay (ns), the longest first. The base of
# run r40 had -7.8 ps from scan_en to a scan enable at sign-off's fast
# corner, which the functional repair never sees.
SHIFT_SDC            := constraints/foa_shift.sdc
SHIFT_HOLD_MARGIN    := 0.05
SHIFT_HOLD_CELLS     := sg13g2_dlygate4sd3_1 0.75 sg13g2_dlygate4sd1_1 0.35
FILL_CELLS           := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES            := $(KIT_VIEWS)/rcx_patterns.rules

# hand-off views, one corner a session
TYP_LIBS := $(KIT_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
            $(SRAM_LIB_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib

# GDS merge, in a Python that has the klayout module
PYTHON_EXE ?= python3
KLAYOUT_TECH := $(KIT_VIEWS)/sg13g2.lyt
CELL_GDS     := $(KIT_VIEWS)/gds/sg13g2_stdcell.gds \
                $(KIT_VIEWS)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                $(KIT_VIEWS)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds

# Clock tree limits for the clock report, in ns at each corner. Skew is the
# spread over all registers. With the gates of the free clock grouped under
# the clock pin, the free tree no longer reaches far registers over long root
# wires, and the routed spread is 0.345 ns at the slow corner (run r15), so
# the limit is back at 0.35 ns. The insertion delay is held to a third of
# the period, which keeps the 5% derate on the unshared part of two clock
# paths below 0.15 ns.
CLOCK_SKEW_LIMIT     := 0.35
CLOCK_MACRO_LIMIT    := 0.50
CLOCK_LATENCY_LIMIT  := 3.00
CLOCK_SLEW_LIMIT     := 0.20

export CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER
export CTS_MAX_SLEW CTS_MAX_SKEW CTS_SMALL_BUFFER SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
export SLEW_MARGIN CAP_MARGIN ROUTED_CAP_MARGIN PORT_BUFFER
export ROUTE_LAYERS GRT_ADJUST_METAL2 GRT_ADJUST_METAL3 GRT_ADJUST_UPPER
export ANTENNA_DIODE ANTENNA_MARGIN ROUTE_SLACK_FLOOR ROUTE_SEED KEEPOUT_CELL_MARGIN
export SHIFT_SDC SHIFT_HOLD_MARGIN SHIFT_HOLD_CELLS
export ROUTED_HOLD_MARGIN FILL_CELLS RCX_RULES TYP_LIBS KLAYOUT_TECH CELL_GDS
