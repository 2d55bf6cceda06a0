module praxidike_conv #(
  parameter int  LANES = 4,
  localparam int BANK_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // work item
  input  logic                 item_valid,
  input  logic                 item_buffer,
  input  logic                 item_carrier,
  input  logic [2:0]           item_antenna,
  input  logic [3:0]           item_users,
  output logic                 item_take,
  input  logic                 abort,

  // column bank half
  input  logic                 write_half,
  input  logic                 half_free,
  output logic                 feed_start,
  output logic                 done,

  // estimate memory, port 1
  output logic                 chest_read_enable,
  output logic [8:0]           chest_read_address,
  input  logic [31:0]          chest_read_data,

  // active code set
  output logic                 lookup_buffer,
  output logic                 lookup_carrier,
  output logic [3:0]           lookup_user,
  input  logic [31:0]          lookup_scram,
  input  logic [15:0]          lookup_chan,

  // column bank writes, through the stager
  output logic                 write_valid,
  output logic [BANK_BITS-1:0] write_bank,
  output logic [7:0]           write_address,
  output logic [23:0]          write_data,
  input  logic                 write_stall
);

  localparam int TAPS = 16;
  localparam int SAMPLES = 31;

  typedef enum logic [2:0] {
    IDLE,
    TAPS_READ,
    TAPS_WAIT,
    FEED,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [BANK_BITS-1:0] bank;
    logic [1:0]           local_user;
    logic [4:0]           sample;
  } sample_meta_t;

  state_t     state;
  logic       buffer;
  logic       carrier;
  logic [2:0] antenna;
  logic [3:0] users;
  logic       half;
  logic [4:0] read_count;
  logic [4:0] load_count;
  logic [2:0] return_valid;
  logic       advance;
  logic       feeding;

  assign item_take = (state == IDLE) & item_valid & ~abort;
  assign feeding = state == FEED;
  assign advance = ~write_stall;

  // tap reads
  assign chest_read_enable = (state == TAPS_READ) & ~abort;
  assign chest_read_address = {buffer, carrier, antenna, read_count[3:0]};

  // feed position
  logic [3:0]           user;
  logic [BANK_BITS-1:0] user_bank;
  logic [1:0]           user_local;
  logic [4:0]           sample;
  logic                 feed_last;

  assign feed_last = (user == users) & (sample == 5'(SAMPLES - 1));

  // pipeline valids
  logic p0_valid;
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;

  assign feed_start = (state == TAPS_WAIT) & (load_count == 5'(TAPS)) & half_free & ~abort;
  assign done = (state == DRAIN) & ~(p0_valid | p1_valid | p2_valid | p3_valid) & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      buffer <= 1'b0;
      carrier <= 1'b0;
      antenna <= '0;
      users <= '0;
      half <= 1'b0;
      read_count <= '0;
      load_count <= '0;
      return_valid <= '0;
      user <= '0;
      user_bank <= '0;
      user_local <= '0;
      sample <= '0;
    end else if (abort) begin
      state <= IDLE;
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], chest_read_enable};
      if (return_valid[2]) begin
        load_count <= load_count + 5'd1;
      end
      case (state)
        IDLE: begin
          if (item_valid) begin
            state <= TAPS_READ;
            buffer <= item_buffer;
            carrier <= item_carrier;
            antenna <= item_antenna;
            users <= item_users;
            read_count <= '0;
            load_count <= '0;
          end
        end
        TAPS_READ: begin
          read_count <= read_count + 5'd1;
          if (read_count == 5'(TAPS - 1)) begin
            state <= TAPS_WAIT;
          end
        end
        TAPS_WAIT: begin
          if (feed_start) begin
            state <= FEED;
            half <= write_half;
            user <= '0;
            user_bank <= '0;
            user_local <= '0;
            sample <= '0;
          end
        end
        FEED: begin
          if (advance) begin
            if (sample == 5'(SAMPLES - 1)) begin
              sample <= '0;
              user <= user + 4'd1;
              if (user_bank == BANK_BITS'(LANES - 1)) begin
                user_bank <= '0;
                user_local <= user_local + 2'd1;
              end else begin
                user_bank <= user_bank + 1'b1;
              end
            end else begin
              sample <= sample + 5'd1;
            end
            if (feed_last) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // code lookup for the user being fed
  assign lookup_buffer = buffer;
  assign lookup_carrier = carrier;
  assign lookup_user = user;

  // tap store, loaded by shifting and rotated once a user
  logic [23:0] store [TAPS];
  logic        store_clk;
  logic        store_enable;
  logic        store_load;
  logic        store_rotate;

  assign store_load = return_valid[2];
  assign store_rotate = feeding & advance & (sample < 5'(TAPS));
  assign store_enable = store_load | store_rotate;

  praxidike_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int w = 0; w < TAPS - 1; w++) begin
      store[w] <= store[w + 1];
    end
    store[TAPS - 1] <= store_load ? chest_read_data[23:0] : store[0];
  end

  // delay line of taps, newest at 0
  logic [23:0] line [TAPS];
  logic        line_clk;

  praxidike_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (feeding & advance),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line[0] <= (sample < 5'(TAPS)) ? store[0] : 24'h0;
    for (int q = 1; q < TAPS; q++) begin
      line[q] <= line[q - 1];
    end
  end

  // chips of the user being fed
  logic [31:0] code_scram;
  logic [15:0] code_chan;
  logic        code_clk;

  praxidike_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (feeding & advance & (sample == 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code_scram <= lookup_scram;
    code_chan <= lookup_chan;
  end

  // pipeline control
  sample_meta_t p0_meta;
  logic [15:0]  p0_reach;
  sample_meta_t p1_meta;
  sample_meta_t p2_meta;
  sample_meta_t p3_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p0_meta <= '0;
      p0_reach <= '0;
      p1_meta <= '0;
      p2_meta <= '0;
      p3_meta <= '0;
    end else if (abort) begin
      p0_valid <= 1'b0;
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
    end else if (advance) begin
      p0_valid <= feeding;
      p1_valid <= p0_valid;
      p2_valid <= p1_valid;
      p3_valid <= p2_valid;
      p0_meta.bank <= user_bank;
      p0_meta.local_user <= user_local;
      p0_meta.sample <= sample;
      p0_reach <= (sample == 5'd0) ? 16'h0001 : {p0_reach[14:0], 1'b1};
      p1_meta <= p0_meta;
      p2_meta <= p1_meta;
      p3_meta <= p2_meta;
    end
  end

  // P1: rotate each tap by its chip and sum in groups of four
  // A negated term is added as its ones' complement and the group count of negated terms
  // is added once, so no term needs its own increment.
  logic signed [3:0][14:0] group_real;
  logic signed [3:0][14:0] group_imag;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic signed [14:0] acc_real;
      logic signed [14:0] acc_imag;
      logic [2:0]         negated_real;
      logic [2:0]         negated_imag;
      acc_real = '0;
      acc_imag = '0;
      negated_real = '0;
      negated_imag = '0;
      for (int t = 0; t < 4; t++) begin
        logic               chip_high;
        logic               chip_low;
        logic signed [11:0] tap_real;
        logic signed [11:0] tap_imag;
        logic signed [12:0] pick_real;
        logic signed [12:0] pick_imag;
        logic               negate_real;
        logic               negate_imag;
        int                 q;
        q = 4 * g + t;
        chip_high = code_scram[2 * q + 1] ^ code_chan[q];
        chip_low = code_scram[2 * q];
        tap_real = line[q][23:12];
        tap_imag = line[q][11:0];
        pick_real = chip_low ? 13'(tap_imag) : 13'(tap_real);
        pick_imag = chip_low ? 13'(tap_real) : 13'(tap_imag);
        negate_real = chip_high ^ chip_low;
        negate_imag = chip_high;
        if (!p0_reach[q]) begin
          pick_real = '0;
          pick_imag = '0;
          negate_real = 1'b0;
          negate_imag = 1'b0;
        end
        if (negate_real) begin
          pick_real = ~pick_real;
        end
        if (negate_imag) begin
          pick_imag = ~pick_imag;
        end
        acc_real = acc_real + 15'(pick_real);
        acc_imag = acc_imag + 15'(pick_imag);
        negated_real = negated_real + 3'(negate_real);
        negated_imag = negated_imag + 3'(negate_imag);
      end
      group_real[g] = acc_real + 15'(negated_real);
      group_imag[g] = acc_imag + 15'(negated_imag);
    end
  end

  logic        datapath_clk;
  logic [3:0][14:0] p1_real;
  logic [3:0][14:0] p1_imag;
  logic signed [16:0] p2_real;
  logic signed [16:0] p2_imag;
  logic signed [16:0] total_real;
  logic signed [16:0] total_imag;

  praxidike_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (advance & (feeding | p0_valid | p1_valid | p2_valid)),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    p1_real <= group_real;
    p1_imag <= group_imag;
  end

  // P2: sum of the groups
  always_comb begin
    total_real = '0;
    total_imag = '0;
    for (int g = 0; g < 4; g++) begin
      total_real = total_real + 17'($signed(p1_real[g]));
      total_imag = total_imag + 17'($signed(p1_imag[g]));
    end
  end

  always_ff @(posedge datapath_clk) begin
    p2_real <= total_real;
    p2_imag <= total_imag;
  end

  // P3: divide by 16, round to nearest even, saturate to 12 bits
  function automatic logic [11:0] scale(input logic signed [16:0] value);
    logic signed [13:0] rounded;
    logic               round_up;
    round_up = value[3] & ((|value[2:0]) | value[4]);
    rounded = 14'(value >>> 4) + 14'(round_up);
    if (rounded > 14'sd2047) begin
      scale = 12'h7ff;
    end else if (rounded < -14'sd2048) begin
      scale = 12'h800;
    end else begin
      scale = rounded[11:0];
    end
  endfunction

  logic [23:0] p3_data;

  always_ff @(posedge datapath_clk) begin
    p3_data <= {scale(p2_real), scale(p2_imag)};
  end

  assign write_valid = p3_valid;
  assign write_bank = p3_meta.bank;
  assign write_address = {half, p3_meta.local_user, p3_meta.sample};
  assign write_data = p3_data;

endmodule
