// Control and status registers behind the ring stop, in the clk domain. A request arrives as a
// synchronized level with its address and data held by the ring side; we capture them, execute
// the access on a register or on the hint table port, and hold the response behind ack until
// the request falls. After a core reset we execute a request only once we have seen the
// request low and the ring side has had time to see the reset, so an access cut off by the
// reset is answered not done and never repeated.
module llc_csr (
  input  logic        clk,
  input  logic        rst_n,

  // Ring handshake
  input  logic        req,
  input  logic        req_write,
  input  logic [7:0]  req_address,
  input  logic [63:0] req_wdata,
  output logic        ack,
  output logic        rsp_done,
  output logic        rsp_bad_address,
  output logic [63:0] rsp_rdata,

  // Hint table port
  output logic        hint_ring_valid,
  output logic        hint_ring_write,
  output logic [6:0]  hint_ring_index,
  output logic [63:0] hint_ring_wdata,
  input  logic [63:0] hint_ring_rdata,

  // Control
  output logic        hint_enable,
  output logic        auto_borrow,
  output logic [2:0]  target_banks,
  output logic [23:0] epoch_length,
  output logic [7:0]  margin,
  output logic        inject_data_arm,
  output logic        inject_meta_arm,
  output logic        inject_double,
  input  logic        inject_data_used,
  input  logic        inject_meta_used,

  // Status
  input  logic [2:0]  borrowed_banks,
  input  logic        borrow_busy,
  input  logic        cmd_ready,
  input  logic [63:0] slot_map,
  input  logic [31:0] reuse,

  // Events
  input  logic        ev_data_fix,
  input  logic        ev_data_err,
  input  logic        ev_write_drop,
  input  logic        ev_hint_conflict,
  input  logic        ev_queue_drop,
  input  logic        ev_meta_err,
  input  logic        ev_pf_drop,
  input  logic        ev_meta_hit
);

  localparam int NUM_COUNTERS = 8;

  localparam logic [7:0] ADDRESS_CTRL   = 8'h80;
  localparam logic [7:0] ADDRESS_EPOCH  = 8'h81;
  localparam logic [7:0] ADDRESS_INJECT = 8'h82;
  localparam logic [7:0] ADDRESS_STATUS = 8'h83;
  localparam logic [7:0] ADDRESS_SLOTS  = 8'h84;
  localparam logic [7:0] ADDRESS_REUSE  = 8'h85;

  localparam logic [23:0] EPOCH_LENGTH_RESET = 24'h010000;
  localparam logic [7:0]  MARGIN_RESET       = 8'd16;

  typedef enum logic [2:0] {
    CSR_START,
    CSR_IDLE,
    CSR_EXECUTE,
    CSR_HINT_ACCESS,
    CSR_HINT_READ,
    CSR_ACK
  } csr_state_t;

  // Request synchronizer
  // It resets high, so that its reset value never arms us.
  logic req_sync;

  llc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_sync)
  );

  // Handshake control
  // After a reset we wait 32 cycles in CSR_START, longer than the ring side takes to see the
  // core reset through its synchronizer and cancel its request. A request that the ring side
  // still cancels is then never executed.
  csr_state_t  state;
  logic [4:0]  settle_count;
  logic        armed;
  logic        capture_write;
  logic [7:0]  capture_address;
  logic [63:0] capture_wdata;
  logic        execute_hint;
  logic        execute_bad;
  logic [63:0] execute_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= CSR_START;
      settle_count    <= 5'd0;
      armed           <= 1'b0;
      ack             <= 1'b0;
      hint_ring_valid <= 1'b0;
    end else begin
      if (!req_sync) begin
        armed <= 1'b1;
      end

      case (state)
        CSR_START: begin
          settle_count <= settle_count + 5'd1;
          if (settle_count == 5'd31) begin
            state <= CSR_IDLE;
          end
        end

        CSR_IDLE: begin
          if (req_sync) begin
            if (armed) begin
              state <= CSR_EXECUTE;
            end else begin
              ack   <= 1'b1;
              state <= CSR_ACK;
            end
          end
        end

        CSR_EXECUTE: begin
          if (execute_hint) begin
            hint_ring_valid <= 1'b1;
            state           <= CSR_HINT_ACCESS;
          end else begin
            ack   <= 1'b1;
            state <= CSR_ACK;
          end
        end

        CSR_HINT_ACCESS: begin
          hint_ring_valid <= 1'b0;
          state           <= CSR_HINT_READ;
        end

        CSR_HINT_READ: begin
          ack   <= 1'b1;
          state <= CSR_ACK;
        end

        CSR_ACK: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= CSR_IDLE;
          end
        end

        default: begin
          state <= CSR_IDLE;
        end
      endcase
    end
  end

  // Request capture
  // The ring side holds these fields while req is high, so they are sampled once, at the
  // first edge that sees the synchronized req high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_write   <= 1'b0;
      capture_address <= 8'h00;
    end else if (state == CSR_IDLE && req_sync && armed) begin
      capture_write   <= req_write;
      capture_address <= req_address;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CSR_IDLE && req_sync && armed) begin
      capture_wdata <= req_wdata;
    end
  end

  assign hint_ring_write = capture_write;
  assign hint_ring_index = capture_address[6:0];
  assign hint_ring_wdata = capture_wdata;

  // Response
  // These flops have no reset. A core reset then cannot change them while the ring side,
  // which has not yet seen ack fall, samples them.
  always_ff @(posedge clk) begin
    if (state == CSR_IDLE && req_sync && !armed) begin
      rsp_done        <= 1'b0;
      rsp_bad_address <= 1'b0;
    end

    if (state == CSR_EXECUTE && !execute_hint) begin
      rsp_done        <= !execute_bad;
      rsp_bad_address <= execute_bad;
      rsp_rdata       <= execute_value;
    end

    if (state == CSR_HINT_READ) begin
      rsp_done        <= 1'b1;
      rsp_bad_address <= 1'b0;
      rsp_rdata       <= capture_write ? capture_wdata : hint_ring_rdata;
    end
  end

  // Address decode
  logic       execute;
  logic       select_ctrl;
  logic       select_epoch;
  logic       select_inject;
  logic       select_status;
  logic       select_slots;
  logic       select_reuse;
  logic       select_counter;
  logic [2:0] counter_index;

  assign execute        = state == CSR_EXECUTE;
  assign execute_hint   = !capture_address[7];
  assign select_ctrl    = capture_address == ADDRESS_CTRL;
  assign select_epoch   = capture_address == ADDRESS_EPOCH;
  assign select_inject  = capture_address == ADDRESS_INJECT;
  assign select_status  = capture_address == ADDRESS_STATUS;
  assign select_slots   = capture_address == ADDRESS_SLOTS;
  assign select_reuse   = capture_address == ADDRESS_REUSE;
  assign select_counter = capture_address[7:3] == 5'b10001;
  assign counter_index  = capture_address[2:0];

  assign execute_bad = capture_address[7] && !(select_ctrl || select_epoch || select_inject
                       || select_status || select_slots || select_reuse || select_counter);

  // Control registers
  logic [2:0] inject_arm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hint_enable  <= 1'b0;
      auto_borrow  <= 1'b0;
      target_banks <= 3'd0;
      epoch_length <= EPOCH_LENGTH_RESET;
      margin       <= MARGIN_RESET;
    end else if (execute && capture_write) begin
      if (select_ctrl) begin
        hint_enable  <= capture_wdata[0];
        auto_borrow  <= capture_wdata[1];
        target_banks <= capture_wdata[4:2];
      end

      if (select_epoch) begin
        epoch_length <= capture_wdata[23:0];
        margin       <= capture_wdata[39:32];
      end
    end
  end

  // A ring write to INJECT replaces the armed bits, even when a use falls in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_arm <= 3'd0;
    end else if (execute && capture_write && select_inject) begin
      inject_arm <= capture_wdata[2:0];
    end else begin
      if (inject_data_used) begin
        inject_arm[0] <= 1'b0;
      end

      if (inject_meta_used) begin
        inject_arm[1] <= 1'b0;
      end
    end
  end

  assign inject_data_arm = inject_arm[0];
  assign inject_meta_arm = inject_arm[1];
  assign inject_double   = inject_arm[2];

  // Event counters
  // The event pulses are registered first because some come from the east strip. A clear
  // and an event in the same cycle leave the counter at one, so no event is lost.
  logic [NUM_COUNTERS-1:0] event_pulse;
  logic [31:0]             counter [NUM_COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= {ev_meta_hit, ev_pf_drop, ev_meta_err, ev_queue_drop, ev_hint_conflict,
                      ev_write_drop, ev_data_err, ev_data_fix};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (execute && capture_write && select_counter && counter_index == i[2:0]) begin
        counter[i] <= {31'd0, event_pulse[i]};
      end else if (event_pulse[i] && counter[i] != 32'hffff_ffff) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // Response value
  // A write answers with the value after the write, except a counter, which answers with
  // its value before the clear.
  always_comb begin
    execute_value = 64'd0;

    if (select_ctrl) begin
      if (capture_write) begin
        execute_value[4:0] = capture_wdata[4:0];
      end else begin
        execute_value[4:0] = {target_banks, auto_borrow, hint_enable};
      end
    end

    if (select_epoch) begin
      if (capture_write) begin
        execute_value[23:0]  = capture_wdata[23:0];
        execute_value[39:32] = capture_wdata[39:32];
      end else begin
        execute_value[23:0]  = epoch_length;
        execute_value[39:32] = margin;
      end
    end

    if (select_inject) begin
      if (capture_write) begin
        execute_value[2:0] = capture_wdata[2:0];
      end else begin
        execute_value[2:0] = inject_arm;
      end
    end

    if (select_status) begin
      execute_value[4:0] = {cmd_ready, borrow_busy, borrowed_banks};
    end

    if (select_slots) begin
      execute_value = slot_map;
    end

    if (select_reuse) begin
      execute_value[31:0] = reuse;
    end

    if (select_counter) begin
      execute_value[31:0] = counter[counter_index];
    end
  end

endmodule
