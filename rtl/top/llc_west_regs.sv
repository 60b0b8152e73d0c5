// West input register and column 0 command steering
// Every west command field is registered at edge 0. A line command then goes into the row
// chain that holds its bank, with the bank's column as hop count, and the other row sees no
// command. Metadata ops go to the prefetcher, and a line command to a way that does not
// exist is turned into a local read return or a dropped write.
module llc_west_regs #(
  parameter int COLUMNS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cmd_ready,

  // West command port
  input  logic         w_cmd_valid,
  input  logic [1:0]   w_cmd_op,
  input  logic [7:0]   w_cmd_set,
  input  logic [3:0]   w_cmd_way,
  input  logic [7:0]   w_cmd_tag,
  input  logic [511:0] w_wr_data,
  input  logic [39:0]  w_train_addr,
  input  logic [15:0]  w_train_pc,

  // Data error injection
  input  logic         inject_data_arm,
  input  logic         inject_double,
  output logic         inject_data_used,

  // Column 0 line command
  output logic         north_cmd_valid,
  output logic         south_cmd_valid,
  output logic         cmd_write,
  output logic [1:0]   cmd_hop,
  output logic [7:0]   cmd_set,
  output logic         cmd_way,
  output logic [7:0]   cmd_tag,
  output logic [1:0]   cmd_inject,
  output logic [511:0] cmd_data,

  // Prefetcher command
  output logic         train_valid,
  output logic [1:0]   train_op,
  output logic [39:0]  train_addr,
  output logic [15:0]  train_pc,

  // Ways that do not exist
  output logic         missing_read,
  output logic         write_drop
);

  localparam logic [1:0] LAST_COLUMN = 2'(COLUMNS - 1);

  logic       command_valid;
  logic [1:0] command_op;
  logic [7:0] command_set;
  logic [3:0] command_way;
  logic [7:0] command_tag;
  logic       data_enable;
  logic       data_clk;
  logic [1:0] bank_pair;
  logic       way_present;
  logic       line_command;
  logic       line_write;
  logic       port_line_command;

  // Line command at the port, for the column 0 valids
  assign port_line_command = w_cmd_valid & cmd_ready & ~w_cmd_op[1] &
    ({1'b0, w_cmd_way[3:2]} < 3'(COLUMNS));

  // Edge 0 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= w_cmd_valid & cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_op <= w_cmd_op;
    command_set <= w_cmd_set;
    command_way <= w_cmd_way;
    command_tag <= w_cmd_tag;
    train_addr <= w_train_addr;
    train_pc <= w_train_pc;
  end

  // Write data register
  assign data_enable = w_cmd_valid & cmd_ready & (w_cmd_op == 2'd1);

  llc_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_enable),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cmd_data <= w_wr_data;
  end

  // Bank, row and column of the way
  // Way w is bank w >> 1, so way[1] selects the row (odd banks south) and way[3:2], the
  // bank pair, counts columns from the east edge.
  assign bank_pair = command_way[3:2];
  assign way_present = {1'b0, bank_pair} < 3'(COLUMNS);
  assign line_command = command_valid & ~command_op[1];
  assign line_write = line_command & command_op[0];

  // Column 0 command
  // The two valids are decoded from the port fields ahead of edge 0 and registered, so
  // that column 0's banks see a register and a wire. Decoded after the edge, they took
  // 305 to 384 ps to reach banks 6 and 7 (run top-route-4), where the banks' budget is
  // 227 ps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_cmd_valid <= 1'b0;
      south_cmd_valid <= 1'b0;
    end else begin
      north_cmd_valid <= port_line_command & ~w_cmd_way[1];
      south_cmd_valid <= port_line_command & w_cmd_way[1];
    end
  end

  assign cmd_write = command_op[0];
  assign cmd_hop = LAST_COLUMN - bank_pair;
  assign cmd_set = command_set;
  assign cmd_way = command_way[0];
  assign cmd_tag = command_tag;

  // Error injection on the next line write
  assign inject_data_used = line_write & way_present & inject_data_arm;

  always_comb begin
    cmd_inject = 2'd0;
    if (inject_data_used) begin
      cmd_inject = inject_double ? 2'd2 : 2'd1;
    end
  end

  // Metadata ops
  assign train_valid = command_valid & command_op[1];
  assign train_op = command_op;

  // Missing ways
  assign missing_read = line_command & ~command_op[0] & ~way_present;
  assign write_drop = line_write & ~way_present;

endmodule
