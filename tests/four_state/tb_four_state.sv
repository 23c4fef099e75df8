`timescale 1ns/1ps

// Four-state run of MDET with traffic on every port, judging that no control output is unknown after reset.
module tb_four_state;

  localparam int CHECK_CYCLES = 1000;     // core cycles judged after both resets end
  localparam int SUBCARRIERS = 48;        // loaded into bank 0, each with a pass-0 symbol-0 RE
  localparam int ITERATED = 24;           // REs sent again in pass 1 with priors
  localparam int MIN_LLR_WORDS = SUBCARRIERS + ITERATED;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic [95:0] smp_data = '0;
  logic [15:0] smp_tag = '0;
  logic chn_valid = 1'b0;
  logic chn_ready;
  logic [127:0] chn_data = '0;
  logic [15:0] chn_tag = '0;
  logic pri_valid = 1'b0;
  logic pri_ready;
  logic [63:0] pri_data = '0;
  logic [15:0] pri_tag = '0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic [95:0] llr_data;
  logic [15:0] llr_tag;
  logic cfg_req = 1'b0;
  logic cfg_ack;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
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

  always #0.4715 core_clk = ~core_clk;
  always #2.0 cfg_clk = ~cfg_clk;

  // RESETS
  // Each synchronized reset ends two edges after its pin rises.
  int core_cycle = 0;
  int cfg_cycle = 0;
  bit core_out_of_reset = 1'b0;
  bit cfg_out_of_reset = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == 8)
      core_rst_n <= 1'b1;
    if (core_cycle == 11)
      core_out_of_reset <= 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_cycle == 5)
      cfg_rst_n <= 1'b1;
    if (cfg_cycle == 8)
      cfg_out_of_reset <= 1'b1;
  end

  wire checking = core_out_of_reset && cfg_out_of_reset;

  // STIMULUS DATA
  // Small channel and sample values keep the arithmetic away from saturation.
  function automatic logic [11:0] level(input int seed);
    return 12'(((seed * 37 + 11) % 401) - 200);
  endfunction

  function automatic logic [127:0] channel_beat(input int subcarrier, input int beat);
    logic [127:0] word;
    for (int part = 0; part < 128; part += 12)
      word[part +: 12] = level(subcarrier * 384 + beat * 128 + part);
    return word;
  endfunction

  function automatic logic [95:0] sample_word(input int index);
    logic [95:0] word;
    for (int part = 0; part < 96; part += 12)
      word[part +: 12] = level(index * 96 + part + 5);
    return word;
  endfunction

  // CHANNEL PORT
  int beats_sent = 0;
  int next_beat;

  always @(posedge core_clk) begin
    next_beat = beats_sent + (chn_valid && chn_ready);
    beats_sent <= next_beat;
    if (!core_out_of_reset || next_beat == 3 * SUBCARRIERS) begin
      chn_valid <= 1'b0;
    end else if (!chn_valid || chn_ready) begin
      chn_valid <= 1'b1;
      chn_tag <= {1'b0, 6'd0, 2'(next_beat % 3), 7'(next_beat / 3)};
      chn_data <= channel_beat(next_beat / 3, next_beat % 3);
    end
  end

  // SAMPLE PORT
  // Pass 0 sends symbol 0 of each loaded subcarrier in RE order, then pass 1 repeats the
  // first REs, whose priors follow their pass-0 samples.
  int samples_sent = 0;
  int next_sample;

  function automatic logic [15:0] sample_tag(input int number);
    if (number < SUBCARRIERS)
      return {1'b0, 4'd0, 11'(number)};
    return {1'b0, 4'd1, 11'(number - SUBCARRIERS)};
  endfunction

  always @(posedge core_clk) begin
    next_sample = samples_sent + (smp_valid && smp_ready);
    samples_sent <= next_sample;
    if (!core_out_of_reset || next_sample == SUBCARRIERS + ITERATED) begin
      smp_valid <= 1'b0;
    end else if (!smp_valid || smp_ready) begin
      smp_valid <= 1'b1;
      smp_tag <= sample_tag(next_sample);
      smp_data <= sample_word(next_sample);
    end
  end

  // PRIOR PORT
  int priors_sent = 0;
  int next_prior;

  always @(posedge core_clk) begin
    next_prior = priors_sent + (pri_valid && pri_ready);
    priors_sent <= next_prior;
    if (!core_out_of_reset || next_prior == ITERATED) begin
      pri_valid <= 1'b0;
    end else if ((!pri_valid || pri_ready) && samples_sent >= SUBCARRIERS) begin
      pri_valid <= 1'b1;
      pri_tag <= {1'b0, 4'd1, 11'(next_prior)};
      pri_data <= {16{4'(next_prior * 5 + 3)}};
    end
  end

  // LLR PORT
  int llr_words = 0;

  always @(posedge core_clk) begin
    if (llr_valid && llr_ready)
      llr_words <= llr_words + 1;
    llr_ready <= core_out_of_reset && (core_cycle % 97) > 12;
  end

  // REGISTER PORT
  int accesses = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    @(posedge cfg_clk);
    cfg_req <= 1'b1;
    cfg_write <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b1);
    cfg_req <= 1'b0;
    do @(posedge cfg_clk); while (cfg_ack !== 1'b0);
    accesses++;
  endtask

  initial begin
    wait (cfg_out_of_reset && core_out_of_reset);
    access(1'b1, 16'h0004, 32'd2);
    access(1'b1, 16'h0008, 32'd40);
    access(1'b1, 16'h000C, 32'd4096);
    access(1'b1, 16'h0010, 32'd1);
    for (int poll = 0; poll < 4; poll++)
      access(1'b0, 16'h0010, 32'd0);
    for (int address = 0; address <= 16'h1C; address += 4)
      access(1'b0, 16'(address), 32'd0);
  end

  // CHECKS
  // Every control output is judged at each edge of its own clock once both resets
  // have ended. X and Z both make the reduction unknown.
  int unknown_core[5];
  int unknown_cfg = 0;
  int unknown_words = 0;
  int judged_core = 0;
  int judged_cfg = 0;
  string names[5] = '{"smp_ready", "chn_ready", "pri_ready", "llr_valid", "llr_tag"};
  logic [15:0] core_outputs[5];

  always @(posedge core_clk) begin
    core_outputs[0] = {15'd0, smp_ready};
    core_outputs[1] = {15'd0, chn_ready};
    core_outputs[2] = {15'd0, pri_ready};
    core_outputs[3] = {15'd0, llr_valid};
    core_outputs[4] = llr_tag;
    if (checking) begin
      judged_core <= judged_core + 1;
      for (int output_index = 0; output_index < 5; output_index++)
        if (^core_outputs[output_index] === 1'bx) begin
          if (unknown_core[output_index] == 0)
            $display("ERROR: %s is %b at core cycle %0d", names[output_index], core_outputs[output_index], core_cycle);
          unknown_core[output_index]++;
        end
      if (llr_valid === 1'b1 && llr_ready === 1'b1 && ^llr_data === 1'bx) begin
        if (unknown_words == 0)
          $display("ERROR: llr_data is %h in the word of tag %h", llr_data, llr_tag);
        unknown_words++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      judged_cfg <= judged_cfg + 1;
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        if (unknown_cfg == 0)
          $display("ERROR: cfg_ack is %b at cfg cycle %0d", cfg_ack, cfg_cycle);
        unknown_cfg++;
      end
    end
  end

  // VERDICT
  initial begin
    int failures;
    failures = 0;
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    for (int output_index = 0; output_index < 5; output_index++) begin
      $display("%-5s %-22s unknown in %0d of %0d core cycles", unknown_core[output_index] ? "FAIL" : "PASS",
               names[output_index], unknown_core[output_index], judged_core);
      if (unknown_core[output_index])
        failures++;
    end
    $display("%-5s %-22s unknown in %0d of %0d cfg cycles", unknown_cfg ? "FAIL" : "PASS", "cfg_ack",
             unknown_cfg, judged_cfg);
    if (unknown_cfg)
      failures++;
    $display("%-5s %-22s unknown in %0d of %0d LLR words", (unknown_words || llr_words == 0) ? "FAIL" : "PASS",
             "llr_data", unknown_words, llr_words);
    if (unknown_words || llr_words == 0)
      failures++;
    if (beats_sent == 3 * SUBCARRIERS && samples_sent == SUBCARRIERS + ITERATED && priors_sent == ITERATED &&
        llr_words >= MIN_LLR_WORDS && accesses == 16)
      $display("PASS  %-22s %0d beats, %0d samples, %0d priors, %0d LLR words, %0d register accesses", "traffic",
               beats_sent, samples_sent, priors_sent, llr_words, accesses);
    else begin
      $display("FAIL  %-22s %0d of %0d beats, %0d of %0d samples, %0d of %0d priors, %0d of %0d LLR words, %0d of 16 register accesses",
               "traffic", beats_sent, 3 * SUBCARRIERS, samples_sent, SUBCARRIERS + ITERATED, priors_sent, ITERATED,
               llr_words, MIN_LLR_WORDS, accesses);
      failures++;
    end
    if (failures)
      $display("FOUR-STATE FAIL");
    else
      $display("FOUR-STATE PASS");
    $finish;
  end

endmodule
