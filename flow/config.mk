# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl

# LIBERTY BY CORNER
# The macro has only a typical view, which every corner reads; the SDC
# derates it by 10% instead.
MACRO_LIB = $(LIB_DIR)/fakeram_256x128.lib

lib_set = $(foreach vt,$(1),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

LIB_SLOW = $(call lib_set,LVT RVT SLVT,SS) $(MACRO_LIB)
LIB_TYPICAL = $(call lib_set,LVT RVT SLVT,TT) $(MACRO_LIB)
LIB_FAST = $(call lib_set,LVT RVT SLVT,FF) $(MACRO_LIB)

# SYNTHESIS
# Logic is mapped to LVT at the slow corner. RVT and SLVT enter only through
# timing repair and power recovery, which keeps the SLVT share measurable
# against the specification's 28%.
SYNTH_LIB = $(call lib_set,LVT,SS)
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* SDF* ICG* DHL* DLL*
ABC_DRIVER = BUFx2_ASAP7_75t_L
ABC_LOAD_FF = 3.9
TIE_HI = TIEHIx1_ASAP7_75t_R H
TIE_LO = TIELOx1_ASAP7_75t_R L
DESC_DEPTH ?= 8
ABC_CLOCK_PS = 1072

# PHYSICAL
# The half-size and tiny cells are kept out as in the platform, for routing.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL*
SLVT_MAX_PCT = 28
MAX_ROUTING_LAYER = M7

# FLOORPLAN
# Utilization counts standard cells over the core less the macros. The
# placed figure may exceed the floorplan's by what repair adds.
UTILIZATION_PCT = 50
PLACE_GROWTH_PCT = 6
CUT_FREE_AREA_PCT = 10
# The cut takes about 7 um off the north band. A 10 um band left the cut
# 3.4 um, and its global route overflowed over the middle sample macros;
# 16.75 um leaves it 9.6 um, and it routed (run cut-16).
NORTH_BAND_UM = 16.75
MACRO_HALO_UM = 2
# The sample macros face one middle channel and the two ends (centre), not
# two channels in facing pairs (pairs); see flow/floorplan.tcl.
SAMPLE_MACROS = centre
BIN_UM = 10
BIN_DENSITY_MAX_PCT = 85
DENSITY_OUTSIDE_MAX_PCT = 60
PINS_NORTH = ps_*
PINS_SOUTH = tx_* pr_*
PINS_EAST = lf_*
PINS_WEST = axi_* irq rst_axi_n
GRID_LAYERS = M8 M9

# PLACEMENT
PLACE_TIMING_DRIVEN ?= 1

# GLOBAL ROUTE
# Setup repair on the global routes aims this far above zero (ps), to cover
# part of the loss from global routes to extraction (flow/groute.tcl).
GROUTE_SETUP_MARGIN = 15
# Slew repair on the global routes aims this many percent under the limit,
# for the detours of the detailed routes (flow/groute.tcl).
GROUTE_SLEW_MARGIN = 20
# Critical nets go on the layers of lower resistance; see flow/groute.tcl
# for the trials.
GROUTE_RESISTANCE_AWARE = 1

# SCAN
SCAN_CHAINS = 4

# CONSTRAINTS
SDC_FUNC = constraints/vps_func.sdc
SDC_SHIFT = constraints/vps_shift.sdc

# RUNS
# make signoff builds both revisions side by side on the 15 cores, the base
# with 8 threads and the cut with 7. A run repeats exactly at a fixed
# thread count, so the count is part of every stage's stamp.
NUM_THREADS_BASE = 8
NUM_THREADS_CUT = 7
PYTHON_EXE ?= python3
