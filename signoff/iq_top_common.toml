# Perch-IQ top: the sign-off settings that both speed grades share
# signoff/iq_top.toml (850 MHz) and signoff/iq_top_900.toml (900 MHz) include
# this file beside their own locked limits. It names no kind or limits, so it
# is validated only through those two files.

# Port budgets outside the specification's modes. Scan ports carry no data in
# functional mode, and functional ports none in shift; the constraints give
# them 100 ps and their own mode's delays so that nothing is unconstrained.
# The core-side ports' shift budgets follow the grade and stand in each
# grade's file.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.02, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.04, 0.8]
output_ns = [0.0, 0.8]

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

# Bus bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = [
  "ahb_htrans[0]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
  "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
  "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]",
  "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "the slave tells a transfer by htrans[1] alone, which NONSEQ and SEQ both set, and CONTROL has a single write bit (bit 0)"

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
# the three M9 straps under its pad. The source lists are generated by
# scripts/bump_sources.py --die 470.44 176.86 from the die of the layout.
[power]
mode = "func"
sources.VDD = [
  ["M9", 4.62, 7.43], ["M9", 4.62, 13.43], ["M9", 4.62, 19.43], ["M9", 10.22, 7.43], ["M9", 10.22, 13.43], ["M9", 10.22, 19.43], ["M9", 15.82, 7.43], ["M9", 15.82, 13.43], ["M9", 15.82, 19.43],
  ["M9", 4.62, 57.43], ["M9", 4.62, 63.43], ["M9", 4.62, 69.43], ["M9", 10.22, 57.43], ["M9", 10.22, 63.43], ["M9", 10.22, 69.43], ["M9", 15.82, 57.43], ["M9", 15.82, 63.43], ["M9", 15.82, 69.43],
  ["M9", 4.62, 107.43], ["M9", 4.62, 113.43], ["M9", 4.62, 119.43], ["M9", 10.22, 107.43], ["M9", 10.22, 113.43], ["M9", 10.22, 119.43], ["M9", 15.82, 107.43], ["M9", 15.82, 113.43], ["M9", 15.82, 119.43],
  ["M9", 4.62, 157.43], ["M9", 4.62, 163.43], ["M9", 4.62, 169.43], ["M9", 10.22, 157.43], ["M9", 10.22, 163.43], ["M9", 10.22, 169.43], ["M9", 15.82, 157.43], ["M9", 15.82, 163.43], ["M9", 15.82, 169.43],
  ["M9", 104.62, 7.43], ["M9", 104.62, 13.43], ["M9", 104.62, 19.43], ["M9", 110.22, 7.43], ["M9", 110.22, 13.43], ["M9", 110.22, 19.43], ["M9", 115.82, 7.43], ["M9", 115.82, 13.43], ["M9", 115.82, 19.43],
  ["M9", 104.62, 57.43], ["M9", 104.62, 63.43], ["M9", 104.62, 69.43], ["M9", 110.22, 57.43], ["M9", 110.22, 63.43], ["M9", 110.22, 69.43], ["M9", 115.82, 57.43], ["M9", 115.82, 63.43], ["M9", 115.82, 69.43],
  ["M9", 104.62, 107.43], ["M9", 104.62, 113.43], ["M9", 104.62, 119.43], ["M9", 110.22, 107.43], ["M9", 110.22, 113.43], ["M9", 110.22, 119.43], ["M9", 115.82, 107.43], ["M9", 115.82, 113.43], ["M9", 115.82, 119.43],
  ["M9", 104.62, 157.43], ["M9", 104.62, 163.43], ["M9", 104.62, 169.43], ["M9", 110.22, 157.43], ["M9", 110.22, 163.43], ["M9", 110.22, 169.43], ["M9", 115.82, 157.43], ["M9", 115.82, 163.43], ["M9", 115.82, 169.43],
  ["M9", 204.62, 7.43], ["M9", 204.62, 13.43], ["M9", 204.62, 19.43], ["M9", 210.22, 7.43], ["M9", 210.22, 13.43], ["M9", 210.22, 19.43], ["M9", 215.82, 7.43], ["M9", 215.82, 13.43], ["M9", 215.82, 19.43],
  ["M9", 204.62, 57.43], ["M9", 204.62, 63.43], ["M9", 204.62, 69.43], ["M9", 210.22, 57.43], ["M9", 210.22, 63.43], ["M9", 210.22, 69.43], ["M9", 215.82, 57.43], ["M9", 215.82, 63.43], ["M9", 215.82, 69.43],
  ["M9", 204.62, 107.43], ["M9", 204.62, 113.43], ["M9", 204.62, 119.43], ["M9", 210.22, 107.43], ["M9", 210.22, 113.43], ["M9", 210.22, 119.43], ["M9", 215.82, 107.43], ["M9", 215.82, 113.43], ["M9", 215.82, 119.43],
  ["M9", 204.62, 157.43], ["M9", 204.62, 163.43], ["M9", 204.62, 169.43], ["M9", 210.22, 157.43], ["M9", 210.22, 163.43], ["M9", 210.22, 169.43], ["M9", 215.82, 157.43], ["M9", 215.82, 163.43], ["M9", 215.82, 169.43],
  ["M9", 304.62, 7.43], ["M9", 304.62, 13.43], ["M9", 304.62, 19.43], ["M9", 310.22, 7.43], ["M9", 310.22, 13.43], ["M9", 310.22, 19.43], ["M9", 315.82, 7.43], ["M9", 315.82, 13.43], ["M9", 315.82, 19.43],
  ["M9", 304.62, 57.43], ["M9", 304.62, 63.43], ["M9", 304.62, 69.43], ["M9", 310.22, 57.43], ["M9", 310.22, 63.43], ["M9", 310.22, 69.43], ["M9", 315.82, 57.43], ["M9", 315.82, 63.43], ["M9", 315.82, 69.43],
  ["M9", 304.62, 107.43], ["M9", 304.62, 113.43], ["M9", 304.62, 119.43], ["M9", 310.22, 107.43], ["M9", 310.22, 113.43], ["M9", 310.22, 119.43], ["M9", 315.82, 107.43], ["M9", 315.82, 113.43], ["M9", 315.82, 119.43],
  ["M9", 304.62, 157.43], ["M9", 304.62, 163.43], ["M9", 304.62, 169.43], ["M9", 310.22, 157.43], ["M9", 310.22, 163.43], ["M9", 310.22, 169.43], ["M9", 315.82, 157.43], ["M9", 315.82, 163.43], ["M9", 315.82, 169.43],
  ["M9", 404.62, 7.43], ["M9", 404.62, 13.43], ["M9", 404.62, 19.43], ["M9", 410.22, 7.43], ["M9", 410.22, 13.43], ["M9", 410.22, 19.43], ["M9", 415.82, 7.43], ["M9", 415.82, 13.43], ["M9", 415.82, 19.43],
  ["M9", 404.62, 57.43], ["M9", 404.62, 63.43], ["M9", 404.62, 69.43], ["M9", 410.22, 57.43], ["M9", 410.22, 63.43], ["M9", 410.22, 69.43], ["M9", 415.82, 57.43], ["M9", 415.82, 63.43], ["M9", 415.82, 69.43],
  ["M9", 404.62, 107.43], ["M9", 404.62, 113.43], ["M9", 404.62, 119.43], ["M9", 410.22, 107.43], ["M9", 410.22, 113.43], ["M9", 410.22, 119.43], ["M9", 415.82, 107.43], ["M9", 415.82, 113.43], ["M9", 415.82, 119.43],
  ["M9", 404.62, 157.43], ["M9", 404.62, 163.43], ["M9", 404.62, 169.43], ["M9", 410.22, 157.43], ["M9", 410.22, 163.43], ["M9", 410.22, 169.43], ["M9", 415.82, 157.43], ["M9", 415.82, 163.43], ["M9", 415.82, 169.43],
]
sources.VSS = [
  ["M9", 54.62, 7.43], ["M9", 54.62, 13.43], ["M9", 54.62, 19.43], ["M9", 60.22, 7.43], ["M9", 60.22, 13.43], ["M9", 60.22, 19.43], ["M9", 65.82, 7.43], ["M9", 65.82, 13.43], ["M9", 65.82, 19.43],
  ["M9", 54.62, 57.43], ["M9", 54.62, 63.43], ["M9", 54.62, 69.43], ["M9", 60.22, 57.43], ["M9", 60.22, 63.43], ["M9", 60.22, 69.43], ["M9", 65.82, 57.43], ["M9", 65.82, 63.43], ["M9", 65.82, 69.43],
  ["M9", 54.62, 107.43], ["M9", 54.62, 113.43], ["M9", 54.62, 119.43], ["M9", 60.22, 107.43], ["M9", 60.22, 113.43], ["M9", 60.22, 119.43], ["M9", 65.82, 107.43], ["M9", 65.82, 113.43], ["M9", 65.82, 119.43],
  ["M9", 54.62, 157.43], ["M9", 54.62, 163.43], ["M9", 54.62, 169.43], ["M9", 60.22, 157.43], ["M9", 60.22, 163.43], ["M9", 60.22, 169.43], ["M9", 65.82, 157.43], ["M9", 65.82, 163.43], ["M9", 65.82, 169.43],
  ["M9", 154.62, 7.43], ["M9", 154.62, 13.43], ["M9", 154.62, 19.43], ["M9", 160.22, 7.43], ["M9", 160.22, 13.43], ["M9", 160.22, 19.43], ["M9", 165.82, 7.43], ["M9", 165.82, 13.43], ["M9", 165.82, 19.43],
  ["M9", 154.62, 57.43], ["M9", 154.62, 63.43], ["M9", 154.62, 69.43], ["M9", 160.22, 57.43], ["M9", 160.22, 63.43], ["M9", 160.22, 69.43], ["M9", 165.82, 57.43], ["M9", 165.82, 63.43], ["M9", 165.82, 69.43],
  ["M9", 154.62, 107.43], ["M9", 154.62, 113.43], ["M9", 154.62, 119.43], ["M9", 160.22, 107.43], ["M9", 160.22, 113.43], ["M9", 160.22, 119.43], ["M9", 165.82, 107.43], ["M9", 165.82, 113.43], ["M9", 165.82, 119.43],
  ["M9", 154.62, 157.43], ["M9", 154.62, 163.43], ["M9", 154.62, 169.43], ["M9", 160.22, 157.43], ["M9", 160.22, 163.43], ["M9", 160.22, 169.43], ["M9", 165.82, 157.43], ["M9", 165.82, 163.43], ["M9", 165.82, 169.43],
  ["M9", 254.62, 7.43], ["M9", 254.62, 13.43], ["M9", 254.62, 19.43], ["M9", 260.22, 7.43], ["M9", 260.22, 13.43], ["M9", 260.22, 19.43], ["M9", 265.82, 7.43], ["M9", 265.82, 13.43], ["M9", 265.82, 19.43],
  ["M9", 254.62, 57.43], ["M9", 254.62, 63.43], ["M9", 254.62, 69.43], ["M9", 260.22, 57.43], ["M9", 260.22, 63.43], ["M9", 260.22, 69.43], ["M9", 265.82, 57.43], ["M9", 265.82, 63.43], ["M9", 265.82, 69.43],
  ["M9", 254.62, 107.43], ["M9", 254.62, 113.43], ["M9", 254.62, 119.43], ["M9", 260.22, 107.43], ["M9", 260.22, 113.43], ["M9", 260.22, 119.43], ["M9", 265.82, 107.43], ["M9", 265.82, 113.43], ["M9", 265.82, 119.43],
  ["M9", 254.62, 157.43], ["M9", 254.62, 163.43], ["M9", 254.62, 169.43], ["M9", 260.22, 157.43], ["M9", 260.22, 163.43], ["M9", 260.22, 169.43], ["M9", 265.82, 157.43], ["M9", 265.82, 163.43], ["M9", 265.82, 169.43],
  ["M9", 354.62, 7.43], ["M9", 354.62, 13.43], ["M9", 354.62, 19.43], ["M9", 360.22, 7.43], ["M9", 360.22, 13.43], ["M9", 360.22, 19.43], ["M9", 365.82, 7.43], ["M9", 365.82, 13.43], ["M9", 365.82, 19.43],
  ["M9", 354.62, 57.43], ["M9", 354.62, 63.43], ["M9", 354.62, 69.43], ["M9", 360.22, 57.43], ["M9", 360.22, 63.43], ["M9", 360.22, 69.43], ["M9", 365.82, 57.43], ["M9", 365.82, 63.43], ["M9", 365.82, 69.43],
  ["M9", 354.62, 107.43], ["M9", 354.62, 113.43], ["M9", 354.62, 119.43], ["M9", 360.22, 107.43], ["M9", 360.22, 113.43], ["M9", 360.22, 119.43], ["M9", 365.82, 107.43], ["M9", 365.82, 113.43], ["M9", 365.82, 119.43],
  ["M9", 354.62, 157.43], ["M9", 354.62, 163.43], ["M9", 354.62, 169.43], ["M9", 360.22, 157.43], ["M9", 360.22, 163.43], ["M9", 360.22, 169.43], ["M9", 365.82, 157.43], ["M9", 365.82, 163.43], ["M9", 365.82, 169.43],
  ["M9", 454.62, 7.43], ["M9", 454.62, 13.43], ["M9", 454.62, 19.43], ["M9", 460.22, 7.43], ["M9", 460.22, 13.43], ["M9", 460.22, 19.43], ["M9", 465.82, 7.43], ["M9", 465.82, 13.43], ["M9", 465.82, 19.43],
  ["M9", 454.62, 57.43], ["M9", 454.62, 63.43], ["M9", 454.62, 69.43], ["M9", 460.22, 57.43], ["M9", 460.22, 63.43], ["M9", 460.22, 69.43], ["M9", 465.82, 57.43], ["M9", 465.82, 63.43], ["M9", 465.82, 69.43],
  ["M9", 454.62, 107.43], ["M9", 454.62, 113.43], ["M9", 454.62, 119.43], ["M9", 460.22, 107.43], ["M9", 460.22, 113.43], ["M9", 460.22, 119.43], ["M9", 465.82, 107.43], ["M9", 465.82, 113.43], ["M9", 465.82, 119.43],
  ["M9", 454.62, 157.43], ["M9", 454.62, 163.43], ["M9", 454.62, 169.43], ["M9", 460.22, 157.43], ["M9", 460.22, 163.43], ["M9", 460.22, 169.43], ["M9", 465.82, 157.43], ["M9", 465.82, 163.43], ["M9", 465.82, 169.43],
]
