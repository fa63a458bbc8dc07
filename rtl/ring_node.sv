// Register ring node: forwards traffic and serves requests for this block.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // synchronized ring reset
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic        request,
  output logic        request_we,
  output logic [23:0] request_addr,
  output logic [31:0] request_data,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_DONE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HEADER = 3'd1;
  localparam logic [2:0] CROSS = 3'd2;
  localparam logic [2:0] RESPONSE_HEADER = 3'd3;
  localparam logic [2:0] RESPONSE_DATA = 3'd4;

  logic [31:0] in_data;
  logic        in_valid;
  logic        in_sop;
  logic [1:0]  in_op;
  logic [5:0]  in_hop;
  logic        expect_data;
  logic        take_header;
  logic        take_data;
  logic        forward;
  logic [31:0] forward_data;
  logic        decoded;
  logic        send_header;
  logic [2:0]  state;
  logic        response_error;

  // INPUT STAGE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_sop <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop <= ring_in_sop;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid)
      in_data <= ring_in_data;
  end

  // HOP RULES
  // Requests with hop 0 and their data beat stay here, every other beat
  // goes on, with the hop of a request header reduced by one.
  assign in_op = in_data[31:30];
  assign in_hop = in_data[29:24];
  assign take_header = in_valid && in_sop && !in_op[1] && (in_hop == 6'd0);
  assign take_data = in_valid && !in_sop && expect_data;
  assign forward = in_valid && !take_header && !take_data;

  assign forward_data = (in_sop && !in_op[1]) ? {in_op, in_hop - 6'd1, in_data[23:0]} : in_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      expect_data <= 1'b0;
    else if (in_valid)
      expect_data <= take_header;
  end

  // OWN REQUEST
  // Global space 0x00xxxx and partition windows 0x010xxx to 0x017xxx
  assign decoded = (request_addr[23:16] == 8'h00) || (request_addr[23:16] == 8'h01 && !request_addr[15]);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= IDLE;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take_header)
            state <= HEADER;
        end
        HEADER: begin
          if (take_data) begin
            state <= decoded ? CROSS : RESPONSE_HEADER;
            response_error <= !decoded;
          end
        end
        CROSS: begin
          if (done) begin
            state <= RESPONSE_HEADER;
            response_error <= error;
          end
        end
        RESPONSE_HEADER: begin
          if (send_header)
            state <= RESPONSE_DATA;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The same registers hold the request and then its response.
  always_ff @(posedge ring_clk) begin
    if ((state == IDLE || state == HEADER) && take_header) begin
      request_we <= (in_op == OP_WRITE);
      request_addr <= in_data[23:0];
    end

    if (state == HEADER && take_data)
      request_data <= decoded ? in_data : 32'd0;
    else if (state == CROSS && done)
      request_data <= (error || request_we) ? 32'd0 : rdata;
  end

  assign request = (state == CROSS);

  // OUTPUT STAGE
  // The response leaves only when this beat and the next are both free,
  // so that its two beats stay together on the ring.
  assign send_header = (state == RESPONSE_HEADER) && !forward && !ring_in_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
      ring_out_data <= 32'd0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= in_sop;
      ring_out_data <= forward_data;
    end else if (send_header) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b1;
      ring_out_data <= {response_error ? OP_ERROR : OP_DONE, 6'd0, request_addr};
    end else if (state == RESPONSE_DATA) begin
      ring_out_valid <= 1'b1;
      ring_out_sop <= 1'b0;
      ring_out_data <= request_data;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sop <= 1'b0;
    end
  end

endmodule
