`timescale 1ns/1ps

module praxidike_smg_tb_protocol (
  input logic core_clk,
  input logic core_rst_n,
  input logic ring_clk,
  input logic ring_rst_n,
  input logic chan_tready,
  input logic band_tvalid,
  input logic band_tready,
  input logic [31:0] band_tdata,
  input logic [2:0] band_tuser,
  input logic band_tlast,
  input logic [7:0] ring_out_data,
  input logic ring_out_valid,
  input logic ring_out_frame,
  output int violations
);

  bit core_armed = 0;
  bit ring_armed = 0;
  bit core_reset_between = 0;
  bit ready_at_edge = 0;
  bit waiting = 0;
  bit band_unused = 0;
  logic [35:0] waiting_beat = '0;

  initial violations = 0;

  function automatic void violation(string message);
    violations++;
    $display("BENCH FAIL protocol: %s (time %0t)", message, $realtime);
    $error("protocol check failed");
  endfunction

  always @(negedge core_rst_n) begin
    core_armed = 1;
    core_reset_between = 1;
    band_unused = 1;
  end

  always @(negedge ring_rst_n)
    ring_armed = 1;

  always @(posedge core_clk)
    ready_at_edge = (band_tready === 1'b1);

  // core side
  always @(negedge core_clk) begin
    if (core_armed) begin
      if ($isunknown(chan_tready) || $isunknown(band_tvalid))
        violation("chan_tready or band_tvalid unknown after reset");
      if (band_tvalid === 1'b1 && ($isunknown(band_tdata) || $isunknown(band_tuser) || $isunknown(band_tlast)))
        violation("band beat unknown while band_tvalid is high");
      if (core_rst_n === 1'b0 && (chan_tready !== 1'b0 || band_tvalid !== 1'b0))
        violation("chan_tready or band_tvalid high while the core is in reset");
    end

    // band outputs stay 0 from core reset until the first beat
    if (band_unused) begin
      if (band_tvalid === 1'b1)
        band_unused = 0;
      else if (band_tdata !== '0 || band_tuser !== '0 || band_tlast !== 1'b0)
        violation("band_tdata, band_tuser or band_tlast not 0 between core reset and the first band beat");
    end

    if (core_rst_n === 1'b1 && !core_reset_between && waiting && !ready_at_edge) begin
      if (band_tvalid !== 1'b1)
        violation("band_tvalid fell before band_tready");
      else if ({band_tuser, band_tlast, band_tdata} !== waiting_beat)
        violation("band beat changed while waiting for band_tready");
    end

    waiting = (core_rst_n === 1'b1) && (band_tvalid === 1'b1);
    waiting_beat = {band_tuser, band_tlast, band_tdata};
    if (core_rst_n === 1'b1)
      core_reset_between = 0;
  end

  // ring side
  always @(negedge ring_clk) begin
    if (ring_armed) begin
      if ($isunknown(ring_out_valid) || $isunknown(ring_out_frame))
        violation("ring_out_valid or ring_out_frame unknown after reset");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        violation("ring_out_data unknown while ring_out_valid is high");
      if (ring_rst_n === 1'b0 && (ring_out_valid !== 1'b0 || ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
        violation("ring output active while the ring node is in reset");
    end
  end

endmodule
