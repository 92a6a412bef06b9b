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
name = ["req_credit", "cpl_valid", "cpl_flit*", "err_*", "scan_out*"]
output_pct = [0, 50]

# outer edge: the mesh's 425 ps plus the top's buffer and wire
[[timing.port]]
name = ["ack_*", "inv_credit*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["inv_valid*", "inv_flit_b*"]
output_ns = [0.0, 0.500]

[[macro]]
name = "fakeram_256x128"
model = ["tb/dir_sram_fault.sv", "model/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/dir_slice/1_synth.v"
def = "build/dir_slice/6_place.def"
