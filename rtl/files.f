rtl/tdp_clock_gate.sv
rtl/tdp_sram_512x64.sv
rtl/tdp_sram_512x16.sv
rtl/tdp_sram_64x64.sv
rtl/tdp_cmul.sv
rtl/tdp_phasor_gen.sv
rtl/tdp_magnitude.sv
rtl/tdp_lane.sv
rtl/tdp_ingest.sv
rtl/tdp_pulse_buffer.sv
rtl/tdp_search_ctrl.sv
rtl/tdp_plane_store.sv
rtl/tdp_peak.sv
rtl/tdp_threshold.sv
rtl/tdp_report_out.sv
rtl/tdp_axil_slave.sv
rtl/tdp_regs.sv
rtl/tdp_top.sv
