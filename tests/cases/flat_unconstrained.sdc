source constraints/siargaon_dir/func.sdc

# one invalidation bus of slice 1 left without its output delay
unset_output_delay -clock clk [get_ports {mesh_s1_inv_flit_b2[*]}]
