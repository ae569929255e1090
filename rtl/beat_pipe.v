// Mid-die beat register
module beat_pipe (
  input          clk,
  input          rst,
  input          scan_en,
  input          in_valid,
  input  [255:0] in_data,
  input  [31:0]  in_keep,
  input          in_last,
  output         out_valid,
  output [255:0] out_data,
  output [31:0]  out_keep,
  output         out_last
);

  reg         valid;
  reg [255:0] data;
  reg [31:0]  keep;
  reg         last;
  wire        gated_clk;

  always @(posedge clk) begin
    if (rst)
      valid <= 1'b0;
    else
      valid <= in_valid;
  end

  clock_gate u_gate (
    .clk(clk),
    .en(in_valid),
    .test_en(scan_en),
    .gclk(gated_clk)
  );

  always @(posedge gated_clk) begin
    data <= in_data;
    keep <= in_keep;
    last <= in_last;
  end

  assign out_valid = valid;
  assign out_data = data;
  assign out_keep = keep;
  assign out_last = last;

endmodule
