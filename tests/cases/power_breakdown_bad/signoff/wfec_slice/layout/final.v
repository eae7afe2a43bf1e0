module wfec_slice (clk,
    data,
    out);
 input clk;
 input data;
 output out;
 wire clknet_0_clk;
 wire q;

 BUF clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFF \u_array.g_acc[0].sum[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data),
    .QN(q));
 DFF \u_array.g_acc[1].sum[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(q),
    .QN(out));
 RAM \u_bank_a.g_macro[0].u_sram.u_macro  (.clk(clknet_0_clk),
    .rd_out({q, out}));
endmodule
