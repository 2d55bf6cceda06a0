module praxidike_stager #(
  parameter int  LANES = 4,
  localparam int  BANK_BITS = $clog2(LANES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // column loads
  input  logic                   load_start,
  input  logic                   load_buffer,
  input  logic [BANK_BITS-1:0]   load_bank,
  input  logic [2:0]             load_base,
  output logic                   load_done,
  input  logic                   flush,

  // broadcast sample choice, one cycle ahead of the bank reads
  input  logic                   broadcast_buffer,
  input  logic [4:0]             broadcast_index,
  output logic [23:0]            broadcast,

  // convolver writes
  input  logic                   conv_valid,
  input  logic [BANK_BITS-1:0]   conv_bank,
  input  logic [7:0]             conv_address,
  input  logic [23:0]            conv_data,
  output logic                   conv_stall,

  // column bank port 0
  output logic [LANES-1:0]       bank_enable,
  output logic [LANES-1:0]       bank_write,
  output logic [LANES-1:0][7:0]  bank_address,
  output logic [LANES-1:0][31:0] bank_write_data,
  input  logic [LANES-1:0][31:0] bank_read_data
);

  localparam int SAMPLES = 31;

  // column read sequence
  logic                 loading;
  logic [4:0]           load_count;
  logic                 buffer_target;
  logic [BANK_BITS-1:0] bank_target;
  logic [2:0]           base_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      load_count <= '0;
      buffer_target <= 1'b0;
      bank_target <= '0;
      base_target <= '0;
    end else begin
      if (flush) begin
        loading <= 1'b0;
      end else if (load_start) begin
        loading <= 1'b1;
        load_count <= '0;
        buffer_target <= load_buffer;
        bank_target <= load_bank;
        base_target <= load_base;
      end else if (loading) begin
        load_count <= load_count + 5'd1;
        if (load_count == 5'(SAMPLES - 1)) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // port 0 sharing, the stager first
  assign conv_stall = conv_valid & loading & (conv_bank == bank_target);

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_address[b] = conv_address;
      bank_write_data[b] = {8'h0, conv_data};
      if (loading && bank_target == BANK_BITS'(b)) begin
        bank_enable[b] = 1'b1;
        bank_address[b] = {base_target, load_count};
      end else if (conv_valid && conv_bank == BANK_BITS'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
      end
    end
  end

  // returning samples
  logic [2:0]           return_valid;
  logic [2:0][4:0]      return_index;
  logic [2:0]           return_buffer;
  logic [BANK_BITS-1:0] return_bank [3];
  logic [23:0]          return_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else if (flush) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], loading};
    end
  end

  always_ff @(posedge clk) begin
    return_index <= {return_index[1:0], load_count};
    return_buffer <= {return_buffer[1:0], buffer_target};
    return_bank[0] <= bank_target;
    return_bank[1] <= return_bank[0];
    return_bank[2] <= return_bank[1];
  end

  // bank select, 0 past the last bank so that no index reads beyond the array
  always_comb begin
    return_data = '0;
    for (int bank = 0; bank < LANES; bank++) begin
      if (return_bank[2] == BANK_BITS'(bank)) begin
        return_data = bank_read_data[bank][23:0];
      end
    end
  end
  assign load_done = return_valid[2] & (return_index[2] == 5'(SAMPLES - 1));

  // two column buffers, one gate a sample
  logic [23:0] column [2][SAMPLES];

  for (genvar x = 0; x < 2; x++) begin : g_buffer
    for (genvar n = 0; n < SAMPLES; n++) begin : g_sample
      logic        sample_clk;
      logic [23:0] value;

      praxidike_clock_gate u_gate (
        .clk         (clk),
        .enable      (return_valid[2] && return_buffer[2] == x && return_index[2] == n),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
      );

      always_ff @(posedge sample_clk) begin
        value <= return_data;
      end

      assign column[x][n] = value;
    end
  end

  // broadcast bus
  // the choice waits one cycle more, beside the own sample that each lane registers again
  logic        early_buffer;
  logic [4:0]  early_index;
  logic        select_buffer;
  logic [4:0]  select_index;
  logic [23:0] selected;

  always_comb begin
    selected = '0;
    for (int n = 0; n < SAMPLES; n++) begin
      if (select_index == 5'(n)) begin
        selected = column[select_buffer][n];
      end
    end
  end

  always_ff @(posedge clk) begin
    early_buffer <= broadcast_buffer;
    early_index <= broadcast_index;
    select_buffer <= early_buffer;
    select_index <= early_index;
    broadcast <= selected;
  end

endmodule
