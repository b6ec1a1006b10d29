`timescale 1ns/1ps

module kdm_four_state_tb;

  localparam real CORE_PERIOD = 1.142857;
  localparam real REG_PERIOD = 5.0;
  localparam real REG_PHASE = 1.3;            // reg_clk is asynchronous to core_clk
  localparam int  CORE_RESET_CYCLES = 8;      // minimum lengths from the specification
  localparam int  REG_RESET_CYCLES = 4;
  localparam int  SYNC_EDGES = 3;             // synchronizer, then the logic leaves reset
  localparam int  CORE_CYCLES = 600;
  localparam int  ACK_TIMEOUT = 64;

  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] CLASS_SIZE_1 = 10'h041;
  localparam logic [9:0] TABLE_0_5 = 10'h205;
  localparam logic [9:0] TABLE_7_5 = 10'h3c5;
  localparam logic [27:0] COUNTS = {7'd24, 7'd24, 7'd24, 7'd24};

  // PORTS
  // Every input is driven to a known value from time zero.
  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire          in_ready;
  wire          out_valid;
  wire  [127:0] out_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [16:0]  scan_out;

  kdm_top dut (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // RESETS
  // Each pin is released just after the last rising edge of its minimum length.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  end

  initial begin
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b1;
  end

  // MONITORS
  // Outputs are sampled at the rising edges of their own clock, from
  // SYNC_EDGES edges after the reset pin rises to the end of the run.
  int core_edges = 0;
  int in_ready_unknown = 0;
  int out_valid_unknown = 0;
  int out_data_unknown = 0;
  int reg_ack_unknown = 0;
  int reg_rdata_unknown = 0;
  int core_checked = 0;
  int reg_checked = 0;
  int core_since_release = 0;
  int reg_since_release = 0;
  int failures = 0;

  function automatic void first_unknown(string name, int count, string value);
    if (count == 0) begin
      $display("FOUR-STATE first unknown %s at %0.3f ns: %s", name, $realtime, value);
    end
  endfunction

  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n) begin
      core_since_release++;
    end
    if (core_since_release >= SYNC_EDGES) begin
      core_checked++;
      if ($isunknown(in_ready)) begin
        first_unknown("in_ready", in_ready_unknown, $sformatf("%b", in_ready));
        in_ready_unknown++;
      end
      if ($isunknown(out_valid)) begin
        first_unknown("out_valid", out_valid_unknown, $sformatf("%b", out_valid));
        out_valid_unknown++;
      end
      if ($isunknown(out_data)) begin
        first_unknown("out_data", out_data_unknown, $sformatf("%h", out_data));
        out_data_unknown++;
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n) begin
      reg_since_release++;
    end
    if (reg_since_release >= SYNC_EDGES) begin
      reg_checked++;
      if ($isunknown(reg_ack)) begin
        first_unknown("reg_ack", reg_ack_unknown, $sformatf("%b", reg_ack));
        reg_ack_unknown++;
      end
      if ($isunknown(reg_rdata)) begin
        first_unknown("reg_rdata", reg_rdata_unknown, $sformatf("%h", reg_rdata));
        reg_rdata_unknown++;
      end
    end
  end

  // REGISTER TRANSFERS
  int transfers = 0;
  int acknowledged = 0;

  task automatic transfer(input logic write, input logic [9:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    int   waited;
    logic acked;
    transfers++;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    waited = 0;
    acked = 1'b0;
    rdata = 'x;
    while (!acked && waited < ACK_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        rdata = reg_rdata;
        acked = 1'b1;
        acknowledged++;
      end
    end
    if (!acked) begin
      $display("FOUR-STATE no reg_ack for address %h within %0d reg_clk cycles", address, ACK_TIMEOUT);
      failures++;
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic expect_read(input logic [9:0] address, input logic [31:0] expected);
    logic [31:0] value;
    transfer(1'b0, address, '0, value);
    if (value !== expected) begin
      $display("FOUR-STATE read of %h gave %h, expected %h", address, value, expected);
      failures++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] ignored;

    wait (core_rst_n && reg_rst_n);
    repeat (SYNC_EDGES + 2) @(posedge reg_clk);

    expect_read(STATUS, 32'h1);
    expect_read(CONTROL, 32'h0);
    transfer(1'b1, CLASS_SIZE_1, 32'h0123, ignored);
    expect_read(CLASS_SIZE_1, 32'h0123);
    transfer(1'b1, TABLE_0_5, {4'd0, COUNTS}, ignored);
    expect_read(TABLE_7_5, {4'd0, COUNTS});

    // Run with the input idle, then stop. With nothing accepted the drain
    // has no block to finish.
    transfer(1'b1, CONTROL, 32'h1, ignored);
    repeat (100) @(posedge core_clk);
    expect_read(CONTROL, 32'h1);
    expect_read(STATUS, 32'h0);
    transfer(1'b1, CONTROL, 32'h0, ignored);
    repeat (100) @(posedge core_clk);
    expect_read(STATUS, 32'h1);

    while (core_edges < CORE_CYCLES) @(posedge core_clk);
    #0.1;

    // REPORT
    $display("FOUR-STATE core_clk edges checked %0d, reg_clk edges checked %0d", core_checked, reg_checked);
    $display("FOUR-STATE control in_ready unknown at %0d edges", in_ready_unknown);
    $display("FOUR-STATE control out_valid unknown at %0d edges", out_valid_unknown);
    $display("FOUR-STATE control reg_ack unknown at %0d edges", reg_ack_unknown);
    $display("FOUR-STATE data out_data unknown at %0d edges", out_data_unknown);
    $display("FOUR-STATE data reg_rdata unknown at %0d edges", reg_rdata_unknown);
    $display("FOUR-STATE transfers %0d acknowledged %0d", transfers, acknowledged);
    failures += in_ready_unknown + out_valid_unknown + reg_ack_unknown;
    if (core_checked == 0 || reg_checked == 0) begin
      failures++;
    end
    $display("FOUR-STATE RESULT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
