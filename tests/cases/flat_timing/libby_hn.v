module libby_hn (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire launched;
 wire slice0_out;
 wire slice1_out;
 wire xfer_out;
 wire slice2_out;
 wire slice3_out;

 BUFx2_ASAP7_75t_R branch_1 (.A(clk),
    .Y(clock_1));
 BUFx2_ASAP7_75t_R branch_2 (.A(clock_1),
    .Y(clock_2));
 BUFx2_ASAP7_75t_R branch_3 (.A(clock_2),
    .Y(clock_3));
 BUFx2_ASAP7_75t_R branch_4 (.A(clock_3),
    .Y(clock_4));
 DFFHQNx1_ASAP7_75t_R launch (.CLK(clk),
    .D(data_in),
    .QN(launched));
 hn_tag_slice u_slice0 (.clk(clock_4),
    .in_data(launched),
    .out_data(slice0_out));
 hn_tag_slice u_slice1 (.clk(clk),
    .in_data(slice0_out),
    .out_data(slice1_out));
 hn_xfer u_xfer (.clk(clk),
    .spare(data_in),
    .in_data(slice1_out),
    .out_data(xfer_out));
 hn_tag_slice u_slice2 (.clk(clk),
    .in_data(xfer_out),
    .out_data(slice2_out));
 hn_tag_slice u_slice3 (.clk(clk),
    .in_data(slice2_out),
    .out_data(slice3_out));
 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(slice3_out),
    .QN(data_out));
endmodule
