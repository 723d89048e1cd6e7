include = ["signoff/rohcd.limits.toml", "signoff/rohcd_bumps.toml"]
design = "designs/rohcd.json"
patience = 4

[files]
synth = "build/rohcd/synth.v"
odb = "build/rohcd/final.odb"
gds = "build/rohcd/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rohcd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rohcd_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/sdc/rohcd_bist.sdc"]

[[macro]]
name = "rohcd_lane"
lef = "build/rohcd_lane/views/rohcd_lane.lef"
gds = "build/rohcd_lane/final.gds"
lib = { slow = "build/rohcd_lane/views/rohcd_lane_SS.lib", typical = "build/rohcd_lane/views/rohcd_lane_TT.lib", fast = "build/rohcd_lane/views/rohcd_lane_FF.lib" }
report = "build/signoff/rohcd_lane/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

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

[power]
workload = "test=workload"
from_ns = "storm_start_ns"
to_ns = "storm_end_ns"

# the ring clock's inputs are sampled only by the ring shell's synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets enter through three-flop synchronizers, assertion and release"

# the register ring's bridge: one asynchronous FIFO with Gray pointers each way between clk and ring_clk
# (rtl/top/rohcd_async_fifo.sv)
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_request_fifo.read_gray[*]_reg", "u_bridge.u_request_fifo.u_write_pointer_sync.d[*]_reg",
        "u_bridge.u_response_fifo.read_gray[*]_reg", "u_bridge.u_response_fifo.u_write_pointer_sync.d[*]_reg"]
reason = "Gray-coded FIFO pointers, each into a synchronizer of the reading clock"

[[crossing]]
scheme = "reset"
from = ["u_bridge.u_request_fifo.u_write_reset_sync.d_reg", "u_bridge.u_response_fifo.u_write_reset_sync.d_reg"]
reason = "the write side's reset, synchronized into the read side, where it flushes the FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_request_fifo.storage[*][*]_reg", "u_bridge.u_response_fifo.storage[*][*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

# lane outputs that the lane ties constant, which its timing model leaves without a clock
[[crossing]]
scheme = "static"
from = ["u_lane*.rebuilt_len[0]", "u_lane*.rebuilt_len[1]",
        "u_lane*.rebuilt_data[1]", "u_lane*.rebuilt_data[3]", "u_lane*.rebuilt_data[4]", "u_lane*.rebuilt_data[5]",
        "u_lane*.rebuilt_data[7]", "u_lane*.rebuilt_data[48]", "u_lane*.rebuilt_data[49]", "u_lane*.rebuilt_data[50]",
        "u_lane*.rebuilt_data[51]", "u_lane*.rebuilt_data[52]", "u_lane*.rebuilt_data[53]", "u_lane*.rebuilt_data[55]",
        "u_lane*.rebuilt_data[56]", "u_lane*.rebuilt_data[57]", "u_lane*.rebuilt_data[58]", "u_lane*.rebuilt_data[59]",
        "u_lane*.rebuilt_data[60]", "u_lane*.rebuilt_data[61]", "u_lane*.rebuilt_data[62]", "u_lane*.rebuilt_data[63]",
        "u_lane*.rebuilt_data[73]", "u_lane*.rebuilt_data[74]", "u_lane*.rebuilt_data[75]", "u_lane*.rebuilt_data[77]",
        "u_lane*.rebuilt_data[78]", "u_lane*.rebuilt_data[79]", "u_lane*.rebuilt_data[224]", "u_lane*.rebuilt_data[225]",
        "u_lane*.rebuilt_data[226]", "u_lane*.rebuilt_data[227]", "u_lane*.rebuilt_data[228]", "u_lane*.rebuilt_data[230]"]
reason = "constant by the header formats, as the lane's own configuration allows them (signoff/rohcd_lane.toml)"

# output bits that the record formats fix
[[allow]]
what = "constant_output"
names = ["fb_data[0]", "fb_data[1]", "fb_data[2]", "fb_data[3]", "fb_data[4]", "fb_data[5]", "fb_data[6]",
         "fb_data[7]", "fb_data[8]", "fb_data[9]", "fb_data[10]", "fb_data[11]", "fb_data[12]", "fb_data[13]",
         "fb_data[14]", "fb_data[15]", "fb_data[16]", "fb_data[17]", "fb_data[18]", "fb_data[19]", "fb_data[20]",
         "fb_data[21]", "fb_data[22]", "fb_data[23]", "fb_data[24]", "fb_data[25]", "fb_data[26]", "fb_data[27]",
         "fb_data[28]", "fb_data[29]", "fb_data[30]", "fb_data[31]"]
reason = "the low 32 bits of a feedback record are zero by its format"

[[allow]]
what = "constant_output"
names = ["fb_data[34]", "fb_data[35]"]
reason = "the record's lane field is four bits wide for lanes 0 to 3, so its upper two bits are zero"

[[allow]]
what = "constant_output"
names = ["out_tuser[13]", "out_tuser[14]", "out_tuser[15]"]
reason = "bits 15 to 13 of the egress packet information are reserved and driven 0"

# test ports in the functional modes, where they carry no data: a nominal 100 ps outside, so that every chain end
# stays a timed endpoint; their budgets are those of mode shift
[[timing.port]]
name = ["scan_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# test ports in shift mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# functional ports in shift mode keep their functional budgets
[[timing.port]]
name = ["in_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["fb_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# the lane is a hardened partition whose mutants are drawn and caught by its own bench in signoff/rohcd_lane.toml
[[mutants.keep]]
module = "rohcd_lane"
reason = "hardened partition: its mutants are judged at its own level, by the lane bench"
