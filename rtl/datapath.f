rtl/ess_west_port.sv
rtl/ess_distributor.sv
rtl/ess_trunk_stage.sv
rtl/ess_sign_ram.sv
rtl/ess_sign_buffer.sv
rtl/ess_sign_bist.sv
rtl/ess_realign.sv
rtl/ess_east_port.sv
rtl/ess_datapath.sv
