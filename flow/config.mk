export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_ROOT)/flow
export FLOW_SCRIPTS = $(FLOW_DIR)/scripts
export FLOW_VIEWS ?= $(PROJECT_ROOT)/build/macros

export PLATFORM = asap7
export DESIGN_NAME = coloane_scrb
export DESIGN_NICKNAME = coloane_scrb

# design
FLOW_DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
FLOW_RTL_FILES ?= $(shell $(PYTHON_EXE) -c "import json,sys; print(' '.join('$(PROJECT_ROOT)/' + f for f in json.load(open(sys.argv[1]))['files']))" $(FLOW_DESIGN_JSON))
export VERILOG_FILES = $(FLOW_RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_LEAVE_SCAN_FREE = 1

# macros
FLOW_KIT_MACROS = fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64
FLOW_WIDE_MACROS = fakeram_256x128_wide fakeram7_64x256_wide
export ADDITIONAL_LEFS = $(foreach m,$(FLOW_KIT_MACROS),$(PLATFORM_DIR)/lef/$(m).lef) \
                         $(foreach m,$(FLOW_WIDE_MACROS),$(FLOW_VIEWS)/$(m).lef)
FLOW_MACRO_LIBS = $(foreach m,$(FLOW_KIT_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib) \
                  $(foreach m,$(FLOW_WIDE_MACROS),$(FLOW_VIEWS)/$(m).lib)
export ADDITIONAL_LIBS = $(FLOW_MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)
# the typical corner serves only the hand-off view
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(FLOW_MACRO_LIBS)

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 0

# floorplan
export FLOW_UTILIZATION = 0.54
export FLOW_ASPECT = 5
export FLOW_CORE_MARGIN_Y = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export FLOW_KEY_MAP_A = *key_map_a*
export FLOW_MACRO_CLEARANCE = 1.08
export FLOW_REGION_GAP = 10.8
export FLOW_CLOCK_GAP = 4.32
export MACRO_ROWS_HALO_X = 1.08
# No rows within the SRAM grid's halo above and below a memory, where the rails would have no
# via to M5 over the memory's width.
export MACRO_ROWS_HALO_Y = 1.35
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export FLOW_SCAN_CHAINS = 8
export FLOW_SYNCHRONIZER_FIRST = *u_reset_pipeline*
export FLOW_SCAN_BUFFER = BUFx2_ASAP7_75t_L
# The repair after the tree works on placement estimates, so its margins are the widest.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_finish.tcl
export FLOW_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export FLOW_CLOCK_BUFFER = $(CTS_BUF_LIST)
export FLOW_CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export FLOW_CLOCK_DELAY_STEP = 20
export FLOW_PORT_CLOCK_WINDOW = 20

# global route
# The flow's own repair after global route is replaced by the finishing hook, which reads
# the port budgets against the tree on the route's estimates first.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_finish.tcl
export FLOW_ROUTE_SETUP_MARGIN = 8
export FLOW_ROUTE_HOLD_MARGIN = 10

# detailed route
# The block is routed once, to no violation. The report after every pass shows where the
# first passes leave their violations.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1

# engineering change on the routed block, against its extracted parasitics
# Only the nets that the change touches are routed again, so the margins cover the few
# picoseconds that a new net's estimate differs from its extraction.
export FLOW_ECO_PORT_WINDOW = 30
# A port register that a clock move takes early may land up to this far before the mean. The
# flow reads late arrivals, about 6% longer than the midway arrivals of sign-off's limit of
# 47.15 ps, so this leaves some 10 ps for the route.
export FLOW_ECO_PORT_LIMIT = 40
export FLOW_ECO_CLOCK_SLEW = 50
export FLOW_ECO_SLEW_MARGIN = 10
# The fast corner read up to 12% more slew than the slow one on heavily loaded nets routed
# low in clean_6 (434 against 388 ps), so loads past 260 ps at the slow corner are split,
# which keeps them under Liberty's limit of 320 ps at every corner with some 30 ps for the
# route.
export FLOW_SLEW_LIMIT = 320
export FLOW_ECO_SPLIT_SLEW = 260
export FLOW_ECO_SPLIT_BUFFER = BUFx4_ASAP7_75t_L
export FLOW_ECO_SPLIT_LOADS = 8
# slow loads further than this many um from the driver of a net with fewer loads than that
# get a buffer halfway, in the late change's slew stage
export FLOW_ECO_FAR_LOAD_DISTANCE = 60
export FLOW_ECO_SETUP_MARGIN = 5
export FLOW_ECO_HOLD_MARGIN = 5
export FLOW_ECO_GLOBAL_BUFFER_REMOVAL = 1
export FLOW_ECO_REPAIR_FULL_ROUTE = 1
export FLOW_ECO_LAYER_ADJUSTMENT = 0.10
export FLOW_ECO_MIN_CLOCK_LAYER = M2
# The project's clock check holds the latest register to 550 ps at SS. The change mends the
# tree's worst leaves against a target 20 ps below it, for the incremental route's spread.
export FLOW_ECO_INSERTION_TARGET = 530
export FLOW_ECO_CLOCK_MOVE_DISTANCE = 30

# Hold buffers on the change's global route. The margin covers the near-critical endpoints'
# spread between that estimate and the extraction (clean_2, first percentile -8.2 ps).
export FLOW_ECO_GLOBAL_ROUNDS = 4
export FLOW_ECO_GLOBAL_HOLD_MARGIN = 10
export FLOW_ECO_GLOBAL_SETUP_RESERVE = 25
# Drivers are resized on the global route where a pin slews past the constraints' limit of
# 320 ps, or where the path misses setup by this margin.
export FLOW_ECO_GLOBAL_SLEW_LIMIT = 320
export FLOW_ECO_GLOBAL_SETUP_MARGIN = 10
export FLOW_HOLD_BUFFER = BUFx2_ASAP7_75t_L
# The route after a change stops after this many passes, the router's most. A trial of the
# late change on clean_10's database reached no violation only in its 30th pass, the last of
# the 30 allowed until then; the passes before the last one do not depend on the limit.
export FLOW_ECO_ROUTE_END_ITERATION = 64
# nets that lose their wires before the first attempt of the route after the change
# At 13 threads the routed block repeats exactly, and from clean_8 to clean_10 that route
# stopped each time with DRT-1231 on held[29]/D of the hash key square, 24 to 36 min in,
# and routed clean once this net had lost its wires.
export FLOW_ECO_REROUTE_NETS = u_domain_event/hash_key_square\[29\]
# sites of padding on each side of a cell that the late change adds
export FLOW_LATE_PADDING = 2
# new scan-enable loads that the late change puts on one enable net of the signed-off block
export FLOW_LATE_ENABLE_LOADS = 2
# target density of the placement of the late change's new cells alone, below PLACE_DENSITY
export FLOW_LATE_DENSITY = 0.55
# widest spread in um of the registers on one new clock leaf, and of the leaves on one branch
export FLOW_LATE_LEAF_SPAN = 30
export FLOW_LATE_BRANCH_SPAN = 60

# new registers whose leaves hang higher in the tree, as useful skew for the paths they
# launch, and how many buffers above the nearest old leaf their leaves are fed
export FLOW_LATE_EARLY_REGISTERS = u_trial_unit/u_device_marks/set_marks*
export FLOW_LATE_EARLY_LEVELS = 2
# setup uncertainty in ps of the registers that the new logic feeds, during its repair: the
# constraints' 30 and 70 for the global route's spread, which read 50 to 53 ps on late_3's
# worst paths against the estimates of the legalized cells
export FLOW_LATE_SETUP_UNCERTAINTY = 100
# the same during the repair on the global route and the rounds after it: the constraints' 30
# and 70 more for the spread between the global route and the extraction, which late_4 measured
# at 67 ps on the change's worst path (+10.0 ps after the rounds, -57.4 ps once routed)
export FLOW_LATE_GLOBAL_UNCERTAINTY = 100

# Sign-off's extraction read slew up to 7 ps and hold up to 1 ps worse than the change's on
# route_3, so the swaps after it aim 20 ps inside the slew limit of 320 ps and 2 ps above zero.
export FLOW_SWAP_SLEW_LIMIT = 300
export FLOW_SWAP_HOLD_MARGIN = 2
# Setup swaps take the cells of paths within this margin, in up to this many rounds, and slow
# pins are looked for at register data pins or at every input.
export FLOW_SWAP_SETUP_MARGIN = 0
export FLOW_SWAP_ROUNDS = 3
export FLOW_SWAP_SLEW_PINS = registers
# clock buffer levels above a leaf that the hold swaps may take to SLVT
export FLOW_SWAP_CLOCK_LEVELS = 3

# The late change on the signed-off database, the flow variant eco, differs from the block's
# own change on the routed block only here. late_4's extraction read up to 364 ps at FF at
# inputs of new cells that its global route had passed under 320 ps, about 14% more, so the
# change resizes its drivers on the global route from where the split of slow loads starts.
# Its sign-off then read setup 5.3 ps short after three rounds of swaps at zero margin. Its
# setup repair on the global route leaves out buffer removal, in which OpenROAD died with
# signal 11 in clean_8.
ifeq ($(FLOW_VARIANT),eco)
export FLOW_ECO_GLOBAL_SLEW_LIMIT = 260
export FLOW_SWAP_SETUP_MARGIN = 5
export FLOW_SWAP_ROUNDS = 6
export FLOW_SWAP_SLEW_PINS = all
export FLOW_ECO_GLOBAL_BUFFER_REMOVAL = 0
export FLOW_ECO_REROUTE_NETS =
export FLOW_ECO_REPAIR_FULL_ROUTE = 0
endif
