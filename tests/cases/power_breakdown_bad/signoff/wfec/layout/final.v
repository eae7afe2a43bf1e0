module wfec (clk,
    valid,
    data,
    out);
 input clk;
 input valid;
 input data;
 output out;
 wire clknet_0_clk;
 wire gclk;
 wire slice_clk;
 wire ctrl_clk;
 wire held;

 BUF clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICG \u_ingress.u_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(valid),
    .GCLK(gclk));
 ICG \u_root.u_slice_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(valid),
    .GCLK(slice_clk));
 ICG \u_root.u_ctrl_gate.u_cell  (.CLK(clknet_0_clk),
    .ENA(valid),
    .GCLK(ctrl_clk));
 DFF \u_ingress.beat[0]$_DFF_P_  (.CLK(gclk),
    .D(held),
    .QN(out));
 BUF hold1 (.A(data),
    .Y(held));
 wfec_slice u_slice0 (.clk(slice_clk));
 wfec_ctrl u_ctrl (.clk(ctrl_clk));
endmodule
