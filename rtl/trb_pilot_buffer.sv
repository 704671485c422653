// Banked pilot window buffer

module trb_pilot_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  logic [7:0]  address;
  logic        access;
  logic        bank_select;
  logic [63:0] bank0_data;
  logic [63:0] bank1_data;

  // Share the single port between capture and pass
  assign address = write_enable ? write_address : read_address;
  assign access = write_enable | read_enable;

  // Words 0 to 127 in bank 0, 128 to 255 in bank 1
  trb_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (access & !address[7]),
    .we    (write_enable),
    .addr  (address[6:0]),
    .wdata (write_data),
    .rdata (bank0_data)
  );

  trb_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (access & address[7]),
    .we    (write_enable),
    .addr  (address[6:0]),
    .wdata (write_data),
    .rdata (bank1_data)
  );

  // Select the bank and register the word in the cycle after the address.
  // This path must stay a single cycle, because the pass keeps the schedule
  // of one 256-word SRAM.
  always_ff @(posedge clk) begin
    bank_select <= read_address[7];
    read_data <= bank_select ? bank1_data : bank0_data;
  end

`ifndef SYNTHESIS
  // Check only after the first reset of at least four cycles, as the state
  // before it is arbitrary. From a random start, the level above's reset
  // synchronizer gives out random levels for its first cycles, and a short
  // low among them does not reset this unit.
  logic [2:0] reset_run = 3'd0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst_n)
      reset_run <= 3'd0;
    else if (reset_run != 3'd7)
      reset_run <= reset_run + 3'd1;

  always_ff @(posedge clk)
    if (!rst_n && reset_run >= 3'd3)
      reset_seen <= 1'b1;

  // Never capture and read in one cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_enable && read_enable));
`endif

endmodule
