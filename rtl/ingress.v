// West ingress
module ingress #(
  parameter BEATS = 64,
  parameter FRAMES = 32,
  parameter DESCRIPTORS = 2
) (
  input          clk,
  input          rst,
  input          rst_port,
  input          scan_en,
  input  [255:0] s_axis_tdata,
  input  [31:0]  s_axis_tkeep,
  input          s_axis_tlast,
  input  [5:0]   s_axis_tuser,
  input          s_axis_tvalid,
  output         s_axis_tready,
  input          in_hold,
  output         beat_valid,
  output [255:0] beat_data,
  output [31:0]  beat_keep,
  output         beat_last,
  output [5:0]   beat_user,
  input          beat_free,
  input          frame_free,
  input          descriptor_free,
  output         frame_idle,
  output         inc_frames_in,
  output         inc_discarded_beats
);

  localparam WIDTH = 295;

  // Capture flops at the pins
  reg [255:0] capture_data;
  reg [31:0]  capture_keep;
  reg         capture_last;
  reg [5:0]   capture_user;
  reg         capture_tvalid;
  reg         ready_port;
  reg         ready_delayed;

  always @(posedge clk) begin
    capture_data <= s_axis_tdata;
    capture_keep <= s_axis_tkeep;
    capture_last <= s_axis_tlast;
    capture_user <= s_axis_tuser;
    capture_tvalid <= s_axis_tvalid;
  end

  always @(posedge clk) begin
    if (rst_port)
      ready_delayed <= 1'b0;
    else
      ready_delayed <= ready_port;
  end

  assign s_axis_tready = ready_port;

  wire capture_valid = capture_tvalid & ready_delayed;
  wire [WIDTH-1:0] capture_word = {capture_user, capture_last, capture_keep, capture_data};

  // Discard after a core reset
  reg discarding;
  wire incoming = capture_valid & ~discarding;

  always @(posedge clk) begin
    if (rst)
      discarding <= 1'b1;
    else if (capture_valid & capture_last)
      discarding <= 1'b0;
  end

  assign inc_discarded_beats = capture_valid & discarding;

  // Skid buffer, entry 0 is the head
  reg [1:0] count;
  reg [WIDTH-1:0] entry0;
  reg [WIDTH-1:0] entry1;

  wire output_valid = (count != 2'd0) | incoming;
  wire [WIDTH-1:0] output_word = (count != 2'd0) ? entry0 : capture_word;

  // Credits for buffer slots, frame descriptors and query descriptors
  reg [6:0] beat_credit;
  reg [5:0] frame_credit;
  reg [1:0] descriptor_credit;
  reg       first;

  wire frame_room = (frame_credit != 6'd0) & (descriptor_credit != 2'd0);
  wire output_ready = (beat_credit != 7'd0) & (~first | frame_room);
  wire pop = output_valid & output_ready;
  wire start = pop & first;

  wire count_zero = (count == 2'd0);
  wire count_one = (count == 2'd1);
  wire count_two = (count == 2'd2);
  wire load0 = (count_zero & incoming & ~pop) | (count_one & pop & incoming) | (count_two & pop);
  wire load1 = incoming & ((count_one & ~pop) | (count_two & pop));
  wire [WIDTH-1:0] next0 = count_two ? entry1 : capture_word;

  wire [1:0] count_next = count + {1'b0, incoming} - {1'b0, pop};

  wire gated_clk0;
  wire gated_clk1;
  wire credit_clk;

  clock_gate u_gate0 (
    .clk(clk),
    .en(load0),
    .test_en(scan_en),
    .gclk(gated_clk0)
  );

  clock_gate u_gate1 (
    .clk(clk),
    .en(load1),
    .test_en(scan_en),
    .gclk(gated_clk1)
  );

  always @(posedge gated_clk0) begin
    entry0 <= next0;
  end

  always @(posedge gated_clk1) begin
    entry1 <= capture_word;
  end

  // Ready flop and frame boundary tracking at the port
  reg open;
  wire open_next = capture_valid ? ~capture_last : open;
  wire hold_ready = ~in_hold | (open_next & ~ready_port);
  wire ready_next = ~rst & (count_next == 2'd0) & hold_ready;

  always @(posedge clk) begin
    if (rst)
      open <= 1'b0;
    else
      open <= open_next;
  end

  always @(posedge clk) begin
    if (rst_port)
      ready_port <= 1'b0;
    else
      ready_port <= ready_next;
  end

  // Gate the beat and frame credits and the skid count
  // Each moves only when its taken and returned counts differ in a cycle, which is rare while beats stream.
  wire credit_load = rst | (pop ^ beat_free) | (start ^ frame_free) | (incoming ^ pop);

  clock_gate u_credit_gate (
    .clk(clk),
    .en(credit_load),
    .test_en(scan_en),
    .gclk(credit_clk)
  );

  always @(posedge credit_clk) begin
    if (rst) begin
      count <= 2'd0;
      beat_credit <= BEATS[6:0];
      frame_credit <= FRAMES[5:0];
    end else begin
      count <= count_next;
      beat_credit <= beat_credit - {6'd0, pop} + {6'd0, beat_free};
      frame_credit <= frame_credit - {5'd0, start} + {5'd0, frame_free};
    end
  end

  // Update the descriptor credits
  always @(posedge clk) begin
    if (rst) begin
      descriptor_credit <= DESCRIPTORS[1:0];
      first <= 1'b1;
    end else begin
      descriptor_credit <= descriptor_credit - {1'b0, start} + {1'b0, descriptor_free};
      if (pop)
        first <= beat_last;
    end
  end

  assign beat_valid = pop;
  assign beat_data = output_word[255:0];
  assign beat_keep = output_word[287:256];
  assign beat_last = output_word[288];
  assign beat_user = output_word[294:289];
  assign inc_frames_in = start;

  // Idle only while the port is closed
  wire credits_full = (beat_credit == BEATS[6:0]) & (frame_credit == FRAMES[5:0]) & (descriptor_credit == DESCRIPTORS[1:0]);
  assign frame_idle = ~ready_port & ~capture_valid & count_zero & credits_full;

endmodule
