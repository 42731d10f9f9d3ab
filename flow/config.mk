# kit views and layout settings, by stage

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR = $(PLATFORM_DIR)/lef
KIT_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# cell views
VT_FLAVOURS ?= LVT RVT
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,$(VT_FLAVOURS),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)
# the kit gives one fast library under two names, so it is read once
corner_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(foreach vt,$(VT_FLAVOURS),$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*)))
LIBS_SS = $(call corner_libs,SS)
LIBS_TT = $(call corner_libs,TT)
LIBS_FF = $(call corner_libs,FF)

# macro views: the kit's set, less the shapes that the memory release withdrew
WITHDRAWN_MACROS = fakeram_256x128
MACRO_LEFS = $(filter-out $(foreach macro,$(WITHDRAWN_MACROS),%/$(macro).lef),$(wildcard $(KIT_LEF_DIR)/fakeram*.lef))
MACRO_LIBS = $(filter-out $(foreach macro,$(WITHDRAWN_MACROS),%/$(macro).lib),$(wildcard $(KIT_LIB_DIR)/fakeram*.lib))

# cells kept out of the netlist
# Flip-flops without a scan twin, latches and scan cells stay out until the
# scan swap, and the platform's smallest drive strengths are left out to
# ease routing.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx3* DFFL* DHL* DLL*

# floorplan
PARTITION_UTILIZATION = 0.62
# the partition's M5 straps at half release 1.0's pitch: with the lane's
# called-back slot the static drop read 0.814% (VSS) against 0.75% at an
# SRAM clock buffer, as the grade's did at release 1.0's pitch (G04)
PARTITION_M5_PITCH = 2.7
# release 1.0's partition outline, its core width the die less the margin,
# which every later layout keeps
PARTITION_CORE_WIDTH = 163.782
PARTITION_STRIP = 15
# partition pins, all on the north edge, west to east
PARTITION_PIN_ORDER = cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata core_rst_n scan_en test_mode scan_in \
	core_clk now dep_valid dep_ready dep_data scan_out
# top: the planned box, and the time-sync unit's notch at its northeast corner
TOP_DIE = 728 450
TOP_NOTCH = 364 225

# routing layers: partitions keep to M6, so the top may cross them on M7
SIGNAL_LAYERS_txs_port = M2-M6
SIGNAL_LAYERS_burnet_txs = M2-M7
CLOCK_LAYERS_txs_port = M4-M6
CLOCK_LAYERS_burnet_txs = M4-M7

# scan chains of the partition
SCAN_CHAINS = 8

# placement
PLACE_DENSITY = 0.68
# The top's logic at 1.15 GHz spreads further: with the partition of the
# lane's called-back slot, 177 cells gathered in 9 by 5 um at the south edge
# beside x = 134 um, where detailed routing left 14 violations in one knot.
PLACE_DENSITY_burnet_txs = 0.62

# cells kept out from the clock tree on, besides those above
# The DC sizes of the clock gate ask 75 to 115 ps of enable setup, against
# 45 to 55 for the plain sizes, and the heap's gate enables can't spare it.
LAYOUT_DONT_USE = ICGx*DC_ASAP7*

# effort of repair and routing from the clock tree on
LAYOUT_EFFORT = high

# clock tree: skew bound and clock-pin slew, in ps
CTS_MAX_SKEW = 30
CTS_MAX_SLEW = 60
SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
# the partition's tree as built: repair may not resize its buffers for
# skew. With the lane's called-back slot the partition's repair put the
# timebase's input registers 51 ps after the port registers' mean, against
# sign-off's 43.5, as it did at the grade (G02). The top's repair stays free.
KEEP_CLOCK_TREE_txs_port = 1
KEEP_CLOCK_TREE_burnet_txs =

# timing repair after the tree and at global route, in ps
SETUP_MARGIN = 10
HOLD_MARGIN_txs_port = 10
# the top keeps 20 ps: its ports' hold moves with the reference registers,
# and 30 ps of delay on the timebase's inputs cost their setup
HOLD_MARGIN_burnet_txs = 20
HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# routing: global routing capacity held back on every signal layer
GRT_ADJUSTMENT = 0.2
ROUTE_ITERATIONS = 64

# fill and gds
FILL_CELLS = $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(vt:%VT=%) FILLERxp5_ASAP7_75t_$(vt:%VT=%))
CELL_GDS = $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# the srams come as abstracts only
GDS_ALLOW_EMPTY = fakeram.*

# the top's output stages: the late-departure count's registers stay out of
# the fences under the partitions, which global routing could not cross
# with them in (run G02)
OUTPUT_STAGE_FREE = u_output_stage\.(transfer_time|late_transfers|late|judged|low_borrow|low_zero|middle_borrow|middle_zero|high_sign|high_zero)\y

# the top's pins where release 1.0 has them, from a committed table: the
# output-stage fences follow the logic in them, and the departure pins over
# them would move with the fences (run G04)
PIN_PLACES = flow/pins/$(TOP)_1.0.tsv
PIN_PLACES_$(TOP) = $(PIN_PLACES)
