module ess_lane (clk_core,
    idx_valid,
    scan_in,
    amp_data);
 input clk_core;
 input idx_valid;
 input scan_in;
 output amp_data;
endmodule
