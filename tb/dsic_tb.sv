// ===========================================================================
// dsic_tb.sv    Self-checking top-level testbench of dsic
// ===========================================================================

`timescale 1ns / 1ps

module dsic_tb;

  // =========================================================================
  // Bench limits
  // =========================================================================

  localparam int  RX_LATENCY      = 3;
  localparam int  OUTPUT_WAIT     = 8;
  localparam int  REQUEST_LIMIT   = 64;
  localparam int  INIT_CYCLES     = 256;
  localparam int  POWER_ON_SETTLE = 16;
  localparam int  MAX_CHOICES     = 16;
  localparam int  REPORT_LIMIT    = 20;
  localparam int  WATCHDOG        = 2000;
  localparam real REG_PERIOD      = 4.0;
  localparam real REG_START       = 1.37;

  // =========================================================================
  // Ports
  // =========================================================================

  logic        clk_core   = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        tx_valid   = 1'b0;
  logic [23:0] tx_data    = '0;
  logic        tx_train   = 1'b0;
  logic        rx_valid   = 1'b0;
  logic [27:0] rx_data    = '0;
  wire         can_valid;
  wire  [27:0] can_data;
  logic        clk_reg    = 1'b0;
  logic        rst_reg_n  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic  [7:0] reg_addr   = '0;
  logic [31:0] reg_wdata  = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en    = 1'b0;
  logic        scan_mode  = 1'b0;
  logic  [7:0] scan_in    = '0;
  wire   [7:0] scan_out;

  dsic dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .tx_train   (tx_train),
    .rx_valid   (rx_valid),
    .rx_data    (rx_data),
    .can_valid  (can_valid),
    .can_data   (can_data),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // =========================================================================
  // Case data
  // =========================================================================

  string       test_name       = "workload";
  real         core_period     = 0.941;
  bit          loaded          = 1'b0;
  int          end_cycle       = 0;
  bit          measure_spacing = 1'b0;

  int          tx_cycle[$];
  logic [23:0] tx_word[$];
  bit          tx_strobe[$];
  int          tx_flags[$];

  int          rx_cycle[$];
  logic [27:0] rx_word[$];
  int          rx_flags[$];

  int          op_cycle[$];
  bit          op_write[$];
  logic  [7:0] op_addr[$];
  logic [31:0] op_data[$];
  int          op_mode[$];
  int          op_read[$];

  int          core_reset_cycle[$];
  int          core_reset_length[$];
  int          reg_reset_cycle[$];
  int          reg_reset_length[$];

  logic [27:0] can_expected[$];
  string       read_tag[$];
  logic [31:0] read_mask[$];
  int          read_first[$];
  int          read_count[$];
  logic [31:0] read_choice[$];

  // =========================================================================
  // Failure reporting
  // =========================================================================

  int cycle  = 0;
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors == REPORT_LIMIT)
      $display("BENCH FAIL further mismatches are counted, not printed");
  endfunction

  // =========================================================================
  // Case files
  // =========================================================================

  function automatic void check_fields(input int found, input int wanted, input string line);
    if (found != wanted)
      fail($sformatf("malformed case line: %s", line));
  endfunction

  function automatic void load_stimulus(input string path);
    int          fd;
    string       line;
    string       kind;
    int          fields;
    int          c;
    int          a;
    int          b;
    logic [31:0] word;
    int          reads;

    reads = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s", kind);
      if (kind == "tx") begin
        fields = $sscanf(line, "%s %d %h %d %d", kind, c, word, a, b);
        check_fields(fields, 5, line);
        tx_cycle.push_back(c);
        tx_word.push_back(word[23:0]);
        tx_strobe.push_back(a[0]);
        tx_flags.push_back(b);
      end else if (kind == "rx") begin
        fields = $sscanf(line, "%s %d %h %d", kind, c, word, a);
        check_fields(fields, 4, line);
        rx_cycle.push_back(c);
        rx_word.push_back(word[27:0]);
        rx_flags.push_back(a);
      end else if (kind == "wr") begin
        fields = $sscanf(line, "%s %d %h %h %d", kind, c, a, word, b);
        check_fields(fields, 5, line);
        op_cycle.push_back(c);
        op_write.push_back(1'b1);
        op_addr.push_back(a[7:0]);
        op_data.push_back(word);
        op_mode.push_back(b);
        op_read.push_back(-1);
      end else if (kind == "rd") begin
        fields = $sscanf(line, "%s %d %h %d", kind, c, a, b);
        check_fields(fields, 4, line);
        op_cycle.push_back(c);
        op_write.push_back(1'b0);
        op_addr.push_back(a[7:0]);
        op_data.push_back('0);
        op_mode.push_back(b);
        op_read.push_back(reads);
        reads++;
      end else if (kind == "core_reset") begin
        fields = $sscanf(line, "%s %d %d", kind, c, a);
        check_fields(fields, 3, line);
        core_reset_cycle.push_back(c);
        core_reset_length.push_back(a);
      end else if (kind == "reg_reset") begin
        fields = $sscanf(line, "%s %d %d", kind, c, a);
        check_fields(fields, 3, line);
        reg_reset_cycle.push_back(c);
        reg_reset_length.push_back(a);
      end else if (kind == "measure") begin
        measure_spacing = 1'b1;
      end else if (kind == "end") begin
        fields = $sscanf(line, "%s %d", kind, end_cycle);
        check_fields(fields, 2, line);
      end else begin
        fail($sformatf("unknown stimulus line: %s", line));
      end
    end
    $fclose(fd);
  endfunction

  function automatic void load_expected(input string path);
    int          fd;
    string       line;
    string       kind;
    string       tag;
    int          fields;
    int          count;
    logic [31:0] word;
    logic [31:0] mask;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (line.len() < 2 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%s", kind);
      if (kind == "can") begin
        fields = $sscanf(line, "%s %h", kind, word);
        check_fields(fields, 2, line);
        can_expected.push_back(word[27:0]);
      end else if (kind == "read") begin
        fields = $sscanf(line, "%s %s %h %d", kind, tag, mask, count);
        check_fields(fields, 4, line);
        if (count < 1 || count > MAX_CHOICES)
          fail($sformatf("bad expected read: %s", line));
        read_tag.push_back(tag);
        read_mask.push_back(mask);
        read_first.push_back(read_choice.size());
        read_count.push_back(count);
      end else if (kind == "choice") begin
        fields = $sscanf(line, "%s %h", kind, word);
        check_fields(fields, 2, line);
        read_choice.push_back(word);
      end else begin
        fail($sformatf("unknown expected line: %s", line));
      end
    end
    $fclose(fd);
  endfunction

  initial begin : load
    string cases;
    string folder;
    int    outputs;
    int    reads;

    cases = "tests/cases/";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", cases));
    folder = {cases, test_name, "/"};
    load_stimulus({folder, "stimulus"});
    load_expected({folder, "expected"});

    outputs = 0;
    foreach (rx_flags[i])
      if ((rx_flags[i] & 1) != 0)
        outputs++;
    reads = 0;
    foreach (op_read[i])
      if (op_read[i] >= 0)
        reads++;
    if (outputs != can_expected.size())
      fail($sformatf("%0d outputs in the stimulus, %0d expected values", outputs, can_expected.size()));
    if (reads != read_tag.size())
      fail($sformatf("%0d reads in the stimulus, %0d expected reads", reads, read_tag.size()));
    if (end_cycle == 0)
      fail("stimulus has no end line");
    $display("case %s: %0d transmit, %0d received, %0d register operations, end at cycle %0d",
             test_name, tx_cycle.size(), rx_cycle.size(), op_cycle.size(), end_cycle);
    loaded = 1'b1;
  end

  // =========================================================================
  // Clocks
  // =========================================================================

  real core_low;
  real core_high;

  initial begin : core_clock
    wait (loaded);

    // whole picoseconds, so that the period is exact
    core_low  = $floor(core_period * 500.0) / 1000.0;
    core_high = core_period - core_low;
    $display("clk_core period %.3f ns, clk_reg period %.3f ns", core_period, REG_PERIOD);
    forever begin
      #(core_low) clk_core = 1'b1;
      #(core_high) clk_core = 1'b0;
    end
  end

  initial begin : reg_clock
    #(REG_START);
    forever begin
      #(REG_PERIOD / 2.0) clk_reg = 1'b1;
      #(REG_PERIOD / 2.0) clk_reg = 1'b0;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // =========================================================================
  // Resets
  // =========================================================================

  // Each reset is asserted and released between clock edges, away from both
  // clocks' edges only by chance, as an asynchronous input is.
  realtime core_assert_time  = 0.0;
  realtime core_release_time = 0.0;
  int      core_release_cycle = 0;
  realtime reg_assert_time   = 0.0;
  realtime reg_release_time  = 0.0;

  initial begin : core_reset_driver
    wait (loaded);
    for (int i = 0; i < core_reset_cycle.size(); i++) begin
      while (cycle < core_reset_cycle[i] - 1)
        @(negedge clk_core);
      if (core_reset_cycle[i] > 0)
        #0.2;
      rst_core_n = 1'b0;
      core_assert_time = $realtime;
      while (cycle < core_reset_cycle[i] + core_reset_length[i] - 1)
        @(negedge clk_core);
      #0.3;
      rst_core_n = 1'b1;
      core_release_time = $realtime;
      core_release_cycle = cycle + 1;
    end
  end

  initial begin : reg_reset_driver
    wait (loaded);
    for (int i = 0; i < reg_reset_cycle.size(); i++) begin
      while (cycle < reg_reset_cycle[i] - 1)
        @(negedge clk_core);
      if (reg_reset_cycle[i] > 0)
        #0.4;
      rst_reg_n = 1'b0;
      reg_assert_time = $realtime;
      while (cycle < reg_reset_cycle[i] + reg_reset_length[i] - 1)
        @(negedge clk_core);
      #0.1;
      rst_reg_n = 1'b1;
      reg_release_time = $realtime;
    end
  end

  // =========================================================================
  // Sample streams and cancelled samples
  // =========================================================================

  // Everything on clk_core happens at its falling edge. Outputs then show the
  // value that the rising edge numbered cycle gave them, and inputs set here
  // are sampled by the rising edge numbered cycle + 1. Data and the training
  // strobe carry noise between pulses, which the block must ignore.
  int          tx_next        = 0;
  int          rx_next        = 0;
  int          output_next    = 0;
  logic [31:0] noise          = 32'h1d2c_3b4a;
  int          pending_edge[$];
  int          pending_index[$];
  int          pending_flags[$];
  int          last_tx_edge   = -1;
  int          last_rx_edge   = -1;
  int          sample_spacing = 0;
  int          mark_edge      = -1;
  int          new_set_edge   = -1;
  int          outputs_seen   = 0;
  int          max_latency    = -1;
  logic [27:0] can_held       = '0;
  bit          can_held_set   = 1'b0;

  task automatic check_outputs();
    int latency;

    if (!rst_core_n)
      can_held_set = 1'b0;

    if (can_valid === 1'b1) begin
      if (pending_edge.size() == 0 || pending_edge[0] > cycle) begin
        fail("can_valid without an accepted received sample");
      end else begin
        latency = cycle - pending_edge[0];
        if (latency > max_latency)
          max_latency = latency;
        if (latency != RX_LATENCY)
          fail($sformatf("output %0d (received at edge %0d) came after %0d cycles, not %0d",
                         pending_index[0], pending_edge[0], latency, RX_LATENCY));
        if (can_data !== can_expected[pending_index[0]])
          fail($sformatf("output %0d (received at edge %0d): can_data %07h, expected %07h",
                         pending_index[0], pending_edge[0], can_data, can_expected[pending_index[0]]));
        if ((pending_flags[0] & 2) != 0 && new_set_edge < 0)
          new_set_edge = cycle;
        void'(pending_edge.pop_front());
        void'(pending_index.pop_front());
        void'(pending_flags.pop_front());
        outputs_seen++;
      end
      can_held     = can_data;
      can_held_set = 1'b1;
    end else if (can_valid !== 1'b0 && rst_core_n && cycle > core_release_cycle + INIT_CYCLES) begin
      fail("can_valid is unknown");
    end else if (can_held_set && can_data !== can_held) begin
      fail($sformatf("can_data changed between pulses: %07h to %07h", can_held, can_data));
      can_held = can_data;
    end

    if (pending_edge.size() > 0 && pending_edge[0] + OUTPUT_WAIT <= cycle) begin
      fail($sformatf("no output for the received sample at edge %0d (output %0d)",
                     pending_edge[0], pending_index[0]));
      void'(pending_edge.pop_front());
      void'(pending_index.pop_front());
      void'(pending_flags.pop_front());
    end
  endtask

  task automatic drive_streams();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    scan_in = noise[31:24];

    // transmit
    if (tx_next < tx_cycle.size() && tx_cycle[tx_next] <= cycle) begin
      fail($sformatf("transmit event %0d at cycle %0d is out of order", tx_next, tx_cycle[tx_next]));
      tx_next++;
    end
    if (tx_next < tx_cycle.size() && tx_cycle[tx_next] == cycle + 1) begin
      tx_valid = 1'b1;
      tx_data  = tx_word[tx_next];
      tx_train = tx_strobe[tx_next];
      if ((tx_flags[tx_next] & 1) != 0) begin
        if (last_tx_edge >= 0 && cycle + 1 - last_tx_edge > sample_spacing)
          sample_spacing = cycle + 1 - last_tx_edge;
        last_tx_edge = cycle + 1;
      end
      if ((tx_flags[tx_next] & 2) != 0)
        mark_edge = cycle + 1;
      tx_next++;
    end else begin
      tx_valid = 1'b0;
      tx_data  = noise[23:0];
      tx_train = noise[0];
    end

    // received
    if (rx_next < rx_cycle.size() && rx_cycle[rx_next] <= cycle) begin
      fail($sformatf("received event %0d at cycle %0d is out of order", rx_next, rx_cycle[rx_next]));
      rx_next++;
    end
    if (rx_next < rx_cycle.size() && rx_cycle[rx_next] == cycle + 1) begin
      rx_valid = 1'b1;
      rx_data  = rx_word[rx_next];
      if ((rx_flags[rx_next] & 1) != 0) begin
        pending_edge.push_back(cycle + 1);
        pending_index.push_back(output_next);
        pending_flags.push_back(rx_flags[rx_next]);
        output_next++;
        if (last_rx_edge >= 0 && cycle + 1 - last_rx_edge > sample_spacing)
          sample_spacing = cycle + 1 - last_rx_edge;
        last_rx_edge = cycle + 1;
      end
      rx_next++;
    end else begin
      rx_valid = 1'b0;
      rx_data  = noise[31:4];
    end
  endtask

  // Outputs are judged only once the power-on reset has acted, because the
  // gate-level runs start from random state.
  always @(negedge clk_core) begin
    if (loaded) begin
      if (cycle > POWER_ON_SETTLE)
        check_outputs();
      drive_streams();
    end
  end

  // =========================================================================
  // Register port master
  // =========================================================================

  int          op_next        = 0;
  int          op_now         = -1;
  int          op_start       = 0;
  bit          op_late        = 1'b0;
  int          ops_done       = 0;
  int          ops_aborted    = 0;
  int          op_cut         = -1;
  int          cut_acks       = 0;
  int          reads_checked  = 0;
  int          last_hits      = 0;
  int          retrain_value  = -1;
  bit          op_through     = 1'b0;
  int          held_done      = 0;
  int          held_in_reset  = 0;
  int          floor_level[$];
  bit          floor_commit[$];

  function automatic bit op_due(input int index);
    if (op_cycle[index] > cycle)
      return 1'b0;
    if ((op_mode[index] & 1) != 0 && !rst_core_n)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit op_held(input int index);
    return (op_mode[index] & 2) != 0;
  endfunction

  function automatic void check_read(input int index, input logic [31:0] data);
    int    entry;
    int    hits;
    string tag;
    string text;
    int    level;

    entry   = op_read[index];
    tag     = read_tag[entry];
    hits = 0;
    for (int i = 0; i < read_count[entry]; i++)
      if (((data ^ read_choice[read_first[entry] + i]) & read_mask[entry]) == 0)
        hits |= 1 << i;

    // the second half of a coefficient must come from the word of the first
    if (tag == "same")
      hits &= last_hits;
    if (hits == 0) begin
      text = "";
      for (int i = 0; i < read_count[entry]; i++)
        text = {text, $sformatf(" %08h", read_choice[read_first[entry] + i])};
      fail($sformatf("read %0d of address %02h (issued at cycle %0d): %08h, expected%s%s",
                     entry, op_addr[index], op_cycle[index], data, text,
                     tag == "same" ? " from the same word as the previous read" : ""));
    end
    last_hits = hits;
    reads_checked++;

    // STATUS after a retrain with dropping on, tagged with its preamble level
    if (tag.len() > 5 && tag.substr(0, 4) == "dbfs=") begin
      if ($sscanf(tag.substr(5, tag.len() - 1), "%d", level) != 1)
        fail($sformatf("bad level tag %s", tag));
      floor_level.push_back(level);
      floor_commit.push_back(data[3] === 1'b1 && data[4] === 1'b0);
    end

    if (tag == "retrain") begin
      retrain_value = data;
      $display("FIGURE retrain_cycles %0d", data);
      if (mark_edge < 0 || new_set_edge < 0)
        fail("retrain cycles read without a marked transmit sample and a first output of the new set");
      else begin
        $display("retrain measured: %0d cycles from the marked transmit sample to the first output of the new set",
                 new_set_edge - mark_edge);
        if (data + RX_LATENCY > new_set_edge - mark_edge)
          fail($sformatf("RETRAIN_CYCLES %0d does not end before the first output of the new set (%0d cycles)",
                         data, new_set_edge - mark_edge));
      end
    end
  endfunction

  function automatic bit core_blocked();
    if (!rst_core_n)
      return 1'b1;
    return cycle < core_release_cycle + INIT_CYCLES;
  endfunction

  // An acknowledge may still cross in the first clk_reg cycles of a reset.
  // After that none is allowed until the reset ends, and for a core reset
  // until its initialization is over.
  logic        ack_before = 1'b0;
  logic [31:0] rdata_held = '0;
  bit          rdata_set  = 1'b0;

  task automatic check_port();
    realtime settle;
    bit      late_ack;

    settle = 4.0 * REG_PERIOD;

    // reg_rdata changes only with an acknowledge, also across a register-port
    // reset. The acknowledge of a request cut by that reset may still come in
    // its first clk_reg cycles, and then carries the cut read's data.
    if (reg_ack === 1'b1) begin
      late_ack = op_now < 0 && op_cut >= 0 && $realtime <= reg_assert_time + settle;
      if (ack_before === 1'b1)
        fail("reg_ack high for more than one clk_reg cycle");
      if (op_now < 0 && !late_ack)
        fail("reg_ack without a request");
      if (!rst_reg_n && $realtime > reg_assert_time + settle)
        fail("reg_ack during the register-port reset");
      if ($realtime > core_assert_time + settle
          && (!rst_core_n || $realtime < core_release_time + INIT_CYCLES * core_period))
        fail("reg_ack during the core reset or its initialization");
      if (late_ack) begin
        cut_acks++;
        if (!op_write[op_cut]) begin
          check_read(op_cut, reg_rdata);
          rdata_held = reg_rdata;
          rdata_set  = 1'b1;
        end else if (rdata_set && reg_rdata !== rdata_held) begin
          fail($sformatf("reg_rdata changed at a write acknowledge: %08h to %08h", rdata_held, reg_rdata));
          rdata_held = reg_rdata;
        end
        op_cut = -1;
      end else if (op_now >= 0 && !op_write[op_now]) begin
        rdata_held = reg_rdata;
        rdata_set  = 1'b1;
      end else if (rdata_set && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed at a write acknowledge: %08h to %08h", rdata_held, reg_rdata));
        rdata_held = reg_rdata;
      end
    end else begin
      if (reg_ack !== 1'b0 && rst_reg_n && $realtime > reg_release_time + settle)
        fail("reg_ack is unknown");
      if (rdata_set && reg_rdata !== rdata_held) begin
        fail($sformatf("reg_rdata changed between acknowledges: %08h to %08h", rdata_held, reg_rdata));
        rdata_held = reg_rdata;
      end
    end
    if (op_cut >= 0 && $realtime > reg_assert_time + settle)
      op_cut = -1;
    ack_before = reg_ack;
  endtask

  task automatic run_master();
    if (!rst_reg_n && op_now >= 0)
      op_through = 1'b1;

    // acknowledge
    if (op_now >= 0 && reg_ack === 1'b1) begin
      if (!op_write[op_now])
        check_read(op_now, reg_rdata);
      if (op_held(op_now)) begin
        if (!op_through)
          fail($sformatf("request to address %02h (issued at cycle %0d) held through no register-port reset",
                         op_addr[op_now], op_cycle[op_now]));
        held_done++;
        if (!rst_reg_n)
          held_in_reset++;
      end
      ops_done++;
      op_now = -1;
    end

    // A held request keeps reg_req, address and data through the reset and
    // is served again after it. Its time-out counts from the reset's end.
    if (!rst_reg_n && op_now >= 0 && op_held(op_now)) begin
      op_start = cycle;
      return;
    end

    if (!rst_reg_n) begin
      if (op_now >= 0) begin
        ops_aborted++;
        ops_done++;
        op_cut = op_now;
        op_now = -1;
      end
      reg_req = 1'b0;
      return;
    end

    // time-out, not counted while the core is in reset or initializing
    if (op_now >= 0 && !op_late && !core_blocked()
        && cycle - op_start > REQUEST_LIMIT && cycle - core_release_cycle - INIT_CYCLES > REQUEST_LIMIT) begin
      fail($sformatf("no acknowledge %0d cycles after the request to address %02h",
                     REQUEST_LIMIT, op_addr[op_now]));
      op_late = 1'b1;
    end

    // next request, back to back when it is due
    if (op_now < 0) begin
      if (op_next < op_cycle.size() && op_due(op_next)) begin
        op_now     = op_next;
        op_next++;
        op_start   = cycle;
        op_late    = 1'b0;
        op_through = 1'b0;
        reg_req    = 1'b1;
        reg_we     = op_write[op_now];
        reg_addr   = op_addr[op_now];
        reg_wdata  = op_write[op_now] ? op_data[op_now] : noise;
      end else begin
        reg_req = 1'b0;
      end
    end
  endtask

  always @(negedge clk_reg) begin
    if (loaded) begin
      if (reg_release_time > 0.0)
        check_port();
      run_master();
    end
  end

  // =========================================================================
  // End of run
  // =========================================================================

  // Lowest level down to which every tagged window committed, walking the
  // levels from the highest
  function automatic void report_floor();
    int  levels[$];
    int  lowest;
    bit  found;
    bit  all_done;

    foreach (floor_level[i])
      levels.push_back(floor_level[i]);
    levels = levels.unique();
    levels.rsort();
    found = 1'b0;
    foreach (levels[i]) begin
      all_done = 1'b1;
      foreach (floor_level[j])
        if (floor_level[j] == levels[i] && !floor_commit[j])
          all_done = 1'b0;
      if (!all_done)
        break;
      lowest = levels[i];
      found = 1'b1;
    end
    foreach (floor_level[j])
      if (floor_commit[j])
        $display("window at %0d dBFS with dropping on: committed", floor_level[j]);
      else
        $display("window at %0d dBFS with dropping on: not committed", floor_level[j]);
    if (found)
      $display("FIGURE commit_floor_dbfs %0d", lowest);
    else
      fail($sformatf("no window at the highest level, %0d dBFS, committed", levels[0]));
  endfunction

  initial begin : finish
    wait (loaded);
    while (cycle < end_cycle)
      @(negedge clk_core);

    if (tx_next != tx_cycle.size() || rx_next != rx_cycle.size())
      fail($sformatf("%0d of %0d transmit and %0d of %0d received events driven",
                     tx_next, tx_cycle.size(), rx_next, rx_cycle.size()));
    if (outputs_seen != can_expected.size())
      fail($sformatf("%0d outputs seen, %0d expected", outputs_seen, can_expected.size()));
    if (ops_done != op_cycle.size())
      fail($sformatf("%0d of %0d register operations finished", ops_done, op_cycle.size()));
    if (outputs_seen + reads_checked == 0)
      fail("nothing was compared");

    if (measure_spacing)
      $display("FIGURE sample_cycles %0d", sample_spacing);
    if (floor_level.size() > 0)
      report_floor();
    if (max_latency >= 0)
      $display("FIGURE rx_latency_cycles %0d", max_latency);
    $display("case %s: %0d outputs and %0d reads compared, %0d operations cut by a reset, %0d of them acknowledged",
             test_name, outputs_seen, reads_checked, ops_aborted, cut_acks);
    if (held_done > 0)
      $display("case %s: %0d requests held through a register-port reset, %0d of them acknowledged during it",
               test_name, held_done, held_in_reset);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Counted in time, not in clk_core edges, so that it also ends a run whose
  // clock or end of case never comes.
  initial begin : watchdog
    wait (loaded);
    #((end_cycle + WATCHDOG) * core_period);
    $display("BENCH FAIL watchdog at %.1f ns, cycle %0d", $realtime, cycle);
    $finish;
  end

endmodule
