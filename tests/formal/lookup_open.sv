// Lookups against a pending or running clear
module lookup_open_proof (
  input           clk,
  input           rst,
  input  [31:0]   cfg_seed,
  input  [5:0]    cfg_max_age,
  input  [15:0]   cfg_sweep_interval,
  input           clear_start,
  input           bist_active,
  input           lk_valid,
  input  [31:0]   lk_addr,
  input           ins_valid,
  input  [31:0]   ins_addr,
  input  [1023:0] bank_rdata
);

  wire clear_busy;
  wire idle;

  allow_list u_allow_list (
    .clk(clk), .rst(rst), .scan_en(1'b0), .cfg_seed(cfg_seed), .cfg_max_age(cfg_max_age),
    .cfg_sweep_interval(cfg_sweep_interval), .clear_start(clear_start), .clear_busy(clear_busy),
    .bist_active(bist_active), .lk_valid(lk_valid), .lk_ready(), .lk_addr(lk_addr), .lk_resp_valid(),
    .lk_resp_hit(), .ins_valid(ins_valid), .ins_ready(), .ins_addr(ins_addr), .idle(idle), .inc_inserts(),
    .inc_replacements(), .inc_refreshes(), .inc_expiries(), .inc_bank_conflicts(), .inc_sweep_accesses(),
    .inc_sweep_waits(), .bank_ce(), .bank_we(), .bank_addr(), .bank_wdata(), .bank_rdata(bank_rdata)
  );

  // Start in reset
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= 1'b1;

  always @*
    if (!reset_seen)
      assume (rst);

  // Start a clear only with the decision path drained
  // The seed change and the memory test start their clear after the drain, with the west edge held. This and the
  // next assumption are not proved at the guard's level, but the guard testbench asserts both in every run on the RTL
  // of the clear assertions check (allow_list_clear_assertions, bound into allow_list).
`ifndef FREE_CLEAR_START
  always @*
    if (clear_start)
      assume (idle & ~lk_valid);
`endif

  // Ask for no lookup while a clear waits or runs
  // The west edge is held from the drain, or from the core reset, until the clear has ended.
`ifndef FREE_LOOKUPS
  always @*
    if (clear_busy)
      assume (~lk_valid);
`endif

  // Open lookups whenever one is at the head
  always @*
    if (reset_seen)
      assert (~u_allow_list.lookup_head_valid | u_allow_list.lookup_open);

endmodule
