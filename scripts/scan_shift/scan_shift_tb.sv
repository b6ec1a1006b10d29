`timescale 1ns/1ps

module scan_shift_tb;

`ifdef KDM_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_CYCLES = 65536;

  logic              core_clk = 1'b0;
  logic              reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  // SHIFT MODE
  // Functional inputs are held at zero and both resets released. test_mode
  // keeps the reset synchronizers inactive, scan_en selects the scan path and
  // opens every clock gate.
`ifdef KDM_TOP
  kdm_top dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .in_valid  (1'b0),
    .in_ready  (),
    .in_data   (128'b0),
    .out_valid (),
    .out_data  (),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (10'b0),
    .reg_wdata (32'b0),
    .reg_ack   (),
    .reg_rdata (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  kdm_part dut (
    .core_clk  (core_clk),
    .core_rst_n(1'b1),
    .rec_valid (1'b0),
    .rec_data  (183'b0),
    .step      (1'b0),
    .amp_data  (),
    .cfg_write (1'b0),
    .cfg_read  (1'b0),
    .cfg_addr  (6'b0),
    .cfg_wdata (28'b0),
    .cfg_rdata (),
    .cfg_rvalid(),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // SHIFT
  // The clocks selected by +clocks (bit 0 core_clk, bit 1 reg_clk) run in
  // phase at the shift period of 10 ns. scan_out is sampled and the next
  // scan_in bit applied in the low phase, so the line written for cycle t
  // shows the chains after t rising edges.
  initial begin
    int    clocks;
    int    cycles;
    int    out_file;
    string pattern_name;
    string out_name;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_name)
        || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "scan_shift_tb: +cycles, +pattern and +out are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is out of range", cycles);
    end
    if (!$value$plusargs("clocks=%d", clocks)) begin
      clocks = 3;
    end
    $readmemb(pattern_name, pattern, 0, cycles - 1);
    out_file = $fopen(out_name, "w");
    if (out_file == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", out_name);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #2.5;
      $fdisplay(out_file, "%b", scan_out);
      scan_in = pattern[cycle];
      #2.5;
      core_clk = clocks[0];
      reg_clk = clocks[1];
      #5;
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end
    #2.5;
    $fdisplay(out_file, "%b", scan_out);
    $fclose(out_file);
    $finish;
  end

endmodule
