module hn_tag_slice (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;

 wire first_out;
 wire second_out;
 wire gated_clk;
 wire tie_low;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(tie_low),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R first (.CLK(gated_clk),
    .QN(first_out),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L second (.CLK(clk),
    .QN(second_out),
    .D(first_out),
    .SE(scan_en),
    .SI(first_out));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(second_out),
    .Y(scan_out));
endmodule
