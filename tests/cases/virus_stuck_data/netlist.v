module virus_case (clk,
    loc_in_valid,
    loc_in_data,
    loc_wr_data);
 input clk;
 input loc_in_valid;
 input [1:0] loc_in_data;
 output [1:0] loc_wr_data;

 wire net0;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk),
    .D(loc_in_data[0]),
    .QN(net0));
 INVx1_ASAP7_75t_L second (.A(net0),
    .Y(loc_wr_data[0]));
 DFFHQNx1_ASAP7_75t_L third (.CLK(clk),
    .D(loc_in_data[1]),
    .QN(loc_wr_data[1]));
endmodule
