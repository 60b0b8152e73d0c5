// Borrow controller: lends banks to the prefetcher and gives them back, one at a time
// A borrow of bank NUM_BANKS-1-K requests the bank from the tag pipeline, waits 16 cycles
// after the acknowledge for the bank's line commands to drain, clears its 512 lines through
// the scheduler and then moves slots to it. A return of bank NUM_BANKS-K moves its slots away
// first, waits 16 cycles for the operations in flight and then asks the tag pipeline.
module llc_borrow_ctrl #(
  parameter int NUM_BANKS = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       auto_borrow,
  input  logic [2:0] target_banks,
  input  logic       borrow_step,
  input  logic       return_step,

  output logic       w_bank_req,
  output logic       w_bank_borrow,
  output logic [2:0] w_bank_id,
  input  logic       w_bank_ack,

  output logic       clear_valid,
  output logic [2:0] clear_bank,
  output logic [8:0] clear_index,
  input  logic       clear_taken,

  output logic       borrow_start,
  output logic       return_start,
  output logic [2:0] move_bank,
  input  logic       move_done,

  output logic [2:0] borrowed_banks,
  output logic       borrow_busy
);

  localparam logic [2:0] MAX_BORROWED = 3'(NUM_BANKS / 2);
  localparam logic [2:0] LAST_BANK    = 3'(NUM_BANKS - 1);

  typedef enum logic [2:0] {
    IDLE,
    BORROW_REQUEST,
    BORROW_DRAIN,
    BORROW_CLEAR,
    BORROW_MOVE,
    RETURN_MOVE,
    RETURN_DRAIN,
    RETURN_REQUEST
  } state_t;

  state_t     state;
  logic [3:0] drain_count;
  logic       request_was_low;

  // Goal
  logic [2:0] target_limited;
  logic       want_borrow;
  logic       want_return;

  assign target_limited = (target_banks > MAX_BORROWED) ? MAX_BORROWED : target_banks;

  always_comb begin
    if (auto_borrow) begin
      want_borrow = borrow_step && borrowed_banks < MAX_BORROWED;
      want_return = return_step && borrowed_banks != 3'd0;
    end else begin
      want_borrow = borrowed_banks < target_limited;
      want_return = borrowed_banks > target_limited;
    end
  end

  // The request rises only after two low cycles, so the tag pipeline always sees a gap
  // between one acknowledge and the next request.
  logic raise_request;

  assign raise_request = (state == BORROW_REQUEST || state == RETURN_REQUEST)
                         && !w_bank_req && request_was_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_was_low <= 1'b0;
    end else begin
      request_was_low <= !w_bank_req;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      borrowed_banks <= 3'd0;
      drain_count    <= 4'd0;
      clear_index    <= 9'd0;
      w_bank_req     <= 1'b0;
      w_bank_borrow  <= 1'b0;
      w_bank_id      <= 3'd0;
      borrow_start   <= 1'b0;
      return_start   <= 1'b0;
      move_bank      <= 3'd0;
    end else begin
      borrow_start <= 1'b0;
      return_start <= 1'b0;

      if (raise_request) begin
        w_bank_req <= 1'b1;
      end else if (w_bank_req && w_bank_ack) begin
        w_bank_req <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (want_borrow) begin
            state         <= BORROW_REQUEST;
            w_bank_borrow <= 1'b1;
            w_bank_id     <= LAST_BANK - borrowed_banks;
            move_bank     <= LAST_BANK - borrowed_banks;
          end else if (want_return) begin
            state        <= RETURN_MOVE;
            return_start <= 1'b1;
            move_bank    <= LAST_BANK + 3'd1 - borrowed_banks;
          end
        end

        BORROW_REQUEST: begin
          if (w_bank_req && w_bank_ack) begin
            state       <= BORROW_DRAIN;
            drain_count <= 4'd15;
          end
        end

        BORROW_DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state       <= BORROW_CLEAR;
            clear_index <= 9'd0;
          end
        end

        BORROW_CLEAR: begin
          if (clear_taken) begin
            clear_index <= clear_index + 9'd1;
            if (clear_index == 9'd511) begin
              state        <= BORROW_MOVE;
              borrow_start <= 1'b1;
            end
          end
        end

        BORROW_MOVE: begin
          if (move_done) begin
            state          <= IDLE;
            borrowed_banks <= borrowed_banks + 3'd1;
          end
        end

        RETURN_MOVE: begin
          if (move_done) begin
            state         <= RETURN_DRAIN;
            drain_count   <= 4'd15;
            w_bank_borrow <= 1'b0;
            w_bank_id     <= move_bank;
          end
        end

        RETURN_DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd0) begin
            state <= RETURN_REQUEST;
          end
        end

        RETURN_REQUEST: begin
          if (w_bank_req && w_bank_ack) begin
            state          <= IDLE;
            borrowed_banks <= borrowed_banks - 3'd1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign clear_valid = state == BORROW_CLEAR;
  assign clear_bank  = move_bank;
  assign borrow_busy = state != IDLE;

endmodule
