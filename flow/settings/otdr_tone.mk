# synthesis
DESIGN = otdr_tone
RTL = rtl/otdr_tone.sv rtl/tone_*.sv rtl/clock_gate.sv
SYNTH_VT = LVT RVT
SYNTH_PLANNED_CELLS = 23000

# floorplan
FLOORPLAN_UTILIZATION = 54
FLOORPLAN_ASPECT = 0.74
FLOORPLAN_GROWTH = 1.01
FLOORPLAN_MARGIN = 1.08
FLOORPLAN_WEST_PINS = smp_x[*] smp_y[*] smp_marker res_data[*] res_valid res_first
FLOORPLAN_EAST_PINS =
FLOORPLAN_NORTH_PINS =
FLOORPLAN_SOUTH_PINS = cfg_* clk rst_n test_mode scan_en scan_in[*] scan_out[*]

# power grid
PDN_RESERVED_BAND = 0.3333

# placement
PLACE_DENSITY = 0.66
PLACE_ROUTING_LAYERS = M2-M6
PLACE_CLOCK_LAYERS = M4-M6
