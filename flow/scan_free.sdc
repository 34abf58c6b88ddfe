# The flow times func with scan_en free, so that the shift paths of the chains get hold repair as well.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk_core -max 10.0 [get_ports scan_en]
set_input_delay -clock clk_core -min 0.0 [get_ports scan_en]

# Scan shifts at 40 ns, and sign-off's shift mode, which leaves scan_en free, times its setup and hold there.
# In this func session the shift budget of scan_en would fail setup at 8.333 ns, so only its hold is repaired
# here, against a minimum input delay taken from the clock source and not from the mean clock arrival, which
# asks more than sign-off does. The scan pins keep their func budgets.
set_false_path -setup -from [get_ports scan_en]
