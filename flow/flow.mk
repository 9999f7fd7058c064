# ---------------------------------------------------------------------------
# flow.mk    KUBAN-ISP implementation settings
# ---------------------------------------------------------------------------

DESIGN            := kuban_isp
DESIGN_JSON       ?= design.json
BUILD             ?= build/$(DESIGN)
THREADS           := 8

# The layout closes at the 125 MHz grade and is signed off at both
# (constraints/speed_grade.sdc)
SPEED_GRADE       ?= 125

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PDK_ROOT          ?= /opt/pdk
FLOW_HOME         ?= /opt/orfs/flow
PYTHON_EXE        ?= /opt/eda/bin/python3
PLATFORM_DIR      =  $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_DIR       =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR          =  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

TECH_LEF          =  $(STDCELL_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF       =  $(STDCELL_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB          =  $(STDCELL_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB          =  $(STDCELL_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_CORNER       =  slow_1p08V_125C
SRAM_FAST_CORNER  =  fast_1p32V_m55C
RC_TCL            =  $(PLATFORM_DIR)/setRC.tcl

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# ABC runs the default script of Yosys. The delay script
# (+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c) gave 12,700
# more placed cells and the same worst placed slack, which is on an SRAM
# read path. Mapping buffers are removed at the floorplan, because
# repair_design buffers on placed wires.
ABC_SCRIPT        =
ABC_DRIVER        =  sg13g2_buf_4
ABC_LOAD          =  6.0
DONT_USE          =  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                     sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 \
                     sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
MAP_APART         =  temporal_ready_select*
TIE_HI            =  sg13g2_tiehi L_HI
TIE_LO            =  sg13g2_tielo L_LO
TIE_FANOUT        =  8
TIE_MACRO_FANOUT  =  2

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

CORE_UTILIZATION  =  45
CORE_ASPECT       =  1.5
CORE_MARGIN_X     =  20.16
CORE_MARGIN_Y     =  22.68
SITE              =  CoreSite
MACRO_CHANNEL     =  40
MACRO_HALO        =  20
MACRO_PIN_HALO    =  10
PIN_PITCH         =  4.8
PIN_LAYER_NS      =  Metal2
PIN_LAYER_EW      =  Metal3
PIN_LAYER_CLOCK   =  Metal4
ROUTING_LAYERS    =  Metal2-Metal5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

SCAN_CHAINS       =  8
SCAN_HOP_LENGTH   =  100
SCAN_HOP_BUFFER   =  sg13g2_buf_2

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

RING_WIDTH        =  4.8
RING_SPACING      =  2.4
RING_OFFSET       =  3.0
RAIL_WIDTH        =  0.44
STRAP_WIDTH       =  2.2
STRAP_PITCH       =  75.6
STRAP_OFFSET      =  13.6
SRAM_STRAP_WIDTH  =  2.0
SRAM_STRAP_PITCH  =  20.0
SRAM_STRAP_OFFSET =  5.0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

PLACE_DENSITY     =  0.60
TIMING_DRIVEN     =  1
LAYER_ADJUST      =  Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

CLOCK_GATE           =  sg13g2_slgcp_1
CLOCK_LAYERS         =  Metal4-Metal5
TRUNK_LAYERS         =  Metal4 Metal5
TRUNK_ROOT_BUFFER    =  sg13g2_buf_16
TRUNK_BUFFER         =  sg13g2_buf_8
TRUNK_PADDING        =  2
STRAP_CLEARANCE      =  8.0
SRAM_CLOCK_BUFFER    =  sg13g2_buf_8
SRAM_CLOCK_REACH     =  600
DELAY_BUFFER         =  sg13g2_buf_4
CTS_BUFFERS          =  sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
CTS_CLUSTER_SIZE     =  8
CTS_CLUSTER_DIAMETER =  60
CTS_BUF_DISTANCE     =  200
ADVANCE_MIN          =  0.55
ADVANCE_MAX          =  1.60
SRAM_ADVANCE         =  u_histogram.u_hist.u_macro 1.20 1.10 \
                        u_defect.u_dl.u_macro     1.00 1.60 \
                        u_tonemap.u_tt.u_macro    0.70 1.60
CAPTURE_BRANCH       =  u_histogram.u_hist.u_macro
BALANCE_STEP         =  0.12
BANK_SKEW_WINDOW     =  -0.10 0.02
BALANCE_OFFSET       =  20
SINK_SLEW_MAX        =  0.20
CLOCK_TRIM_SLEW      =  0.15
CLOCK_TRIM_LEVELS    =  2
HOLD_MARGIN          =  0.05
HOLD_FREE_INPUTS     =  dma_wr_ready

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

ANTENNA_DIODE        =  sg13g2_antennanp
ROUTE_HOLD_MARGIN    =  0.12
DROUTE_END_ITER      =  64

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

RC_SLOW              =  1.12
RC_FAST              =  0.88
ECO_SLEW_MARGIN      =  20
ECO_AIM_GUARD        =  0.03
ECO_HOLD_MARGIN      =  0.10
ECO_LOAD_BUFFER      =  sg13g2_buf_8
ECO_MARGIN_BUFFER    =  sg13g2_buf_4
ECO_HOLD_CELL        =  sg13g2_dlygate4sd1_1
ECO_HOLD_SETUP_GUARD =  1.0

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

FILL_CELLS           =  sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
RCX_RULES            =  $(PLATFORM_DIR)/IHP_rcx_patterns.rules
