`timescale 1ns/1ps

// Shifts pseudo-random bits through the eight scan chains of the gate-level netlist and traces both ends.
module tb_scan_shift;

  logic shift_clock;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [31:0] state [8];
  int cycles;
  int trace;
  string trace_path;

  // Both clock ports carry the shift clock, as in mode shift.
  mdet dut (
    .core_clk   (shift_clock),
    .core_rst_n (1'b1),
    .cfg_clk    (shift_clock),
    .cfg_rst_n  (1'b1),
    .smp_valid  (1'b0),
    .smp_ready  (),
    .smp_data   (96'd0),
    .smp_tag    (16'd0),
    .chn_valid  (1'b0),
    .chn_ready  (),
    .chn_data   (128'd0),
    .chn_tag    (16'd0),
    .pri_valid  (1'b0),
    .pri_ready  (),
    .pri_data   (64'd0),
    .pri_tag    (16'd0),
    .llr_valid  (),
    .llr_ready  (1'b0),
    .llr_data   (),
    .llr_tag    (),
    .cfg_req    (1'b0),
    .cfg_ack    (),
    .cfg_write  (1'b0),
    .cfg_addr   (16'd0),
    .cfg_wdata  (32'd0),
    .cfg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_path)) begin
      $display("ERROR: +cycles and +trace are needed");
      $fatal(1);
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $display("ERROR: cannot write %s", trace_path);
      $fatal(1);
    end

    // SEEDS
    for (int chain = 0; chain < 8; chain++)
      state[chain] = 32'h2545f491 * (chain + 1);
    shift_clock = 1'b0;
    scan_in = 8'd0;

    // SHIFT
    // scan_out is traced just before each rising edge, so a chain of N flops
    // returns the bit applied N lines earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      #5;
      $fwrite(trace, "%02x %02x\n", scan_in, scan_out);
      shift_clock = 1'b1;
      #5;
      shift_clock = 1'b0;
    end
    $fclose(trace);
    $finish;
  end

endmodule
