include = "signoff/rohcd_lane.limits.toml"
design = "designs/rohcd_lane.json"

[files]
synth = "build/rohcd_lane/synth.v"
odb = "build/rohcd_lane/final.odb"
gds = "build/rohcd_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rohcd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rohcd_lane_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rohcd_lane_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; their ports stand in the RTL with scan_out tied low"

[[retimed]]
registers = ["u_front.p_rtp_ts_k", "u_front.p_rtp_ts_octets"]
reason = "synthesis recodes these two unreset registers, which it takes for state machines, to one-hot"

[[retimed]]
registers = ["u_front.p_rtp_sn_k[2]", "u_front.p_udp_sn_k[2]", "u_front.p_rtp_sn_position[2]", "u_front.p_rtp_ts_position[2]", "prep_fail_kind[1]", "g_candidate[0].u_candidate.ts_mask[0]", "g_candidate[0].u_candidate.ts_mask[1]", "g_candidate[0].u_candidate.ts_mask[2]", "g_candidate[0].u_candidate.ts_mask[3]", "g_candidate[0].u_candidate.ts_mask[4]", "g_candidate[0].u_candidate.ts_mask[5]"]
reason = "synthesis replaces these unreset registers, whose D input is constant, with the constant"

# output bits that the record formats fix
[[allow]]
what = "constant_output"
names = ["feedback_data[0]", "feedback_data[1]", "feedback_data[2]", "feedback_data[3]", "feedback_data[4]", "feedback_data[5]"]
reason = "the low six bits of a feedback record are zero by its format"

[[allow]]
what = "constant_output"
names = ["rebuilt_len[0]", "rebuilt_len[1]"]
reason = "the rebuilt length is 40, 28 or 0 bytes, always a multiple of four"

[[allow]]
what = "constant_output"
names = ["rebuilt_data[1]", "rebuilt_data[3]", "rebuilt_data[4]", "rebuilt_data[5]", "rebuilt_data[7]"]
reason = "IPv4 byte 0 is 0x45 (version 4, header length 5) or zero for a dropped header, so its zero bits never change"

[[allow]]
what = "constant_output"
names = ["rebuilt_data[48]", "rebuilt_data[49]", "rebuilt_data[50]", "rebuilt_data[51]", "rebuilt_data[52]", "rebuilt_data[53]", "rebuilt_data[55]",
         "rebuilt_data[56]", "rebuilt_data[57]", "rebuilt_data[58]", "rebuilt_data[59]", "rebuilt_data[60]", "rebuilt_data[61]", "rebuilt_data[62]",
         "rebuilt_data[63]"]
reason = "IPv4 bytes 6 and 7 hold DF alone, because the rebuilt header has zero reserved and MF flags and a zero fragment offset"

[[allow]]
what = "constant_output"
names = ["rebuilt_data[73]", "rebuilt_data[74]", "rebuilt_data[75]", "rebuilt_data[77]", "rebuilt_data[78]", "rebuilt_data[79]"]
reason = "the IPv4 protocol byte is 17 (UDP) or zero for a dropped header, so its zero bits never change"

[[allow]]
what = "constant_output"
names = ["rebuilt_data[224]", "rebuilt_data[225]", "rebuilt_data[226]", "rebuilt_data[227]", "rebuilt_data[228]", "rebuilt_data[230]"]
reason = "the first RTP byte has version 2 and no extension or CSRC (only P varies), and is zero for a UDP or dropped header"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is unused in the lane RTL and reserved for the flow's test structures, since the clock gates take scan_en as their test enable"

[power]
workload = "test=storm_workload"

# lane port budgets from doc/plan.rst: both ends registered, 950 ps for the top's side, 265 ps inside the lane
[[timing.port]]
name = ["comp_*", "rebuilt_*", "feedback_*", "reg_*", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test ports in the functional modes, held by case analysis or unregistered, given the same budget
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test ports in shift mode, 2.0 ns of the top's plus 2.0 ns for its buffer trees and routes
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# functional ports in shift mode keep their functional budget
[[timing.port]]
name = ["comp_*", "rebuilt_*", "feedback_*", "reg_*", "rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.95]
output_ns = [0.0, 0.95]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
