// Allow-list clear assertions

// Failures of the bound assertions, which the testbench reports as its own errors
package clear_assertions;
  string failures [$];
  int cycles_checked = 0;
endpackage

// Hold the allow-list's inputs to the two rules of a clear that its lookups rely on
// A clear starts only with the allow-list idle and no lookup valid, and no lookup is valid while a clear waits or
// runs (*dsv_guard ports and registers*, section *Requests that meet*). The checks start at the first core reset and
// stop at a scan shift until the next core reset, because a shift leaves every flop with shifted data. An unknown
// value after that reset fails as well.
module allow_list_clear_assertions (
  input wire clk,
  input wire rst,
  input wire scan_en,
  input wire clear_start,
  input wire clear_busy,
  input wire idle,
  input wire lk_valid
);
  bit armed = 0;

  always @(posedge clk) begin
    if (armed && scan_en !== 1'b1) begin
      clear_assertions::cycles_checked++;
      clear_start_drained: assert (clear_start === 1'b0 || (clear_start === 1'b1 && idle === 1'b1 &&
                                                           lk_valid === 1'b0))
        else clear_assertions::failures.push_back($sformatf(
          "allow-list: clear_start %b while idle is %b and lk_valid %b", clear_start, idle, lk_valid));
      clear_busy_closed: assert (clear_busy === 1'b0 || (clear_busy === 1'b1 && lk_valid === 1'b0))
        else clear_assertions::failures.push_back($sformatf(
          "allow-list: lk_valid %b while clear_busy is %b", lk_valid, clear_busy));
    end

    // Arm at a core reset, disarm at a shift
    if (scan_en === 1'b1)
      armed <= 0;
    else if (rst === 1'b1)
      armed <= 1;
  end
endmodule

// The netlists hold no allow_list module, so the binding is empty there and gate-level runs check nothing here.
bind allow_list allow_list_clear_assertions u_clear_assertions (
  .clk(clk), .rst(rst), .scan_en(scan_en), .clear_start(clear_start), .clear_busy(clear_busy), .idle(idle),
  .lk_valid(lk_valid)
);
