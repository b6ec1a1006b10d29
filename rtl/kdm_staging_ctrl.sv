// Controller for the record staging SRAMs and the composition table.
module kdm_staging_ctrl #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // input record register
  input  logic                  record_valid,
  input  logic [182:0]          record_data,

  // configuration access
  input  logic                  cfg_write,
  input  logic                  cfg_read,
  input  logic [5:0]            cfg_addr,
  input  logic [27:0]           cfg_wdata,
  output logic [27:0]           cfg_rdata,
  output logic                  cfg_rvalid,

  // composition table macro
  output logic                  table_enable,
  output logic                  table_write,
  output logic [5:0]            table_address,
  output logic [27:0]           table_write_data,
  input  logic [27:0]           table_read_data,

  // staging macro pairs, {right, left} per pair
  output logic [1:0]            pair_enable,
  output logic [1:0]            pair_write,
  output logic [1:0][6:0]       pair_address,
  output logic [127:0]          staging_write_data,
  input  logic [1:0][127:0]     staging_read_data,

  // lane input registers
  input  logic [LANES-1:0]      lane_input_valid,
  output logic [LANES-1:0]      load_low,
  output logic [LANES-1:0]      load_high,
  output logic [127:0]          load_data
);

  localparam int QUEUE_DEPTH = 16;

  // CONFIGURATION REQUEST
  logic        cfg_pending;
  logic        cfg_pending_write;
  logic [5:0]  cfg_address;
  logic        table_record_access;
  logic        table_cfg_access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
    end else if (cfg_write || cfg_read) begin
      cfg_pending <= 1'b1;
    end else if (table_cfg_access) begin
      cfg_pending <= 1'b0;
    end
  end

  // The write data register drives the table directly, and it holds until the request is served.
  always_ff @(posedge clk) begin
    if (cfg_write || cfg_read) begin
      cfg_pending_write <= cfg_write;
      cfg_address <= cfg_addr;
      table_write_data <= cfg_wdata;
    end
  end

  // TABLE PORT
  // A record's table read comes first, then a pending configuration access.
  logic table_issued_record;
  logic table_issued_cfg_read;
  logic table_return_record;
  logic table_return_cfg_read;

  assign table_record_access = record_valid;
  assign table_cfg_access = cfg_pending & ~record_valid;

  // A table write still pending when the partition's reset asserts is
  // performed in the reset's first cycle. The eight partitions take the reset
  // in one cycle, but a record can hold a write back by a cycle in one of them,
  // so dropping the pending write would leave the entry old in that partition
  // and new in the others.
  logic table_cfg_flush;

  assign table_cfg_flush = cfg_pending & cfg_pending_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_enable <= table_cfg_flush;
      table_write <= table_cfg_flush;
      table_issued_record <= 1'b0;
      table_issued_cfg_read <= 1'b0;
      table_return_record <= 1'b0;
      table_return_cfg_read <= 1'b0;
    end else begin
      table_enable <= table_record_access | table_cfg_access;
      table_write <= table_cfg_access & cfg_pending_write;
      table_issued_record <= table_record_access;
      table_issued_cfg_read <= table_cfg_access & ~cfg_pending_write;
      table_return_record <= table_issued_record;
      table_return_cfg_read <= table_issued_cfg_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_record_access && rst_n) begin
      table_address <= record_data[182:177];
    end else if (cfg_pending) begin
      table_address <= cfg_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_rvalid <= table_return_cfg_read;
      if (table_return_cfg_read) begin
        cfg_rdata <= table_read_data;
      end
    end
  end

  // STAGING WRITES
  // Row 0 is written as the record arrives, row 1 when its table word returns.
  logic [6:0]  record_count;             // {queue pointer, lane} of the record being written
  logic [2:0]  write_lane;
  logic [3:0]  write_pointer;
  logic        write_row0;
  logic        write_row1;
  logic        write_any;
  logic [1:0]  pair_busy;

  assign write_lane = record_count[2:0];
  assign write_pointer = record_count[6:3];
  assign write_row0 = record_valid;
  assign write_row1 = table_return_record;
  assign write_any = write_row0 | write_row1;
  assign pair_busy[0] = write_any & ~write_lane[2];
  assign pair_busy[1] = write_any & write_lane[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
    end else if (write_row1) begin
      record_count <= record_count + 7'd1;
    end
  end

  // The block's start state is stored, so the lanes need no normalizing shifter.
  logic [19:0]  start_r;
  logic [19:0]  start_v;
  logic [143:0] start_residual;
  logic [6:0]   start_c1;
  logic [6:0]   start_c2;
  logic [6:0]   start_c3;

  kdm_start_state u_start_state (
    .size             (record_data[176:160]),
    .index            (record_data[159:144]),
    .residual         (record_data[143:0]),
    .r                (start_r),
    .v                (start_v),
    .shifted_residual (start_residual)
  );

  assign start_c1 = table_read_data[6:0];
  assign start_c2 = start_c1 + table_read_data[13:7];
  assign start_c3 = start_c2 + table_read_data[20:14];

  always_ff @(posedge clk) begin
    if (write_row1) begin
      staging_write_data <= {51'b0, start_c3, start_c2, start_c1, start_v, start_r, start_residual[143:128]};
    end else if (write_row0) begin
      staging_write_data <= start_residual[127:0];
    end
  end

  // READ ARBITER
  logic [LANES-1:0][4:0] queue_count;
  logic [LANES-1:0][3:0] read_pointer;
  logic [LANES-1:0][1:0] fetch_rows;     // rows of the next record already addressed
  logic [LANES-1:0] request;
  logic [LANES-1:0] grant;
  logic             read_any;
  logic [2:0]       read_lane;
  logic [LANES-1:0] second_row;             // row 0 of the next record already addressed
  logic             read_half;
  logic [6:0]       read_address;

  for (genvar l = 0; l < LANES; l++) begin : g_request
    assign request[l] = ~lane_input_valid[l] & (fetch_rows[l] != 2'd2) & (queue_count[l] != '0) & ~pair_busy[l / 4];
    assign second_row[l] = fetch_rows[l][0];
  end

  always_comb begin
    grant = '0;
    read_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (request[l]) begin
        grant = '0;
        grant[l] = 1'b1;
        read_lane = 3'(l);
      end
    end
  end

  assign read_any = |request;
  assign read_half = second_row[read_lane];
  assign read_address = {read_lane[1:0], read_pointer[read_lane], read_half};

  // LANE QUEUES
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    logic queue_push;
    logic queue_pop;

    assign queue_push = write_row1 && (write_lane == 3'(l));
    assign queue_pop = grant[l] && read_half;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[l] <= '0;
        read_pointer[l] <= '0;
        fetch_rows[l] <= '0;
      end else begin
        if (queue_push && !queue_pop) begin
          queue_count[l] <= queue_count[l] + 5'd1;
        end else if (queue_pop && !queue_push) begin
          queue_count[l] <= queue_count[l] - 5'd1;
        end
        if (queue_pop) begin
          read_pointer[l] <= read_pointer[l] + 4'd1;
        end
        if (load_high[l]) begin
          fetch_rows[l] <= '0;
        end else if (grant[l]) begin
          fetch_rows[l] <= fetch_rows[l] + 2'd1;
        end
      end
    end
  end

  // PAIR PORTS
  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic pair_write_now;
    logic pair_read_now;

    assign pair_write_now = pair_busy[p];
    assign pair_read_now = read_any && (read_lane[2] == 1'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_enable[p] <= 1'b0;
        pair_write[p] <= 1'b0;
      end else begin
        pair_enable[p] <= pair_write_now | pair_read_now;
        pair_write[p] <= pair_write_now;
      end
    end

    always_ff @(posedge clk) begin
      if (pair_write_now) begin
        pair_address[p] <= {write_lane[1:0], write_pointer, write_row1};
      end else if (pair_read_now) begin
        pair_address[p] <= read_address;
      end
    end
  end

  // READ PIPELINE
  // Cycle 1 address register, cycle 2 macro and pair mux, cycle 3 lane input register.
  logic       read_issue_valid;
  logic [2:0] read_issue_lane;
  logic       read_issue_half;
  logic       read_pending_valid;
  logic [2:0] read_pending_lane;
  logic       read_pending_half;
  logic       read_load_valid;
  logic [2:0] read_load_lane;
  logic       read_load_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue_valid <= 1'b0;
      read_pending_valid <= 1'b0;
      read_load_valid <= 1'b0;
    end else begin
      read_issue_valid <= read_any;
      read_pending_valid <= read_issue_valid;
      read_load_valid <= read_pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_issue_lane <= read_lane;
    read_issue_half <= read_half;
    read_pending_lane <= read_issue_lane;
    read_pending_half <= read_issue_half;
    read_load_lane <= read_pending_lane;
    read_load_half <= read_pending_half;
  end

  always_ff @(posedge clk) begin
    if (read_pending_valid) begin
      load_data <= staging_read_data[read_pending_lane[2]];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_load
    assign load_low[l] = read_load_valid && (read_load_lane == 3'(l)) && !read_load_half;
    assign load_high[l] = read_load_valid && (read_load_lane == 3'(l)) && read_load_half;
  end

  // ASSERTIONS
  // Reads are traced from the macro pins, independent of the read pipeline tags.
  logic [1:0]       traced_read_valid;
  logic [1:0][7:0]  traced_read_row;
  logic [LANES-1:0] expected_low;
  logic [LANES-1:0] expected_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traced_read_valid[0] <= 1'b0;
      traced_read_valid[1] <= 1'b0;
    end else begin
      traced_read_valid[0] <= |(pair_enable & ~pair_write);
      traced_read_valid[1] <= traced_read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pair_enable[1] && !pair_write[1]) begin
      traced_read_row[0] <= {1'b1, pair_address[1]};
    end else begin
      traced_read_row[0] <= {1'b0, pair_address[0]};
    end
    traced_read_row[1] <= traced_read_row[0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_expected
    assign expected_low[l] = traced_read_valid[1] && (traced_read_row[1][7:5] == 3'(l)) && !traced_read_row[1][0];
    assign expected_high[l] = traced_read_valid[1] && (traced_read_row[1][7:5] == 3'(l)) && traced_read_row[1][0];
  end

  // ASSERTION ARMING
  // The checks start once a reset has been seen, because from a random
  // power-up state the synchronized reset is itself unknown for a few cycles.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert ((load_low == expected_low) && (load_high == expected_high)) else $error("kdm_staging_ctrl: staging read did not reach its lane input register 3 cycles after its address");
      assert (!(pair_enable[0] && !pair_write[0] && pair_enable[1] && !pair_write[1])) else $error("kdm_staging_ctrl: both pairs read in one cycle");
      assert (!(table_record_access && table_cfg_access)) else $error("kdm_staging_ctrl: two table accesses in one cycle");
      if (write_row0) begin
        assert (queue_count[write_lane] < 5'(QUEUE_DEPTH)) else $error("kdm_staging_ctrl: staging write onto an unread row");
      end
    end
  end

endmodule
