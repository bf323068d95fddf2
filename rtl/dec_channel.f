rtl/dec_pkg.sv
rtl/dec_hb_coeffs_pkg.sv
rtl/dec_clock_gate.sv
rtl/dec_table_sram.sv
rtl/dec_input_capture.sv
rtl/dec_table_port.sv
rtl/dec_read_register.sv
rtl/dec_bist_port.sv
rtl/dec_bist_band.sv
rtl/dec_group_sum.sv
rtl/dec_chain.sv
rtl/dec_hb_tap.sv
rtl/dec_hb_compress.sv
rtl/dec_halfband.sv
rtl/dec_round_sat.sv
rtl/dec_channel.sv
