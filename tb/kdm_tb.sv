module kdm_tb;
  import kdm_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // DUT PORTS
  logic         core_clk;
  logic         core_rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic         out_valid;
  logic [127:0] out_data;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  kdm_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN SETTINGS
  localparam string CONFIG_FILE = "tests/cases/kdm_default_config.hex";
  localparam real REG_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 8;       // minimum core_rst_n length
  localparam int REG_RESET_CYCLES = 4;        // minimum reg_rst_n length
  localparam int OUTPUT_RESET_GRACE = 6;      // sampled edges into a core reset after which out_valid must be low
  localparam int WINDOW_ROUNDS = 12;          // workload window in rounds of 288 steps
  localparam int WATCHDOG_NS = 400000;

  string       test_name;
  int unsigned seed;
  real         core_period_ns;
  real         reg_phase_ns;

  // RANDOM NUMBERS
  // Own generators keep the stimulus independent of the simulator's seeding.
  logic [63:0] source_state;
  logic [63:0] test_state;

  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int test_below(int limit);
    return int'(next_random(test_state) % 64'(limit));
  endfunction

  function automatic int source_below(int limit);
    return int'(next_random(source_state) % 64'(limit));
  endfunction

  // FAILURE
  int core_cycle;
  int reg_cycle;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, core cycle %0d, reg cycle %0d, %0t)", reason, test_name, core_cycle, reg_cycle, $time);
    $fatal(1, "%s", reason);
  endfunction

  // CONFIGURATION
  config_t reference_config;   // what the DUT holds, updated when a write is acknowledged
  config_t default_config;

  task automatic read_default_config();
    logic [27:0] lines [0:126];
    string fault;
    // all ones fails both checks below, so a short or missing file cannot pass
    for (int i = 0; i < 127; i++)
      lines[i] = '1;
    $readmemh(CONFIG_FILE, lines);
    default_config.class_size[0] = '0;
    for (int j = 1; j < CLASS_COUNT; j++) begin
      if (lines[j - 1] > 28'hFFFF)
        fail($sformatf("%s line %0d: class size %0h wider than 16 bits", CONFIG_FILE, j, lines[j - 1]));
      default_config.class_size[j] = lines[j - 1][15:0];
    end
    for (int c = 0; c < CLASS_COUNT; c++)
      default_config.table_word[c] = lines[63 + c];
    fault = config_fault(default_config);
    if (fault != "")
      fail($sformatf("%s: %s", CONFIG_FILE, fault));
  endtask

  // CLOCKS
  task automatic run_core_clock();
    int edges;
    edges = 0;
    forever begin
      edges++;
      #(edges * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_reg_clock();
    int edges;
    edges = 0;
    #(reg_phase_ns);
    forever begin
      edges++;
      #(reg_phase_ns + edges * REG_PERIOD_NS / 2.0 - $realtime);
      reg_clk = ~reg_clk;
    end
  endtask

  // SNAPSHOTS
  // Ports are sampled at the falling edge, so the rising-edge processes below see the
  // values of the cycle that ends at that edge without racing the DUT's registers.
  logic         seen_core_rst_n;
  logic         seen_in_valid;
  logic         seen_in_ready;
  logic [127:0] seen_in_data;
  logic         seen_out_valid;
  logic [127:0] seen_out_data;
  logic         seen_reg_rst_n;
  logic         seen_reg_ack;
  logic [31:0]  seen_reg_rdata;

  always @(negedge core_clk) begin
    seen_core_rst_n = core_rst_n;
    seen_in_valid = in_valid;
    seen_in_ready = in_ready;
    seen_in_data = in_data;
    seen_out_valid = out_valid;
    seen_out_data = out_data;
  end

  always @(negedge reg_clk) begin
    seen_reg_rst_n = reg_rst_n;
    seen_reg_ack = reg_ack;
    seen_reg_rdata = reg_rdata;
  end

  // STREAMS UNDER CHECK
  kdm_stream streams [$];      // oldest is being emitted, newest takes accepted words
  int        stream_serial;
  bit        run_allowed;       // a RUN = 1 write has been issued since the last RUN = 0 or core reset

  // EXPECTED GROUPS
  // Four entries are enough because at most three groups are in flight.
  int           ring_group [4];
  logic [127:0] ring_word [4][BLOCK_LENGTH];
  logic [27:0]  ring_counts [4][LANE_COUNT];
  logic [5:0]   ring_composition [4][LANE_COUNT];
  int           ring_seen [4][LANE_COUNT][4];

  // CLASS-SIZE WRITE DURING A DRAIN
  // Blocks not yet compared when the write arrives may use either value, so a lane can carry a
  // second candidate. Each lane must follow one of its candidates for the whole block.
  int           either_serial;        // stream under the write, -1 for none
  int           either_from_block;
  config_t      either_old_config;
  config_t      either_new_config;
  int           either_old_blocks;    // two candidates, decoded with the old value
  int           either_new_blocks;
  bit           ring_alt [4][LANE_COUNT];
  bit           ring_main_live [4][LANE_COUNT];
  bit           ring_alt_live [4][LANE_COUNT];
  logic [127:0] ring_alt_word [4][BLOCK_LENGTH];
  logic [27:0]  ring_alt_counts [4][LANE_COUNT];
  logic [5:0]   ring_alt_composition [4][LANE_COUNT];

  function automatic void clear_ring();
    for (int slot = 0; slot < 4; slot++) begin
      ring_group[slot] = -1;
      for (int lane = 0; lane < LANE_COUNT; lane++)
        ring_alt[slot][lane] = 1'b0;
    end
  endfunction

  function automatic void prepare_group(kdm_stream stream, int group);
    int slot;
    block_record_t record;
    logic [191:0] amplitudes;
    string fault;
    int block;
    int lane;
    bit either;
    block_record_t alternative;
    logic [191:0] alt_amplitudes;
    slot = group % 4;
    if (ring_group[slot] != -1)
      fail($sformatf("group %0d emitted while group %0d is unfinished", group, ring_group[slot]));
    if (!stream.draining && stream.records.size() < GROUP_BLOCKS * (group + 1))
      fail($sformatf("group %0d emitted with only %0d blocks accepted", group, stream.records.size()));
    for (int k = 0; k < BLOCK_LENGTH; k++) begin
      ring_word[slot][k] = '0;
      ring_alt_word[slot][k] = '0;
    end
    for (int offset = 0; offset < GROUP_BLOCKS; offset++) begin
      block = GROUP_BLOCKS * group + offset;
      either = stream.serial == either_serial && block >= either_from_block;
      if (block < stream.records.size())
        record = stream.records[block];
      else if (either)
        record = select_block(stream.block_value(block), either_old_config);
      else
        record = select_block(stream.block_value(block), reference_config);
      fault = decode_block(record, amplitudes);
      if (fault != "")
        fail($sformatf("reference cannot decode block %0d (composition %0d, width %0d, index %0d): %s",
                       block, record.composition, record.width, record.index, fault));
      lane = lane_of_block(offset);
      for (int k = 0; k < BLOCK_LENGTH; k++)
        ring_word[slot][k][2 * lane +: 2] = amplitudes[2 * k +: 2];
      ring_counts[slot][lane] = record.counts;
      ring_composition[slot][lane] = record.composition;
      for (int a = 0; a < 4; a++)
        ring_seen[slot][lane][a] = 0;

      // second candidate with the new class sizes
      ring_alt[slot][lane] = 1'b0;
      ring_main_live[slot][lane] = 1'b1;
      ring_alt_live[slot][lane] = 1'b0;
      if (either) begin
        alternative = select_block(stream.block_value(block), either_new_config);
        fault = decode_block(alternative, alt_amplitudes);
        if (fault != "")
          fail($sformatf("reference cannot decode block %0d with the new class sizes (composition %0d, width %0d, index %0d): %s",
                         block, alternative.composition, alternative.width, alternative.index, fault));
        if (alt_amplitudes != amplitudes) begin
          ring_alt[slot][lane] = 1'b1;
          ring_alt_live[slot][lane] = 1'b1;
          for (int k = 0; k < BLOCK_LENGTH; k++)
            ring_alt_word[slot][k][2 * lane +: 2] = alt_amplitudes[2 * k +: 2];
          ring_alt_counts[slot][lane] = alternative.counts;
          ring_alt_composition[slot][lane] = alternative.composition;
        end
      end
    end
    ring_group[slot] = group;
  endfunction

  function automatic void report_mismatch(int step, int group, int amplitude, logic [127:0] expected, logic [127:0] seen);
    int shown;
    int slot;
    slot = group % 4;
    $display("out_data mismatch at step %0d, group %0d, amplitude %0d", step, group, amplitude);
    $display("  expected %032h", expected);
    $display("  seen     %032h", seen);
    shown = 0;
    for (int lane = 0; lane < LANE_COUNT && shown < 8; lane++) begin
      if (expected[2 * lane +: 2] !== seen[2 * lane +: 2]) begin
        $display("  lane %0d (partition %0d, local lane %0d, block %0d, composition %0d): expected %0d, seen %0d",
                 lane, lane / 8, lane % 8, GROUP_BLOCKS * group + block_of_lane(lane), ring_composition[slot][lane],
                 expected[2 * lane +: 2], seen[2 * lane +: 2]);
        shown++;
      end
    end
  endfunction

  // STATISTICS AND WORKLOAD WINDOW
  int      total_accepted;
  int      total_valid;
  int      blocks_checked;
  int      window_state;            // 0 off, 1 waiting for staging to fill, 2 waiting for the start group, 3 measuring, 4 done
  int      fill_cycle;
  int      window_group;
  int      window_start_cycle;
  int      window_start_accepted;
  int      window_start_valid;
  realtime window_start_time;
  realtime window_end_time;
  real     window_amplitudes;
  real     window_bits;
  bit      startup_check;           // out_valid pattern over the first 300 steps of each stream

  function automatic void window_event(int group, int accepted_before, int valid_before);
    if (window_state == 2 && group == window_group) begin
      window_start_cycle = core_cycle;
      window_start_accepted = accepted_before;
      window_start_valid = valid_before;
      window_start_time = $realtime;
      window_state = 3;
    end else if (window_state == 3 && group == window_group + 3 * WINDOW_ROUNDS) begin
      window_amplitudes = 64.0 * real'(valid_before - window_start_valid) / real'(core_cycle - window_start_cycle);
      window_bits = 128.0 * real'(accepted_before - window_start_accepted) / real'(core_cycle - window_start_cycle);
      window_end_time = $realtime;
      window_state = 4;
    end
  endfunction

  // OUTPUT CHECK
  function automatic void check_valid_output(logic [127:0] data, int accepted_before, int valid_before);
    kdm_stream stream;
    int step;
    int group;
    int amplitude;
    int slot;
    int lane;
    while (streams.size() > 1) begin
      if (!streams[0].complete())
        break;
      void'(streams.pop_front());
      clear_ring();
    end
    if (streams.size() == 0)
      fail("out_valid high with no stream running");
    stream = streams[0];
    step = stream.next_step;
    forever begin
      emission_at(step, group, amplitude);
      if (group >= 0) begin
        if (!stream.draining || group < stream.group_total())
          break;
        if (stream.group_total() == 0 || step > stream.last_step())
          fail($sformatf("out_valid high after the last block of stream %0d (%0d words) was emitted",
                         stream.serial, stream.words.size()));
      end
      step++;
    end
    slot = group % 4;
    if (ring_group[slot] != group)
      prepare_group(stream, group);
    for (lane = 0; lane < LANE_COUNT; lane++) begin
      if (data[2 * lane +: 2] !== ring_word[slot][amplitude][2 * lane +: 2])
        ring_main_live[slot][lane] = 1'b0;
      if (data[2 * lane +: 2] !== ring_alt_word[slot][amplitude][2 * lane +: 2])
        ring_alt_live[slot][lane] = 1'b0;
      if (!ring_main_live[slot][lane] && !ring_alt_live[slot][lane]) begin
        report_mismatch(step, group, amplitude, ring_word[slot][amplitude], data);
        if (ring_alt[slot][lane])
          fail($sformatf("block %0d of stream %0d matches neither the old class sizes (composition %0d) nor the new (composition %0d)",
                         GROUP_BLOCKS * group + block_of_lane(lane), stream.serial, ring_composition[slot][lane],
                         ring_alt_composition[slot][lane]));
        fail($sformatf("out_data mismatch at step %0d (group %0d, amplitude %0d) of stream %0d", step, group, amplitude, stream.serial));
      end
    end
    for (lane = 0; lane < LANE_COUNT; lane++)
      ring_seen[slot][lane][data[2 * lane +: 2]]++;
    if (stream.first_valid_cycle < 0)
      stream.first_valid_cycle = core_cycle;
    stream.valid_cycles++;
    stream.next_step = step + 1;
    if (amplitude == 0) begin
      stream.groups_started = group + 1;
      stream.last_start_cycle = core_cycle;
      window_event(group, accepted_before, valid_before);
    end
    if (amplitude == BLOCK_LENGTH - 1) begin
      for (lane = 0; lane < LANE_COUNT; lane++) begin
        if (!ring_alt[slot][lane])
          continue;
        if (ring_main_live[slot][lane]) begin
          either_old_blocks++;
        end else begin
          either_new_blocks++;
          ring_counts[slot][lane] = ring_alt_counts[slot][lane];
          ring_composition[slot][lane] = ring_alt_composition[slot][lane];
        end
      end
      for (lane = 0; lane < LANE_COUNT; lane++)
        for (int a = 0; a < 4; a++)
          if (ring_seen[slot][lane][a] != count_of(ring_counts[slot][lane], a))
            fail($sformatf("block %0d of group %0d (lane %0d, composition %0d) has %0d amplitudes %0d, its table says %0d",
                           GROUP_BLOCKS * group + block_of_lane(lane), group, lane, ring_composition[slot][lane],
                           ring_seen[slot][lane][a], a, count_of(ring_counts[slot][lane], a)));
      ring_group[slot] = -1;
      stream.groups_finished = group + 1;
      blocks_checked += GROUP_BLOCKS;
    end
  endfunction

  // No stall is possible in the first 300 steps under a full-rate source, so out_valid follows the
  // slot pattern exactly: slot 0 from step 3, slot 1 from step 100, slot 2 from step 197.
  function automatic void check_startup_pattern(logic valid);
    kdm_stream stream;
    int distance;
    int group;
    int amplitude;
    if (!startup_check || streams.size() == 0)
      return;
    stream = streams[0];
    if (stream.first_valid_cycle < 0 || stream.draining)
      return;
    distance = core_cycle - stream.first_valid_cycle;
    if (distance < 1 || distance > 297)
      return;
    emission_at(FIRST_EMISSION + distance, group, amplitude);
    if (valid != (group >= 0))
      fail($sformatf("start-up: out_valid %0d at step %0d of stream %0d, expected %0d", valid, FIRST_EMISSION + distance,
                     stream.serial, group >= 0));
  endfunction

  // SOURCE
  localparam int SOURCE_OFF = 0;
  localparam int SOURCE_FULL = 1;
  localparam int SOURCE_BURSTS = 2;
  localparam int SOURCE_DUTY = 3;
  localparam int U_RANDOM = 0;
  localparam int U_BELOW = 1;
  localparam int U_LIST = 2;

  int           source_pattern;
  int           source_limit;           // words still to be accepted, -1 for no limit
  int           source_duty;            // percent of cycles offering a word
  int           source_burst_max;
  int           source_gap_max;
  int           source_burst;
  int           source_gap;
  int           source_u_mode;
  int           source_u_limit;
  int           source_residual_mode;   // 0 random, 1 zeros, 2 ones
  logic [159:0] source_list [$];
  logic [383:0] source_bits;
  int           source_bit_count;
  logic [127:0] source_word;
  bit           source_word_ready;
  bit           source_restart;

  function automatic logic [159:0] source_block();
    logic [159:0] value;
    value = {next_random(source_state)[31:0], next_random(source_state), next_random(source_state)};
    if (source_residual_mode == 1)
      value[143:0] = '0;
    else if (source_residual_mode == 2)
      value[143:0] = '1;
    if (source_u_mode == U_BELOW)
      value[159:144] = 16'(source_below(source_u_limit));
    else if (source_u_mode == U_LIST && source_list.size() > 0)
      value = source_list.pop_front();
    return value;
  endfunction

  function automatic logic [127:0] source_next_word();
    logic [127:0] word;
    while (source_bit_count < 128) begin
      source_bits[source_bit_count +: 160] = bits_from_block(source_block());
      source_bit_count += 160;
    end
    word = source_bits[127:0];
    source_bits = source_bits >> 128;
    source_bit_count -= 128;
    return word;
  endfunction

  // CORE DOMAIN
  int     core_reset_hold;        // cycles to hold core_rst_n low, set by the tests
  int     core_low_edges;         // consecutive edges that sampled core_rst_n low
  int     core_high_edges;
  int     core_last_low_run;
  bit     core_reset_acted;
  bit     core_checks_on;
  bit     core_logic_in_reset;

  always @(posedge core_clk) begin
    int accepted_before;
    int valid_before;
    bit accepted;
    bit offer;

    core_cycle++;
    accepted_before = total_accepted;
    valid_before = total_valid;

    // reset pin
    if (!seen_core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_last_low_run = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_logic_in_reset = core_low_edges >= 3 || (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low_run >= 3);
    if (core_low_edges == 3) begin
      core_reset_acted = 1'b1;
      run_allowed = 1'b0;
    end
    if (core_low_edges == OUTPUT_RESET_GRACE) begin
      core_checks_on = 1'b1;
      streams.delete();
      clear_ring();
    end

    // input handshake
    accepted = seen_in_valid && seen_in_ready;
    if (core_reset_acted) begin
      if (core_logic_in_reset && seen_in_ready !== 1'b0)
        fail("in_ready high while the core logic is in reset");
      if (accepted && !run_allowed)
        fail("word accepted while CONTROL.RUN is 0 or the run is draining");
      if (accepted) begin
        if (streams.size() == 0)
          fail("word accepted with no stream running");
        streams[$].add_word(seen_in_data, reference_config);
        total_accepted++;
      end
    end

    // output
    if (core_checks_on) begin
      if (seen_out_valid === 1'b1) begin
        if (core_low_edges >= OUTPUT_RESET_GRACE)
          fail("out_valid high during core reset");
        check_valid_output(seen_out_data, accepted_before, valid_before);
        total_valid++;
      end else begin
        if (seen_out_valid !== 1'b0)
          fail("out_valid unknown");
        if (seen_out_data !== '0)
          fail($sformatf("out_data %032h while out_valid is low", seen_out_data));
      end
      check_startup_pattern(seen_out_valid);
    end

    // staging fill for the workload window
    // The size test stands alone because both operands of && may be evaluated.
    if (window_state == 1 && run_allowed && streams.size() > 0) begin
      if (streams[0].groups_started > 3 && !seen_in_ready) begin
        fill_cycle = core_cycle;
        window_group = 3 * ((streams[0].groups_started + 5) / 3);
        window_state = 2;
      end
    end

    // source
    if (source_restart) begin
      source_bits = '0;
      source_bit_count = 0;
      source_word_ready = 1'b0;
      source_restart = 1'b0;
    end
    if (accepted) begin
      source_word_ready = 1'b0;
      if (source_limit > 0)
        source_limit--;
      if (source_pattern == SOURCE_BURSTS) begin
        source_burst--;
        if (source_burst <= 0) begin
          source_burst = 1 + source_below(source_burst_max);
          source_gap = source_below(source_gap_max + 1);
        end
      end
    end
    offer = 1'b0;
    if (source_pattern != SOURCE_OFF && source_limit != 0) begin
      if (source_gap > 0)
        source_gap--;
      else if (source_pattern == SOURCE_DUTY)
        offer = source_below(100) < source_duty;
      else
        offer = 1'b1;
    end
    if (offer) begin
      if (!source_word_ready) begin
        source_word = source_next_word();
        source_word_ready = 1'b1;
      end
      in_valid <= 1'b1;
      in_data <= source_word;
    end else begin
      in_valid <= 1'b0;
      in_data <= {next_random(source_state), next_random(source_state)};
    end

    // reset driver
    if (core_reset_hold > 0) begin
      core_rst_n <= 1'b0;
      core_reset_hold--;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  // REGISTER PORT MASTER
  typedef struct {
    bit          write;
    logic [9:0]  addr;
    logic [31:0] data;
    bit          back_to_back;
  } reg_command_t;

  reg_command_t reg_queue [$];
  int           reg_queued;            // commands handed to the master
  int           reg_started;           // commands whose reg_req has risen
  int           reg_finished;          // commands acknowledged or abandoned
  logic [31:0]  reg_result [$];
  bit           reg_abandoned [$];
  bit           reg_late_ack [$];      // abandoned by a reg reset, yet acknowledged before the logic entered reset
  int           reg_start_core [$];
  int           reg_start_reg [$];
  int           reg_finish_core [$];
  int           reg_finish_reg [$];
  int           reg_reset_hold;
  int           reg_low_edges;
  int           reg_high_edges;
  int           reg_last_low_run;
  bit           reg_reset_acted;
  bit           reg_checks_on;
  bit           reg_logic_in_reset;
  bit           master_busy;
  reg_command_t master_command;
  int           master_id;
  int           master_since;
  int           master_grace;          // edges in which the abandoned transfer may still be acknowledged
  int           master_abandoned_id;
  bit           reg_trace;

  function automatic string access_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void apply_write(reg_command_t command);
    if (!command.write)
      return;
    if (command.addr == ADDR_CONTROL) begin
      if (!command.data[0]) begin
        run_allowed = 1'b0;
        if (streams.size() > 0)
          streams[$].drain_final = 1'b1;
      end
    end else if (command.addr > ADDR_CLASS_BASE && command.addr < ADDR_CLASS_BASE + 10'd64) begin
      reference_config.class_size[command.addr[5:0]] = command.data[15:0];
    end else if (command.addr >= ADDR_TABLE_BASE) begin
      reference_config.table_word[command.addr[5:0]] = command.data[27:0];
    end
  endfunction

  always @(posedge reg_clk) begin
    int grace_now;
    bit finished_now;

    reg_cycle++;
    finished_now = 1'b0;

    // reset pin
    if (!seen_reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_low_edges > 0)
        reg_last_low_run = reg_low_edges;
      reg_low_edges = 0;
      reg_high_edges++;
    end
    reg_logic_in_reset = reg_low_edges >= 3 || (reg_high_edges >= 1 && reg_high_edges <= 2 && reg_last_low_run >= 3);
    if (reg_low_edges == 3)
      reg_reset_acted = 1'b1;
    if (reg_low_edges == 4)
      reg_checks_on = 1'b1;

    // acknowledge
    grace_now = master_grace;
    if (master_grace > 0)
      master_grace--;
    if (reg_reset_acted) begin
      if (reg_logic_in_reset && seen_reg_ack !== 1'b0)
        fail("reg_ack high while the register logic is in reset");
      if (reg_checks_on && seen_reg_ack !== 1'b1 && seen_reg_rdata !== '0)
        fail($sformatf("reg_rdata %08h without reg_ack", seen_reg_rdata));
      if (seen_reg_ack === 1'b1) begin
        if (master_busy) begin
          if (reg_trace)
            $display("reg %s %03h %08h -> %08h", access_name(master_command.write), master_command.addr,
                     master_command.data, seen_reg_rdata);
          reg_result.push_back(seen_reg_rdata);
          reg_abandoned.push_back(1'b0);
          reg_late_ack.push_back(1'b0);
          reg_finish_core.push_back(core_cycle);
          reg_finish_reg.push_back(reg_cycle);
          apply_write(master_command);
          master_busy = 1'b0;
          reg_finished++;
          finished_now = 1'b1;
        end else if (grace_now > 0 && master_abandoned_id >= 0) begin
          reg_late_ack[master_abandoned_id] = 1'b1;
          reg_result[master_abandoned_id] = seen_reg_rdata;
          master_abandoned_id = -1;
        end else begin
          fail("reg_ack with no transfer in progress");
        end
      end
    end
    if (master_busy && reg_cycle - master_since > 2000)
      fail($sformatf("no reg_ack for %s of address %03h", access_name(master_command.write), master_command.addr));

    // reset driver and next transfer
    if (reg_reset_hold > 0) begin
      reg_rst_n <= 1'b0;
      reg_reset_hold--;
      if (master_busy) begin
        reg_result.push_back('0);
        reg_abandoned.push_back(1'b1);
        reg_late_ack.push_back(1'b0);
        reg_finish_core.push_back(core_cycle);
        reg_finish_reg.push_back(reg_cycle);
        master_abandoned_id = master_id;
        master_grace = 2;
        master_busy = 1'b0;
        reg_finished++;
      end
      reg_req <= 1'b0;
    end else begin
      reg_rst_n <= 1'b1;
      if (!master_busy && reg_queue.size() > 0 && (!finished_now || reg_queue[0].back_to_back)) begin
        master_command = reg_queue.pop_front();
        master_id = reg_started;
        master_busy = 1'b1;
        master_since = reg_cycle;
        reg_start_core.push_back(core_cycle);
        reg_start_reg.push_back(reg_cycle);
        reg_started++;
        if (master_command.write && master_command.addr == ADDR_CONTROL && master_command.data[0])
          run_allowed = 1'b1;
        reg_req <= 1'b1;
        reg_write <= master_command.write;
        reg_addr <= master_command.addr;
        reg_wdata <= master_command.data;
      end else if (!master_busy) begin
        reg_req <= 1'b0;
        reg_write <= next_random(source_state)[0];
        reg_addr <= next_random(source_state)[9:0];
        reg_wdata <= next_random(source_state)[31:0];
      end
    end
  end

  // REGISTER ACCESS TASKS
  task automatic reg_issue(bit write, logic [9:0] addr, logic [31:0] data, bit back_to_back, output int id);
    reg_command_t command;
    command.write = write;
    command.addr = addr;
    command.data = data;
    command.back_to_back = back_to_back;
    id = reg_queued;
    reg_queued++;
    reg_queue.push_back(command);
  endtask

  task automatic reg_wait(int id);
    int limit;
    limit = reg_cycle + 20000;
    while (reg_finished <= id) begin
      @(negedge reg_clk);
      if (reg_cycle > limit)
        fail($sformatf("register transfer %0d never finished", id));
    end
  endtask

  task automatic reg_wait_started(int id);
    while (reg_started <= id)
      @(negedge reg_clk);
  endtask

  task automatic reg_write_word(logic [9:0] addr, logic [31:0] data);
    int id;
    reg_issue(1'b1, addr, data, 1'b0, id);
    reg_wait(id);
    if (reg_abandoned[id])
      fail($sformatf("write of %03h abandoned", addr));
  endtask

  task automatic reg_read_word(logic [9:0] addr, output logic [31:0] data);
    int id;
    reg_issue(1'b0, addr, '0, 1'b0, id);
    reg_wait(id);
    if (reg_abandoned[id])
      fail($sformatf("read of %03h abandoned", addr));
    data = reg_result[id];
  endtask

  task automatic reg_expect(logic [9:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read of %03h returned %08h, expected %08h", what, addr, data, expected));
  endtask

  function automatic logic [31:0] expected_register(logic [9:0] addr);
    if (addr > ADDR_CLASS_BASE && addr < ADDR_CLASS_BASE + 10'd64)
      return {16'h0, reference_config.class_size[addr[5:0]]};
    if (addr >= ADDR_TABLE_BASE)
      return {4'h0, reference_config.table_word[addr[5:0]]};
    return '0;
  endfunction

  // Queues the whole configuration and waits for the last acknowledge.
  task automatic load_config(config_t cfg, logic [31:0] junk);
    int id;
    for (int j = 1; j < CLASS_COUNT; j++)
      reg_issue(1'b1, class_address(j), {junk[31:16], cfg.class_size[j]}, j % 2 == 0, id);
    for (int c = 0; c < CLASS_COUNT; c++)
      reg_issue(1'b1, table_address(c % 8, c), {junk[31:28], cfg.table_word[c]}, c % 3 == 0, id);
    reg_wait(id);
    if (config_fault(reference_config) != "" && config_fault(cfg) == "")
      fail("reference configuration differs after loading");
  endtask

  task automatic verify_config(int partitions);
    int id;
    int first;
    first = reg_queued;
    for (int j = 0; j < CLASS_COUNT; j++)
      reg_issue(1'b0, ADDR_CLASS_BASE + 10'(j), '0, 1'b0, id);
    for (int p = 0; p < partitions; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        reg_issue(1'b0, table_address((p + c) % 8, c), '0, c % 4 == 1, id);
    reg_wait(id);
    for (int j = 0; j < CLASS_COUNT; j++)
      if (reg_result[first + j] !== expected_register(ADDR_CLASS_BASE + 10'(j)))
        fail($sformatf("CLASS_SIZE[%0d] reads %08h, expected %08h", j, reg_result[first + j],
                       expected_register(ADDR_CLASS_BASE + 10'(j))));
    for (int p = 0; p < partitions; p++)
      for (int c = 0; c < CLASS_COUNT; c++)
        if (reg_result[first + 64 + 64 * p + c] !== {4'h0, reference_config.table_word[c]})
          fail($sformatf("TABLE[%0d][%0d] reads %08h, expected %08h", (p + c) % 8, c, reg_result[first + 64 + 64 * p + c],
                         {4'h0, reference_config.table_word[c]}));
  endtask

  // RUN CONTROL
  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic reg_wait_cycles(int cycles);
    repeat (cycles) @(negedge reg_clk);
  endtask

  task automatic start_run();
    kdm_stream stream;
    stream = new(stream_serial);
    stream_serial++;
    streams.push_back(stream);
    source_restart = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h0000_0001);
  endtask

  // Clears RUN and waits for STATUS.IDLE; every block of the stream must have been emitted by then.
  task automatic drain_run();
    kdm_stream stream;
    logic [31:0] status;
    int remaining;
    if (streams.size() == 0)
      fail("drain with no stream");
    stream = streams[$];
    stream.draining = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h0);
    remaining = (stream.group_total() == 0) ? 0 : stream.last_step() - stream.next_step;
    reg_read_word(ADDR_STATUS, status);
    if (remaining > 80 && status !== 32'h2)
      fail($sformatf("STATUS %08h early in a drain with %0d steps left, expected DRAINING", status, remaining));
    wait_idle(stream);
  endtask

  task automatic wait_idle(kdm_stream stream);
    logic [31:0] status;
    int polls;
    status = '0;
    polls = 0;
    while (status !== 32'h1) begin
      reg_read_word(ADDR_STATUS, status);
      if (status !== 32'h1 && status !== 32'h2)
        fail($sformatf("STATUS %08h during a drain", status));
      polls++;
      if (polls > 2000)
        fail("drain never reached STATUS.IDLE");
    end
    if (!stream.complete())
      fail($sformatf("STATUS.IDLE with stream %0d incomplete: %0d words, %0d groups, next step %0d of %0d",
                     stream.serial, stream.words.size(), stream.group_total(), stream.next_step,
                     stream.group_total() == 0 ? 0 : stream.last_step()));
    for (int i = 0; i < streams.size(); i++)
      if (streams[i] == stream) begin
        streams.delete(i);
        clear_ring();
        break;
      end
  endtask

  task automatic set_source(int pattern, int limit);
    source_pattern = pattern;
    source_limit = limit;
    source_gap = 0;
    source_burst = 1;
  endtask

  task automatic wait_source_done();
    int limit;
    limit = core_cycle + 200000;
    while (source_limit != 0) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail("source never finished");
    end
  endtask

  function automatic int started_groups();
    if (streams.size() == 0)
      return 0;
    return streams[0].groups_started;
  endfunction

  function automatic int finished_groups();
    if (streams.size() == 0)
      return 0;
    return streams[0].groups_finished;
  endfunction

  task automatic wait_group_start(int group);
    int limit;
    limit = core_cycle + 20000;
    while (started_groups() <= group) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("group %0d never started", group));
    end
  endtask

  task automatic wait_group_finish(int group);
    int limit;
    limit = core_cycle + 40000;
    while (finished_groups() <= group) begin
      @(negedge core_clk);
      if (core_cycle > limit)
        fail($sformatf("group %0d never finished", group));
    end
  endtask

  // Waits until out_valid has been low for the given number of cycles.
  task automatic wait_output_stall(int cycles);
    int quiet;
    int limit;
    quiet = 0;
    limit = core_cycle + 20000;
    while (quiet < cycles) begin
      @(negedge core_clk);
      quiet = out_valid ? 0 : quiet + 1;
      if (core_cycle > limit)
        fail("output never stalled");
    end
  endtask

  task automatic core_reset_pulse(int cycles);
    core_reset_hold = cycles;
    @(negedge core_clk);
    while (core_reset_hold > 0 || !core_rst_n)
      @(negedge core_clk);
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_reset_hold = cycles;
    @(negedge reg_clk);
    while (reg_reset_hold > 0 || !reg_rst_n)
      @(negedge reg_clk);
  endtask

  task automatic wait_core_out_of_reset();
    while (core_logic_in_reset || core_low_edges > 0)
      @(negedge core_clk);
  endtask

  // After a core reset the run is stopped, the stream is gone and the configuration is kept.
  task automatic check_after_core_reset(string what);
    reg_expect(ADDR_CONTROL, 32'h0, {what, ": CONTROL after core reset"});
    reg_expect(ADDR_STATUS, 32'h1, {what, ": STATUS after core reset"});
    reg_expect(class_address(1), expected_register(class_address(1)), {what, ": CLASS_SIZE[1] after core reset"});
    reg_expect(class_address(40), expected_register(class_address(40)), {what, ": CLASS_SIZE[40] after core reset"});
    reg_expect(table_address(5, 9), expected_register(table_address(5, 9)), {what, ": TABLE[5][9] after core reset"});
  endtask

  // Returns in the time step in which core_rst_n rises, so that a transfer queued next
  // begins in the first reg_clk cycle after the reset.
  task automatic core_reset_to_release(int cycles);
    core_reset_hold = cycles;
    @(posedge core_rst_n);
  endtask

  // To be called as core_rst_n rises, with no transfer queued. STATUS is read in the first
  // reg_clk cycle and RUN = 1 is written back to back with it, with the source already offering.
  // The write is acknowledged only after it is performed, and its acknowledge passes a two-flop
  // synchronizer, so reg_ack comes at least one reg_clk period (over four core_clk cycles) after
  // RUN = 1 is in effect. in_ready must therefore be high by the reg_clk edge that takes reg_ack.
  task automatic run_after_core_reset(string what);
    kdm_stream stream;
    int status_id;
    int run_id;
    int rise_cycle;
    int ack_reg_cycles;

    stream = new(stream_serial);
    stream_serial++;
    streams.push_back(stream);
    source_restart = 1'b1;
    reg_issue(1'b0, ADDR_STATUS, '0, 1'b0, status_id);
    reg_issue(1'b1, ADDR_CONTROL, 32'h0000_0001, 1'b1, run_id);

    // in_ready up to the RUN write's acknowledge
    reg_wait_started(run_id);
    rise_cycle = -1;
    while (rise_cycle < 0 && reg_finished <= run_id) begin
      @(negedge core_clk);
      if (in_ready === 1'b1)
        rise_cycle = core_cycle;
    end
    reg_wait(run_id);
    if (reg_abandoned[status_id] || reg_abandoned[run_id])
      fail($sformatf("%s: STATUS read or RUN write abandoned after core reset", what));
    ack_reg_cycles = reg_finish_reg[run_id] - reg_start_reg[run_id];
    $display("%s: STATUS %08h after core reset, RUN = 1 acknowledged %0d reg cycles after it began, in_ready high %0d core cycles after it began",
             what, reg_result[status_id], ack_reg_cycles, rise_cycle < 0 ? -1 : rise_cycle - reg_start_core[run_id]);

    if (reg_result[status_id] !== 32'h1)
      fail($sformatf("%s: STATUS %08h in the first access after core reset, expected IDLE", what, reg_result[status_id]));
    if (ack_reg_cycles > 32)
      fail($sformatf("%s: RUN = 1 acknowledged %0d reg cycles after it began", what, ack_reg_cycles));
    if (rise_cycle < 0)
      fail($sformatf("%s: in_ready still low at the reg_ack of RUN = 1 after core reset", what));

    // configuration kept, read while running
    reg_expect(class_address(1), expected_register(class_address(1)), {what, ": CLASS_SIZE[1] after core reset"});
    reg_expect(class_address(40), expected_register(class_address(40)), {what, ": CLASS_SIZE[40] after core reset"});
    reg_expect(table_address(5, 9), expected_register(table_address(5, 9)), {what, ": TABLE[5][9] after core reset"});
  endtask

  // DIRECTED CONFIGURATIONS
  function automatic config_t config_from_widths(int widths [CLASS_COUNT], logic [27:0] words [CLASS_COUNT]);
    config_t cfg;
    int total;
    total = 0;
    cfg.class_size[0] = '0;
    for (int c = 0; c < CLASS_COUNT; c++) begin
      if (c > 0)
        cfg.class_size[c] = 16'(total);
      total += widths[c];
      cfg.table_word[c] = words[c];
    end
    if (total != 65536)
      fail($sformatf("class widths sum to %0d", total));
    return cfg;
  endfunction

  function automatic logic [27:0] random_counts(bit allow_zero);
    int n [4];
    int left;
    left = BLOCK_LENGTH;
    for (int a = 0; a < 3; a++) begin
      n[a] = allow_zero && test_below(4) == 0 ? 0 : test_below(left + 1);
      left -= n[a];
    end
    n[3] = left;
    for (int a = 3; a > 0; a--) begin
      int other;
      int keep;
      other = test_below(a + 1);
      keep = n[a];
      n[a] = n[other];
      n[other] = keep;
    end
    return pack_counts(n[0], n[1], n[2], n[3]);
  endfunction

  function automatic config_t random_config();
    int cuts [CLASS_COUNT];
    int widths [CLASS_COUNT];
    logic [27:0] words [CLASS_COUNT];
    int previous;
    for (int j = 1; j < CLASS_COUNT; j++)
      cuts[j] = (test_below(8) == 0 && j > 1) ? cuts[j - 1] : test_below(65536);
    for (int i = 1; i < CLASS_COUNT; i++)
      for (int j = 1; j < CLASS_COUNT - i; j++)
        if (cuts[j] > cuts[j + 1]) begin
          previous = cuts[j];
          cuts[j] = cuts[j + 1];
          cuts[j + 1] = previous;
        end
    previous = 0;
    for (int c = 0; c < CLASS_COUNT; c++) begin
      widths[c] = ((c == CLASS_COUNT - 1) ? 65536 : cuts[c + 1]) - previous;
      if (c < CLASS_COUNT - 1)
        previous = cuts[c + 1];
      words[c] = random_counts(1'b1);
    end
    return config_from_widths(widths, words);
  endfunction

  // Compositions with zero counts and single amplitudes, reused across the 64 table entries.
  function automatic logic [27:0] extreme_counts(int c);
    case (c % 16)
      0:  return pack_counts(96, 0, 0, 0);
      1:  return pack_counts(0, 96, 0, 0);
      2:  return pack_counts(0, 0, 96, 0);
      3:  return pack_counts(0, 0, 0, 96);
      4:  return pack_counts(48, 0, 48, 0);
      5:  return pack_counts(0, 48, 0, 48);
      6:  return pack_counts(95, 0, 0, 1);
      7:  return pack_counts(1, 0, 0, 95);
      8:  return pack_counts(0, 1, 95, 0);
      9:  return pack_counts(24, 24, 24, 24);
      10: return pack_counts(1, 1, 1, 93);
      11: return pack_counts(93, 1, 1, 1);
      12: return pack_counts(32, 32, 32, 0);
      13: return pack_counts(0, 32, 32, 32);
      14: return pack_counts(50, 13, 18, 15);
      default: return pack_counts(1, 94, 0, 1);
    endcase
  endfunction

  // Blocks that hit the first and last index of each non-empty class, with all-zero, all-one and
  // random residuals. The eight blocks dealt to one partition in a group use eight different classes.
  task automatic queue_extreme_blocks(config_t cfg, int count);
    int classes [$];
    int c;
    int width;
    int index;
    logic [159:0] value;
    for (c = 0; c < CLASS_COUNT; c++)
      if (((c == CLASS_COUNT - 1) ? 65536 : int'(cfg.class_size[c + 1])) > ((c == 0) ? 0 : int'(cfg.class_size[c])))
        classes.push_back(c);
    source_list.delete();
    for (int block = 0; block < count; block++) begin
      c = classes[(8 * (block % 8) + (block / 8) % 8 + 11 * (block / 64)) % classes.size()];
      width = ((c == CLASS_COUNT - 1) ? 65536 : int'(cfg.class_size[c + 1])) - ((c == 0) ? 0 : int'(cfg.class_size[c]));
      case ((block / 3) % 3)
        0: index = 0;
        1: index = width - 1;
        default: index = test_below(width);
      endcase
      value = {next_random(test_state)[31:0], next_random(test_state), next_random(test_state)};
      case (block % 3)
        0: value[143:0] = '0;
        1: value[143:0] = '1;
        default: ;
      endcase
      value[159:144] = 16'(((c == 0) ? 0 : int'(cfg.class_size[c])) + index);
      source_list.push_back(value);
    end
  endtask

  // Widths of 2^15 and more for class 0. Over j = 0 to 15 the start range r = width x 2^4
  // takes every Booth digit pattern that a start range can have, in every digit position.
  function automatic int booth_width(int j);
    int width;
    width = 1 << 15;
    for (int n = 0; n < 15; n++)
      if (j[(n + 3) % 4])
        width |= 1 << n;
    return width;
  endfunction

  // Blocks of class 0 whose start code value lies one unit below its last first-step
  // boundary (first group) or on it (second group), with random bits below.
  task automatic queue_boundary_blocks(config_t cfg);
    block_record_t record;
    logic [19:0] range_value;
    logic [19:0] boundary;
    logic [19:0] code_value;
    logic [159:0] value;
    int shift;
    int last_cumulative;
    source_list.delete();
    record = select_block('0, cfg);
    shift = MANTISSA_BITS - bit_length(record.width);
    range_value = {3'b0, record.width} << shift;
    last_cumulative = count_of(record.counts, 0) + count_of(record.counts, 1) + count_of(record.counts, 2);
    boundary = 20'((64'(range_value) * 64'(reciprocal(BLOCK_LENGTH)) * 64'(last_cumulative)) >> FRACTION_BITS);
    for (int block = 0; block < 2 * GROUP_BLOCKS; block++) begin
      code_value = (block < GROUP_BLOCKS) ? boundary - 20'd1 : boundary;
      value = {next_random(test_state)[31:0], next_random(test_state), next_random(test_state)} >> (16 + shift);
      value = value | (160'(code_value) << (RESIDUAL_BITS - shift));
      source_list.push_back(value);
    end
  endtask

  // TESTS
  task automatic test_workload();
    load_config(default_config, 32'h0);
    set_source(SOURCE_FULL, -1);
    window_state = 1;
    start_run();
    while (window_state != 4) begin
      @(negedge core_clk);
      if (core_cycle > 60000)
        fail("workload window never completed");
    end
    $display("staging full at core cycle %0d, window of %0d rounds from group %0d", fill_cycle, WINDOW_ROUNDS, window_group);
    $display("FIGURE amplitudes_per_cycle %0.3f", window_amplitudes);
    $display("FIGURE input_bits_per_cycle %0.3f", window_bits);
    $display("FIGURE window_start_ns %0.1f", window_start_time);
    $display("FIGURE window_end_ns %0.1f", window_end_time);
    if (window_amplitudes < 63.9)
      fail($sformatf("%0.3f amplitudes per cycle in the steady state", window_amplitudes));
    if (window_bits < 106.5)
      fail($sformatf("%0.3f input bits per cycle in the steady state", window_bits));
    set_source(SOURCE_OFF, -1);
    drain_run();
  endtask

  task automatic test_startup();
    load_config(default_config, 32'h0);
    startup_check = 1'b1;
    for (int round = 0; round < 3; round++) begin
      set_source(SOURCE_FULL, -1);
      start_run();
      wait_group_finish(2);
      if (round == 1) begin
        core_reset_pulse(CORE_RESET_CYCLES);
        wait_core_out_of_reset();
        check_after_core_reset("start-up");
      end else begin
        // in_valid stays high through the drain, so in_ready alone ends the stream
        drain_run();
      end
    end
    set_source(SOURCE_OFF, -1);
  endtask

  task automatic test_gaps();
    int previous_start;
    int valid_before_end;
    int resumed_from;

    load_config(default_config, 32'h0);

    // one group at a time, so each group start stalls while its records arrive and are read
    set_source(SOURCE_FULL, 2 * GROUP_WORDS);
    start_run();
    wait_group_start(1);
    previous_start = streams[0].last_start_cycle;
    for (int n = 1; n <= 12; n++) begin
      core_wait(n - 1);
      if (source_limit != 0)
        fail("directed stall: previous group still being accepted");
      source_limit = GROUP_WORDS;
      wait_group_start(n + 1);
      if (streams[0].last_start_cycle - previous_start <= start_step(n + 1) - start_step(n))
        fail($sformatf("directed stall: group %0d started without a stall", n + 1));
      previous_start = streams[0].last_start_cycle;
    end

    // bursts with gaps
    source_burst_max = 12;
    source_gap_max = 30;
    set_source(SOURCE_BURSTS, -1);
    core_wait(3000);
    set_source(SOURCE_DUTY, -1);
    source_duty = 60;
    core_wait(1500);

    // long gap after the staging has partly filled
    set_source(SOURCE_FULL, -1);
    core_wait(2500);
    set_source(SOURCE_OFF, -1);
    core_wait(1500);
    valid_before_end = streams[0].valid_cycles;
    core_wait(500);
    if (streams[0].valid_cycles != valid_before_end)
      fail("output still running at the end of a 2000-cycle gap");
    resumed_from = streams[0].groups_started;
    source_burst_max = 40;
    source_gap_max = 6;
    set_source(SOURCE_BURSTS, -1);
    wait_group_finish(resumed_from + 6);
    set_source(SOURCE_OFF, -1);
    drain_run();
  endtask

  task automatic test_config();
    logic [31:0] data;
    config_t cfg;
    int id;
    int first;
    logic [9:0] unmapped [$];

    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
    reg_expect(ADDR_CLASS_BASE, 32'h0, "CLASS_SIZE[0]");

    // broadcast writes from every partition address, unused bits set
    load_config(default_config, 32'hFFFF_FFFF);
    verify_config(8);

    // unmapped addresses, read-only and unused bits
    unmapped = '{10'h002, 10'h003, 10'h010, 10'h03F, 10'h040, 10'h080, 10'h0FF, 10'h100, 10'h155, 10'h1FF};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, "unmapped address");
    end
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL with RUN clear");
    verify_config(1);

    // back-to-back transfers, reg_req kept high in the cycle after reg_ack
    first = reg_queued;
    for (int j = 1; j <= 8; j++)
      reg_issue(1'b0, class_address(j), '0, 1'b1, id);
    reg_issue(1'b1, class_address(63), {16'h0, default_config.class_size[63]}, 1'b1, id);
    reg_issue(1'b0, table_address(7, 63), '0, 1'b1, id);
    reg_wait(id);
    for (int j = 1; j <= 8; j++)
      if (reg_result[first + j - 1] !== expected_register(class_address(j)))
        fail($sformatf("back-to-back read of CLASS_SIZE[%0d] returned %08h", j, reg_result[first + j - 1]));
    if (reg_result[id] !== expected_register(table_address(7, 63)))
      fail("back-to-back read of TABLE[7][63]");

    // while running: blocks keep to classes 0..31, so rewrites and changes above class 40 cannot touch them
    source_u_mode = U_BELOW;
    source_u_limit = int'(default_config.class_size[32]);
    set_source(SOURCE_FULL, -1);
    start_run();
    wait_group_start(2);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL while running");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS while running");
    load_config(default_config, 32'h0);
    verify_config(2);
    cfg = default_config;
    for (int j = 41; j < CLASS_COUNT; j++)
      cfg.class_size[j] = cfg.class_size[40] + 16'((j - 40) * ((65535 - int'(cfg.class_size[40])) / 24));
    for (int c = 40; c < CLASS_COUNT; c++)
      cfg.table_word[c] = extreme_counts(c);
    for (int j = 41; j < CLASS_COUNT; j++)
      reg_write_word(class_address(j), {16'h0, cfg.class_size[j]});
    for (int c = 40; c < CLASS_COUNT; c++)
      reg_write_word(table_address(c % 8, c), {4'h0, cfg.table_word[c]});
    verify_config(1);

    // blocks accepted from now on are selected after the writes were performed
    source_u_mode = U_RANDOM;
    wait_group_finish(streams[0].groups_started + 4);
    reg_read_word(table_address(3, 50), data);
    if (data !== {4'h0, cfg.table_word[50]})
      fail("TABLE[3][50] while running");
    set_source(SOURCE_OFF, -1);
    drain_run();

    // back to the default and one more run
    load_config(default_config, 32'h0);
    verify_config(1);
    set_source(SOURCE_FULL, 4 * GROUP_WORDS + 7);
    start_run();
    wait_source_done();
    drain_run();
  endtask

  // A class-size write to S63 cannot change any block while the source keeps to classes below 40.
  function automatic logic [15:0] scratch_size(int n);
    return reference_config.class_size[62] + 16'((n * 977 + 131) % (65536 - int'(reference_config.class_size[62])));
  endfunction

  task automatic restrict_source();
    source_u_mode = U_BELOW;
    source_u_limit = int'(reference_config.class_size[40]);
  endtask

  task automatic measure_transfer(output int core_cycles, output int reg_cycles);
    int id;
    reg_issue(1'b0, class_address(7), '0, 1'b0, id);
    reg_wait(id);
    core_cycles = reg_finish_core[id] - reg_start_core[id];
    reg_cycles = int'((reg_finish_core[id] - reg_start_core[id]) * core_period_ns / REG_PERIOD_NS) + 1;
  endtask

  task automatic test_core_reset();
    int transfer_core;
    int transfer_reg;
    int id;
    int n;
    int c;
    logic [15:0] value;
    logic [27:0] word;

    load_config(default_config, 32'h0);
    restrict_source();
    measure_transfer(transfer_core, transfer_reg);
    $display("register transfer takes %0d core cycles", transfer_core);

    // mid-traffic, then a register access and input offered in the first cycle after the reset
    set_source(SOURCE_FULL, -1);
    start_run();
    wait_group_start(4);
    core_reset_pulse(CORE_RESET_CYCLES);
    reg_issue(1'b0, ADDR_CONTROL, '0, 1'b0, id);
    reg_wait(id);
    if (reg_result[id] !== 32'h0)
      fail($sformatf("CONTROL reads %08h in the first access after core reset", reg_result[id]));
    wait_core_out_of_reset();
    check_after_core_reset("mid-traffic");
    start_run();
    wait_group_finish(3);

    // during a stall, then STATUS and RUN = 1 in the first cycles after, input offered throughout
    set_source(SOURCE_OFF, -1);
    wait_output_stall(200);
    set_source(SOURCE_FULL, -1);
    core_reset_to_release(CORE_RESET_CYCLES);
    run_after_core_reset("stall");
    wait_group_finish(1);

    // during a drain
    drain_begin_then_reset();

    // asserted in each core cycle of a transfer, input offered throughout
    for (n = 0; n <= transfer_core + 4; n++) begin
      set_source(SOURCE_FULL, -1);
      start_run();
      core_wait(120 + 7 * (n % 5));
      value = scratch_size(n);
      if (n % 2 == 0)
        reg_issue(1'b1, class_address(63), {16'h0, value}, 1'b0, id);
      else
        reg_issue(1'b0, table_address(n % 8, n % 64), '0, 1'b0, id);
      reg_wait_started(id);
      core_wait(n);
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_wait(id);
      if (reg_abandoned[id])
        fail($sformatf("transfer abandoned by a core reset at cycle %0d of the transfer", n));
      if (n % 2 == 1 && reg_result[id] !== expected_register(table_address(n % 8, n % 64)))
        fail($sformatf("read across a core reset at cycle %0d returned %08h", n, reg_result[id]));
      wait_core_out_of_reset();
      if (n % 2 == 0)
        reg_expect(class_address(63), {16'h0, value}, $sformatf("write across a core reset at cycle %0d", n));
      reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after core reset");
    end

    // TABLE write across a core reset, at offsets spread over the transfer
    for (int i = 0; i < 8; i++) begin
      n = i * (transfer_core + 3) / 7;
      c = 40 + i;
      word = random_counts(1'b1);
      while (word == reference_config.table_word[c])
        word = random_counts(1'b1);
      set_source(SOURCE_FULL, -1);
      start_run();
      core_wait(120 + 7 * (i % 5));
      reg_issue(1'b1, table_address(i, c), {4'h0, word}, 1'b0, id);
      reg_wait_started(id);
      core_wait(n);
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_wait(id);
      if (reg_abandoned[id])
        fail($sformatf("TABLE write abandoned by a core reset at cycle %0d of the transfer", n));
      wait_core_out_of_reset();
      for (int p = 0; p < 8; p++)
        reg_expect(table_address(p, c), {4'h0, word},
                   $sformatf("TABLE[%0d][%0d] after a core reset at cycle %0d of its write", p, c, n));
    end

    // traffic after the sweeps, three groups through the rewritten entries
    queue_class_blocks(40, 8, 3 * GROUP_BLOCKS);
    source_u_mode = U_LIST;
    set_source(SOURCE_FULL, 3 * GROUP_WORDS + 3);
    start_run();
    wait_source_done();
    drain_run();
  endtask

  // Random blocks spread over classes first to first + count - 1.
  task automatic queue_class_blocks(int first, int count, int blocks);
    int c;
    int lower;
    int upper;
    logic [159:0] value;
    source_list.delete();
    for (int block = 0; block < blocks; block++) begin
      c = first + block % count;
      lower = int'(reference_config.class_size[c]);
      upper = (c == CLASS_COUNT - 1) ? 65536 : int'(reference_config.class_size[c + 1]);
      if (upper <= lower)
        fail($sformatf("class %0d is empty", c));
      value = {next_random(test_state)[31:0], next_random(test_state), next_random(test_state)};
      value[159:144] = 16'(lower + test_below(upper - lower));
      source_list.push_back(value);
    end
  endtask

  task automatic drain_begin_then_reset();
    kdm_stream stream;
    int id;
    stream = streams[$];
    stream.draining = 1'b1;
    set_source(SOURCE_OFF, -1);
    reg_issue(1'b1, ADDR_CONTROL, 32'h0, 1'b0, id);
    reg_wait(id);
    core_wait(40);
    set_source(SOURCE_FULL, -1);
    core_reset_to_release(CORE_RESET_CYCLES);
    run_after_core_reset("drain");
    wait_group_finish(1);
    set_source(SOURCE_OFF, -1);
    drain_run();
  endtask

  task automatic test_reg_reset();
    int transfer_core;
    int transfer_reg;
    int id;
    int second;
    logic [15:0] old_size;
    logic [15:0] value;
    logic [31:0] data;

    load_config(default_config, 32'h0);
    restrict_source();
    measure_transfer(transfer_core, transfer_reg);
    $display("register transfer takes %0d reg cycles", transfer_reg);

    // mid-traffic, the stream must carry on untouched
    set_source(SOURCE_FULL, -1);
    start_run();
    wait_group_start(3);
    reg_issue(1'b0, class_address(5), '0, 1'b0, id);
    reg_wait_started(id);
    reg_wait_cycles(1);
    reg_reset_hold = REG_RESET_CYCLES;
    reg_issue(1'b0, class_address(6), '0, 1'b0, second);
    reg_wait(second);
    if (reg_result[second] !== expected_register(class_address(6)))
      fail($sformatf("first read after reg reset returned %08h", reg_result[second]));
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL after reg reset");

    // asserted in each reg cycle of a transfer, with the next access in the first cycle after
    for (int n = 0; n <= transfer_reg + 3; n++) begin
      for (int kind = 0; kind < 2; kind++) begin
        old_size = reference_config.class_size[63];
        value = scratch_size(2 * n + kind);
        if (kind == 0)
          reg_issue(1'b1, class_address(63), {16'h0, value}, 1'b0, id);
        else
          reg_issue(1'b0, class_address(63), '0, 1'b0, id);
        reg_wait_started(id);
        reg_wait_cycles(n);
        reg_reset_hold = REG_RESET_CYCLES;
        reg_issue(1'b0, (kind == 0) ? class_address(63) : class_address(62), '0, 1'b0, second);
        reg_wait(second);
        data = reg_result[second];
        if (kind == 0) begin
          if (!reg_abandoned[id] || reg_late_ack[id]) begin
            if (data !== {16'h0, value})
              fail($sformatf("write acknowledged old_size reg reset at cycle %0d, reads %08h", n, data));
          end else if (data !== {16'h0, value} && data !== {16'h0, old_size}) begin
            fail($sformatf("write cut by reg reset at cycle %0d left %08h", n, data));
          end
          reference_config.class_size[63] = data[15:0];
        end else begin
          if (data !== expected_register(class_address(62)))
            fail($sformatf("read after reg reset at cycle %0d returned %08h, expected CLASS_SIZE[62]", n, data));
          if (!reg_abandoned[id] && reg_result[id] !== expected_register(class_address(63)))
            fail($sformatf("read completed old_size reg reset at cycle %0d returned %08h", n, reg_result[id]));
        end
      end
    end

    // during a stall
    set_source(SOURCE_OFF, -1);
    wait_output_stall(100);
    reg_issue(1'b0, table_address(2, 2), '0, 1'b0, id);
    reg_wait_started(id);
    reg_reset_pulse(REG_RESET_CYCLES);
    reg_expect(table_address(6, 2), expected_register(table_address(6, 2)), "TABLE after reg reset in a stall");
    set_source(SOURCE_FULL, 2 * GROUP_WORDS);
    wait_source_done();
    drain_run();
  endtask

  task automatic test_both_resets();
    int transfer_core;
    int transfer_reg;
    int id;
    int second;
    logic [15:0] old_size;
    logic [15:0] value;
    logic [31:0] data;

    load_config(default_config, 32'h0);
    restrict_source();
    measure_transfer(transfer_core, transfer_reg);

    for (int n = 0; n <= transfer_reg + 3; n++) begin
      for (int order = 0; order < 2; order++) begin
        set_source(SOURCE_FULL, -1);
        start_run();
        core_wait(150 + 13 * n);
        old_size = reference_config.class_size[63];
        value = scratch_size(3 * n + order);
        reg_issue(1'b1, class_address(63), {16'h0, value}, 1'b0, id);
        reg_wait_started(id);
        reg_wait_cycles(n);
        // order 0 asserts both together; order 1 starts the core reset later so it is released last
        if (order == 0) begin
          reg_reset_hold = REG_RESET_CYCLES;
          core_reset_hold = CORE_RESET_CYCLES;
        end else begin
          reg_reset_hold = REG_RESET_CYCLES;
          core_wait(11);
          core_reset_hold = CORE_RESET_CYCLES;
        end
        reg_issue(1'b0, class_address(63), '0, 1'b0, second);
        reg_wait(second);
        data = reg_result[second];
        if (!reg_abandoned[id] || reg_late_ack[id]) begin
          if (data !== {16'h0, value})
            fail($sformatf("write acknowledged old_size both resets at cycle %0d reads %08h", n, data));
        end else if (data !== {16'h0, value} && data !== {16'h0, old_size}) begin
          fail($sformatf("write cut by both resets at cycle %0d left %08h", n, data));
        end
        reference_config.class_size[63] = data[15:0];
        wait_core_out_of_reset();
        check_after_core_reset("both resets");
      end
    end

    // STATUS and RUN = 1 in the first cycles after the core reset, which ends before the reg
    // reset (order 0) or starts in the reg reset's third cycle and ends after it (order 1)
    for (int order = 0; order < 2; order++) begin
      set_source(SOURCE_FULL, -1);
      start_run();
      core_wait(200 + 37 * order);
      reg_reset_hold = REG_RESET_CYCLES;
      if (order == 1) begin
        while (reg_rst_n)
          @(negedge reg_clk);
        reg_wait_cycles(2);
      end
      core_reset_to_release(CORE_RESET_CYCLES);
      run_after_core_reset($sformatf("both resets, order %0d", order));
      wait_group_finish(1);
      set_source(SOURCE_OFF, -1);
      drain_run();
    end

    set_source(SOURCE_FULL, 3 * GROUP_WORDS + 1);
    start_run();
    wait_source_done();
    drain_run();
  endtask

  // Both resets at their minimum lengths fall together in each core cycle of a TABLE write,
  // with a record entering some partition in every cycle. A partition can perform the
  // write a cycle after the others, so every partition's entry is read back after each cut.
  task automatic test_table_cut();
    int transfer_core;
    int transfer_reg;
    int id;
    int c;
    int reads [8];
    logic [27:0] old_word;
    logic [27:0] word;
    logic [31:0] data;

    load_config(default_config, 32'h0);
    restrict_source();
    measure_transfer(transfer_core, transfer_reg);

    for (int n = 0; n <= transfer_core + 3; n++) begin
      c = 40 + n % 24;
      old_word = reference_config.table_word[c];
      word = random_counts(1'b1);
      while (word == old_word)
        word = random_counts(1'b1);
      set_source(SOURCE_FULL, -1);
      start_run();
      core_wait(150 + 5 * (n % 8));
      reg_issue(1'b1, table_address(n % 8, c), {4'h0, word}, 1'b0, id);
      reg_wait_started(id);
      core_wait(n);
      core_reset_hold = CORE_RESET_CYCLES;
      reg_reset_hold = REG_RESET_CYCLES;
      for (int p = 0; p < 8; p++)
        reg_issue(1'b0, table_address(p, c), '0, 1'b0, reads[p]);
      reg_wait(reads[7]);

      data = reg_result[reads[0]];
      for (int p = 1; p < 8; p++)
        if (reg_result[reads[p]] !== data)
          fail($sformatf("TABLE write cut by both resets at cycle %0d: TABLE[%0d][%0d] reads %08h, TABLE[0][%0d] %08h",
                         n, p, c, reg_result[reads[p]], c, data));
      if (!reg_abandoned[id] || reg_late_ack[id]) begin
        if (data !== {4'h0, word})
          fail($sformatf("acknowledged TABLE write cut by both resets at cycle %0d reads %08h", n, data));
      end else if (data !== {4'h0, word} && data !== {4'h0, old_word}) begin
        fail($sformatf("TABLE write cut by both resets at cycle %0d left %08h", n, data));
      end
      reference_config.table_word[c] = data[27:0];
      wait_core_out_of_reset();
      check_after_core_reset("table write cut by both resets");
    end

    // three groups through the entries written above
    queue_class_blocks(40, 24, 3 * GROUP_BLOCKS);
    source_u_mode = U_LIST;
    set_source(SOURCE_FULL, 3 * GROUP_WORDS + 3);
    start_run();
    wait_source_done();
    drain_run();
  endtask

  task automatic test_drain();
    // word counts with every remainder modulo 5, at least three groups each
    int words [7] = '{200, 241, 162, 403, 244, 400, 0};
    kdm_stream stream;
    int id;

    load_config(default_config, 32'h0);
    for (int i = 0; i < 7; i++) begin
      set_source(i % 2 == 0 ? SOURCE_FULL : SOURCE_DUTY, words[i]);
      source_duty = 70;
      start_run();
      wait_source_done();
      if (i == 3)
        wait_group_start(3);
      drain_run();
    end

    // in_valid held high through the drain, the accepted count is the DUT's choice
    set_source(SOURCE_FULL, -1);
    start_run();
    core_wait(300);
    drain_run();
    set_source(SOURCE_OFF, -1);

    // RUN set again while draining takes effect after the drain
    set_source(SOURCE_FULL, 270);
    start_run();
    wait_source_done();
    stream = streams[$];
    stream.draining = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h0);
    set_source(SOURCE_FULL, 333);
    start_run();
    wait_group_finish(stream.group_total() - 1);
    wait_source_done();
    drain_run();

    // CLASS_SIZE write while pad blocks are sent, back to back with RUN = 0 and later
    drain_with_class_write(2403, 0);
    drain_with_class_write(2411, 30);
    drain_with_class_write(2397, 90);
  endtask

  // The staging is filled first, so the pad blocks of the drain wait for free slots. S_1 = 0
  // empties class 0 and moves the all-zero pad blocks from composition 0 to composition 1.
  task automatic drain_with_class_write(int words, int delay);
    kdm_stream stream;
    int run_id;
    int size_id;
    int old_before;
    int new_before;
    logic [15:0] old_size;

    old_size = reference_config.class_size[1];
    set_source(SOURCE_FULL, words);
    start_run();
    wait_source_done();
    stream = streams[$];
    stream.draining = 1'b1;
    either_serial = stream.serial;
    either_from_block = GROUP_BLOCKS * stream.groups_started;
    either_old_config = reference_config;
    either_new_config = reference_config;
    either_new_config.class_size[1] = '0;
    old_before = either_old_blocks;
    new_before = either_new_blocks;
    reg_issue(1'b1, ADDR_CONTROL, 32'h0, 1'b0, run_id);
    if (delay > 0) begin
      reg_wait(run_id);
      core_wait(delay);
    end
    reg_issue(1'b1, class_address(1), 32'h0, delay == 0, size_id);
    reg_wait(size_id);
    if (reg_abandoned[run_id] || reg_abandoned[size_id])
      fail("RUN = 0 or CLASS_SIZE write abandoned");
    $display("CLASS_SIZE write %0d core cycles after RUN = 0, acknowledged at step %0d of %0d (group %0d of %0d started)",
             delay, stream.next_step, stream.last_step(), stream.groups_started, stream.group_total());
    wait_idle(stream);
    either_serial = -1;
    $display("  blocks %0d and later: %0d decoded with the old class sizes, %0d with the new, the rest alike",
             either_from_block, either_old_blocks - old_before, either_new_blocks - new_before);

    // the next stream sees only the new value, pad blocks included
    source_u_mode = U_BELOW;
    source_u_limit = int'(reference_config.class_size[2]);
    set_source(SOURCE_FULL, 2 * GROUP_WORDS + 3);
    start_run();
    wait_source_done();
    drain_run();
    source_u_mode = U_RANDOM;
    reg_write_word(class_address(1), {16'h0, old_size});
  endtask

  task automatic test_extremes();
    config_t cfg;
    int widths [CLASS_COUNT];
    logic [27:0] words [CLASS_COUNT];

    // empty classes 0, 2 and 5, one-wide classes 1 and 63, wide class 62
    for (int c = 0; c < CLASS_COUNT; c++) begin
      words[c] = extreme_counts(c);
      widths[c] = 200 + 9 * c;
    end
    widths[0] = 0;
    widths[1] = 1;
    widths[2] = 0;
    widths[3] = 2;
    widths[4] = 3;
    widths[5] = 0;
    widths[6] = 4096;
    widths[63] = 1;
    widths[62] = 0;
    widths[62] = 65536 - widths.sum();
    cfg = config_from_widths(widths, words);
    load_config(cfg, 32'h0);
    queue_extreme_blocks(cfg, 4 * GROUP_BLOCKS);
    source_u_mode = U_LIST;
    set_source(SOURCE_FULL, 4 * GROUP_WORDS);
    start_run();
    wait_source_done();
    drain_run();

    // every class size zero: one class of width 65536
    for (int c = 0; c < CLASS_COUNT; c++)
      widths[c] = 0;
    widths[63] = 65536;
    cfg = config_from_widths(widths, words);
    load_config(cfg, 32'h0);
    queue_extreme_blocks(cfg, GROUP_BLOCKS);
    source_list.push_back('0);
    source_list.push_back('1);
    set_source(SOURCE_FULL, GROUP_WORDS + 3);
    start_run();
    wait_source_done();
    drain_run();

    // every class size 65535: class 0 is 65535 wide and class 63 holds u = 65535 alone
    widths[0] = 65535;
    widths[63] = 1;
    cfg = config_from_widths(widths, words);
    load_config(cfg, 32'h0);
    queue_extreme_blocks(cfg, 2 * GROUP_BLOCKS);
    set_source(SOURCE_FULL, 2 * GROUP_WORDS);
    start_run();
    wait_source_done();
    drain_run();

    // random configurations with zero counts
    for (int round = 0; round < 2; round++) begin
      cfg = random_config();
      load_config(cfg, 32'h0);
      queue_extreme_blocks(cfg, 3 * GROUP_BLOCKS);
      set_source(SOURCE_DUTY, 3 * GROUP_WORDS + 2);
      source_duty = 85;
      start_run();
      wait_source_done();
      drain_run();
    end

    // class 0 at 2^15 and more, rewritten 16 times, with the start code value at a boundary
    for (int c = 0; c < CLASS_COUNT; c++)
      widths[c] = 0;
    widths[0] = booth_width(0);
    widths[1] = 65535 - widths[0];
    widths[63] = 1;
    words[0] = pack_counts(24, 24, 24, 24);
    cfg = config_from_widths(widths, words);
    load_config(cfg, 32'h0);
    for (int j = 0; j < 16; j++) begin
      if (j > 0)
        reg_write_word(class_address(1), 32'(booth_width(j)));
      queue_boundary_blocks(reference_config);
      set_source(SOURCE_FULL, 2 * GROUP_WORDS);
      start_run();
      wait_source_done();
      drain_run();
    end
    source_u_mode = U_RANDOM;
  endtask

  task automatic test_random();
    config_t cfg;
    int id;
    int episodes;
    int action;
    logic [9:0] addr;

    cfg = random_config();
    load_config(cfg, {next_random(test_state)[31:0]});
    verify_config(1);
    episodes = 6;
    for (int e = 0; e < episodes; e++) begin
      source_residual_mode = test_below(5) == 0 ? 1 + test_below(2) : 0;
      source_burst_max = 1 + test_below(40);
      source_gap_max = test_below(40);
      source_duty = 30 + test_below(71);
      set_source(test_below(3) + 1, test_below(4) == 0 ? -1 : 10 + test_below(600));
      start_run();
      for (int i = 0; i < 8; i++) begin
        core_wait(50 + test_below(400));
        action = test_below(6);
        if (action == 0) begin
          addr = test_below(2) == 0 ? class_address(1 + test_below(63)) : table_address(test_below(8), test_below(64));
          reg_expect(addr, expected_register(addr), "read while running");
        end else if (action == 1) begin
          addr = table_address(test_below(8), test_below(64));
          reg_write_word(addr, expected_register(addr));
        end else if (action == 2) begin
          reg_reset_pulse(REG_RESET_CYCLES + test_below(3));
        end else if (action == 3) begin
          set_source(SOURCE_OFF, -1);
        end
      end
      if (test_below(5) == 0) begin
        core_reset_pulse(CORE_RESET_CYCLES + test_below(4));
        wait_core_out_of_reset();
        check_after_core_reset("random");
      end else begin
        set_source(SOURCE_OFF, -1);
        drain_run();
      end
    end
  endtask

  // MAIN
  initial begin
    // ports and bench state start defined whatever the simulator's initial values
    core_clk = 1'b0;
    reg_clk = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    seen_core_rst_n = 1'b0;
    seen_in_valid = 1'b0;
    seen_in_ready = 1'b0;
    seen_in_data = '0;
    seen_out_valid = 1'b0;
    seen_out_data = '0;
    seen_reg_rst_n = 1'b0;
    seen_reg_ack = 1'b0;
    seen_reg_rdata = '0;
    core_cycle = 0;
    reg_cycle = 0;
    core_reset_hold = CORE_RESET_CYCLES;
    reg_reset_hold = REG_RESET_CYCLES;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low_run = 0;
    core_reset_acted = 1'b0;
    core_checks_on = 1'b0;
    core_logic_in_reset = 1'b0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    reg_last_low_run = 0;
    reg_reset_acted = 1'b0;
    reg_checks_on = 1'b0;
    reg_logic_in_reset = 1'b0;
    reg_queue.delete();
    reg_queued = 0;
    reg_started = 0;
    reg_finished = 0;
    master_busy = 1'b0;
    master_id = -1;
    master_since = 0;
    master_grace = 0;
    master_abandoned_id = -1;
    reg_trace = $test$plusargs("trace");
    streams.delete();
    stream_serial = 0;
    run_allowed = 1'b0;
    either_serial = -1;
    either_from_block = 0;
    either_old_blocks = 0;
    either_new_blocks = 0;
    clear_ring();
    total_accepted = 0;
    total_valid = 0;
    blocks_checked = 0;
    window_state = 0;
    startup_check = 1'b0;
    source_pattern = SOURCE_OFF;
    source_limit = -1;
    source_duty = 100;
    source_burst_max = 8;
    source_gap_max = 8;
    source_burst = 1;
    source_gap = 0;
    source_u_mode = U_RANDOM;
    source_u_limit = 65536;
    source_residual_mode = 0;
    source_list.delete();
    source_bits = '0;
    source_bit_count = 0;
    source_word = '0;
    source_word_ready = 1'b0;
    source_restart = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 1.142857;
    source_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    test_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 17);
    void'(next_random(source_state));
    void'(next_random(test_state));
    reg_phase_ns = 0.31 + 0.001 * real'(test_below(2000));
    read_default_config();
    reference_config = default_config;

    fork
      run_core_clock();
      run_reg_clock();
      begin
        #(WATCHDOG_NS * 1ns);
        fail("watchdog: run did not finish");
      end
    join_none

    // both resets from time zero at their minimum lengths
    while (!core_checks_on || !reg_checks_on || core_logic_in_reset || reg_logic_in_reset || !core_rst_n || !reg_rst_n)
      @(negedge reg_clk);

    case (test_name)
      "workload":    test_workload();
      "startup":     test_startup();
      "gaps":        test_gaps();
      "config":      test_config();
      "core_reset":  test_core_reset();
      "reg_reset":   test_reg_reset();
      "both_resets": test_both_resets();
      "table_cut":   test_table_cut();
      "drain":       test_drain();
      "extremes":    test_extremes();
      "random":      test_random();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    if (streams.size() != 0)
      fail($sformatf("%0d streams left unchecked", streams.size()));
    $display("%0d blocks checked, %0d words accepted, %0d valid output cycles", blocks_checked, total_accepted, total_valid);
    $display("FIGURE cycles %0d", core_cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
