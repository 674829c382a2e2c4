# Scan registers in place of the top's plain registers, stitched by name until placement
source [file join [file dirname [info script]] scan.tcl]
swap_scan_flops
stitch_chains

