include = ["signoff/siargaon_dir.limits.toml", "signoff/siargaon_dir.bumps.toml"]
design = "designs/siargaon_dir.json"

# the slice's abstract from the partition flow; -D slice=FOLDER points at another copy
[vars]
slice = "build/dir_slice/abstract"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cfg_ack_q", "u_apb.cfg_request_q", "u_apb.ready_q", "u_apb.status_ack_q", "u_apb.status_request_q"]
reason = "request and acknowledgment toggles of the configuration and status handshakes, and the main side's ready level, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cfg_word_q"]
to = ["u_apb.control_main_q"]
reason = "the configuration word is held while its request toggle crosses, and the main side takes it when the synchronized toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_apb.status_hold_q"]
to = ["u_apb.irq_status_q", "u_apb.status_q"]
reason = "the status word is held while its request toggle crosses, and the APB side takes it when the synchronized toggle arrives"

# the top's own chains 8 to 12 are stitched after global placement; chains 0 to 7 run through the slices in the RTL too
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_in[12]", "scan_out[8]", "scan_out[9]", "scan_out[10]", "scan_out[11]", "scan_out[12]"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's own chains are stitched after global placement"

[files]
synth = "build/siargaon_dir/1_synth.v"
def = "build/siargaon_dir/final.def"
gds = "build/siargaon_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/siargaon_dir/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/siargaon_dir/shift.sdc"]

# scan ports keep 40% of their clock's period outside in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every functional port has the same 40% share while the chains shift
[[timing.port]]
name = ["d2d_*", "mesh_*", "apb_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "dir_slice"
lef = "$slice/dir_slice.lef"
gds = "build/dir_slice/final.gds"
lib = { slow = "$slice/dir_slice_ss.lib", typical = "$slice/dir_slice_tt.lib", fast = "$slice/dir_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/dir_sram_fault.sv", "model/fakeram_256x128.v"]

[[allow]]
what = "unread_input"
names = ["d2d_req0_flit[54]", "d2d_req0_flit[55]", "d2d_req0_flit[56]", "d2d_req0_flit[57]", "d2d_req0_flit[58]", "d2d_req0_flit[59]", "d2d_req0_flit[60]", "d2d_req0_flit[61]", "d2d_req0_flit[62]", "d2d_req0_flit[63]", "d2d_req0_flit[64]", "d2d_req0_flit[65]", "d2d_req0_flit[66]", "d2d_req0_flit[67]", "d2d_req0_flit[68]", "d2d_req0_flit[69]", "d2d_req0_flit[70]", "d2d_req0_flit[71]", "d2d_req0_flit[72]", "d2d_req0_flit[73]", "d2d_req0_flit[74]", "d2d_req0_flit[75]", "d2d_req0_flit[76]", "d2d_req0_flit[77]", "d2d_req0_flit[78]", "d2d_req0_flit[79]", "d2d_req0_flit[80]", "d2d_req0_flit[81]", "d2d_req0_flit[82]", "d2d_req0_flit[83]", "d2d_req0_flit[84]", "d2d_req0_flit[85]", "d2d_req0_flit[86]", "d2d_req0_flit[87]", "d2d_req0_flit[88]", "d2d_req0_flit[89]", "d2d_req0_flit[90]", "d2d_req0_flit[91]", "d2d_req0_flit[92]", "d2d_req0_flit[93]", "d2d_req0_flit[94]", "d2d_req0_flit[95]"]
reason = "reserved bits of the request flit on lane 0"

[[allow]]
what = "unread_input"
names = ["d2d_req1_flit[54]", "d2d_req1_flit[55]", "d2d_req1_flit[56]", "d2d_req1_flit[57]", "d2d_req1_flit[58]", "d2d_req1_flit[59]", "d2d_req1_flit[60]", "d2d_req1_flit[61]", "d2d_req1_flit[62]", "d2d_req1_flit[63]", "d2d_req1_flit[64]", "d2d_req1_flit[65]", "d2d_req1_flit[66]", "d2d_req1_flit[67]", "d2d_req1_flit[68]", "d2d_req1_flit[69]", "d2d_req1_flit[70]", "d2d_req1_flit[71]", "d2d_req1_flit[72]", "d2d_req1_flit[73]", "d2d_req1_flit[74]", "d2d_req1_flit[75]", "d2d_req1_flit[76]", "d2d_req1_flit[77]", "d2d_req1_flit[78]", "d2d_req1_flit[79]", "d2d_req1_flit[80]", "d2d_req1_flit[81]", "d2d_req1_flit[82]", "d2d_req1_flit[83]", "d2d_req1_flit[84]", "d2d_req1_flit[85]", "d2d_req1_flit[86]", "d2d_req1_flit[87]", "d2d_req1_flit[88]", "d2d_req1_flit[89]", "d2d_req1_flit[90]", "d2d_req1_flit[91]", "d2d_req1_flit[92]", "d2d_req1_flit[93]", "d2d_req1_flit[94]", "d2d_req1_flit[95]"]
reason = "reserved bits of the request flit on lane 1"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "write data bits that no writable register field takes"

[[allow]]
what = "constant_output"
names = ["apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]"]
reason = "read data bits [30:16], which no register defines and which read as 0"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "main reset pin, two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "apb reset pin, two-stage synchronizer on pclk"
