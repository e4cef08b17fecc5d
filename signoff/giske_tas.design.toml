# Giske-TAS design entries shared by the original and the kit-update builds

design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM model, since the kit ships only a stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan is added after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into chains after placement"

[power]
workload = "test=workload"

# Register port handshake between HCLK and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.state[2]", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the register handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.hclk_reset_n"]
reason = "HRESETn, registered once on HCLK, resets the clk half of the handshake through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_address", "u_ahb.request_size", "u_ahb.request_write_data"]
to = ["u_regs.held_write", "u_regs.held_address", "u_regs.held_size", "u_regs.held_write_data"]
reason = "request words held stable from the request until the acknowledge, copied once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_error", "u_regs.acknowledge_read_data"]
to = ["u_ahb.state", "u_ahb.read_data"]
reason = "error bit and read data held stable while the acknowledge is high, taken once the synchronized acknowledge is seen"

# Fields of the port words that carry nothing
[[allow]]
what = "unread_input"
names = ["delta_data[11]", "delta_data[28]", "delta_data[29]", "delta_data[30]", "delta_data[31]", "delta_data[96]", "delta_data[97]", "delta_data[98]", "delta_data[99]", "delta_data[100]", "delta_data[101]", "delta_data[102]", "delta_data[103]", "delta_data[104]", "delta_data[105]", "delta_data[106]", "delta_data[107]", "delta_data[108]", "delta_data[109]", "delta_data[110]", "delta_data[111]", "delta_data[112]", "delta_data[113]", "delta_data[114]", "delta_data[115]", "delta_data[116]", "delta_data[117]", "delta_data[118]", "delta_data[119]", "delta_data[120]", "delta_data[121]", "delta_data[122]", "delta_data[123]", "delta_data[124]", "delta_data[125]", "delta_data[126]", "delta_data[127]"]
reason = "ignored bits of the delta word (bit 11, 31 to 28 and 127 to 96)"

[[allow]]
what = "unread_input"
names = ["HTRANS[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave answers both pairs alike"

[[allow]]
what = "constant_output"
names = ["upd_data[1]", "upd_data[7]", "upd_data[11]", "upd_data[12]", "upd_data[13]", "upd_data[14]", "upd_data[15]", "upd_data[112]", "upd_data[113]", "upd_data[114]", "upd_data[115]", "upd_data[116]", "upd_data[117]", "upd_data[118]", "upd_data[119]", "upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]", "upd_data[126]", "upd_data[127]"]
reason = "zero bits of the update word (bit 7, 15 to 11 and 127 to 112), and the upper book bit, since the only books sent are 0 and 1"
