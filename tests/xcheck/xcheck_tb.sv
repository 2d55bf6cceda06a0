`timescale 1ns/1ps

module xcheck_tb;
  localparam real CORE_PERIOD_NS = 13.0208;
  localparam real RING_PERIOD_NS = 80.0;
  localparam real RESET_NS = 320.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic chan_tready;
  logic band_tvalid;
  logic [31:0] band_tdata;
  logic [2:0] band_tuser;
  logic band_tlast;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_frame;
  logic [7:0] scan_out;

  // band_tready is held low, so that an output register that only a ready sink would clear keeps its X
  praxidike_smg dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  always #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;

  int cycles = 2000;
  int core_samples;
  int ring_samples;
  int unknown [string];
  realtime first [string];
  bit released;

  task automatic judge(string name, logic [15:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first[name] = $realtime;
        $display("XCHECK %0.1f ns: %s is %b", $realtime, name, value);
      end
      unknown[name]++;
    end
  endtask

  // core outputs at the falling edge of core_clk
  always @(negedge core_clk) begin
    if (released) begin
      judge("chan_tready", 16'(chan_tready));
      judge("band_tvalid", 16'(band_tvalid));
      judge("band_tlast", 16'(band_tlast));
      judge("band_tuser", 16'(band_tuser));
      for (int chain = 0; chain < 8; chain++) begin
        judge($sformatf("scan_out[%0d]", chain), 16'(scan_out[chain]));
      end
      core_samples++;
    end
  end

  // ring outputs at the falling edge of ring_clk
  always @(negedge ring_clk) begin
    if (released) begin
      judge("ring_out_valid", 16'(ring_out_valid));
      judge("ring_out_frame", 16'(ring_out_frame));
      ring_samples++;
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    repeat (cycles) @(posedge core_clk);
    @(negedge core_clk);
    #1;
    foreach (unknown[name]) begin
      $display("XCHECK %s unknown in %0d samples from %0.1f ns", name, unknown[name], first[name]);
    end
    $display("XCHECK %0d core and %0d ring samples after release, %0d outputs unknown", core_samples, ring_samples,
             unknown.num());
    if (unknown.num() != 0 || core_samples < cycles) begin
      $display("XCHECK FAIL");
      $error("unknown control output");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end
endmodule
