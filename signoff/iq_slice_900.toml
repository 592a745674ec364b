# Perch-IQ slice, 900 MHz grade: every port budget follows from the 1,111 ps
# period as the constraints derive it
include = "signoff/iq_slice_900.limits.toml"
design = "$design"

[vars]
design = "designs/iq_slice_900.json"

[files]
synth = "build/iq_slice_900/synth/iq_slice.v"
def = "build/iq_slice_900/flow/results/asap7/iq_slice/base/6_final.def"
gds = "build/iq_slice_900/flow/results/asap7/iq_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_slice_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_slice_900_shift.sdc"]

# Port budgets, as the constraints derive them from the cycle table
[[timing.port]]
name = "*"
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.926]

[[timing.port]]
name = "disp_*"
input_ns = [0.02, 0.926]

[[timing.port]]
name = "kill_mask*"
input_ns = [0.02, 0.926]

[[timing.port]]
name = "clear_mask*"
input_ns = [0.02, 0.926]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "free_count*"
output_ns = [0.0, 0.926]

[[timing.port]]
name = "wk_out_*"
output_ns = [0.0, 0.926]

[[timing.port]]
name = "iss_*"
output_ns = [0.0, 0.926]

[[timing.port]]
name = "event_*"
output_ns = [0.0, 0.926]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by place after global placement"

[[allow]]
what = "unread_input"
names = ["disp_data[90]", "disp_data[91]", "disp_data[92]", "disp_data[93]", "disp_data[94]", "disp_data[95]", "disp_data[96]", "disp_data[97]", "disp_data[98]", "disp_data[99]", "disp_data[100]", "disp_data[101]", "disp_data[102]", "disp_data[103]", "disp_data[104]", "disp_data[105]", "disp_data[106]", "disp_data[107]", "disp_data[108]", "disp_data[109]", "disp_data[110]", "disp_data[111]", "disp_data[112]", "disp_data[113]", "disp_data[114]", "disp_data[115]", "disp_data[116]", "disp_data[117]", "disp_data[118]", "disp_data[119]", "disp_data[120]", "disp_data[121]"]
reason = "reserved lane bits, kept in the dispatch word for later payload growth"
