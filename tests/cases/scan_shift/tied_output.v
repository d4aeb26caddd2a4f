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
 wire chain_4;
 wire chain_5;
 wire gated_clk;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 TIELOx1_ASAP7_75t_R tie_output (.L(scan_out));
 ICGx1_ASAP7_75t_SL gate (.CLK(clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 BUFx2_ASAP7_75t_R scan_in_buffer (.A(scan_in),
    .Y(chain_1));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(gated_clk),
    .QN(chain_2),
    .D(chain_4),
    .SE(scan_en),
    .SI(chain_1));
 SDFHx1_ASAP7_75t_L flop_2 (.CLK(clk),
    .QN(chain_3),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain_2));
 INVx1_ASAP7_75t_SL invert (.A(chain_3),
    .Y(chain_4));
 SDFHx1_ASAP7_75t_R flop_3 (.CLK(gated_clk),
    .QN(chain_5),
    .D(chain_2),
    .SE(scan_en),
    .SI(chain_4));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(chain_5),
    .Y(scan_out));
endmodule
