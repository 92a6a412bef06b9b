source flow/dir_slice/settings.tcl
set max_signal_layer M7
