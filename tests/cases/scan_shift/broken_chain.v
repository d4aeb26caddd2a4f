module hn_tag_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire chain_1;
 wire chain_2;
 wire chain_3;
 wire open_net;

 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in),
    .Y(chain_1));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk),
    .QN(chain_2),
    .D(chain_3),
    .SE(scan_en),
    .SI(chain_1));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk),
    .QN(chain_3),
    .D(chain_2),
    .SE(scan_en),
    .SI(open_net));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(chain_3),
    .Y(scan_out));
endmodule
