// Register ring stop in the ring_clk domain. Every run of valid bytes is collected in a
// receive buffer, and only a run of exactly 11 bytes moves on to the frame register. There the
// frame is either forwarded, or executed in the core domain through a four-phase request and
// acknowledge handshake and turned into a response. The frame register then shifts the frame
// out through the output register at the east edge.
module llc_ring_stop (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Core domain
  input  logic        core_rst_n_async,
  output logic        req,
  output logic        req_write,
  output logic [7:0]  req_address,
  output logic [63:0] req_wdata,
  input  logic        ack,
  input  logic        rsp_done,
  input  logic        rsp_bad_address,
  input  logic [63:0] rsp_rdata
);

  localparam int FRAME_BITS = 88;
  localparam logic [3:0] FRAME_BYTES = 4'd11;
  localparam logic [7:0] RESPONSE_HEADER = 8'h80;

  typedef enum logic [1:0] {
    FRAME_FREE,
    FRAME_DECIDE,
    FRAME_WAIT_ACK,
    FRAME_SEND
  } frame_state_t;

  // Synchronizers
  logic ack_sync;
  logic core_ready;

  // The acknowledge synchronizer resets high, so after a ring reset a new request waits for a
  // real low sample of ack. The core is taken to be in reset until its state has crossed.
  llc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  llc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (core_rst_n_async),
    .sync_out (core_ready)
  );

  // Input register
  logic       in_valid;
  logic [7:0] in_data;

  // in_valid resets high, so that the value loaded during a ring reset is never taken for
  // the idle cycle that must follow it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // Receive buffer
  logic                  receive_busy;
  logic                  receive_skip;
  logic                  receive_full;
  logic [3:0]            receive_count;
  logic [FRAME_BITS-1:0] receive_frame;
  logic                  receive_start;
  logic                  receive_shift;
  logic                  receive_good;
  frame_state_t          frame_state;
  logic                  frame_take;

  assign frame_take    = frame_state == FRAME_FREE && receive_full;
  assign receive_start = in_valid && !receive_busy && !receive_skip && (!receive_full || frame_take);
  assign receive_shift = receive_start || (in_valid && receive_busy);
  assign receive_good  = !in_valid && receive_busy && receive_count == FRAME_BYTES;

  // A run is skipped whole when it starts right after a ring reset or while the buffer still
  // holds a frame. receive_count stops at 12, which marks a run that was too long.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      receive_busy  <= 1'b0;
      receive_skip  <= 1'b1;
      receive_full  <= 1'b0;
      receive_count <= 4'd0;
    end else begin
      if (frame_take) begin
        receive_full <= 1'b0;
      end

      if (!in_valid) begin
        receive_busy <= 1'b0;
        receive_skip <= 1'b0;
      end else if (receive_start) begin
        receive_busy  <= 1'b1;
        receive_count <= 4'd1;
      end else if (receive_busy) begin
        if (receive_count <= FRAME_BYTES) begin
          receive_count <= receive_count + 4'd1;
        end
      end else begin
        receive_skip <= 1'b1;
      end

      if (receive_good) begin
        receive_full <= 1'b1;
      end
    end
  end

  // Byte 0 ends up in bits 7:0 and byte 10 in bits 87:80.
  always_ff @(posedge ring_clk) begin
    if (receive_shift) begin
      receive_frame <= {in_data, receive_frame[FRAME_BITS-1:8]};
    end
  end

  // Frame fields
  logic [FRAME_BITS-1:0] frame;
  logic [5:0]            frame_hop;
  logic                  frame_local;
  logic                  frame_request;
  logic [3:0]            send_count;
  logic                  send_last;

  assign frame_hop     = frame[5:0];
  assign frame_request = !frame[7];
  assign frame_local   = frame_request && frame_hop == 6'd0;
  assign send_last     = send_count == FRAME_BYTES - 4'd1;

  // Frame control
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_state <= FRAME_FREE;
      req         <= 1'b0;
      send_count  <= 4'd0;
    end else begin
      case (frame_state)
        FRAME_FREE: begin
          if (receive_full) begin
            frame_state <= FRAME_DECIDE;
          end
        end

        FRAME_DECIDE: begin
          if (!frame_local || !core_ready) begin
            frame_state <= FRAME_SEND;
          end else if (!ack_sync) begin
            req         <= 1'b1;
            frame_state <= FRAME_WAIT_ACK;
          end
        end

        FRAME_WAIT_ACK: begin
          if (ack_sync || !core_ready) begin
            req         <= 1'b0;
            frame_state <= FRAME_SEND;
          end
        end

        FRAME_SEND: begin
          if (send_last) begin
            send_count  <= 4'd0;
            frame_state <= FRAME_FREE;
          end else begin
            send_count <= send_count + 4'd1;
          end
        end
      endcase
    end
  end

  // Frame register
  // The frame register has no reset, so a ring reset cannot change the address and data while
  // the core side captures them. An acknowledge is taken even when the core reset is seen in
  // the same cycle, because the response flops behind it hold their value through a core reset.
  always_ff @(posedge ring_clk) begin
    case (frame_state)
      FRAME_FREE: begin
        if (frame_take) begin
          frame <= receive_frame;
        end
      end

      FRAME_DECIDE: begin
        if (!frame_local) begin
          if (frame_request) begin
            frame[5:0] <= frame_hop - 6'd1;
          end
        end else if (!core_ready) begin
          frame[7:0]   <= RESPONSE_HEADER;
          frame[87:80] <= 8'h00;
        end
      end

      FRAME_WAIT_ACK: begin
        if (ack_sync) begin
          frame[7:0]   <= RESPONSE_HEADER;
          frame[87:80] <= {6'd0, rsp_bad_address, rsp_done};
          if (rsp_done) begin
            frame[79:16] <= rsp_rdata;
          end
        end else if (!core_ready) begin
          frame[7:0]   <= RESPONSE_HEADER;
          frame[87:80] <= 8'h00;
        end
      end

      FRAME_SEND: begin
        frame <= {8'h00, frame[FRAME_BITS-1:8]};
      end
    endcase
  end

  // Request fields
  // The fields are loaded with the frame and come straight from flops, so they are stable from
  // at least one cycle before req rises until the acknowledge is seen.
  always_ff @(posedge ring_clk) begin
    if (frame_take) begin
      req_write <= receive_frame[7:6] == 2'd0;
    end
  end

  assign req_address = frame[15:8];
  assign req_wdata   = frame[79:16];

  // Output register
  llc_ring_out_reg u_out_reg (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .byte_valid     (frame_state == FRAME_SEND),
    .byte_data      (frame[7:0]),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

endmodule
