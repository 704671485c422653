// Scan flush bench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam integer MAX_CHAINS = 64;
  localparam integer HEADER = 16;
  localparam integer BLOCK = 256;

  // The refclk chain shifts at a period of its own, so that a flop on the
  // other clock inside a chain drops or repeats bits and shows as a mismatch.
  localparam real CLK_HALF = 5.0;
  localparam real REFCLK_HALF = 8.0;

  reg clk;
  reg refclk;
  reg scan_en;
  reg [MAX_CHAINS-1:0] scan_in;
  wire [MAX_CHAINS-1:0] scan_out;

  `include "dut.vh"

  integer chains;
  integer length [0:MAX_CHAINS-1];
  integer invert [0:MAX_CHAINS-1];
  integer domain [0:MAX_CHAINS-1];
  integer compared [0:MAX_CHAINS-1];
  integer mismatches [0:MAX_CHAINS-1];
  integer unknowns [0:MAX_CHAINS-1];
  integer first_error [0:MAX_CHAINS-1];
  integer pattern_length [0:1];
  integer cycles [0:1];
  reg [1:0] finished;

  // Pattern bit: 0011 pairs, then blocks of 0 and of 1 in turn, each with one
  // bit of the other value at a place that moves from block to block and
  // differs from chain to chain
  function automatic pattern_bit(input integer chain, input integer cycle);
    integer block, offset;
    begin
      if (cycle < HEADER) begin
        pattern_bit = (cycle / 2) % 2;
      end else begin
        block = (cycle - HEADER) / BLOCK;
        offset = (cycle - HEADER) % BLOCK;
        pattern_bit = (block % 2) ^ (offset == (5 * block + 3 * chain) % BLOCK);
      end
    end
  endfunction

  // Compare each output of a clock's chains, then drive the next input bit
  task automatic shift_cycle(input integer clock, input integer cycle);
    integer chain, bit_index;
    reg expected;
    begin
      for (chain = 0; chain < chains; chain = chain + 1) begin
        if (domain[chain] == clock) begin
          bit_index = cycle - length[chain];
          if (bit_index >= 0 && bit_index < pattern_length[clock]) begin
            expected = pattern_bit(chain, bit_index) ^ invert[chain];
            compared[chain] = compared[chain] + 1;
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknowns[chain] = unknowns[chain] + 1;
              if (first_error[chain] < 0)
                first_error[chain] = cycle;
            end else if (scan_out[chain] !== expected) begin
              mismatches[chain] = mismatches[chain] + 1;
              if (first_error[chain] < 0)
                first_error[chain] = cycle;
            end
          end
          scan_in[chain] = cycle < pattern_length[clock] ? pattern_bit(chain, cycle) : 1'b0;
        end
      end
    end
  endtask

  // Read the chain table
  reg [8*512-1:0] table_path;
  integer table_file, index, longest, status;
  initial begin
    if (!$value$plusargs("chains=%s", table_path)) begin
      $display("scan_flush_tb: +chains=FILE is missing");
      $finish;
    end
    table_file = $fopen(table_path, "r");
    if (table_file == 0) begin
      $display("scan_flush_tb: cannot read %0s", table_path);
      $finish;
    end
    chains = 0;
    while (chains < MAX_CHAINS && $fscanf(table_file, "%d %d %d %d\n", index,
                                          length[chains], invert[chains], domain[chains]) == 4)
      chains = chains + 1;
    $fclose(table_file);

    // Size each clock's pattern to fill and then empty its longest chain
    for (status = 0; status < 2; status = status + 1) begin
      longest = 0;
      for (index = 0; index < chains; index = index + 1)
        if (domain[index] == status && length[index] > longest)
          longest = length[index];
      pattern_length[status] = (longest / BLOCK + 1) * BLOCK + HEADER;
      cycles[status] = longest ? longest + pattern_length[status] : 0;
    end
    for (index = 0; index < chains; index = index + 1) begin
      compared[index] = 0;
      mismatches[index] = 0;
      unknowns[index] = 0;
      first_error[index] = -1;
    end
    $display("scan_flush_tb: %0d chains, %0d clk cycles and %0d refclk cycles",
             chains, cycles[0], cycles[1]);
  end

  // Start in shift with both clocks low
  initial begin
    finished = 2'b00;
    scan_in = {MAX_CHAINS{1'b0}};
    clk = 1'b0;
    refclk = 1'b0;
    scan_en = 1'b1;
  end

  // Shift on clk
  initial begin : clk_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle <= cycles[0]; cycle = cycle + 1) begin
      shift_cycle(0, cycle);
      if (cycle % 500 == 0) begin
        $display("scan_flush_tb: clk cycle %0d of %0d", cycle, cycles[0]);
        $fflush;
      end
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
    end
    finished[0] = 1'b1;
  end

  // Shift on refclk
  initial begin : refclk_shift
    integer cycle;
    #1;
    for (cycle = 0; cycle <= cycles[1]; cycle = cycle + 1) begin
      shift_cycle(1, cycle);
      #(REFCLK_HALF) refclk = 1'b1;
      #(REFCLK_HALF) refclk = 1'b0;
    end
    finished[1] = 1'b1;
  end

  // Report each chain
  integer failed;
  initial begin
    wait (finished == 2'b11);
    failed = 0;
    for (index = 0; index < chains; index = index + 1) begin
      if (length[index] == 0 || compared[index] < pattern_length[domain[index]]
          || mismatches[index] != 0 || unknowns[index] != 0) begin
        failed = failed + 1;
        $display("scan_flush_tb: chain %2d  %-6s  %5d flops  %0d bits  FAIL  %0d mismatches, %0d unknown, first at cycle %0d",
                 index, domain[index] ? "refclk" : "clk", length[index], compared[index],
                 mismatches[index], unknowns[index], first_error[index]);
      end else begin
        $display("scan_flush_tb: chain %2d  %-6s  %5d flops  %0d bits  PASS",
                 index, domain[index] ? "refclk" : "clk", length[index], compared[index]);
      end
    end
    if (chains == 0 || failed != 0)
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, chains);
    else
      $display("SCAN FLUSH PASS: %0d chains", chains);
    $finish;
  end

endmodule
