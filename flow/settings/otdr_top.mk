# synthesis
DESIGN = otdr_top
RTL = build/otdr_top/partitions.v rtl/otdr_top.sv rtl/reset_control.sv rtl/reset_sync.sv rtl/clock_divider.sv rtl/input_register.sv rtl/sample_station.sv rtl/result_station.sv rtl/shot_sequencer.sv rtl/register_block.sv rtl/axi_slave.sv rtl/trace_bridge.sv
SYNTH_VT = LVT RVT
SYNTH_PLANNED_CELLS = 11000
PARTITIONS = otdr_tone otdr_combiner

# floorplan
FLOORPLAN_MARGIN = 1.08
FLOORPLAN_WEST_STRIP = 10.8
FLOORPLAN_NORTH_STRIP = 10.8
FLOORPLAN_CHANNEL_A = 10.8
FLOORPLAN_CHANNEL_B = 10.8
FLOORPLAN_CHANNEL_C = 10.8
FLOORPLAN_PARTITION_HALO = 1.08
FLOORPLAN_SCAN_EXCLUDE = u_reset.u_block_sync.* u_reset.u_axi_sync.*
FLOORPLAN_WEST_PINS = adc_x[*] adc_y[*] adc_marker tx_trigger
FLOORPLAN_NORTH_PINS = s_axi_* axi_aclk axi_aresetn
FLOORPLAN_SOUTH_PINS = clk rst_n test_mode scan_en scan_in[*] scan_out[*]

# power grid
PDN_M7_WIDTH = 0.544
PDN_M7_PITCH = 10.8
PDN_MESH_WIDTH = 1.6
PDN_MESH_PITCH = 10.0
PDN_BUMP_PITCH = 50.0
PDN_BUMP_SIZE = 16.0

# placement
PLACE_DENSITY = 0.55
PLACE_ROUTING_LAYERS = M2-M7
PLACE_CLOCK_LAYERS = M4-M7
