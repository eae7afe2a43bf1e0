module wfec_ctrl (clk,
    data,
    out);
 input clk;
 input data;
 output out;
 wire clknet_0_clk;
 wire clknet_1_clk;
 wire q;

 INV clkinv_0_clk (.A(clk),
    .Y(clknet_0_clk));
 INV clkinv_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 DFF \u_table.g_entry[3].valid$_DFF_P_  (.CLK(clknet_1_clk),
    .D(data),
    .QN(q));
 AND2 _101_ (.A(q),
    .B(data),
    .Y(out));
endmodule
