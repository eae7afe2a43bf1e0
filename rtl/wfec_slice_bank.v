// One bank of three SRAMs, written two beats wide; ingress wins the port
module wfec_slice_bank (
  input  wire         clk,

  input  wire         ingress_write,
  input  wire [7:0]   ingress_slot,
  input  wire [191:0] ingress_hi,
  input  wire [191:0] ingress_lo,

  input  wire         command,
  input  wire         command_write,
  input  wire [7:0]   command_slot,
  input  wire [191:0] command_hi,
  input  wire [191:0] command_lo,

  output wire [191:0] read_hi,
  output wire [191:0] read_lo
);

  // Port selection
  wire         enable  = ingress_write | command;
  wire         write   = ingress_write | command_write;
  wire [7:0]   address = ingress_write ? ingress_slot : command_slot;
  wire [191:0] data_hi = ingress_write ? ingress_hi : command_hi;
  wire [191:0] data_lo = ingress_write ? ingress_lo : command_lo;

  // Macro k holds bytes 8k to 8k+7 of both beats
  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : g_macro
      wire [127:0] read_data;

      wfec_sram_256x128 u_sram (
        .clk       (clk),
        .enable    (enable),
        .write     (write),
        .address   (address),
        .write_data({data_hi[64*k +: 64], data_lo[64*k +: 64]}),
        .read_data (read_data)
      );

      assign read_lo[64*k +: 64] = read_data[63:0];
      assign read_hi[64*k +: 64] = read_data[127:64];
    end
  endgenerate

endmodule
