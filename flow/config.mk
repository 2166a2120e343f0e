# Layout settings of dml_doa, by stage

export DESIGN_NAME = dml_doa
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/flow.sdc

# libraries
export MACROS = fakeram_256x64 fakeram_256x128 fakeram7_128x64
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
SETUP_VARS = MACROS DONT_USE_CELLS

# floorplan
export CORE_UTILIZATION = 62
# placed cell area with taps, before the clock tree, of run 13 on the frozen RTL (S = 252.72 um), in um^2
export PLACED_CELL_AREA = 14378
export CORE_MARGIN = 1.08
export NOTCH_MARGIN = 0.54
export SOUTH_STRIP = 10
export CENTRAL_COLUMN = 34
export MACRO_HALO = 2
export TAP_DISTANCE = 25
export IO_PLACER_H = M4
export IO_PLACER_V = M5
FLOORPLAN_VARS = CORE_UTILIZATION PLACED_CELL_AREA CORE_MARGIN NOTCH_MARGIN SOUTH_STRIP CENTRAL_COLUMN MACRO_HALO TAP_DISTANCE IO_PLACER_H IO_PLACER_V

# scan
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_REG_CLK = 1
SCAN_VARS = SCAN_CHAINS_CLK SCAN_CHAINS_REG_CLK

# power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_M7_WIDTH = 0.544
export PDN_TOP_WIDTH = 1.6
export PDN_TOP_PITCH = 21.6
PDN_VARS = PDN_RAIL_WIDTH PDN_M5_WIDTH PDN_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_M7_WIDTH PDN_TOP_WIDTH PDN_TOP_PITCH

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.52
export PLACE_SEED = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
# Hold repair aims above the 8 ps hold uncertainty by what the parasitics still move:
# at the tree the global route repairs again, and after the global route 3 ps covers
# the measured 1.5 ps from global-route estimates to extraction and 0.6 ps to sign-off.
export HOLD_SLACK_MARGIN = 2
export ROUTE_HOLD_SLACK_MARGIN = 3
PLACE_VARS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED KEEP_SIZING_VT
# Cells start off the memories when START_OFF_MACROS is 1 (the 4-lane derivative).
PLACE_VARS += $(if $(START_OFF_MACROS),START_OFF_MACROS)
REPAIR_VARS = TNS_END_PERCENT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN ROUTE_HOLD_SLACK_MARGIN
# Repairs behind the tree leave the clock network alone when LOCK_CLOCK_NETWORK is 1, and every
# repair leaves the port buffers when KEEP_PORT_BUFFERS is 1 (only those of the ports that
# KEEP_PORT_BUFFER_PINS names, where it is set). Settings that a release leaves
# unset stay out of its sums, so that its stages are not redone.
REPAIR_VARS += $(if $(LOCK_CLOCK_NETWORK),LOCK_CLOCK_NETWORK) $(if $(KEEP_PORT_BUFFERS),KEEP_PORT_BUFFERS) \
    $(if $(KEEP_PORT_BUFFER_PINS),KEEP_PORT_BUFFER_PINS)

# clock tree
export MIN_CLOCK_LAYER = M4
export CLOCK_ROOT_CELL = BUFx24_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CLOCK_CLUSTER_SIZE = 24
export CLOCK_CLUSTER_DIAMETER = 40
export CLOCK_MACRO_CELL = BUFx12_ASAP7_75t_L
CLOCK_VARS = MIN_CLOCK_LAYER CLOCK_ROOT_CELL CLOCK_BUFFERS CLOCK_CLUSTER_SIZE CLOCK_CLUSTER_DIAMETER CLOCK_MACRO_CELL
# Memories clocked through the gates in their wrappers (MACRO_CLOCK_GATES = 1), and no copies
# of clock buffers by the tree builder (CLOCK_GATE_COPIES = 0)
CLOCK_VARS += $(if $(MACRO_CLOCK_GATES),MACRO_CLOCK_GATES) $(if $(CLOCK_GATE_COPIES),CLOCK_GATE_COPIES)

# routing
export ROUTE_ADJUST_M2 = 0.5
export ROUTE_ADJUST_M3 = 0.3
export ROUTE_ADJUST_UPPER = 0.15
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
ROUTE_VARS = ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER VT_RECOVER_TARGET VT_RECOVER_MARGIN

# spare cells
export SPARE_PREFIX = spare_
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_GENERAL = INVx1_ASAP7_75t_L:2 NAND2x1_ASAP7_75t_L:1 NOR2x1_ASAP7_75t_L:1 AOI21x1_ASAP7_75t_L:1 \
    OAI21x1_ASAP7_75t_L:1 AO21x1_ASAP7_75t_L:1 OA21x2_ASAP7_75t_L:1 OR4x1_ASAP7_75t_L:1 XOR2x1_ASAP7_75t_L:1 \
    BUFx2_ASAP7_75t_L:1 HB4xp67_ASAP7_75t_L:1
export SPARE_CONTROL = XNOR2x1_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1
export SPARE_CONTROL_UNITS = u_csr u_reg_port u_sequencer u_result_queue
export SPARE_CONTROL_CELLS = 12
export SPARE_REACH = 20
export SPARE_CONTROL_REACH = 10
export SPARE_MARGIN = 0.5
export SPARE_PITCH = 13.5
export SPARE_PIN_CHANNEL = 7
export SPARE_FREE = 3
SPARE_VARS = SPARE_PREFIX SPARE_TIE SPARE_GENERAL SPARE_CONTROL SPARE_CONTROL_UNITS SPARE_CONTROL_CELLS SPARE_REACH \
    SPARE_CONTROL_REACH SPARE_MARGIN SPARE_PITCH SPARE_PIN_CHANNEL SPARE_FREE

# ECO 2 on the spares: the types that its gates may take, the flop, the subtree that the flop
# joins (that of CTRL.RUN's register), the prefix of its nets and the layers it may route on
export FIX_TYPES = INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L \
    AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L OR4x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L XNOR2x1_ASAP7_75t_L BUFx2_ASAP7_75t_L
export FIX_FLOP = SDFHx1_ASAP7_75t_L
export FIX_BUFFER = BUFx2_ASAP7_75t_L
export FIX_MAX_WIRE = 40
export FIX_CLOCK_LIKE = u_csr.run_q$$_DFFE_PP_
export FIX_PREFIX = eco2_
export FIX_MIN_LAYER = M2
export FIX_MAX_LAYER = M4
