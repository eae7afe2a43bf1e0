// Bad case for the scan shift check: chain 0 is sound, the middle flop of
// chain 1 has its scan enable tied low, and the clock gate of chain 2 is not
// opened by test_mode. Chain 3 has no scan output gate, so its scan_out
// follows the flop while scan_en is low. Chains 1 to 3 must fail.
module wfec_slice (clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;

  wire chain0_a;
  wire chain0_b;
  wire chain1_a;
  wire chain1_b;
  wire chain2_a;
  wire chain2_b;
  wire chain2_c;
  wire gated_clk;
  wire chain0_c;

  SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
  BUFx2_ASAP7_75t_R chain0_hold (.A(chain0_a), .Y(chain0_b));
  SDFHx1_ASAP7_75t_L chain0_second (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain0_b), .QN(chain0_c));
  AND2x2_ASAP7_75t_R chain0_gate (.A(chain0_c), .B(scan_en), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
  SDFHx1_ASAP7_75t_R chain1_second (.CLK(clk), .D(rst_n), .SE(1'b0), .SI(chain1_a), .QN(chain1_b));
  SDFHx1_ASAP7_75t_R chain1_third (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(chain1_b), .QN(scan_out[1]));

  ICGx1_ASAP7_75t_R chain2_gate (.CLK(clk), .ENA(1'bx), .SE(1'b0), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R chain2_first (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a));
  INVx1_ASAP7_75t_R chain2_invert (.A(chain2_a), .Y(chain2_b));
  SDFHx1_ASAP7_75t_R chain2_second (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(chain2_b), .QN(chain2_c));
  assign scan_out[2] = chain2_c;

  SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
endmodule
