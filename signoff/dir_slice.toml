include = "signoff/dir_slice.limits.toml"
design = "designs/dir_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/dir_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dir_slice/shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# spine edge, in both modes: the top's registers beside the slice take the rest of the period
[[timing.port]]
name = ["req_valid", "req_flit*", "cfg_*", "rst_n", "cpl_credit", "scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name = ["req_credit", "cpl_valid", "cpl_flit*", "err_*"]
output_pct = [0, 50]

# rebudgeted from the first flat timing run
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 55]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 50]

# outer edge: the mesh's 425 ps plus the top's buffer and wire
[[timing.port]]
name = ["ack_*", "inv_credit*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["inv_valid*", "inv_flit_b*"]
output_ns = [0.0, 0.545]

[[macro]]
name = "fakeram_256x128"
model = ["tb/dir_sram_fault.sv", "model/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["ack_msg[17]", "ack_msg[18]", "ack_msg[19]", "ack_msg[20]", "ack_msg[21]", "ack_msg[22]", "ack_msg[23]"]
reason = "reserved bits of the acknowledgment message"

[[allow]]
what = "unread_input"
names = ["req_flit[2]", "req_flit[3]"]
reason = "line[1:0] of the request, which the slice restores from the tag and its own slice number"

[[allow]]
what = "unread_input"
names = ["req_flit[54]", "req_flit[55]", "req_flit[56]", "req_flit[57]", "req_flit[58]", "req_flit[59]", "req_flit[60]", "req_flit[61]", "req_flit[62]", "req_flit[63]", "req_flit[64]", "req_flit[65]", "req_flit[66]", "req_flit[67]", "req_flit[68]", "req_flit[69]", "req_flit[70]", "req_flit[71]", "req_flit[72]", "req_flit[73]", "req_flit[74]", "req_flit[75]", "req_flit[76]", "req_flit[77]", "req_flit[78]", "req_flit[79]", "req_flit[80]", "req_flit[81]", "req_flit[82]", "req_flit[83]", "req_flit[84]", "req_flit[85]", "req_flit[86]", "req_flit[87]", "req_flit[88]", "req_flit[89]", "req_flit[90]", "req_flit[91]", "req_flit[92]", "req_flit[93]", "req_flit[94]", "req_flit[95]"]
reason = "reserved bits of the request flit"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test muxes: its clock gates and chains take scan_en alone, and test_mode is kept on the partition's pins for the top's test controller"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/dir_slice/1_synth.v"
def = "build/dir_slice/final.def"
gds = "build/dir_slice/final.gds"
