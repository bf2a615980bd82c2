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
FLOORPLAN_SCAN_EXCLUDE = u_reset.u_block_sync.* u_reset.u_axi_sync.* u_clock_divider.divided$_DFF_P_
FLOORPLAN_WEST_PINS = adc_x[*] adc_y[*] adc_marker tx_trigger
FLOORPLAN_NORTH_PINS = s_axi_* axi_aclk axi_aresetn
FLOORPLAN_SOUTH_PINS = clk rst_n test_mode scan_en scan_in[*] scan_out[*]

# power grid
PDN_M7_WIDTH = 0.544
PDN_M7_PITCH = 10.8
# The M8 and M9 mesh spreads the combiner's 80 mA from the bumps. At 1.6 um every 10 um a
# rail, the top read 2.4% and 4.3% of drop at the combiner's pins with its tones drawing too;
# 1.44 um every 5 um read 1.4% and 2.9%, with 1.06 um between the rails (M8.S.8, M9.S.8).
PDN_MESH_WIDTH = 1.44
PDN_MESH_PITCH = 5.0
PDN_BUMP_PITCH = 50.0
PDN_BUMP_SIZE = 16.0

# placement
PLACE_DENSITY = 0.55
PLACE_ROUTING_LAYERS = M2-M7
PLACE_CLOCK_LAYERS = M4-M7

# scan
# Each top chain carries two tone chains, the first four also a combiner chain, and the top's
# own flops fill the chains up to an even length.
SCAN_CHAINS = 8
SCAN_BAND = 5.4
SCAN_PARTITION_CHAINS = u_combiner 0 0 u_tone0 0 0 u_tone1 0 0 u_combiner 1 1 u_tone0 1 1 u_tone1 1 1 u_combiner 2 2 u_tone0 2 2 u_tone1 2 2 u_combiner 3 3 u_tone0 3 3 u_tone1 3 3 u_tone2 0 4 u_tone3 0 4 u_tone2 1 5 u_tone3 1 5 u_tone2 2 6 u_tone3 2 6 u_tone2 3 7 u_tone3 3 7

# clock tree
CTS_BUFFERS = 4 8 12
CTS_CLUSTER_SIZE = 20
# At 60 um one leaf of the north strip spread its 21 sinks over 111 um (97.9 ps at TT); at
# 30 um the widest leaf spans 90 um of a channel and the worst clock pin reads 57.3 ps.
CTS_CLUSTER_DIAMETER = 30
CTS_HOLD_MARGIN = 15
# At 60 ps one AXI write data input missed hold by 0.8 ps at FF after routing.
CTS_AXI_HOLD_EXTRA = 70
CTS_BRANCH_TOLERANCE = 10
# A leaf's pins span at most this along its longer side (the builder's clusters at a diameter of
# 30 um left one leaf of channel a spread over 110 um).
CTS_LEAF_SPAN = 40
# one repeater every this many um along a branch's path through the channels
CTS_TRUNK_STEP = 50

# routing
ROUTE_THREADS = 8
ROUTE_LAYERS = M2-M7
ROUTE_CLOCK_LAYERS = M4-M7
ROUTE_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
# The router's resistance-aware mode (-resistance_aware -critical_nets_percentage 30), taken
# up when the first floorplan's long bus segments ran 5,000 to 9,000 um of their wire on M2
# and M3, stopped the route stage with GRT-0183 (heap underflow in the 3D maze route) during
# the repair after the first global route, on an early top of the second floorplan. The
# longest bus net is now 245 um, and the plain router is used.
ROUTE_END_ITERATION = 64
ROUTE_SLEW_MARGIN = 20

# routed repair
ECO_SETUP_MARGIN = 10
# The repair's estimate of a net that crosses a tone fell short of its routed wire: with 20%
# a BUFx2 left on a 95 um crossing reached 365 ps at SS.
ECO_SLEW_MARGIN = 40
# At 10 ps the rerouted nets left one sample input 3.1 ps short of hold at FF.
ECO_HOLD_MARGIN = 20
ECO_ROUNDS = 8
ECO_SWAP_GUARD = 30
ECO_CLOCK_SLEW = 60
ECO_CLOCK_UPSIZE = 1

# repair on the final wires, after the routed ECO
# Slew of a net that the repair makes is read without wires until the next round.
ECO_ROUTED_SLEW_MARGIN = 25
# Sign-off read hold 7.5 ps worse at FF than the ECO's own extraction on run 44.
ECO_ROUTED_HOLD_MARGIN = 15
ECO_ROUTED_CLOCK_SLEW = 62
# the constraints' hold uncertainty, to which each partition's clock pin adds its own allowance
ECO_ROUTED_HOLD_UNCERTAINTY = 8
# a load over the slew limit on the final wires gets one of these every step um along the channels
ECO_ROUTED_REPEATER = BUFx8_ASAP7_75t_L
ECO_ROUTED_REPEATER_STEP = 80
# the loads that get repeaters, from this slew on (ps), and the constraints' limit restored after
ECO_ROUTED_REPEATER_SLEW = 240
ECO_ROUTED_SLEW_LIMIT = 320
# a reset synchronizer's first stage this close to its second (um) is left where placement put it
ECO_ROUTED_SYNCHRONIZER_NEAR = 20
