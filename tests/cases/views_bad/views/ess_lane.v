module ess_lane (clk_core,
    idx_valid,
    amp_data);
 input clk_core;
 input idx_valid;
 output amp_data;
endmodule
