include = "signoff/siargaon_dir.limits.toml"
design = "designs/siargaon_dir.json"

# the slice's abstract from the partition flow; -D slice=FOLDER points at another copy
[vars]
slice = "build/dir_slice/abstract"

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
