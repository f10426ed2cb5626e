// Channel store: two ping-pong banks of channel columns and the operand
// register behind them.
//
// Each bank is a lo macro (users 0 to 3) and a hi macro (users 4 to 7) at
// address {set, antenna}. A read of a bank reads both macros, or with four
// lanes the lo macro for the first half of a column and the hi macro for the
// second, and the bank select feeds the operand register in the next cycle. A
// load beat is registered at the port and written in the following cycle.
module pcd_channel_store (
  input  logic                             clk,
  input  logic                             reset,

  input  logic                             ld_valid,
  input  logic                             ld_bank,
  input  logic [7:0]                       ld_addr,
  input  logic [127:0]                     ld_data,

  input  logic                             read_valid,
  input  logic                             read_bank,
  input  logic                             read_half,
  input  logic [7:0]                       read_address,

  input  logic                             operand_load,
  input  logic                             operand_bank,
  input  logic                             operand_half,
  output logic [16*pcd_pkg::LANES-1:0]     channel_operand
);

  localparam int OPERAND_BITS = 16 * pcd_pkg::LANES;
  localparam logic SPLIT_COLUMN = pcd_pkg::COLUMN_CYCLES == 2;

  // Load input registers
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [127:0] write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ld_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= ld_bank;
    write_address <= ld_addr;
    write_data <= ld_data;
  end

  // Macro controls
  logic [1:0] write_enable;
  logic [1:0] read_lo;
  logic [1:0] read_hi;
  logic [7:0] bank_address [2];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      write_enable[bank] = write_valid & (write_bank == 1'(bank));
      read_lo[bank] = read_valid & (read_bank == 1'(bank)) & ~(SPLIT_COLUMN & read_half);
      read_hi[bank] = read_valid & (read_bank == 1'(bank)) & ~(SPLIT_COLUMN & ~read_half);
      bank_address[bank] = write_enable[bank] ? write_address : read_address;
    end
  end

  // Macros
  logic [63:0] bank0_lo_data;
  logic [63:0] bank0_hi_data;
  logic [63:0] bank1_lo_data;
  logic [63:0] bank1_hi_data;

  pcd_sram_256x64 u_bank0_lo (
    .clk        (clk),
    .read       (read_lo[0]),
    .write      (write_enable[0]),
    .address    (bank_address[0]),
    .write_data (write_data[63:0]),
    .read_data  (bank0_lo_data)
  );

  pcd_sram_256x64 u_bank0_hi (
    .clk        (clk),
    .read       (read_hi[0]),
    .write      (write_enable[0]),
    .address    (bank_address[0]),
    .write_data (write_data[127:64]),
    .read_data  (bank0_hi_data)
  );

  pcd_sram_256x64 u_bank1_lo (
    .clk        (clk),
    .read       (read_lo[1]),
    .write      (write_enable[1]),
    .address    (bank_address[1]),
    .write_data (write_data[63:0]),
    .read_data  (bank1_lo_data)
  );

  pcd_sram_256x64 u_bank1_hi (
    .clk        (clk),
    .read       (read_hi[1]),
    .write      (write_enable[1]),
    .address    (bank_address[1]),
    .write_data (write_data[127:64]),
    .read_data  (bank1_hi_data)
  );

  // Bank and half select
  logic [127:0]            column;
  logic [OPERAND_BITS-1:0] operand_next;

  assign column = operand_bank ? {bank1_hi_data, bank1_lo_data} : {bank0_hi_data, bank0_lo_data};

  // With eight lanes both selections are the whole column, so the half
  // select disappears in synthesis.
  assign operand_next = operand_half ? column[127 -: OPERAND_BITS] : column[OPERAND_BITS-1:0];

  always_ff @(posedge clk) begin
    if (operand_load) begin
      channel_operand <= operand_next;
    end
  end

endmodule
