module praxidike_mem_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // macro input registers
  logic        write_select_n;
  logic [8:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_select_n;
  logic [8:0]  read_address_q;
  logic        read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= 1'b1;
      read_select_n <= 1'b1;
      read_pending <= 1'b0;
    end else begin
      write_select_n <= ~write_enable;
      read_select_n <= ~read_enable;
      read_pending <= ~read_select_n;
    end
  end

  // The read address stays on the free clock, because a read enable can settle late in
  // the cycle (the band's issue choice), too late for a gate's enable.
  logic write_input_clk;

  praxidike_clock_gate u_write_input_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_input_clk)
  );

  always_ff @(posedge write_input_clk) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
  end

  // port clocks, only in the cycles that the macro samples a select
  logic write_clk;
  logic read_clk;

  praxidike_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (~write_select_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  praxidike_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (~read_select_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // macro
  logic [31:0] macro_read_data;
  logic [31:0] macro_unused_data;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (write_clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address_q),
    .din0   (write_data_q),
    .dout0  (macro_unused_data),
    .clk1   (read_clk),
    .csb1   (read_select_n),
    .addr1  (read_address_q),
    .dout1  (macro_read_data)
  );

  // read capture
  // The macro drives dout1 after the falling edge, so the capture register takes it
  // straight from the pin and leaves the whole half cycle to the macro.
  logic capture_clk;

  praxidike_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
