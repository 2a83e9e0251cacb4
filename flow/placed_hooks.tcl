# After global placement: port registers under their pins, then the scan
# chains stitched by place
set hook_dir [file dirname [info script]]
source [file join $hook_dir port_registers.tcl]
source [file join $hook_dir .. scripts scan_stitch.tcl]
