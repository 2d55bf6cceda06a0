module praxidike_mem_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // macro input registers
  logic        port0_select_n;
  logic        port0_write_n;
  logic [7:0]  port0_address_q;
  logic [31:0] port0_write_data_q;
  logic        port1_select_n;
  logic [7:0]  port1_address_q;
  logic        port0_read_pending;
  logic        port1_read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port0_select_n <= 1'b1;
      port0_write_n <= 1'b1;
      port1_select_n <= 1'b1;
      port0_read_pending <= 1'b0;
      port1_read_pending <= 1'b0;
    end else begin
      port0_select_n <= ~port0_enable;
      port0_write_n <= ~port0_write;
      port1_select_n <= ~port1_enable;
      port0_read_pending <= ~port0_select_n & port0_write_n;
      port1_read_pending <= ~port1_select_n;
    end
  end

  // The read address stays on the free clock, because a read enable can settle late in
  // the cycle (the band's issue choice), too late for a gate's enable.
  logic port0_input_clk;

  praxidike_clock_gate u_port0_input_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clk   (port0_input_clk)
  );

  always_ff @(posedge port0_input_clk) begin
    port0_address_q <= port0_address;
    port0_write_data_q <= port0_write_data;
  end

  always_ff @(posedge clk) begin
    port1_address_q <= port1_address;
  end

  // port clocks, only in the cycles that the macro samples a select
  logic port0_clk;
  logic port1_clk;

  praxidike_clock_gate u_port0_clock_gate (
    .clk         (clk),
    .enable      (~port0_select_n),
    .test_enable (scan_en),
    .gated_clk   (port0_clk)
  );

  praxidike_clock_gate u_port1_clock_gate (
    .clk         (clk),
    .enable      (~port1_select_n),
    .test_enable (scan_en),
    .gated_clk   (port1_clk)
  );

  // macro
  logic [31:0] macro_port0_data;
  logic [31:0] macro_port1_data;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'hf),
    .addr0  (port0_address_q),
    .din0   (port0_write_data_q),
    .dout0  (macro_port0_data),
    .clk1   (port1_clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address_q),
    .dout1  (macro_port1_data)
  );

  // read capture, straight from the pins after the falling edge
  logic port0_capture_clk;
  logic port1_capture_clk;

  praxidike_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_read_pending),
    .test_enable (scan_en),
    .gated_clk   (port0_capture_clk)
  );

  praxidike_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_read_pending),
    .test_enable (scan_en),
    .gated_clk   (port1_capture_clk)
  );

  always_ff @(posedge port0_capture_clk) begin
    port0_read_data <= macro_port0_data;
  end

  always_ff @(posedge port1_capture_clk) begin
    port1_read_data <= macro_port1_data;
  end

endmodule
