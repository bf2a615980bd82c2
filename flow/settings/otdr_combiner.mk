# synthesis
DESIGN = otdr_combiner
RTL = rtl/otdr_combiner.sv rtl/combiner_*.sv rtl/sram_256x128.sv rtl/sram_256x32.sv rtl/clock_gate.sv
SYNTH_VT = LVT RVT
SYNTH_PLANNED_CELLS = 19000
MACROS = fakeram_256x128 fakeram7_256x32

# floorplan
FLOORPLAN_UTILIZATION = 52
FLOORPLAN_GROWTH = 1.05
FLOORPLAN_MARGIN = 1.08
FLOORPLAN_MACRO_HALO = 1.08
FLOORPLAN_WEST_PINS =
FLOORPLAN_EAST_PINS = res0_* res1_* res2_* res3_*
FLOORPLAN_NORTH_PINS = trace_* acq_* cfg_* clk rst_n test_mode scan_en scan_in[*] scan_out[*]
FLOORPLAN_SOUTH_PINS =

# power grid
PDN_RESERVED_BAND = 0.3333
# The rows of the reserved band reach M6 over M5 alone, up to 14.4 um. At a 5.4 um pitch the
# band dropped 1.47% (limit 1.0%); the same routed combiner with a 4.32 um pitch read 0.73%.
PDN_M5_PITCH = 4.32

# placement
PLACE_DENSITY = 0.62
PLACE_ROUTING_LAYERS = M2-M6
PLACE_CLOCK_LAYERS = M4-M6

# scan
SCAN_CHAINS = 4
SCAN_BAND = 5.4
# With its closing latches by the scan_out pins the combiner's global route lost up to
# 190 ps on functional paths and repair stopped in pin access, so they stay by the flops.
SCAN_LATCH_AT_PORT = 0

# clock tree
CTS_BUFFERS = 4 8 12
CTS_CLUSTER_SIZE = 20
# At 60 um a leaf took flops on both sides of a mean SRAM pair and reached 80 ps of slew.
CTS_CLUSTER_DIAMETER = 30
CTS_HOLD_MARGIN = 15

# routing
ROUTE_THREADS = 8
ROUTE_LAYERS = M2-M6
ROUTE_CLOCK_LAYERS = M4-M6
ROUTE_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.15 M5 0.25 M6 0.15
ROUTE_END_ITERATION = 64
ROUTE_SLEW_MARGIN = 20

# routed repair
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 15
ECO_ROUNDS = 8
ECO_SWAP_GUARD = 30
ECO_CLOCK_SLEW = 60
ECO_CLOCK_UPSIZE = 0
