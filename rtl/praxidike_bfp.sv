module praxidike_bfp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // finished blocks
  input  logic [1:0]      block_ready,
  input  logic [1:0][4:0] block_exponent,
  output logic [1:0]      block_taken,
  input  logic [3:0]      readout_users,
  input  logic            readout_carrier,

  // read-clear requests and their data
  output logic            readout_valid,
  output logic [8:0]      readout_address,
  output logic [7:0]      readout_tag,
  output logic            readout_block_end,
  output logic            readout_carrier_end,
  input  logic            readout_ready,
  input  logic            read_valid,
  input  logic [31:0]     read_real,
  input  logic [31:0]     read_imag,
  input  logic [7:0]      read_tag,

  // band stream
  output logic            band_tvalid,
  input  logic            band_tready,
  output logic [31:0]     band_tdata,
  output logic [2:0]      band_tuser,
  output logic            band_tlast
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  user;
    logic        last;
  } beat_t;

  // credit for the queue, counting read-clears still in flight
  logic [3:0] queued;
  logic [3:0] in_flight;
  logic       space;
  logic       push;
  logic       pop;
  beat_t      push_beat;

  assign space = (5'(queued) + 5'(in_flight)) < 5'(DEPTH);

  // walk of one carrier's blocks
  logic       issuing;
  logic       block;
  logic [3:0] users;
  logic       carrier;
  logic [4:0] exponent;
  logic [3:0] row;
  logic [3:0] column;
  logic       block_last;
  logic       exponent_push;
  logic       request_taken;

  assign exponent_push = ~issuing & block_ready[block] & (in_flight == 4'd0) & space;
  assign block_last = (row == users) & (column == users);
  assign readout_valid = issuing & space;
  assign readout_address = {block, row, column};
  assign readout_tag = {carrier, block, block_last, exponent};
  assign readout_block_end = block_last;
  assign readout_carrier_end = block_last & block;
  assign request_taken = readout_valid & readout_ready;

  always_comb begin
    block_taken = 2'b00;
    block_taken[block] = exponent_push;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      block <= 1'b0;
      users <= '0;
      carrier <= 1'b0;
      exponent <= '0;
      row <= '0;
      column <= '0;
    end else begin
      if (exponent_push) begin
        issuing <= 1'b1;
        exponent <= block_exponent[block];
        row <= '0;
        column <= '0;
        if (!block) begin
          users <= readout_users;
          carrier <= readout_carrier;
        end
      end
      if (request_taken) begin
        if (block_last) begin
          issuing <= 1'b0;
          block <= ~block;
        end else if (column == users) begin
          row <= row + 4'd1;
          column <= block ? 4'd0 : row + 4'd1;
        end else begin
          column <= column + 4'd1;
        end
      end
    end
  end

  // rounding to 16-bit mantissas, nearest even
  logic               round_valid;
  logic [7:0]         round_tag;
  logic [15:0]        round_real;
  logic [15:0]        round_imag;
  logic               round_up_real;
  logic               round_up_imag;
  logic signed [48:0] shifted_real;
  logic signed [48:0] shifted_imag;

  assign shifted_real = $signed({read_real, 17'h0}) >>> read_tag[4:0];
  assign shifted_imag = $signed({read_imag, 17'h0}) >>> read_tag[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= read_valid;
    end
  end

  logic round_clk;

  praxidike_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    round_tag <= read_tag;
    round_real <= shifted_real[32:17];
    round_imag <= shifted_imag[32:17];
    round_up_real <= shifted_real[16] & ((|shifted_real[15:0]) | shifted_real[17]);
    round_up_imag <= shifted_imag[16] & ((|shifted_imag[15:0]) | shifted_imag[17]);
  end

  always_comb begin
    push = round_valid | exponent_push;
    if (round_valid) begin
      push_beat.data = {round_real + 16'(round_up_real), round_imag + 16'(round_up_imag)};
      push_beat.user = {round_tag[7], round_tag[6], 1'b0};
      push_beat.last = round_tag[5];
    end else begin
      push_beat.data = {27'h0, block_exponent[block]};
      push_beat.user = {block ? carrier : readout_carrier, block, 1'b1};
      push_beat.last = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 4'(request_taken) - 4'(round_valid);
    end
  end

  // beat queue
  logic [$clog2(DEPTH)-1:0] write_pointer;
  logic [$clog2(DEPTH)-1:0] read_pointer;
  beat_t                    entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic  entry_clk;
    beat_t value;

    praxidike_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_beat;
    end

    assign entry[e] = value;
  end

  assign pop = (queued != 4'd0) & (~band_tvalid | band_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queued <= queued + 4'(push) - 4'(pop);
    end
  end

  // registered stream outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_tvalid <= 1'b0;
      band_tdata <= '0;
      band_tuser <= '0;
      band_tlast <= 1'b0;
    end else if (pop) begin
      band_tvalid <= 1'b1;
      band_tdata <= entry[read_pointer].data;
      band_tuser <= entry[read_pointer].user;
      band_tlast <= entry[read_pointer].last;
    end else if (band_tready) begin
      band_tvalid <= 1'b0;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queued == 4'(DEPTH) && !pop))
        else $error("bfp: beat queue overflow");
      assert (!(round_valid && exponent_push))
        else $error("bfp: exponent beat met a rounded beat");
    end
  end

endmodule
