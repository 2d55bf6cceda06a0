module praxidike_lane #(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slot control, registered in the sequencer
  input  logic        control_valid,
  input  logic        control_first,
  input  logic        control_last,
  input  logic        control_active,
  input  logic        control_off,
  input  logic [1:0]  control_slot,
  input  logic [3:0]  control_column,
  input  logic [1:0]  control_seq,
  input  logic        control_track,

  // own column bank, port 1
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic        bank_enable,
  output logic [7:0]  bank_address,
  input  logic [31:0] bank_data,

  // broadcast column sample
  input  logic [23:0] broadcast,

  // partial towards the band
  output logic        part_valid,
  output logic [31:0] part_real,
  output logic [31:0] part_imag,
  output logic [8:0]  part_address,
  output logic [1:0]  part_seq,
  output logic        part_track,
  input  logic        part_pop
);

  typedef struct packed {
    logic       off;
    logic [1:0] slot;
    logic [3:0] column;
    logic [1:0] seq;
    logic       track;
  } slot_meta_t;

  typedef struct packed {
    logic [31:0] sum_real;
    logic [31:0] sum_imag;
    logic [8:0]  address;
    logic [1:0]  seq;
    logic        track;
  } partial_t;

  assign bank_enable = read_enable;
  assign bank_address = read_address;

  // control pipeline
  logic       valid_2;
  logic       valid_3;
  logic       valid_4;
  logic       valid_5;
  logic       valid_6;
  logic       first_2;
  logic       first_3;
  logic       first_4;
  logic       first_5;
  logic       last_2;
  logic       last_3;
  logic       last_4;
  logic       last_5;
  logic       last_6;
  slot_meta_t meta_2;
  slot_meta_t meta_3;
  slot_meta_t meta_4;
  slot_meta_t meta_5;
  slot_meta_t meta_6;
  slot_meta_t control_meta;

  assign control_meta.off = control_off;
  assign control_meta.slot = control_slot;
  assign control_meta.column = control_column;
  assign control_meta.seq = control_seq;
  assign control_meta.track = control_track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      first_2 <= 1'b0;
      first_3 <= 1'b0;
      first_4 <= 1'b0;
      first_5 <= 1'b0;
      last_2 <= 1'b0;
      last_3 <= 1'b0;
      last_4 <= 1'b0;
      last_5 <= 1'b0;
      last_6 <= 1'b0;
      meta_6 <= '0;
    end else begin
      valid_2 <= control_valid & control_active;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      first_2 <= control_first;
      first_3 <= first_2;
      first_4 <= first_3;
      first_5 <= first_4;
      last_2 <= control_last;
      last_3 <= last_2;
      last_4 <= last_3;
      last_5 <= last_4;
      last_6 <= last_5 & valid_5;
      if (valid_5 && first_5) begin
        meta_6 <= meta_5;
      end
    end
  end

  // slot data, shifted only while a valid sample is on its way
  logic meta_clk;

  praxidike_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      ((control_valid & control_active) | valid_2 | valid_3 | valid_4),
    .test_enable (scan_en),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_2 <= '0;
      meta_3 <= '0;
      meta_4 <= '0;
      meta_5 <= '0;
    end else begin
      meta_2 <= control_meta;
      meta_3 <= meta_2;
      meta_4 <= meta_3;
      meta_5 <= meta_4;
    end
  end

  // datapath, clock gated while the lane is idle
  // The own sample is registered again beside the multipliers, so the wire from the bank
  // and the multiplier do not share one cycle.
  logic datapath_clk;
  logic datapath_enable;

  assign datapath_enable = valid_3 | valid_4 | valid_5;

  praxidike_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  logic [23:0]        own_q;
  logic [23:0]        broadcast_q;
  logic signed [11:0] own_real;
  logic signed [11:0] own_imag;
  logic signed [11:0] broadcast_real;
  logic signed [11:0] broadcast_imag;
  logic signed [23:0] product_rr;
  logic signed [23:0] product_ii;
  logic signed [23:0] product_ri;
  logic signed [23:0] product_ir;
  logic signed [31:0] accumulator_real;
  logic signed [31:0] accumulator_imag;
  logic signed [31:0] step_real;
  logic signed [31:0] step_imag;

  assign own_real = own_q[23:12];
  assign own_imag = own_q[11:0];
  assign broadcast_real = broadcast_q[23:12];
  assign broadcast_imag = broadcast_q[11:0];

  // own sample and this lane's broadcast copy
  always_ff @(posedge datapath_clk) begin
    own_q <= bank_data[23:0];
    broadcast_q <= broadcast;
  end

  // products of conj(own) and broadcast
  always_ff @(posedge datapath_clk) begin
    product_rr <= own_real * broadcast_real;
    product_ii <= own_imag * broadcast_imag;
    product_ri <= own_real * broadcast_imag;
    product_ir <= own_imag * broadcast_real;
  end

  // accumulate
  assign step_real = 32'(product_rr) + 32'(product_ii);
  assign step_imag = 32'(product_ri) - 32'(product_ir);

  always_ff @(posedge datapath_clk) begin
    if (first_5) begin
      accumulator_real <= step_real;
      accumulator_imag <= step_imag;
    end else begin
      accumulator_real <= accumulator_real + step_real;
      accumulator_imag <= accumulator_imag + step_imag;
    end
  end

  // two-entry holding
  logic       push;
  logic [1:0] held;
  logic       write_pointer;
  logic       read_pointer;
  logic [3:0] row;
  partial_t   incoming;
  partial_t   entry_0;
  partial_t   entry_1;
  partial_t   head;

  assign push = valid_6 & last_6;
  assign row = 4'(meta_6.slot * LANES + INDEX);
  assign incoming.sum_real = accumulator_real;
  assign incoming.sum_imag = accumulator_imag;
  assign incoming.address = {meta_6.off, row, meta_6.column};
  assign incoming.seq = meta_6.seq;
  assign incoming.track = meta_6.track;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      held <= held + 2'(push) - 2'(part_pop);
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (part_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  logic entry_0_clk;
  logic entry_1_clk;

  praxidike_clock_gate u_entry_0_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_0_clk)
  );

  praxidike_clock_gate u_entry_1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0 <= incoming;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1 <= incoming;
  end

  assign head = read_pointer ? entry_1 : entry_0;

  assign part_valid = held != 2'd0;
  assign part_real = head.sum_real;
  assign part_imag = head.sum_imag;
  assign part_address = head.address;
  assign part_seq = head.seq;
  assign part_track = head.track;

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && held == 2'd2 && !part_pop))
        else $error("lane %0d: partial pushed into a full holding", INDEX);
      assert (!(part_pop && held == 2'd0))
        else $error("lane %0d: pop of an empty holding", INDEX);
    end
  end

endmodule
