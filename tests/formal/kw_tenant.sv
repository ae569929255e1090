// Key write tenant against its mutant
module kw_tenant_proof (
  input         clk,
  input         rst,
  input         acc_start,
  input         acc_write,
  input  [11:0] acc_addr,
  input  [31:0] acc_wdata,
  input         frame_idle,
  input         reply_idle,
  input         decision_idle,
  input         clear_busy,
  input         bist_finish,
  input         bist_busy,
  input         bist_done,
  input  [12:0] bist_fail,
  input         kw_done,
  input  [30:0] events
);

  wire [290:0] design_outputs;
  wire [290:0] mutant_outputs;
  wire [5:0]   design_tenant;
  wire [5:0]   mutant_tenant;
  wire         kw_valid = design_outputs[129];

  reg_block u_design (
    .clk(clk), .rst(rst), .scan_en(1'b0), .acc_start(acc_start), .acc_write(acc_write), .acc_addr(acc_addr),
    .acc_wdata(acc_wdata), .acc_done(design_outputs[290]), .acc_error(design_outputs[289]),
    .acc_rdata(design_outputs[288:257]), .cfg_enable(design_outputs[256]), .cfg_seed(design_outputs[255:224]),
    .cfg_max_age(design_outputs[223:218]), .cfg_sweep_interval(design_outputs[217:202]),
    .cfg_epoch_shift(design_outputs[201:197]), .cfg_window_back(design_outputs[196:165]),
    .cfg_window_ahead(design_outputs[164:133]), .hold_req(design_outputs[132]), .frame_idle(frame_idle),
    .reply_idle(reply_idle), .decision_idle(decision_idle), .clear_busy(clear_busy),
    .clear_start(design_outputs[131]), .bist_active(design_outputs[130]), .bist_finish(bist_finish),
    .bist_busy(bist_busy), .bist_done(bist_done), .bist_fail(bist_fail), .kw_valid(design_outputs[129]),
    .kw_tenant(design_tenant), .kw_slot(design_outputs[128]), .kw_key(design_outputs[127:0]), .kw_done(kw_done),
    .inc_frames_in(events[0]), .inc_pass_disabled(events[1]), .inc_pass_host(events[2]),
    .inc_pass_listed(events[3]), .inc_reply_tc(events[4]), .inc_pass_admitted(events[5]),
    .inc_reply_badcookie(events[6]), .inc_inserts(events[7]), .inc_replacements(events[8]),
    .inc_refreshes(events[9]), .inc_expiries(events[15:10]), .inc_hash_jobs(events[17:16]),
    .inc_bank_conflicts(events[21:18]), .inc_sweep_accesses(events[25:22]), .inc_sweep_waits(events[29:26]),
    .inc_discarded_beats(events[30])
  );

  reg_block_mutant u_mutant (
    .clk(clk), .rst(rst), .scan_en(1'b0), .acc_start(acc_start), .acc_write(acc_write), .acc_addr(acc_addr),
    .acc_wdata(acc_wdata), .acc_done(mutant_outputs[290]), .acc_error(mutant_outputs[289]),
    .acc_rdata(mutant_outputs[288:257]), .cfg_enable(mutant_outputs[256]), .cfg_seed(mutant_outputs[255:224]),
    .cfg_max_age(mutant_outputs[223:218]), .cfg_sweep_interval(mutant_outputs[217:202]),
    .cfg_epoch_shift(mutant_outputs[201:197]), .cfg_window_back(mutant_outputs[196:165]),
    .cfg_window_ahead(mutant_outputs[164:133]), .hold_req(mutant_outputs[132]), .frame_idle(frame_idle),
    .reply_idle(reply_idle), .decision_idle(decision_idle), .clear_busy(clear_busy),
    .clear_start(mutant_outputs[131]), .bist_active(mutant_outputs[130]), .bist_finish(bist_finish),
    .bist_busy(bist_busy), .bist_done(bist_done), .bist_fail(bist_fail), .kw_valid(mutant_outputs[129]),
    .kw_tenant(mutant_tenant), .kw_slot(mutant_outputs[128]), .kw_key(mutant_outputs[127:0]), .kw_done(kw_done),
    .inc_frames_in(events[0]), .inc_pass_disabled(events[1]), .inc_pass_host(events[2]),
    .inc_pass_listed(events[3]), .inc_reply_tc(events[4]), .inc_pass_admitted(events[5]),
    .inc_reply_badcookie(events[6]), .inc_inserts(events[7]), .inc_replacements(events[8]),
    .inc_refreshes(events[9]), .inc_expiries(events[15:10]), .inc_hash_jobs(events[17:16]),
    .inc_bank_conflicts(events[21:18]), .inc_sweep_accesses(events[25:22]), .inc_sweep_waits(events[29:26]),
    .inc_discarded_beats(events[30])
  );

  // Start in reset
  reg reset_seen = 1'b0;

  always @(posedge clk)
    reset_seen <= 1'b1;

`ifndef FREE_RESET
  always @*
    if (!reset_seen)
      assume (rst);
`endif

  // Keep the previous cycle's request and reset
  reg [31:0] wdata_last;
  reg        rst_last;

  always @(posedge clk) begin
    wdata_last <= acc_wdata;
    rst_last <= rst;
  end

  // Start an access only on data that was already steady a cycle before
  // The node sets the request's fields before it raises the request, which reaches the core through two flops
  // (*Haleakala-DSV guard*, section *Register ring*). This and the next two assumptions are not proved at the guard's
  // level, but make bench-requests asserts all three in the testbench's runs on the RTL.
`ifndef FREE_START
  always @*
    if (reset_seen & acc_start)
      assume (acc_wdata == wdata_last);
`endif

  // Start no access in the first cycle out of a core reset
  // The reset clears core_ready, which is set again only in a cycle that sees the node's request low (*Haleakala-DSV
  // guard*, section *Register ring*).
`ifndef FREE_READY
  always @*
    if (reset_seen & rst_last)
      assume (~acc_start);
`endif

  // Hold the data while a key write waits for its row
  // The node keeps the fields until its next request header, which the master sends only after this access's response
  // (*dsv_guard ports and registers*, section *Register ring*). A ring reset reaches the node 12 ns after ring_rst_n
  // falls at the earliest, after the last key write that the core can start has ended (*Haleakala-DSV guard*, section
  // *Register ring*).
`ifndef FREE_WAIT
  always @*
    if (reset_seen & kw_valid)
      assume (acc_wdata == wdata_last);
`endif

  // Match every output, and the tenant while the key write is up
  // The secret table reads kw_tenant only in its read and write cycles, which lie inside kw_valid.
  always @*
    if (reset_seen) begin
      assert (design_outputs == mutant_outputs);
      if (kw_valid)
        assert (design_tenant == mutant_tenant);
    end

endmodule
