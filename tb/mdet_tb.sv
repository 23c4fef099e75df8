`timescale 1ns/1ps

// Self-checking top-level testbench of MDET, driven by one case file of tests/cases.
module mdet_tb;

  // STREAMS AND COMMANDS
  localparam int CHN = 0;
  localparam int SMP = 1;
  localparam int PRI = 2;
  localparam int CFG = 3;
  localparam int CTL = 4;
  localparam int LLR = 5;
  localparam int STREAMS = 6;

  localparam int OP_ITEM = 0;
  localparam int OP_WAIT = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_GAP = 3;
  localparam int OP_SECTION = 4;
  localparam int OP_READY = 5;
  localparam int OP_FIGURE = 6;
  localparam int OP_READ = 7;
  localparam int OP_WRITE = 8;
  localparam int OP_POLL = 9;
  localparam int OP_CAPABILITY = 10;
  localparam int OP_CORE_RESET = 11;
  localparam int OP_CFG_RESET = 12;

  localparam int MAX_ERRORS = 12;
  localparam int LATENCY_LIMIT = 64;
  localparam int PRIOR_IDLE_LIMIT = 40;  // cycles after which an idle prior buffer must be ready
  localparam int READY_SETTLE = 100;     // cycles of llr_ready high before latency is judged
  localparam int POLL_LIMIT = 600;
  localparam int DRAIN_CYCLES = 80;
  localparam int POWER_HOLD = 24;        // core cycles of both resets between two cases of a run

  typedef struct packed {
    logic [3:0] op;
    logic [2:0] other;
    logic [31:0] a;
    logic [31:0] b;
    logic [15:0] tag;
    logic [127:0] data;
    logic [95:0] llr;
  } command_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [95:0] llr;
    logic [31:0] position;
    logic [31:0] cycle;
    logic judged;
  } expected_t;

  command_t commands[$];
  int follow[$];
  int head[STREAMS];
  int tail[STREAMS];
  int count[STREAMS];
  int items[STREAMS];
  int base[STREAMS];
  expected_t expected[$];

  // PORTS
  // Start both clocks low at their declaration. Set low in an initial block, a clock that starts high
  // falls at time zero and its driver counts an extra cycle, which moves the register stream against
  // the core stream.
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n;
  logic smp_valid;
  logic smp_ready;
  logic [95:0] smp_data;
  logic [15:0] smp_tag;
  logic chn_valid;
  logic chn_ready;
  logic [127:0] chn_data;
  logic [15:0] chn_tag;
  logic pri_valid;
  logic pri_ready;
  logic [63:0] pri_data;
  logic [15:0] pri_tag;
  logic llr_valid;
  logic llr_ready;
  logic [95:0] llr_data;
  logic [15:0] llr_tag;
  logic cfg_req;
  logic cfg_ack;
  logic cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic [7:0] scan_out;

  mdet dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .smp_data   (smp_data),
    .smp_tag    (smp_tag),
    .chn_valid  (chn_valid),
    .chn_ready  (chn_ready),
    .chn_data   (chn_data),
    .chn_tag    (chn_tag),
    .pri_valid  (pri_valid),
    .pri_ready  (pri_ready),
    .pri_data   (pri_data),
    .pri_tag    (pri_tag),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_tag    (llr_tag),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // RUN STATE
  string test_name;
  real period_ns;
  int limit_cycles;
  int errors;
  int either_first;
  int either_second;
  int lanes;
  bit finished;
  bit powered_up;

  int pc[STREAMS];
  int position[STREAMS];
  int idle_left[STREAMS];
  bit idle_armed[STREAMS];
  int gap_low[STREAMS];
  int gap_high[STREAMS];
  int gap_left[STREAMS];
  bit gap_armed[STREAMS];
  bit presenting[STREAMS];

  // CLOCKS
  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #1.3;
    forever begin
      #2.0;
      cfg_clk = ~cfg_clk;
    end
  end

  // REPORTING
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string llr_fields(input logic [95:0] got, input logic [95:0] want);
    string text;
    text = "";
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        if (got[6 * (4 * l + j) +: 6] != want[6 * (4 * l + j) +: 6]) begin
          text = {text, $sformatf(" L%0db%0d exp %0d got %0d", l, j,
                                  $signed(want[6 * (4 * l + j) +: 6]), $signed(got[6 * (4 * l + j) +: 6]))};
        end
      end
    end
    return text;
  endfunction

  // CASE FILE
  function automatic int stream_index(input string name);
    case (name)
      "chn": return CHN;
      "smp": return SMP;
      "pri": return PRI;
      "cfg": return CFG;
      "ctl": return CTL;
      "llr": return LLR;
      default: return -1;
    endcase
  endfunction

  function automatic bit is_item(input int op);
    return op inside {OP_ITEM, OP_READ, OP_WRITE, OP_POLL, OP_CAPABILITY, OP_CORE_RESET, OP_CFG_RESET};
  endfunction

  function automatic void add_command(input int stream, input command_t command);
    commands.push_back(command);
    follow.push_back(-1);
    if (tail[stream] >= 0) follow[tail[stream]] = commands.size() - 1;
    else head[stream] = commands.size() - 1;
    tail[stream] = commands.size() - 1;
    count[stream]++;
    if (is_item(int'(command.op))) items[stream]++;
  endfunction

  function automatic void add_op(input int stream, input int op, input int a = 0, input int b = 0,
                                 input int other = 0);
    command_t command;
    command = '0;
    command.op = 4'(op);
    command.a = a;
    command.b = b;
    command.other = 3'(other);
    add_command(stream, command);
  endfunction

  // The next case of a run starts as from power-up. Every stream waits for the previous case to end,
  // both resets are pulsed, and the next case's waits count from the positions reached by then.
  function automatic void power_cycle();
    for (int s = 0; s < STREAMS; s++) begin
      if (s != CTL && s != LLR) add_op(CTL, OP_WAIT, items[s], 0, s);
    end
    add_op(CTL, OP_WAIT, items[SMP], 0, LLR);
    add_op(CTL, OP_IDLE, DRAIN_CYCLES);
    add_op(CTL, OP_CFG_RESET, 0);
    add_op(CTL, OP_CORE_RESET, 0);
    add_op(CTL, OP_IDLE, POWER_HOLD);
    add_op(CTL, OP_CORE_RESET, 1);
    add_op(CTL, OP_CFG_RESET, 1);
    for (int s = 0; s < STREAMS; s++) begin
      if (s != CTL && s != LLR) begin
        add_op(s, OP_SECTION);
        add_op(s, OP_GAP, 0, 0);
      end
    end
    add_op(LLR, OP_WAIT, items[SMP], 0, LLR);
    add_op(LLR, OP_READY, 100);
    add_op(LLR, OP_WAIT, items[CTL], 0, CTL);
  endfunction

  task automatic load_file(input string name_of_case);
    int file;
    int line_number;
    int fields;
    int stream;
    int value;
    int limit;
    string path;
    string line;
    string name;
    string op;
    string word;
    int first;
    int second;
    logic [31:0] address;
    logic [31:0] content;
    logic [31:0] alternative;
    logic [15:0] tag;
    logic [127:0] data;
    logic [95:0] llr;
    command_t command;

    path = {"tests/cases/", name_of_case, ".vec"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    for (int s = 0; s < STREAMS; s++) base[s] = items[s];
    base[LLR] = items[SMP];
    limit = 0;
    line_number = 0;
    while ($fgets(line, file) != 0) begin
      line_number++;
      if (line.len() < 2 || line.substr(0, 0) == "#") continue;
      command = '0;
      first = 0;
      second = 0;
      address = '0;
      content = '0;
      tag = '0;
      data = '0;
      llr = '0;
      name = "";
      op = "";
      fields = $sscanf(line, "%s %s", name, op);
      if (name == "limit") begin
        fields = $sscanf(line, "%s %d", name, limit);
        continue;
      end
      stream = stream_index(name);
      if (stream < 0 || fields < 2) begin
        $display("ERROR: %s line %0d not understood: %s", path, line_number, line);
        $display("BENCH FAIL");
        $finish;
      end
      fields = -1;
      case (op)
        "wait": begin
          command.op = OP_WAIT;
          fields = $sscanf(line, "%s %s %s %d", name, op, word, value);
          command.other = 3'(stream_index(word));
          if (stream_index(word) < 0) fields = -1;
          else begin
            command.a = value + base[stream_index(word)];
            fields = (fields == 4) ? 1 : -1;
          end
        end
        "idle": begin
          command.op = OP_IDLE;
          fields = ($sscanf(line, "%s %s %d", name, op, first) == 3) ? 1 : -1;
        end
        "gap": begin
          command.op = OP_GAP;
          fields = ($sscanf(line, "%s %s %d %d", name, op, first, second) == 4) ? 1 : -1;
        end
        "section": begin
          command.op = OP_SECTION;
          fields = 1;
        end
        "ready": begin
          command.op = OP_READY;
          fields = ($sscanf(line, "%s %s %d", name, op, first) == 3) ? 1 : -1;
        end
        "fig": begin
          command.op = OP_FIGURE;
          fields = ($sscanf(line, "%s %s %d", name, op, first) == 3) ? 1 : -1;
        end
        "rd": begin
          // a third field names a second value that the read may return instead
          command.op = OP_READ;
          if ($sscanf(line, "%s %s %h %h %h", name, op, address, content, alternative) == 5) begin
            command.other = 3'd1;
            command.data = 128'(alternative);
            fields = 1;
          end else begin
            fields = ($sscanf(line, "%s %s %h %h", name, op, address, content) == 4) ? 1 : -1;
          end
        end
        "wr": begin
          command.op = OP_WRITE;
          fields = ($sscanf(line, "%s %s %h %h", name, op, address, content) == 4) ? 1 : -1;
        end
        "poll": begin
          command.op = OP_POLL;
          fields = 1;
        end
        "cap": begin
          command.op = OP_CAPABILITY;
          fields = 1;
        end
        "core": begin
          command.op = OP_CORE_RESET;
          fields = ($sscanf(line, "%s %s %d", name, op, first) == 3) ? 1 : -1;
        end
        "cfg": begin
          command.op = OP_CFG_RESET;
          fields = ($sscanf(line, "%s %s %d", name, op, first) == 3) ? 1 : -1;
        end
        default: begin
          command.op = OP_ITEM;
          if (stream == CHN) begin
            fields = ($sscanf(line, "%s %h %h", name, tag, data) == 3) ? 1 : -1;
          end else if (stream == SMP) begin
            fields = ($sscanf(line, "%s %h %h %h", name, tag, data, llr) == 4) ? 1 : -1;
          end else if (stream == PRI) begin
            fields = ($sscanf(line, "%s %h %h %d", name, tag, data, first) == 4) ? 1 : -1;
            if (first >= 0) first += base[SMP];
          end
          command.tag = tag;
          command.data = data;
          command.llr = llr;
        end
      endcase
      if (int'(command.op) inside {OP_READ, OP_WRITE}) begin
        command.a = address;
        command.b = content;
      end else if (int'(command.op) != OP_WAIT) begin
        command.a = first;
        command.b = second;
      end
      if (fields != 1) begin
        $display("ERROR: %s line %0d not understood: %s", path, line_number, line);
        $display("BENCH FAIL");
        $finish;
      end
      add_command(stream, command);
    end
    $fclose(file);
    if (limit <= 0 || items[SMP] == base[SMP]) begin
      $display("ERROR: %s has no limit line or no samples", path);
      $display("BENCH FAIL");
      $finish;
    end
    limit_cycles += limit;
  endtask

  // +test= names one case, or several separated by commas that run one after the other.
  task automatic load_case();
    string names[$];
    int from;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=<case> given");
      $display("BENCH FAIL");
      $finish;
    end
    from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name.substr(i, i) == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    end
    limit_cycles = 0;
    foreach (names[k]) begin
      if (k > 0) begin
        power_cycle();
        limit_cycles += DRAIN_CYCLES + 4 * POWER_HOLD;
      end
      load_file(names[k]);
    end
    $display("case %s: commands chn %0d, smp %0d, pri %0d, cfg %0d, limit %0d cycles", test_name,
             count[CHN], count[SMP], count[PRI], count[CFG], limit_cycles);
    for (int s = 0; s < STREAMS; s++) pc[s] = head[s];
  endtask

  // STREAM HELPERS
  function automatic bit wait_met(input int stream);
    command_t command;
    command = commands[pc[stream]];
    return position[int'(command.other)] >= int'(command.a);
  endfunction

  // Runs the stream's non-item commands; returns 1 when an item is due in this cycle.
  function automatic bit stream_due(input int stream);
    command_t command;
    while (pc[stream] >= 0) begin
      command = commands[pc[stream]];
      case (int'(command.op))
        OP_WAIT: begin
          if (!wait_met(stream)) return 1'b0;
          pc[stream] = follow[pc[stream]];
        end
        OP_IDLE: begin
          if (!idle_armed[stream]) begin
            idle_armed[stream] = 1'b1;
            idle_left[stream] = int'(command.a);
          end
          if (idle_left[stream] > 0) begin
            idle_left[stream]--;
            return 1'b0;
          end
          idle_armed[stream] = 1'b0;
          pc[stream] = follow[pc[stream]];
        end
        OP_GAP: begin
          gap_low[stream] = int'(command.a);
          gap_high[stream] = int'(command.b);
          pc[stream] = follow[pc[stream]];
        end
        OP_SECTION: return 1'b0;
        OP_ITEM, OP_READ, OP_WRITE, OP_POLL, OP_CAPABILITY, OP_CORE_RESET, OP_CFG_RESET: begin
          if (!gap_armed[stream]) begin
            gap_armed[stream] = 1'b1;
            gap_left[stream] = gap_low[stream] + ((gap_high[stream] > gap_low[stream]) ?
                               int'($urandom_range(gap_high[stream] - gap_low[stream])) : 0);
          end
          if (gap_left[stream] > 0) begin
            gap_left[stream]--;
            return 1'b0;
          end
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    end
    return 1'b0;
  endfunction

  function automatic void item_done(input int stream);
    position[stream]++;
    pc[stream] = follow[pc[stream]];
    gap_armed[stream] = 1'b0;
    presenting[stream] = 1'b0;
  endfunction

  // Skips the rest of a section once the reset of its clock domain has ended.
  function automatic void section_jump(input int stream);
    int index;
    int skipped;
    index = pc[stream];
    skipped = 0;
    while (index >= 0 && int'(commands[index].op) != OP_SECTION) begin
      if (int'(commands[index].op) inside {OP_ITEM, OP_READ, OP_WRITE, OP_POLL, OP_CAPABILITY}) skipped++;
      index = follow[index];
    end
    if (index >= 0) begin
      pc[stream] = follow[index];
      position[stream] += skipped;
    end
    presenting[stream] = 1'b0;
    gap_armed[stream] = 1'b0;
    idle_armed[stream] = 1'b0;
  endfunction

  // A sample paired with a prior waits until that prior is offered.
  function automatic bit pair_pending();
    int index;
    index = pc[PRI];
    while (index >= 0 && int'(commands[index].op) != OP_ITEM) index = follow[index];
    if (index < 0) return 1'b0;
    return int'($signed(commands[index].a)) == position[SMP] && !presenting[PRI];
  endfunction

  function automatic bit stream_finished(input int stream);
    return pc[stream] < 0 && !presenting[stream];
  endfunction

  // CORE DOMAIN STATE
  logic [1:0] core_sync;
  logic [1:0] cfg_sync;
  int cycle;
  bit core_checks;
  bit core_in_reset_last;
  bit core_started;
  int llr_percent;
  int ready_high_since;
  bit smp_valid_last;
  bit llr_valid_last;
  bit llr_taken_last;
  logic [95:0] llr_data_last;
  logic [15:0] llr_tag_last;
  int llr_first_cycle;
  int last_smp_ready;
  int last_prior_cycle;
  int reset_end_cycle;
  int beats;
  int windows;
  int window_bank;
  bit figure_on;
  int figure_first;
  int figure_last;
  int figure_count;
  int latency_worst;
  int latency_count;
  int drain_left;
  int cfg_reset_level;
  bit cfg_reset_request;
  int ctl_idle;
  int cfg_cycle;
  bit cfg_started;
  bit cfg_in_reset_last;
  bit cfg_busy;
  bit cfg_req_last;
  int cfg_polls;

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    smp_valid = 1'b0;
    chn_valid = 1'b0;
    pri_valid = 1'b0;
    llr_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    smp_data = '0;
    smp_tag = '0;
    chn_data = '0;
    chn_tag = '0;
    pri_data = '0;
    pri_tag = '0;
    core_sync = 2'b00;
    cfg_sync = 2'b00;
    cycle = 0;
    errors = 0;
    either_first = 0;
    either_second = 0;
    lanes = 0;
    finished = 1'b0;
    powered_up = 1'b0;
    core_checks = 1'b0;
    core_in_reset_last = 1'b1;
    core_started = 1'b0;
    llr_percent = 100;
    ready_high_since = 0;
    smp_valid_last = 1'b0;
    llr_valid_last = 1'b0;
    llr_taken_last = 1'b0;
    llr_data_last = '0;
    llr_tag_last = '0;
    llr_first_cycle = 0;
    last_smp_ready = -1;
    last_prior_cycle = 0;
    reset_end_cycle = 0;
    beats = 0;
    windows = 0;
    window_bank = -1;
    figure_on = 1'b0;
    figure_first = 0;
    figure_last = 0;
    figure_count = 0;
    latency_worst = 0;
    latency_count = 0;
    drain_left = -1;
    cfg_reset_level = 0;
    cfg_reset_request = 1'b0;
    ctl_idle = -1;
    cfg_cycle = 0;
    cfg_started = 1'b0;
    cfg_in_reset_last = 1'b1;
    cfg_busy = 1'b0;
    cfg_req_last = 1'b0;
    cfg_polls = 0;
    for (int s = 0; s < STREAMS; s++) begin
      pc[s] = -1;
      head[s] = -1;
      tail[s] = -1;
      count[s] = 0;
      items[s] = 0;
      base[s] = 0;
      position[s] = 0;
      idle_left[s] = 0;
      idle_armed[s] = 1'b0;
      gap_low[s] = 0;
      gap_high[s] = 0;
      gap_left[s] = 0;
      gap_armed[s] = 1'b0;
      presenting[s] = 1'b0;
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    end
    load_case();
  end

  // Bench copies of the two-flop reset synchronizers.
  always @(posedge core_clk) core_sync <= {core_sync[0], core_rst_n};
  always @(posedge cfg_clk) cfg_sync <= {cfg_sync[0], cfg_rst_n};

  // CORE DOMAIN DRIVER AND CHECKER
  always @(negedge core_clk) begin
    bit in_reset;
    bit reset_ended;
    bit smp_take;
    bit chn_take;
    bit pri_take;
    bit llr_take;
    bit new_word;
    command_t command;
    expected_t entry;
    int latency;
    int load;
    int subcarrier;
    int bank;
    int newest;

    cycle++;
    // At power-up the core leaves reset only after the register reset, so a request
    // held in a register flop from power-up never reaches a running core.
    if (!powered_up && cycle >= 8 && cfg_rst_n) begin
      core_rst_n = 1'b1;
      powered_up = 1'b1;
    end
    in_reset = !core_sync[1];
    reset_ended = !in_reset && core_in_reset_last;
    if (cycle >= 3) core_checks = 1'b1;
    if (cycle > limit_cycles && limit_cycles > 0) begin
      $display("ERROR: watchdog at cycle %0d, done/total: chn %0d/%0d smp %0d/%0d pri %0d/%0d cfg %0d/%0d ctl %0d/%0d, %0d words outstanding",
               cycle, position[CHN], count[CHN], position[SMP], count[SMP], position[PRI], count[PRI],
               position[CFG], count[CFG], position[CTL], count[CTL], expected.size());
      $display("BENCH FAIL");
      $finish;
    end

    // outputs while the core is in reset
    if (core_checks && in_reset) begin
      if (smp_ready || chn_ready || pri_ready || llr_valid) begin
        fail($sformatf("core in reset: smp_ready %0b chn_ready %0b pri_ready %0b llr_valid %0b",
                       smp_ready, chn_ready, pri_ready, llr_valid));
      end
    end

    // the units clear from their local reset copies in the first cycle after the reset
    if (core_checks && reset_ended && (smp_ready || chn_ready || pri_ready)) begin
      fail($sformatf("ready in the first cycle after the core reset: smp_ready %0b chn_ready %0b pri_ready %0b",
                     smp_ready, chn_ready, pri_ready));
    end

    // reset entry discards every RE pass in flight
    if (core_checks && in_reset && !core_in_reset_last) begin
      expected.delete();
      position[LLR] = position[SMP];
      last_smp_ready = -1;
    end

    // reset exit starts every core stream on its next section
    if (reset_ended) begin
      if (core_started) begin
        section_jump(CHN);
        section_jump(SMP);
        section_jump(PRI);
        position[LLR] = position[SMP];
      end
      core_started = 1'b1;
      reset_end_cycle = cycle;
      ready_high_since = cycle;
      beats = 0;
      windows = 0;
      window_bank = -1;
      last_prior_cycle = cycle;
    end
    core_in_reset_last = in_reset;

    // LLR port rules
    if (core_checks) begin
      if (!llr_valid && (llr_data != '0 || llr_tag != '0)) begin
        fail($sformatf("llr_data %h / llr_tag %h not zero while llr_valid is low", llr_data, llr_tag));
      end
      if (!in_reset && llr_valid_last && !llr_taken_last && cycle != reset_end_cycle) begin
        if (!llr_valid) fail("llr_valid dropped before the transfer");
        else if (llr_data != llr_data_last || llr_tag != llr_tag_last) fail("llr_data or llr_tag changed before the transfer");
      end
    end

    // sample port rules
    if (core_checks && !in_reset && smp_ready) begin
      if (!smp_valid_last) fail("smp_ready high although smp_valid was low in the cycle before");
      if (lanes > 0 && last_smp_ready >= 0 && ((cycle - last_smp_ready) % (16 / lanes)) != 0) begin
        fail($sformatf("smp_ready %0d cycles after the previous one, not a multiple of the %0d-cycle slot",
                       cycle - last_smp_ready, 16 / lanes));
      end
      last_smp_ready = cycle;
    end

    // an idle prior buffer must have room
    if (core_checks && !in_reset && core_started && !pri_ready && cycle - last_prior_cycle > PRIOR_IDLE_LIMIT) begin
      fail($sformatf("pri_ready low %0d cycles after the last prior", cycle - last_prior_cycle));
      last_prior_cycle = cycle;
    end

    // STREAM ADVANCE
    smp_take = 1'b0;
    chn_take = 1'b0;
    pri_take = 1'b0;
    if (core_started) begin
      if (!presenting[CHN] && stream_due(CHN)) presenting[CHN] = 1'b1;
      if (!presenting[PRI] && stream_due(PRI)) presenting[PRI] = 1'b1;
      if (!presenting[SMP] && stream_due(SMP) && !pair_pending()) presenting[SMP] = 1'b1;
    end

    // channel port
    chn_valid = presenting[CHN];
    if (presenting[CHN]) begin
      command = commands[pc[CHN]];
      chn_tag = command.tag;
      chn_data = command.data;
      chn_take = chn_ready;
    end else begin
      chn_tag = 16'($urandom);
      chn_data = {$urandom, $urandom, $urandom, $urandom};
    end

    // sample port
    smp_valid = presenting[SMP];
    if (presenting[SMP]) begin
      command = commands[pc[SMP]];
      smp_tag = command.tag;
      smp_data = command.data[95:0];
      smp_take = smp_ready;
    end else begin
      smp_tag = 16'($urandom);
      smp_data = {$urandom, $urandom, $urandom};
    end

    // prior port; a paired prior is offered only in the cycle its sample transfers
    pri_valid = 1'b0;
    if (presenting[PRI]) begin
      command = commands[pc[PRI]];
      if (int'($signed(command.a)) >= 0 &&
          !(presenting[SMP] && position[SMP] == int'(command.a) && smp_take)) begin
        pri_valid = 1'b0;
      end else begin
        pri_valid = 1'b1;
      end
      if (int'($signed(command.a)) >= 0 && pri_valid && !pri_ready) begin
        fail($sformatf("prior %h refused in the cycle of its sample (pri_ready low with an idle buffer)", command.tag));
      end
      pri_tag = command.tag;
      pri_data = command.data[63:0];
      pri_take = pri_valid && pri_ready;
    end
    if (!pri_valid) begin
      pri_tag = 16'($urandom);
      pri_data = {$urandom, $urandom};
    end
    smp_valid_last = smp_valid;

    // TRANSFERS
    if (chn_take) begin
      load = beats / 384;
      if (core_checks && load >= 2 && windows < load) begin
        fail($sformatf("beat %0d of load %0d taken before window %0d started (bank still in use)", beats % 384, load, load));
      end
      beats++;
      item_done(CHN);
    end

    if (smp_take) begin
      command = commands[pc[SMP]];
      bank = int'(command.tag[15]);
      subcarrier = int'(command.tag[6:0]);
      if (bank != window_bank) begin
        windows++;
        window_bank = bank;
      end
      newest = -1;
      for (int k = 0; k * 384 < beats; k++) begin
        if (k % 2 == bank) newest = k;
      end
      if (core_checks && (newest < 0 || beats - newest * 384 < 3 * (subcarrier + 1))) begin
        fail($sformatf("sample %h taken before subcarrier %0d of bank %0d was loaded (%0d beats)", command.tag,
                       subcarrier, bank, beats));
      end
      entry.tag = command.tag;
      entry.llr = command.llr;
      entry.position = position[SMP];
      entry.cycle = cycle;
      entry.judged = llr_percent == 100 && cycle - ready_high_since >= READY_SETTLE;
      expected.push_back(entry);
      if (figure_on) begin
        if (figure_count == 0) figure_first = cycle;
        figure_last = cycle;
        figure_count++;
      end
      item_done(SMP);
    end

    if (pri_take) begin
      last_prior_cycle = cycle;
      item_done(PRI);
    end

    // LLR STREAM
    while (pc[LLR] >= 0) begin
      command = commands[pc[LLR]];
      if (int'(command.op) == OP_WAIT) begin
        if (!wait_met(LLR)) break;
        pc[LLR] = follow[pc[LLR]];
      end else if (int'(command.op) == OP_READY) begin
        if (llr_percent != int'(command.a)) ready_high_since = cycle;
        llr_percent = int'(command.a);
        pc[LLR] = follow[pc[LLR]];
      end else if (int'(command.op) == OP_IDLE) begin
        if (!idle_armed[LLR]) begin
          idle_armed[LLR] = 1'b1;
          idle_left[LLR] = int'(command.a);
        end
        if (idle_left[LLR] > 0) begin
          idle_left[LLR]--;
          break;
        end
        idle_armed[LLR] = 1'b0;
        pc[LLR] = follow[pc[LLR]];
      end else begin
        pc[LLR] = follow[pc[LLR]];
      end
    end
    llr_ready = (llr_percent >= 100) || (int'($urandom_range(99)) < llr_percent);

    // LLR words
    new_word = llr_valid && !(llr_valid_last && !llr_taken_last);
    if (new_word) llr_first_cycle = cycle;
    llr_take = core_checks && !in_reset && llr_valid && llr_ready;
    if (llr_take) begin
      if (expected.size() == 0) begin
        fail($sformatf("LLR word %h with tag %h but no sample is outstanding", llr_data, llr_tag));
      end else begin
        entry = expected.pop_front();
        if (llr_tag != entry.tag) begin
          fail($sformatf("LLR tag %h, expected %h (sample %0d)", llr_tag, entry.tag, entry.position));
        end else if (llr_data != entry.llr) begin
          fail($sformatf("LLR word of tag %h (sample %0d): expected %h got %h:%s", entry.tag, entry.position,
                         entry.llr, llr_data, llr_fields(llr_data, entry.llr)));
        end
        latency = llr_first_cycle - int'(entry.cycle);
        if (entry.judged && llr_percent == 100) begin
          if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles for tag %h", latency, entry.tag));
          if (latency > latency_worst) latency_worst = latency;
          latency_count++;
        end
        position[LLR] = int'(entry.position) + 1;
      end
    end
    llr_valid_last = llr_valid && !in_reset;
    llr_taken_last = llr_take;
    llr_data_last = llr_data;
    llr_tag_last = llr_tag;

    // CONTROL STREAM
    while (pc[CTL] >= 0) begin
      command = commands[pc[CTL]];
      if (int'(command.op) == OP_WAIT) begin
        if (!wait_met(CTL)) break;
        pc[CTL] = follow[pc[CTL]];
      end else if (int'(command.op) == OP_IDLE) begin
        if (ctl_idle < 0) ctl_idle = int'(command.a);
        if (ctl_idle > 0) begin
          ctl_idle--;
          break;
        end
        ctl_idle = -1;
        pc[CTL] = follow[pc[CTL]];
      end else if (int'(command.op) == OP_CORE_RESET) begin
        // The pin falls so that the reset takes effect in the cycle of an expected smp_ready, where a
        // ready that ignores the reset would show.
        if (!command.a[0] && lanes > 0 && last_smp_ready >= 0 &&
            ((cycle + 2 - last_smp_ready) % (16 / lanes)) != 0) break;
        core_rst_n = command.a[0];
        item_done(CTL);
        break;
      end else if (int'(command.op) == OP_CFG_RESET) begin
        if (!cfg_reset_request) begin
          cfg_reset_level = int'(command.a);
          cfg_reset_request = 1'b1;
        end
        break;
      end else begin
        pc[CTL] = follow[pc[CTL]];
      end
    end

    // figures of the workload
    while (pc[SMP] >= 0 && int'(commands[pc[SMP]].op) == OP_FIGURE) begin
      figure_on = commands[pc[SMP]].a[0];
      pc[SMP] = follow[pc[SMP]];
    end

    // END OF RUN
    if (drain_left > 0) begin
      drain_left--;
      if (llr_valid) fail($sformatf("LLR word %h tag %h after the last expected word", llr_data, llr_tag));
    end else if (drain_left == 0 && !finished) begin
      finished = 1'b1;
      report();
    end
    if (drain_left < 0 && core_started && cfg_started &&
        stream_finished(CHN) && stream_finished(SMP) && stream_finished(PRI) && stream_finished(CFG) &&
        stream_finished(CTL) && !cfg_busy && expected.size() == 0) begin
      drain_left = DRAIN_CYCLES;
    end
  end

  // CFG DOMAIN DRIVER AND CHECKER
  always @(negedge cfg_clk) begin
    bit in_reset;
    bit reset_ended;
    command_t command;

    cfg_cycle++;
    if (cfg_cycle == 4) cfg_rst_n = 1'b1;
    in_reset = !cfg_sync[1];
    reset_ended = !in_reset && cfg_in_reset_last;

    // handshake rules: cfg_ack follows cfg_req by one cycle and cfg_rdata is zero without it
    if (cfg_cycle >= 3) begin
      if (in_reset && cfg_ack) fail("cfg_ack high while the register reset is active");
      if (!in_reset && !cfg_in_reset_last && cfg_ack != cfg_req_last) begin
        fail($sformatf("cfg_ack %0b one cycle after cfg_req %0b", cfg_ack, cfg_req_last));
      end
      if (!in_reset && cfg_in_reset_last && cfg_ack) fail("cfg_ack high in the first cycle after the register reset");
      if (!cfg_ack && cfg_rdata != '0) fail($sformatf("cfg_rdata %h while cfg_ack is low", cfg_rdata));
    end

    // reset pin requests from the control stream
    if (cfg_reset_request) begin
      cfg_rst_n = cfg_reset_level[0];
      cfg_reset_request = 1'b0;
      item_done(CTL);
    end

    if (in_reset && cfg_busy) begin
      cfg_busy = 1'b0;
      cfg_req = 1'b0;
    end
    if (reset_ended) begin
      if (cfg_started) section_jump(CFG);
      cfg_started = 1'b1;
      cfg_busy = 1'b0;
      cfg_polls = 0;
    end
    cfg_in_reset_last = in_reset;

    // finish the access under way
    if (cfg_busy && cfg_req && cfg_ack) begin
      command = commands[pc[CFG]];
      cfg_req = 1'b0;
      cfg_busy = 1'b0;
      case (int'(command.op))
        OP_READ: begin
          if (command.other[0]) begin
            if (cfg_rdata == command.b) either_first++;
            else if (cfg_rdata == command.data[31:0]) either_second++;
            else fail($sformatf("register %h read %h, expected %h or %h", command.a[15:0], cfg_rdata, command.b,
                                command.data[31:0]));
          end else if (cfg_rdata != command.b) begin
            fail($sformatf("register %h read %h, expected %h", command.a[15:0], cfg_rdata, command.b));
          end
          item_done(CFG);
        end
        OP_WRITE: item_done(CFG);
        OP_CAPABILITY: begin
          if (cfg_rdata[31:4] != '0 || !(cfg_rdata[3:0] inside {4'd1, 4'd2, 4'd4})) begin
            fail($sformatf("CAPABILITY reads %h", cfg_rdata));
          end else if (lanes != 0 && lanes != int'(cfg_rdata[3:0])) begin
            fail($sformatf("CAPABILITY changed from %0d to %0d", lanes, cfg_rdata[3:0]));
          end else begin
            lanes = int'(cfg_rdata[3:0]);
          end
          item_done(CFG);
        end
        OP_POLL: begin
          cfg_polls++;
          if (cfg_rdata[31:1] != '0) fail($sformatf("COMMIT reads %h", cfg_rdata));
          if (cfg_polls == 1 && !cfg_rdata[0]) fail("COMMIT reads 0 straight after the write");
          if (!cfg_rdata[0]) begin
            cfg_polls = 0;
            item_done(CFG);
          end else if (cfg_polls > POLL_LIMIT) begin
            fail("COMMIT handshake never ends");
            cfg_polls = 0;
            item_done(CFG);
          end
        end
        default: item_done(CFG);
      endcase
    end else if (!cfg_busy && !cfg_ack && cfg_started && !in_reset) begin
      // start the next access
      if (stream_due(CFG)) begin
        command = commands[pc[CFG]];
        cfg_busy = 1'b1;
        cfg_req = 1'b1;
        cfg_write = int'(command.op) == OP_WRITE;
        cfg_addr = (int'(command.op) == OP_POLL) ? 16'h0010 :
                   (int'(command.op) == OP_CAPABILITY) ? 16'h0000 : command.a[15:0];
        cfg_wdata = (int'(command.op) == OP_WRITE) ? command.b : $urandom;
      end
    end
    cfg_req_last = cfg_req;
  end

  // RESULT
  task automatic report();
    int cycles_x100;
    int slot;
    $display("FIGURE cycles %0d", cycle);
    if (figure_count > 0) begin
      slot = (lanes > 0) ? 16 / lanes : 16;
      $display("FIGURE lanes %0d", lanes);
      if (figure_count < 2) begin
        fail("too few samples in the sustained part");
      end else begin
        cycles_x100 = ((figure_last - figure_first) * 100 + (figure_count - 1) / 2) / (figure_count - 1);
        $display("FIGURE re_pass_cycles_x100 %0d", cycles_x100);
        if (cycles_x100 > slot * 100) fail($sformatf("throughput %0d/100 cycles per RE pass, slot is %0d", cycles_x100, slot));
      end
      $display("FIGURE latency_cycles %0d", latency_worst);
      if (latency_count == 0) fail("no LLR word was timed");
    end
    $display("checked %0d samples, %0d timed words, worst latency %0d cycles", position[SMP], latency_count, latency_worst);
    if (either_first + either_second > 0) begin
      $display("reads with two allowed values: %0d returned the first, %0d the second", either_first, either_second);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // the whole run's deadline in simulated time, in case a clock stops
  initial begin
    #1ms;
    $display("ERROR: simulated-time watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
