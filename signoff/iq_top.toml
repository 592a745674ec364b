include = "signoff/iq_top.limits.toml"
design = "design.json"

[files]
synth = "build/iq_top/synth/iq_top.v"
def = "build/iq_top/iq_top_final.def"
gds = "build/iq_top/results/asap7/iq_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_top_shift.sdc"]

# Port budgets outside the specification's modes. Scan ports carry no data in
# functional mode, and functional ports none in shift; the constraints give
# them 100 ps and their own mode's delays so that nothing is unconstrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "rn*"
modes = ["shift"]
input_ns = [0.02, 0.53]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ld*"
modes = ["shift"]
input_ns = [0.02, 0.64]

[[timing.port]]
name = "iss*"
modes = ["shift"]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.04, 0.8]
output_ns = [0.0, 0.8]

# Slices, hardened at their own level
[[macro]]
name = "iq_slice"
lef = "build/iq_slice/views/iq_slice.lef"
gds = "build/iq_slice/flow/results/asap7/iq_slice/base/6_final.gds"
lib = { slow = "build/iq_slice/views/iq_slice_slow.lib", typical = "build/iq_slice/views/iq_slice_typical.lib", fast = "build/iq_slice/views/iq_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan, and chains 32 to 40 are stitched by place after global placement"

# Reserved lane bits
[[allow]]
what = "unread_input"
names = [
  "rn0_data[90]", "rn0_data[91]", "rn0_data[92]", "rn0_data[93]", "rn0_data[94]", "rn0_data[95]", "rn0_data[96]", "rn0_data[97]",
  "rn0_data[98]", "rn0_data[99]", "rn0_data[100]", "rn0_data[101]", "rn0_data[102]", "rn0_data[103]", "rn0_data[104]", "rn0_data[105]",
  "rn0_data[106]", "rn0_data[107]", "rn0_data[108]", "rn0_data[109]", "rn0_data[110]", "rn0_data[111]", "rn0_data[112]", "rn0_data[113]",
  "rn0_data[114]", "rn0_data[115]", "rn0_data[116]", "rn0_data[117]", "rn0_data[118]", "rn0_data[119]", "rn0_data[120]", "rn0_data[121]",
  "rn1_data[90]", "rn1_data[91]", "rn1_data[92]", "rn1_data[93]", "rn1_data[94]", "rn1_data[95]", "rn1_data[96]", "rn1_data[97]",
  "rn1_data[98]", "rn1_data[99]", "rn1_data[100]", "rn1_data[101]", "rn1_data[102]", "rn1_data[103]", "rn1_data[104]", "rn1_data[105]",
  "rn1_data[106]", "rn1_data[107]", "rn1_data[108]", "rn1_data[109]", "rn1_data[110]", "rn1_data[111]", "rn1_data[112]", "rn1_data[113]",
  "rn1_data[114]", "rn1_data[115]", "rn1_data[116]", "rn1_data[117]", "rn1_data[118]", "rn1_data[119]", "rn1_data[120]", "rn1_data[121]",
  "rn2_data[90]", "rn2_data[91]", "rn2_data[92]", "rn2_data[93]", "rn2_data[94]", "rn2_data[95]", "rn2_data[96]", "rn2_data[97]",
  "rn2_data[98]", "rn2_data[99]", "rn2_data[100]", "rn2_data[101]", "rn2_data[102]", "rn2_data[103]", "rn2_data[104]", "rn2_data[105]",
  "rn2_data[106]", "rn2_data[107]", "rn2_data[108]", "rn2_data[109]", "rn2_data[110]", "rn2_data[111]", "rn2_data[112]", "rn2_data[113]",
  "rn2_data[114]", "rn2_data[115]", "rn2_data[116]", "rn2_data[117]", "rn2_data[118]", "rn2_data[119]", "rn2_data[120]", "rn2_data[121]",
  "rn3_data[90]", "rn3_data[91]", "rn3_data[92]", "rn3_data[93]", "rn3_data[94]", "rn3_data[95]", "rn3_data[96]", "rn3_data[97]",
  "rn3_data[98]", "rn3_data[99]", "rn3_data[100]", "rn3_data[101]", "rn3_data[102]", "rn3_data[103]", "rn3_data[104]", "rn3_data[105]",
  "rn3_data[106]", "rn3_data[107]", "rn3_data[108]", "rn3_data[109]", "rn3_data[110]", "rn3_data[111]", "rn3_data[112]", "rn3_data[113]",
  "rn3_data[114]", "rn3_data[115]", "rn3_data[116]", "rn3_data[117]", "rn3_data[118]", "rn3_data[119]", "rn3_data[120]", "rn3_data[121]",
  "rn4_data[90]", "rn4_data[91]", "rn4_data[92]", "rn4_data[93]", "rn4_data[94]", "rn4_data[95]", "rn4_data[96]", "rn4_data[97]",
  "rn4_data[98]", "rn4_data[99]", "rn4_data[100]", "rn4_data[101]", "rn4_data[102]", "rn4_data[103]", "rn4_data[104]", "rn4_data[105]",
  "rn4_data[106]", "rn4_data[107]", "rn4_data[108]", "rn4_data[109]", "rn4_data[110]", "rn4_data[111]", "rn4_data[112]", "rn4_data[113]",
  "rn4_data[114]", "rn4_data[115]", "rn4_data[116]", "rn4_data[117]", "rn4_data[118]", "rn4_data[119]", "rn4_data[120]", "rn4_data[121]",
  "rn5_data[90]", "rn5_data[91]", "rn5_data[92]", "rn5_data[93]", "rn5_data[94]", "rn5_data[95]", "rn5_data[96]", "rn5_data[97]",
  "rn5_data[98]", "rn5_data[99]", "rn5_data[100]", "rn5_data[101]", "rn5_data[102]", "rn5_data[103]", "rn5_data[104]", "rn5_data[105]",
  "rn5_data[106]", "rn5_data[107]", "rn5_data[108]", "rn5_data[109]", "rn5_data[110]", "rn5_data[111]", "rn5_data[112]", "rn5_data[113]",
  "rn5_data[114]", "rn5_data[115]", "rn5_data[116]", "rn5_data[117]", "rn5_data[118]", "rn5_data[119]", "rn5_data[120]", "rn5_data[121]",
  "rn6_data[90]", "rn6_data[91]", "rn6_data[92]", "rn6_data[93]", "rn6_data[94]", "rn6_data[95]", "rn6_data[96]", "rn6_data[97]",
  "rn6_data[98]", "rn6_data[99]", "rn6_data[100]", "rn6_data[101]", "rn6_data[102]", "rn6_data[103]", "rn6_data[104]", "rn6_data[105]",
  "rn6_data[106]", "rn6_data[107]", "rn6_data[108]", "rn6_data[109]", "rn6_data[110]", "rn6_data[111]", "rn6_data[112]", "rn6_data[113]",
  "rn6_data[114]", "rn6_data[115]", "rn6_data[116]", "rn6_data[117]", "rn6_data[118]", "rn6_data[119]", "rn6_data[120]", "rn6_data[121]",
  "rn7_data[90]", "rn7_data[91]", "rn7_data[92]", "rn7_data[93]", "rn7_data[94]", "rn7_data[95]", "rn7_data[96]", "rn7_data[97]",
  "rn7_data[98]", "rn7_data[99]", "rn7_data[100]", "rn7_data[101]", "rn7_data[102]", "rn7_data[103]", "rn7_data[104]", "rn7_data[105]",
  "rn7_data[106]", "rn7_data[107]", "rn7_data[108]", "rn7_data[109]", "rn7_data[110]", "rn7_data[111]", "rn7_data[112]", "rn7_data[113]",
  "rn7_data[114]", "rn7_data[115]", "rn7_data[116]", "rn7_data[117]", "rn7_data[118]", "rn7_data[119]", "rn7_data[120]", "rn7_data[121]",
]
reason = "reserved lane bits, kept in the lane word for later payload growth and never read"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "outside pins, each synchronized by two flops in both clock domains"

# Counter handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_counter_bridge.request_q", "u_counter_bridge.acknowledge_q"]
reason = "request and acknowledge of the counter handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_counter_bridge.index_q", "u_counter_bridge.clear_op_q"]
reason = "operation and index are held while the request is up, and the core half uses them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_counter_bridge.data_q"]
reason = "the counter value is held until the next request, and the bus slave takes it only once the synchronized acknowledge is seen"

# Bumps on a 50 um array, VDD and VSS by column, each fed at nine points on
# the three M9 straps under its pad
[power]
mode = "func"
sources.VDD = [
  ["M9", 24.22, 6.08], ["M9", 24.22, 12.08], ["M9", 24.22, 18.08], ["M9", 29.82, 6.08], ["M9", 29.82, 12.08], ["M9", 29.82, 18.08], ["M9", 35.42, 6.08], ["M9", 35.42, 12.08], ["M9", 35.42, 18.08],
  ["M9", 24.22, 56.08], ["M9", 24.22, 62.08], ["M9", 24.22, 68.08], ["M9", 29.82, 56.08], ["M9", 29.82, 62.08], ["M9", 29.82, 68.08], ["M9", 35.42, 56.08], ["M9", 35.42, 62.08], ["M9", 35.42, 68.08],
  ["M9", 24.22, 106.08], ["M9", 24.22, 112.08], ["M9", 24.22, 118.08], ["M9", 29.82, 106.08], ["M9", 29.82, 112.08], ["M9", 29.82, 118.08], ["M9", 35.42, 106.08], ["M9", 35.42, 112.08], ["M9", 35.42, 118.08],
  ["M9", 24.22, 156.08], ["M9", 24.22, 162.08], ["M9", 24.22, 168.08], ["M9", 29.82, 156.08], ["M9", 29.82, 162.08], ["M9", 29.82, 168.08], ["M9", 35.42, 156.08], ["M9", 35.42, 162.08], ["M9", 35.42, 168.08],
  ["M9", 124.22, 6.08], ["M9", 124.22, 12.08], ["M9", 124.22, 18.08], ["M9", 129.82, 6.08], ["M9", 129.82, 12.08], ["M9", 129.82, 18.08], ["M9", 135.42, 6.08], ["M9", 135.42, 12.08], ["M9", 135.42, 18.08],
  ["M9", 124.22, 56.08], ["M9", 124.22, 62.08], ["M9", 124.22, 68.08], ["M9", 129.82, 56.08], ["M9", 129.82, 62.08], ["M9", 129.82, 68.08], ["M9", 135.42, 56.08], ["M9", 135.42, 62.08], ["M9", 135.42, 68.08],
  ["M9", 124.22, 106.08], ["M9", 124.22, 112.08], ["M9", 124.22, 118.08], ["M9", 129.82, 106.08], ["M9", 129.82, 112.08], ["M9", 129.82, 118.08], ["M9", 135.42, 106.08], ["M9", 135.42, 112.08], ["M9", 135.42, 118.08],
  ["M9", 124.22, 156.08], ["M9", 124.22, 162.08], ["M9", 124.22, 168.08], ["M9", 129.82, 156.08], ["M9", 129.82, 162.08], ["M9", 129.82, 168.08], ["M9", 135.42, 156.08], ["M9", 135.42, 162.08], ["M9", 135.42, 168.08],
  ["M9", 224.22, 6.08], ["M9", 224.22, 12.08], ["M9", 224.22, 18.08], ["M9", 229.82, 6.08], ["M9", 229.82, 12.08], ["M9", 229.82, 18.08], ["M9", 235.42, 6.08], ["M9", 235.42, 12.08], ["M9", 235.42, 18.08],
  ["M9", 224.22, 56.08], ["M9", 224.22, 62.08], ["M9", 224.22, 68.08], ["M9", 229.82, 56.08], ["M9", 229.82, 62.08], ["M9", 229.82, 68.08], ["M9", 235.42, 56.08], ["M9", 235.42, 62.08], ["M9", 235.42, 68.08],
  ["M9", 224.22, 106.08], ["M9", 224.22, 112.08], ["M9", 224.22, 118.08], ["M9", 229.82, 106.08], ["M9", 229.82, 112.08], ["M9", 229.82, 118.08], ["M9", 235.42, 106.08], ["M9", 235.42, 112.08], ["M9", 235.42, 118.08],
  ["M9", 224.22, 156.08], ["M9", 224.22, 162.08], ["M9", 224.22, 168.08], ["M9", 229.82, 156.08], ["M9", 229.82, 162.08], ["M9", 229.82, 168.08], ["M9", 235.42, 156.08], ["M9", 235.42, 162.08], ["M9", 235.42, 168.08],
  ["M9", 324.22, 6.08], ["M9", 324.22, 12.08], ["M9", 324.22, 18.08], ["M9", 329.82, 6.08], ["M9", 329.82, 12.08], ["M9", 329.82, 18.08], ["M9", 335.42, 6.08], ["M9", 335.42, 12.08], ["M9", 335.42, 18.08],
  ["M9", 324.22, 56.08], ["M9", 324.22, 62.08], ["M9", 324.22, 68.08], ["M9", 329.82, 56.08], ["M9", 329.82, 62.08], ["M9", 329.82, 68.08], ["M9", 335.42, 56.08], ["M9", 335.42, 62.08], ["M9", 335.42, 68.08],
  ["M9", 324.22, 106.08], ["M9", 324.22, 112.08], ["M9", 324.22, 118.08], ["M9", 329.82, 106.08], ["M9", 329.82, 112.08], ["M9", 329.82, 118.08], ["M9", 335.42, 106.08], ["M9", 335.42, 112.08], ["M9", 335.42, 118.08],
  ["M9", 324.22, 156.08], ["M9", 324.22, 162.08], ["M9", 324.22, 168.08], ["M9", 329.82, 156.08], ["M9", 329.82, 162.08], ["M9", 329.82, 168.08], ["M9", 335.42, 156.08], ["M9", 335.42, 162.08], ["M9", 335.42, 168.08],
  ["M9", 424.22, 6.08], ["M9", 424.22, 12.08], ["M9", 424.22, 18.08], ["M9", 429.82, 6.08], ["M9", 429.82, 12.08], ["M9", 429.82, 18.08], ["M9", 435.42, 6.08], ["M9", 435.42, 12.08], ["M9", 435.42, 18.08],
  ["M9", 424.22, 56.08], ["M9", 424.22, 62.08], ["M9", 424.22, 68.08], ["M9", 429.82, 56.08], ["M9", 429.82, 62.08], ["M9", 429.82, 68.08], ["M9", 435.42, 56.08], ["M9", 435.42, 62.08], ["M9", 435.42, 68.08],
  ["M9", 424.22, 106.08], ["M9", 424.22, 112.08], ["M9", 424.22, 118.08], ["M9", 429.82, 106.08], ["M9", 429.82, 112.08], ["M9", 429.82, 118.08], ["M9", 435.42, 106.08], ["M9", 435.42, 112.08], ["M9", 435.42, 118.08],
  ["M9", 424.22, 156.08], ["M9", 424.22, 162.08], ["M9", 424.22, 168.08], ["M9", 429.82, 156.08], ["M9", 429.82, 162.08], ["M9", 429.82, 168.08], ["M9", 435.42, 156.08], ["M9", 435.42, 162.08], ["M9", 435.42, 168.08],
]
sources.VSS = [
  ["M9", 74.22, 6.08], ["M9", 74.22, 12.08], ["M9", 74.22, 18.08], ["M9", 79.82, 6.08], ["M9", 79.82, 12.08], ["M9", 79.82, 18.08], ["M9", 85.42, 6.08], ["M9", 85.42, 12.08], ["M9", 85.42, 18.08],
  ["M9", 74.22, 56.08], ["M9", 74.22, 62.08], ["M9", 74.22, 68.08], ["M9", 79.82, 56.08], ["M9", 79.82, 62.08], ["M9", 79.82, 68.08], ["M9", 85.42, 56.08], ["M9", 85.42, 62.08], ["M9", 85.42, 68.08],
  ["M9", 74.22, 106.08], ["M9", 74.22, 112.08], ["M9", 74.22, 118.08], ["M9", 79.82, 106.08], ["M9", 79.82, 112.08], ["M9", 79.82, 118.08], ["M9", 85.42, 106.08], ["M9", 85.42, 112.08], ["M9", 85.42, 118.08],
  ["M9", 74.22, 156.08], ["M9", 74.22, 162.08], ["M9", 74.22, 168.08], ["M9", 79.82, 156.08], ["M9", 79.82, 162.08], ["M9", 79.82, 168.08], ["M9", 85.42, 156.08], ["M9", 85.42, 162.08], ["M9", 85.42, 168.08],
  ["M9", 174.22, 6.08], ["M9", 174.22, 12.08], ["M9", 174.22, 18.08], ["M9", 179.82, 6.08], ["M9", 179.82, 12.08], ["M9", 179.82, 18.08], ["M9", 185.42, 6.08], ["M9", 185.42, 12.08], ["M9", 185.42, 18.08],
  ["M9", 174.22, 56.08], ["M9", 174.22, 62.08], ["M9", 174.22, 68.08], ["M9", 179.82, 56.08], ["M9", 179.82, 62.08], ["M9", 179.82, 68.08], ["M9", 185.42, 56.08], ["M9", 185.42, 62.08], ["M9", 185.42, 68.08],
  ["M9", 174.22, 106.08], ["M9", 174.22, 112.08], ["M9", 174.22, 118.08], ["M9", 179.82, 106.08], ["M9", 179.82, 112.08], ["M9", 179.82, 118.08], ["M9", 185.42, 106.08], ["M9", 185.42, 112.08], ["M9", 185.42, 118.08],
  ["M9", 174.22, 156.08], ["M9", 174.22, 162.08], ["M9", 174.22, 168.08], ["M9", 179.82, 156.08], ["M9", 179.82, 162.08], ["M9", 179.82, 168.08], ["M9", 185.42, 156.08], ["M9", 185.42, 162.08], ["M9", 185.42, 168.08],
  ["M9", 274.22, 6.08], ["M9", 274.22, 12.08], ["M9", 274.22, 18.08], ["M9", 279.82, 6.08], ["M9", 279.82, 12.08], ["M9", 279.82, 18.08], ["M9", 285.42, 6.08], ["M9", 285.42, 12.08], ["M9", 285.42, 18.08],
  ["M9", 274.22, 56.08], ["M9", 274.22, 62.08], ["M9", 274.22, 68.08], ["M9", 279.82, 56.08], ["M9", 279.82, 62.08], ["M9", 279.82, 68.08], ["M9", 285.42, 56.08], ["M9", 285.42, 62.08], ["M9", 285.42, 68.08],
  ["M9", 274.22, 106.08], ["M9", 274.22, 112.08], ["M9", 274.22, 118.08], ["M9", 279.82, 106.08], ["M9", 279.82, 112.08], ["M9", 279.82, 118.08], ["M9", 285.42, 106.08], ["M9", 285.42, 112.08], ["M9", 285.42, 118.08],
  ["M9", 274.22, 156.08], ["M9", 274.22, 162.08], ["M9", 274.22, 168.08], ["M9", 279.82, 156.08], ["M9", 279.82, 162.08], ["M9", 279.82, 168.08], ["M9", 285.42, 156.08], ["M9", 285.42, 162.08], ["M9", 285.42, 168.08],
  ["M9", 374.22, 6.08], ["M9", 374.22, 12.08], ["M9", 374.22, 18.08], ["M9", 379.82, 6.08], ["M9", 379.82, 12.08], ["M9", 379.82, 18.08], ["M9", 385.42, 6.08], ["M9", 385.42, 12.08], ["M9", 385.42, 18.08],
  ["M9", 374.22, 56.08], ["M9", 374.22, 62.08], ["M9", 374.22, 68.08], ["M9", 379.82, 56.08], ["M9", 379.82, 62.08], ["M9", 379.82, 68.08], ["M9", 385.42, 56.08], ["M9", 385.42, 62.08], ["M9", 385.42, 68.08],
  ["M9", 374.22, 106.08], ["M9", 374.22, 112.08], ["M9", 374.22, 118.08], ["M9", 379.82, 106.08], ["M9", 379.82, 112.08], ["M9", 379.82, 118.08], ["M9", 385.42, 106.08], ["M9", 385.42, 112.08], ["M9", 385.42, 118.08],
  ["M9", 374.22, 156.08], ["M9", 374.22, 162.08], ["M9", 374.22, 168.08], ["M9", 379.82, 156.08], ["M9", 379.82, 162.08], ["M9", 379.82, 168.08], ["M9", 385.42, 156.08], ["M9", 385.42, 162.08], ["M9", 385.42, 168.08],
]
