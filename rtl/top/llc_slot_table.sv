// Slot table: maps each of the 16 hash slots to a borrowed bank
// A borrow moves floor(16 / (K + 1)) slots to the new bank, one at a time, each time the
// highest slot of the bank that holds the most (the higher bank among equals). A return gives
// the returned bank's slots, lowest first, each to the remaining bank that holds the fewest
// (the lower bank among equals). The first borrow maps and the last return unmaps every slot.
module llc_slot_table #(
  parameter int NUM_BANKS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        borrow_start,
  input  logic        return_start,
  input  logic [2:0]  move_bank,
  input  logic [2:0]  borrowed_banks,
  output logic        move_done,

  output logic        table_mapped,
  output logic [63:0] slot_map
);

  localparam int FIRST_BORROWABLE = NUM_BANKS / 2;
  localparam int BORROWABLE       = NUM_BANKS - FIRST_BORROWABLE;

  // Slot counts are kept for the borrowable banks only, at bank - NUM_BANKS / 2
  logic [3:0] slot_entry [16];
  logic [4:0] bank_slots [BORROWABLE];

  function automatic logic [1:0] count_index(input logic [2:0] bank);
    return 2'(bank - 3'(FIRST_BORROWABLE));
  endfunction

  // Move state
  // Each move takes three cycles: pick the other bank, pick the slot, then move it. This
  // keeps the count compares and the slot search in separate cycles.
  logic       borrowing;
  logic       returning;
  logic [1:0] step;
  logic [2:0] moving_bank;
  logic [3:0] moves_left;
  logic [2:0] other_bank;
  logic [3:0] picked_slot;

  // Donor for a borrow: most slots, higher bank among equals
  logic [2:0] donor;
  logic [4:0] donor_slots;

  always_comb begin
    donor       = 3'd0;
    donor_slots = 5'd0;
    for (int b = FIRST_BORROWABLE; b < NUM_BANKS; b++) begin
      if (b > int'(moving_bank) && bank_slots[b-FIRST_BORROWABLE] >= donor_slots) begin
        donor       = 3'(b);
        donor_slots = bank_slots[b-FIRST_BORROWABLE];
      end
    end
  end

  // Receiver for a return: fewest slots, lower bank among equals
  logic [2:0] receiver;
  logic [4:0] receiver_slots;

  always_comb begin
    receiver       = 3'd0;
    receiver_slots = 5'd31;
    for (int b = NUM_BANKS - 1; b >= FIRST_BORROWABLE; b--) begin
      if (b > int'(moving_bank) && bank_slots[b-FIRST_BORROWABLE] <= receiver_slots) begin
        receiver       = 3'(b);
        receiver_slots = bank_slots[b-FIRST_BORROWABLE];
      end
    end
  end

  // Slot to move: the donor's highest, or the returned bank's lowest
  logic [3:0] donor_slot;
  logic [3:0] return_slot;

  always_comb begin
    donor_slot = 4'd0;
    for (int s = 0; s < 16; s++) begin
      if (slot_entry[s] == {1'b1, other_bank}) begin
        donor_slot = 4'(s);
      end
    end
  end

  always_comb begin
    return_slot = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (slot_entry[s] == {1'b1, moving_bank}) begin
        return_slot = 4'(s);
      end
    end
  end

  // Moves per borrow: floor(16 / (K + 1)) for K = 1 to 3
  logic [3:0] borrow_moves;

  always_comb begin
    case (borrowed_banks)
      3'd1:    borrow_moves = 4'd8;
      3'd2:    borrow_moves = 4'd5;
      default: borrow_moves = 4'd4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      borrowing   <= 1'b0;
      returning   <= 1'b0;
      step        <= 2'd0;
      moving_bank <= 3'd0;
      moves_left  <= 4'd0;
      other_bank  <= 3'd0;
      picked_slot <= 4'd0;
      move_done   <= 1'b0;
      for (int s = 0; s < 16; s++) begin
        slot_entry[s] <= 4'd0;
      end
      for (int b = 0; b < BORROWABLE; b++) begin
        bank_slots[b] <= 5'd0;
      end
    end else begin
      move_done <= 1'b0;

      // First borrow and last return
      if (borrow_start && borrowed_banks == 3'd0) begin
        for (int s = 0; s < 16; s++) begin
          slot_entry[s] <= {1'b1, move_bank};
        end
        bank_slots[count_index(move_bank)] <= 5'd16;
        move_done                          <= 1'b1;
      end else if (return_start && borrowed_banks == 3'd1) begin
        for (int s = 0; s < 16; s++) begin
          slot_entry[s] <= 4'd0;
        end
        bank_slots[count_index(move_bank)] <= 5'd0;
        move_done                          <= 1'b1;

      // Stepwise moves
      end else if (borrow_start || return_start) begin
        borrowing   <= borrow_start;
        returning   <= return_start;
        step        <= 2'd0;
        moving_bank <= move_bank;
        moves_left  <= borrow_moves;
      end else if (borrowing || returning) begin
        case (step)
          2'd0: begin
            other_bank <= borrowing ? donor : receiver;
            step       <= 2'd1;
            if (returning && bank_slots[count_index(moving_bank)] == 5'd0) begin
              returning <= 1'b0;
              move_done <= 1'b1;
            end
          end

          2'd1: begin
            picked_slot <= borrowing ? donor_slot : return_slot;
            step        <= 2'd2;
          end

          default: begin
            step <= 2'd0;
            if (borrowing) begin
              slot_entry[picked_slot]              <= {1'b1, moving_bank};
              bank_slots[count_index(other_bank)]  <= bank_slots[count_index(other_bank)] - 5'd1;
              bank_slots[count_index(moving_bank)] <= bank_slots[count_index(moving_bank)] + 5'd1;
              moves_left                           <= moves_left - 4'd1;
              if (moves_left == 4'd1) begin
                borrowing <= 1'b0;
                move_done <= 1'b1;
              end
            end else begin
              slot_entry[picked_slot]              <= {1'b1, other_bank};
              bank_slots[count_index(other_bank)]  <= bank_slots[count_index(other_bank)] + 5'd1;
              bank_slots[count_index(moving_bank)] <= bank_slots[count_index(moving_bank)] - 5'd1;
            end
          end
        endcase
      end
    end
  end

  // Status
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      slot_map[4*s +: 4] = slot_entry[s];
    end
  end

  assign table_mapped = slot_entry[0][3];

endmodule
