// Register ring node in the ring_clk domain. Flits enter a two-entry input
// buffer. A request packet for this node is taken off the ring, carried out
// through the four-phase crossing into mecc_regs, and answered with a response
// packet at the next packet boundary of the output. Every other packet is
// forwarded whole and in order.
module mecc_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_next,
  input  logic [1:0]  ring_node_id,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,

  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,

  output logic        ring_req,
  output logic        ring_req_write,
  output logic [5:0]  ring_req_addr,
  output logic [15:0] ring_req_wdata,
  input  logic        core_ack,
  input  logic [15:0] core_rdata
);

  typedef enum logic [2:0] {
    REQUEST_IDLE,
    REQUEST_DATA,
    REQUEST_ISSUE,
    REQUEST_WAIT,
    REQUEST_REPLY,
    REQUEST_REPLY_DATA
  } request_state_t;

  // Node number, a static strap
  logic [1:0] node_id;

  always_ff @(posedge ring_clk) begin
    node_id <= ring_node_id;
  end

  // Input buffer
  logic [15:0] in_slot [2];
  logic        in_write_pointer;
  logic        in_read_pointer;
  logic [1:0]  in_count;
  logic        in_head_second;
  logic        in_take;
  logic        in_pop;
  logic        in_head_valid;
  logic [15:0] in_head;
  logic        in_head_mine;
  logic [1:0]  in_claims;

  assign in_take = ring_in_valid && ring_in_ready;
  assign in_head_valid = in_count != 2'd0;
  assign in_head = in_slot[in_read_pointer];
  assign in_head_mine = !in_head[15] && in_head[13:12] == node_id;

  // Ready is given for the next cycle only if the buffer has room even when a
  // flit arrives now, so it never waits for ring_in_valid.
  assign in_claims = in_count + {1'b0, ring_in_ready} - {1'b0, in_pop};

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_in_ready <= 1'b0;
      in_write_pointer <= 1'b0;
      in_read_pointer <= 1'b0;
      in_count <= 2'd0;
      in_head_second <= 1'b0;
    end else begin
      ring_in_ready <= !ring_reset_next && (in_claims < 2'd2);
      if (in_take) begin
        in_write_pointer <= !in_write_pointer;
      end
      if (in_pop) begin
        in_read_pointer <= !in_read_pointer;
        in_head_second <= !in_head_second;
      end
      in_count <= in_count + {1'b0, in_take} - {1'b0, in_pop};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_take) begin
      in_slot[in_write_pointer] <= ring_in_data;
    end
  end

  // Output register
  // A refused flit is offered again after one idle cycle or after two, in
  // turn, so that a receiver whose ready alternates every cycle cannot stay
  // out of step with us.
  logic out_offered;
  logic out_ready_seen;
  logic out_hold;
  logic out_long_wait;
  logic out_refused;
  logic out_free;
  logic out_forwarding;

  assign out_refused = out_offered && !out_ready_seen;
  assign out_free = !ring_out_valid && !out_refused && !out_hold;

  // Flit sources
  request_state_t request_state;
  logic           reply_header_load;
  logic           reply_data_load;
  logic           forward_header_load;
  logic           forward_data_load;
  logic           absorb_header;
  logic           absorb_data;
  logic           out_load;
  logic [15:0]    reply_data;

  assign reply_header_load = request_state == REQUEST_REPLY && !out_forwarding && out_free;
  assign reply_data_load = request_state == REQUEST_REPLY_DATA && out_free;
  assign forward_header_load = in_head_valid && !in_head_second && !in_head_mine && !out_forwarding
                               && request_state != REQUEST_REPLY && request_state != REQUEST_REPLY_DATA && out_free;
  assign forward_data_load = in_head_valid && in_head_second && out_forwarding && out_free;
  assign absorb_header = in_head_valid && !in_head_second && in_head_mine && request_state == REQUEST_IDLE;
  assign absorb_data = in_head_valid && in_head_second && request_state == REQUEST_DATA;
  assign out_load = reply_header_load || reply_data_load || forward_header_load || forward_data_load;
  assign in_pop = absorb_header || absorb_data || forward_header_load || forward_data_load;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      out_offered <= 1'b0;
      out_ready_seen <= 1'b0;
      out_hold <= 1'b0;
      out_long_wait <= 1'b0;
      out_forwarding <= 1'b0;
    end else begin
      ring_out_valid <= out_load || (out_refused && !out_long_wait) || out_hold;
      out_offered <= ring_out_valid;
      out_ready_seen <= ring_out_ready;
      out_hold <= out_refused && out_long_wait;
      if (out_refused) begin
        out_long_wait <= !out_long_wait;
      end
      if (forward_header_load) begin
        out_forwarding <= 1'b1;
      end else if (forward_data_load) begin
        out_forwarding <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_header_load) begin
      ring_out_data <= {1'b1, ring_req_write, node_id, 6'd0, ring_req_addr};
    end else if (reply_data_load) begin
      ring_out_data <= reply_data;
    end else if (forward_header_load || forward_data_load) begin
      ring_out_data <= in_head;
    end
  end

  // Acknowledge crossing
  logic ack;

  mecc_sync u_ack_sync (
    .clk (ring_clk),
    .d   (core_ack),
    .q   (ack)
  );

  // Request sequence
  // A request is raised only once the acknowledge of the one before has
  // fallen. After a ring reset this also waits out an access that the core
  // had already taken.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request_state <= REQUEST_IDLE;
      ring_req <= 1'b0;
    end else begin
      case (request_state)
        REQUEST_IDLE: begin
          if (absorb_header) begin
            request_state <= REQUEST_DATA;
          end
        end
        REQUEST_DATA: begin
          if (absorb_data) begin
            request_state <= REQUEST_ISSUE;
          end
        end
        REQUEST_ISSUE: begin
          if (!ack) begin
            request_state <= REQUEST_WAIT;
            ring_req <= 1'b1;
          end
        end
        REQUEST_WAIT: begin
          if (ack) begin
            request_state <= REQUEST_REPLY;
            ring_req <= 1'b0;
          end
        end
        REQUEST_REPLY: begin
          if (reply_header_load) begin
            request_state <= REQUEST_REPLY_DATA;
          end
        end
        REQUEST_REPLY_DATA: begin
          if (reply_data_load) begin
            request_state <= REQUEST_IDLE;
          end
        end
        default: begin
          request_state <= REQUEST_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (absorb_header) begin
      ring_req_write <= in_head[14];
      ring_req_addr <= in_head[5:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (absorb_data) begin
      ring_req_wdata <= in_head;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_state == REQUEST_WAIT && ack) begin
      reply_data <= ring_req_write ? ring_req_wdata : core_rdata;
    end
  end

endmodule
