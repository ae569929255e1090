// Register request assertions

// Hold the register block's request data to the rules of the register ring
// The data have been steady for a cycle when an access starts and stay steady while a key write waits for its row
// (*Haleakala-DSV guard*, section *Register ring*). The checks start at the first core reset, and an unknown start or
// key write after it fails as well.
module reg_block_request_assertions (
  input wire        clk,
  input wire        rst,
  input wire        acc_start,
  input wire        kw_valid,
  input wire        start_key_write,
  input wire [31:0] acc_wdata
);
  bit armed = 0;
  int starts = 0;
  int key_writes = 0;
  int failures = 0;
  logic [31:0] wdata_last;

  // Count every failure and print the first ten
  function automatic void fail(string message);
    failures++;
    if (failures <= 10)
      $display("request assertions: error at %0t: %s", $time, message);
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      if (acc_start === 1'b1)
        starts++;
      if (start_key_write === 1'b1)
        key_writes++;
      start_steady: assert (acc_start === 1'b0 || (acc_start === 1'b1 && acc_wdata === wdata_last))
        else fail($sformatf("acc_start %b with acc_wdata 0x%08h after 0x%08h", acc_start, acc_wdata, wdata_last));
      key_write_steady: assert (kw_valid === 1'b0 || (kw_valid === 1'b1 && acc_wdata === wdata_last))
        else fail($sformatf("acc_wdata 0x%08h after 0x%08h while kw_valid is %b", acc_wdata, wdata_last, kw_valid));
    end
    wdata_last <= acc_wdata;

    // Arm at a core reset
    if (rst === 1'b1)
      armed <= 1;
  end

  final
    $display("request assertions: %0d accesses checked, %0d of them key writes, %0d failures", starts, key_writes,
             failures);
endmodule

bind reg_block reg_block_request_assertions u_request_assertions (
  .clk(clk), .rst(rst), .acc_start(acc_start), .kw_valid(kw_valid), .start_key_write(start_key_write),
  .acc_wdata(acc_wdata)
);
