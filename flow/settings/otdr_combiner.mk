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
# The macros' keep-out is 0.54 um, ten placement sites. At 1.08 um the halos took a
# fifth of the width beside the macros, and the channels' rows were too full to legalize
# the clock tree's repair.
FLOORPLAN_MACRO_HALO = 0.54
# Two tone rows of 81.0 um and channel b of 10.8 um at the top.
FLOORPLAN_DIE_HEIGHT = 172.8
# Share of the width beside the macros that the channel between the mean columns takes; the
# east strip has the rest. The channel carries the pins of four mean SRAMs, two on each side.
# While the tree's repair inserted up to 2,888 hold buffers, most of them in the east strip,
# the east strip needed the larger part: at equal halves its rows were 84% full and at 0.44
# 85%. With the hold repair's delay cells and no leave to break setup, the repair inserts
# about 500 to 1,500 cells, and the channel's routing binds instead: from the same netlist
# the first global route left 790 overflows at 0.44, 65 at 0.50 and 17 at 0.56, and the
# detailed route at 0.44 still had 193 violations after 20 iterations (4 to 5 minutes
# each). With 0.54 um halos, 0.56 gives the channel 10.42 um of rows and the east strip
# 8.53 um.
FLOORPLAN_CHANNEL_SHARE = 0.56
FLOORPLAN_WEST_PINS =
# South to north in the order of the tones' result pins across channel a: u_tone1 (near,
# south), u_tone3 (far, south), u_tone2 (far, north), u_tone0 (near, north). In tone order
# the far south bus ran 326 um to the north end of the edge. The noise reciprocals enter in
# the middle, between the south and north tones' buses: with all 236 control pins on the
# north edge their input, hold and configuration cells crowded the two channels' north ends,
# and at the north end of this edge they crowded its north-east corner; both times a few
# cells found no site.
FLOORPLAN_EAST_PINS = res1_* res3_* cfg_noise_recip[*] res2_* res0_*
FLOORPLAN_NORTH_PINS = trace_* acq_* cfg_window[*] cfg_mean_shift[*] cfg_trace_pair[*] clk rst_n test_mode scan_en scan_in[*] scan_out[*]
FLOORPLAN_SOUTH_PINS =

# power grid
PDN_RESERVED_BAND = 0.3333
# The third is kept in two bands, at a quarter and three quarters of the height, each as
# tall as the single band of a one-macro-high combiner, so the rows reach M6 over M5 no
# farther than they did there; the bands line up with the tones' bands across channel a.
PDN_RESERVED_BANDS = 2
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
# Each chain's closing latch stands by its scan_out pin, so the long wire lies ahead of the
# latch, in the full cycle from the last flop. Left by the flops, the latch drove the wire
# in the half cycle before the output budget and missed by 28 ps after the clock tree. In
# the first floorplan, with 236 pins on the north edge, latches by the pins cost functional
# paths up to 190 ps at global route; that edge now holds 108.
SCAN_LATCH_AT_PORT = 1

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
# M5 carries no pins here (cells' pins are on M1 and M2, the SRAMs' on M4), and its straps are
# blockages already, so it keeps only a small reserve. At 0.25 the first global route left 16
# overflows, all where a net that came down M5 over an SRAM's edge inside a reserved M6 band
# had no horizontal layer to reach the channel, and the detailed route ended with 9 M4 shorts
# there (run 40); at 0.10 it left none (run 42).
ROUTE_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.15 M5 0.10 M6 0.15
ROUTE_END_ITERATION = 64
ROUTE_INCREMENTAL_ITERATIONS = 10
ROUTE_SLEW_MARGIN = 20

# routed repair
ECO_SETUP_MARGIN = 10
ECO_HOLD_MARGIN = 15
ECO_ROUNDS = 8
ECO_SWAP_GUARD = 30
ECO_CLOCK_SLEW = 60
ECO_CLOCK_UPSIZE = 0

# clock tree regions
# One tree for each column of registers, the mean channel and the east strip, balanced at
# their roots. One tree over both put 282 to 388 ps of arrival spread at SS on the registers
# (placement parasitics); two gave 297 to 327 ps, with each SRAM on a buffer of its own, and
# the columns' means 3 ps apart without a delay buffer (runs 40 and 42).
CTS_REGIONS = 1
CTS_BRANCH_TOLERANCE = 10
