module praxidike_band #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // lane partials
  input  logic [LANES-1:0]       part_valid,
  input  logic [LANES-1:0][31:0] part_real,
  input  logic [LANES-1:0][31:0] part_imag,
  input  logic [LANES-1:0][8:0]  part_address,
  input  logic [LANES-1:0][1:0]  part_seq,
  input  logic [LANES-1:0]       part_track,
  output logic [LANES-1:0]       part_pop,

  // carrier table, written when a carrier's last antenna starts
  input  logic                   table_write,
  input  logic [1:0]             table_seq,
  input  logic [3:0]             table_users,
  input  logic                   table_carrier,

  // abandoned carrier
  input  logic                   abandon,
  input  logic [1:0]             abandon_seq,
  output logic [1:0]             free_seq,
  output logic                   kill_active,

  // readout
  input  logic                   readout_valid,
  input  logic [8:0]             readout_address,
  input  logic [7:0]             readout_tag,
  input  logic                   readout_block_end,
  input  logic                   readout_carrier_end,
  output logic                   readout_ready,
  output logic [3:0]             readout_users,
  output logic                   readout_carrier,
  output logic                   read_valid,
  output logic [31:0]            read_real,
  output logic [31:0]            read_imag,
  output logic [7:0]             read_tag,

  // block exponents
  output logic [1:0]             block_ready,
  output logic [1:0][4:0]        block_exponent,
  input  logic [1:0]             block_taken,

  // band memories
  output logic                   memory_read_enable,
  output logic [8:0]             memory_read_address,
  input  logic [31:0]            memory_read_real,
  input  logic [31:0]            memory_read_imag,
  output logic                   memory_write_enable,
  output logic [8:0]             memory_write_address,
  output logic [31:0]            memory_write_real,
  output logic [31:0]            memory_write_imag
);

  localparam logic [1:0] OP_UPDATE = 2'd0;
  localparam logic [1:0] OP_READCLEAR = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  typedef struct packed {
    logic [1:0]  op;
    logic [8:0]  address;
    logic [31:0] data_real;
    logic [31:0] data_imag;
    logic [1:0]  seq;
    logic        track;
  } operation_t;

  typedef struct packed {
    logic [3:0] users;
    logic       carrier;
    logic [7:0] main_total;
    logic [8:0] off_total;
  } carrier_entry_t;

  function automatic logic [4:0] exponent_of(input logic signed [31:0] largest,
                                             input logic signed [31:0] smallest);
    logic signed [33:0] limit_high;
    logic signed [33:0] limit_low;
    exponent_of = 5'd17;
    for (int s = 17; s >= 0; s--) begin
      if (s == 0) begin
        limit_high = 34'sd32767;
        limit_low = -34'sd32768;
      end else begin
        limit_high = (34'sd65535 <<< (s - 1)) - 34'sd1;
        limit_low = -(34'sd65537 <<< (s - 1));
      end
      if (34'(largest) <= limit_high && 34'(smallest) >= limit_low) begin
        exponent_of = 5'(s);
      end
    end
  endfunction

  // carrier table
  carrier_entry_t carrier_table [2];
  logic [4:0]     table_count;
  logic [9:0]     table_pairs;

  assign table_count = 5'(table_users) + 5'd1;
  assign table_pairs = 10'(table_count) * 10'(table_count + 5'd1);

  logic table_clk;

  praxidike_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_table[0] <= '0;
      carrier_table[1] <= '0;
    end else begin
      carrier_table[table_seq[0]].users <= table_users;
      carrier_table[table_seq[0]].carrier <= table_carrier;
      carrier_table[table_seq[0]].main_total <= table_pairs[8:1];
      carrier_table[table_seq[0]].off_total <= 9'(table_count * table_count);
    end
  end

  assign readout_users = carrier_table[free_seq[0]].users;
  assign readout_carrier = carrier_table[free_seq[0]].carrier;

  // clear, readout order and abandon state
  logic       clearing;
  logic [8:0] clear_address;
  logic [1:0] kill_seq;
  logic [9:0] readout_pointer;
  logic [1:0] gated_seq;
  logic       clear_start;
  logic       clear_finish;

  assign gated_seq = free_seq + 2'd1;
  assign clear_start = kill_active & ~clearing & (free_seq == kill_seq);
  assign clear_finish = clearing & (clear_address == 9'd511);

  // issue choice
  logic [LANES-1:0] dead;
  logic [LANES-1:0] allowed;
  logic             update_any;
  logic [$clog2(LANES)-1:0] pick;
  logic             issue_valid;
  operation_t       issue;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dead[l] = part_valid[l] & kill_active & (part_seq[l] == kill_seq);
      allowed[l] = part_valid[l] & ~dead[l] & ~clearing
                   & ((part_seq[l] == free_seq)
                      | ((part_seq[l] == gated_seq) & ~kill_active
                         & ({1'b0, part_address[l]} < readout_pointer)));
    end
  end

  always_comb begin
    pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (allowed[l]) begin
        pick = l[$clog2(LANES)-1:0];
      end
    end
  end

  assign update_any = |allowed;
  assign readout_ready = ~clearing & ~update_any;

  always_comb begin
    issue_valid = 1'b0;
    issue.op = OP_UPDATE;
    issue.address = part_address[pick];
    issue.data_real = part_real[pick];
    issue.data_imag = part_imag[pick];
    issue.seq = part_seq[pick];
    issue.track = part_track[pick];
    if (clearing) begin
      issue_valid = 1'b1;
      issue.op = OP_CLEAR;
      issue.address = clear_address;
      issue.track = 1'b0;
    end else if (update_any) begin
      issue_valid = 1'b1;
    end else if (readout_valid) begin
      issue_valid = 1'b1;
      issue.op = OP_READCLEAR;
      issue.address = readout_address;
      issue.data_real = {24'h0, readout_tag};
      issue.track = 1'b0;
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      part_pop[l] = dead[l] | (update_any & ~clearing & (32'(pick) == l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
      kill_active <= 1'b0;
      kill_seq <= '0;
      free_seq <= '0;
      readout_pointer <= '0;
    end else begin
      if (clearing) begin
        clear_address <= clear_address + 9'd1;
      end
      if (clear_start) begin
        clearing <= 1'b1;
        clear_address <= '0;
      end else if (clear_finish) begin
        clearing <= 1'b0;
        if (kill_active) begin
          kill_active <= 1'b0;
          free_seq <= kill_seq + 2'd1;
          readout_pointer <= '0;
        end
      end
      if (abandon) begin
        kill_active <= 1'b1;
        kill_seq <= abandon_seq;
      end
      if (readout_ready && readout_valid) begin
        if (readout_carrier_end) begin
          free_seq <= free_seq + 2'd1;
          readout_pointer <= '0;
        end else if (readout_block_end) begin
          readout_pointer <= 10'd256;
        end else begin
          readout_pointer <= {1'b0, readout_address} + 10'd1;
        end
      end
    end
  end

  // A, B (macro read) and R stages
  logic       a_valid;
  logic       b_valid;
  logic       r_valid;
  operation_t a_op;
  operation_t b_op;
  operation_t r_op;
  logic       r_match_w;
  logic       r_match_first;
  logic       r_match_second;

  // W stage and the two words written at the last two edges
  logic        w_valid;
  logic [8:0]  w_address;
  logic [31:0] w_real;
  logic [31:0] w_imag;
  logic        w_track;
  logic        w_seq;
  logic        first_valid;
  logic [8:0]  first_address;
  logic [31:0] first_real;
  logic [31:0] first_imag;
  logic [31:0] second_real;
  logic [31:0] second_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
      r_match_w <= 1'b0;
      r_match_first <= 1'b0;
      r_match_second <= 1'b0;
    end else begin
      a_valid <= issue_valid;
      b_valid <= a_valid;
      r_valid <= b_valid;
      r_match_w <= b_valid & r_valid & (b_op.address == r_op.address);
      r_match_first <= b_valid & w_valid & (b_op.address == w_address);
      r_match_second <= b_valid & first_valid & (b_op.address == first_address);
    end
  end

  // The A stage stays on the free clock, because issue_valid settles too late for a
  // gate's enable. Later stages load only behind a valid operation.
  logic b_clk;
  logic r_clk;

  praxidike_clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_valid),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  praxidike_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (b_valid),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge clk) begin
    a_op <= issue;
  end

  always_ff @(posedge b_clk) begin
    b_op <= a_op;
  end

  always_ff @(posedge r_clk) begin
    r_op <= b_op;
  end

  assign memory_read_enable = issue_valid & (issue.op != OP_CLEAR);
  assign memory_read_address = issue.address;

  // S stage: same-address bypass, newest first, then the complex add
  logic [31:0] old_real;
  logic [31:0] old_imag;
  logic [31:0] sum_real;
  logic [31:0] sum_imag;
  logic [31:0] result_real;
  logic [31:0] result_imag;
  logic        r_update;

  always_comb begin
    if (r_match_w) begin
      old_real = w_real;
      old_imag = w_imag;
    end else if (r_match_first) begin
      old_real = first_real;
      old_imag = first_imag;
    end else if (r_match_second) begin
      old_real = second_real;
      old_imag = second_imag;
    end else begin
      old_real = memory_read_real;
      old_imag = memory_read_imag;
    end
  end

  assign r_update = r_op.op == OP_UPDATE;
  assign sum_real = old_real + r_op.data_real;
  assign sum_imag = old_imag + r_op.data_imag;
  assign result_real = r_update ? sum_real : 32'h0;
  assign result_imag = r_update ? sum_imag : 32'h0;

  assign memory_write_enable = r_valid;
  assign memory_write_address = r_op.address;
  assign memory_write_real = result_real;
  assign memory_write_imag = result_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_track <= 1'b0;
      first_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      w_valid <= r_valid;
      w_track <= r_valid & r_update & r_op.track;
      first_valid <= w_valid;
      read_valid <= r_valid & (r_op.op == OP_READCLEAR);
    end
  end

  // written words, each stage loaded only behind a valid one
  // A bypass word is read only while its valid bit is set, so it may hold a stale value.
  logic w_clk;
  logic first_clk;
  logic second_clk;
  logic read_clk;

  praxidike_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  praxidike_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (w_valid),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  praxidike_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  praxidike_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (r_valid & (r_op.op == OP_READCLEAR)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge w_clk) begin
    w_address <= r_op.address;
    w_real <= result_real;
    w_imag <= result_imag;
    w_seq <= r_op.seq[0];
  end

  always_ff @(posedge first_clk) begin
    first_address <= w_address;
    first_real <= w_real;
    first_imag <= w_imag;
  end

  always_ff @(posedge second_clk) begin
    second_real <= first_real;
    second_imag <= first_imag;
  end

  always_ff @(posedge read_clk) begin
    read_real <= old_real;
    read_imag <= old_imag;
    read_tag <= r_op.data_real[7:0];
  end

  // block maxima on the last antenna
  logic               x_valid;
  logic               x_block;
  logic               x_seq;
  logic signed [31:0] x_largest;
  logic signed [31:0] x_smallest;
  logic signed [31:0] w_signed_real;
  logic signed [31:0] w_signed_imag;

  assign w_signed_real = w_real;
  assign w_signed_imag = w_imag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= w_valid & w_track;
    end
  end

  logic x_clk;

  praxidike_clock_gate u_x_gate (
    .clk         (clk),
    .enable      (w_valid & w_track),
    .test_enable (scan_en),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_block <= w_address[8];
    x_seq <= w_seq;
    x_largest <= (w_signed_real > w_signed_imag) ? w_signed_real : w_signed_imag;
    x_smallest <= (w_signed_real < w_signed_imag) ? w_signed_real : w_signed_imag;
  end

  logic signed [31:0]      block_largest [2];
  logic signed [31:0]      block_smallest [2];
  logic [1:0][8:0]         block_count;
  logic [1:0]              block_done;
  logic [1:0][8:0]         block_total;

  assign block_total[0] = {1'b0, carrier_table[x_seq].main_total};
  assign block_total[1] = carrier_table[x_seq].off_total;

  for (genvar b = 0; b < 2; b++) begin : g_block
    logic hit;
    logic restart;
    logic extreme_clk;

    assign hit = x_valid & (x_block == b);
    assign restart = block_taken[b] | clear_start;

    praxidike_clock_gate u_gate (
      .clk         (clk),
      .enable      (restart | hit),
      .test_enable (scan_en),
      .gated_clk   (extreme_clk)
    );

    always_ff @(posedge extreme_clk or negedge rst_n) begin
      if (!rst_n) begin
        block_largest[b] <= 32'sh8000_0000;
        block_smallest[b] <= 32'sh7fff_ffff;
        block_count[b] <= '0;
        block_done[b] <= 1'b0;
      end else begin
        if (restart) begin
          block_largest[b] <= 32'sh8000_0000;
          block_smallest[b] <= 32'sh7fff_ffff;
          block_count[b] <= '0;
          block_done[b] <= 1'b0;
        end else if (hit) begin
          if (x_largest > block_largest[b]) begin
            block_largest[b] <= x_largest;
          end
          if (x_smallest < block_smallest[b]) begin
            block_smallest[b] <= x_smallest;
          end
          block_count[b] <= block_count[b] + 9'd1;
          if (block_count[b] + 9'd1 == block_total[b]) begin
            block_done[b] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        block_ready[b] <= 1'b0;
        block_exponent[b] <= '0;
      end else begin
        block_ready[b] <= block_done[b] & ~restart;
        block_exponent[b] <= exponent_of(block_largest[b], block_smallest[b]);
      end
    end
  end

  // checks
  logic collision;

  assign collision = a_valid & (a_op.op != OP_CLEAR) & w_valid & (a_op.address == w_address);

  // a read sampled on the edge that writes its address must take the bypass
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(collision, 2) |-> (r_match_w | r_match_first | r_match_second))
    else $error("band: read met a write of its address without a bypass");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(abandon && kill_active))
    else $error("band: second abandon while a clear is pending");

  assert property (@(posedge clk) disable iff (!rst_n)
    !(x_valid && block_taken[x_block]))
    else $error("band: block taken while its last antenna is still tracked");

  cover property (@(posedge clk) disable iff (!rst_n) r_valid && r_match_w);
  cover property (@(posedge clk) disable iff (!rst_n) r_valid && !r_match_w && r_match_first);
  cover property (@(posedge clk) disable iff (!rst_n) r_valid && !r_match_w && !r_match_first && r_match_second);

endmodule
