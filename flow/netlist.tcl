source [file join [file dirname [info script]] setup.tcl]

read_verilog $build_dir/1_synth_yosys.v
link_design $design
read_constraints $::env(SDC_FILE)

# BUFFERS FROM MAPPING
# The mapper's buffers are sized for a guessed load. Placement repair buffers the real nets again.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
puts "removed [expr {$buffers_before - $buffers_after}] of $buffers_before buffers"

save_stage 1_synth
write_verilog $build_dir/1_synth.v
