// Register ring node

module ring_node (
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_in_valid,
    input  wire [31:0] ring_in_data,
    output reg         ring_out_valid,
    output reg  [31:0] ring_out_data,
    output reg         req,
    output reg         req_write,
    output reg  [11:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack,
    input  wire        refuse,
    input  wire        resp_error,
    input  wire [31:0] resp_rdata
);

    localparam [2:0] NODE_IDLE      = 3'd0;
    localparam [2:0] NODE_WAIT_DATA = 3'd1;
    localparam [2:0] NODE_LOAD      = 3'd2;
    localparam [2:0] NODE_REQ       = 3'd3;
    localparam [2:0] NODE_HEADER    = 3'd4;
    localparam [2:0] NODE_DATA      = 3'd5;

    reg         in_valid;
    reg  [31:0] in_data;
    reg         data_next;
    reg         data_here;
    reg  [2:0]  state;
    reg         reply_error;
    reg  [31:0] reply_data;

    wire        ack_sync;
    wire        refuse_sync;

    wire        is_response;
    wire        is_write;
    wire [3:0]  hops;
    wire        header_valid;
    wire        data_valid;
    wire        request_here;
    wire        take_header;
    wire        take_data;
    wire        forward;
    wire [31:0] forward_data;
    wire        send_header;
    wire        send_data;
    wire [31:0] reply_header;

    // Bring the core side levels into the ring domain
    sync_2ff #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (clk),
        .d   ({ack, refuse}),
        .q   ({ack_sync, refuse_sync})
    );

    // Register the incoming flit
    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
            in_data <= 32'd0;
        end else begin
            in_valid <= ring_in_valid;
            in_data <= ring_in_data;
        end
    end

    // Classify the flit
    assign is_response = in_data[31];
    assign is_write = in_data[30];
    assign hops = in_data[27:24];
    assign header_valid = in_valid & ~data_next;
    assign data_valid = in_valid & data_next;
    assign request_here = header_valid & ~is_response & (hops == 4'd0);
    assign take_header = request_here & (state == NODE_IDLE);
    assign take_data = data_valid & data_here & (state == NODE_WAIT_DATA);

    // A request for this node never travels on, and one that finds the node busy is dropped with its data flit
    assign forward = in_valid & ~request_here & ~(data_valid & data_here);
    assign forward_data = (header_valid & ~is_response) ? {in_data[31:28], hops - 4'd1, in_data[23:0]} : in_data;

    // Track which flit carries data, and whose
    always @(posedge clk) begin
        if (rst) begin
            data_next <= 1'b0;
            data_here <= 1'b0;
        end else if (in_valid) begin
            data_next <= ~data_next & (is_response ^ is_write);
            data_here <= request_here;
        end
    end

    // Step through one access
    always @(posedge clk) begin
        if (rst) begin
            state <= NODE_IDLE;
            req <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 12'd0;
            req_wdata <= 32'd0;
            reply_error <= 1'b0;
            reply_data <= 32'd0;
        end else begin
            case (state)
                NODE_IDLE: begin
                    if (take_header) begin
                        req_write <= is_write;
                        req_addr <= in_data[11:0];
                        req_wdata <= 32'd0;
                        state <= is_write ? NODE_WAIT_DATA : NODE_LOAD;
                    end
                end
                NODE_WAIT_DATA: begin
                    if (take_data) begin
                        req_wdata <= in_data;
                        state <= NODE_LOAD;
                    end
                end
                // Wait for the previous answer to fall
                NODE_LOAD: begin
                    if (!ack_sync & !refuse_sync) begin
                        req <= 1'b1;
                        state <= NODE_REQ;
                    end
                end
                // The core answers each request with ack, or with refuse when it had no effect
                NODE_REQ: begin
                    if (refuse_sync) begin
                        req <= 1'b0;
                        reply_error <= 1'b1;
                        reply_data <= 32'd0;
                        state <= NODE_HEADER;
                    end else if (ack_sync) begin
                        req <= 1'b0;
                        reply_error <= resp_error;
                        reply_data <= resp_error ? 32'd0 : resp_rdata;
                        state <= NODE_HEADER;
                    end
                end
                NODE_HEADER: begin
                    if (send_header) begin
                        state <= req_write ? NODE_IDLE : NODE_DATA;
                    end
                end
                NODE_DATA: begin
                    state <= NODE_IDLE;
                end
                default: begin
                    state <= NODE_IDLE;
                end
            endcase
        end
    end

    // Merge the reply into the ring
    assign send_header = (state == NODE_HEADER) & ~forward;
    assign send_data = (state == NODE_DATA);
    assign reply_header = {1'b1, req_write, reply_error, 1'b0, 4'd0, 12'd0, req_addr};

    always @(posedge clk) begin
        if (rst) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end else if (send_data) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= reply_data;
        end else if (forward) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= forward_data;
        end else if (send_header) begin
            ring_out_valid <= 1'b1;
            ring_out_data <= reply_header;
        end else begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 32'd0;
        end
    end

endmodule
