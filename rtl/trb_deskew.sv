// Deskew delay line

module trb_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_valid,
  input  logic [45:0] write_word,
  input  logic [4:0]  deskew,
  output logic [45:0] read_word,
  output logic        read_zero
);

  // Count write position and beats since reset
  logic [4:0] write_address;
  logic [4:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      beat_count <= '0;
    end
    else if (write_valid) begin
      write_address <= write_address + 5'd1;
      if (beat_count != 5'd31)
        beat_count <= beat_count + 5'd1;
    end
  end

  // Form the read address one cycle after the write
  // A deskew of 31 is read as 30, because entry 31 back is the one that the
  // next beat writes at the same edge.
  logic       read_pending;
  logic [4:0] delay;
  logic [4:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= write_valid;
  end

  assign delay = deskew == 5'd31 ? 5'd30 : deskew;
  assign read_address = write_address - 5'd1 - delay;

  // Flag beats read before the lane has filled
  always_ff @(posedge clk)
    read_zero <= (beat_count <= delay);

  // Register file
  trb_rf_32x46 u_rf (
    .clk   (clk),
    .we    (write_valid),
    .waddr (write_address),
    .wdata (write_word),
    .re    (read_pending),
    .raddr (read_address),
    .rdata (read_word)
  );

endmodule
