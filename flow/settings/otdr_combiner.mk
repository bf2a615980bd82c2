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

# placement
PLACE_DENSITY = 0.62
PLACE_ROUTING_LAYERS = M2-M6
PLACE_CLOCK_LAYERS = M4-M6
