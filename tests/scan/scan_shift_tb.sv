`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam real HALF_NS = 25.0;
  localparam int SHOWN = 4;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_frame;
  logic chan_tready;
  logic band_tvalid;
  logic [31:0] band_tdata;
  logic [2:0] band_tuser;
  logic band_tlast;

  praxidike_smg dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .chan_tvalid    (1'b0),
    .chan_tready    (chan_tready),
    .chan_tdata     (24'h0),
    .chan_tuser     (4'h0),
    .chan_tlast     (1'b0),
    .band_tvalid    (band_tvalid),
    .band_tready    (1'b0),
    .band_tdata     (band_tdata),
    .band_tuser     (band_tuser),
    .band_tlast     (band_tlast),
    .slot_strobe    (1'b0),
    .ring_in_data   (8'h0),
    .ring_in_valid  (1'b0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic [CHAINS-1:0] stream [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int length [CHAINS];
  int cycles;
  logic [CHAINS-1:0] invert;
  string path;

  initial begin
    bit failed;

    if (!$value$plusargs("streams=%s", path) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("invert=%h", invert)) begin
      $display("SCAN FAIL missing plusargs");
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(path, stream, 0, cycles - 1);

    // shift with both clocks in phase, sampling and driving in the low phase
    for (int cycle = 0; cycle < cycles; cycle++) begin
      seen[cycle] = scan_out;
      scan_in = stream[cycle];
      #(HALF_NS / 2);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_NS);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      #(HALF_NS / 2);
    end

    // compare each chain after its own length
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int wrong;
      int unknown;

      first_known = -1;
      wrong = 0;
      unknown = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic got;
        logic want;

        got = seen[cycle][chain];
        if (first_known < 0 && !$isunknown(got)) first_known = cycle;
        if (cycle < length[chain]) continue;
        want = stream[cycle - length[chain]][chain] ^ invert[chain];
        if ($isunknown(got)) begin
          if (unknown < SHOWN) $display("SCAN chain %0d cycle %0d: %b out, %b shifted in", chain, cycle, got, want);
          unknown++;
        end else if (got !== want) begin
          if (wrong < SHOWN) $display("SCAN chain %0d cycle %0d: %b out, %b shifted in", chain, cycle, got, want);
          wrong++;
        end
      end
      $display("SCAN chain %0d: length %0d, first known output at cycle %s, %0d compared, %0d wrong, %0d unknown",
               chain, length[chain], first_known < 0 ? "none" : $sformatf("%0d", first_known),
               cycles - length[chain], wrong, unknown);
      if (wrong != 0 || unknown != 0 || first_known != length[chain] || cycles - length[chain] < 64) failed = 1'b1;
    end

    if (failed) begin
      $display("SCAN FAIL");
      $error("scan shift mismatch");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end
endmodule
