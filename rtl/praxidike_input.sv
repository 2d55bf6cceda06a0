module praxidike_input (
  input  logic        clk,
  input  logic        rst_n,

  // channel estimate stream
  input  logic        chan_tvalid,
  output logic        chan_tready,
  input  logic [23:0] chan_tdata,
  input  logic [3:0]  chan_tuser,
  input  logic        chan_tlast,
  input  logic        slot_strobe,

  // estimate memory, port 0
  output logic        chest_write_enable,
  output logic [8:0]  chest_write_address,
  output logic [31:0] chest_write_data,

  // sequencer
  input  logic [1:0]  buffer_busy,
  input  logic        hold_next,
  input  logic        hold_next_with,
  output logic        window_open,
  output logic        window_buffer,
  output logic        pending_carrier,
  output logic        block_done,
  output logic        block_buffer,
  output logic        block_carrier,
  output logic [2:0]  block_antenna,
  output logic        window_close,
  output logic        close_buffer,
  output logic [1:0]  close_incomplete,

  // registers
  output logic        commit,
  output logic        commit_buffer,
  output logic [4:0]  status_set,
  output logic        synced
);

  localparam int ABANDONED = 0;
  localparam int BAD_LENGTH = 1;
  localparam int REPEATED = 2;
  localparam int LATE_BLOCK = 3;
  localparam int WINDOW_SKIPPED = 4;

  typedef enum logic [1:0] {
    MODE_VALID,
    MODE_SILENT,
    MODE_REPEATED,
    MODE_LATE
  } block_mode_t;

  logic              accept;
  logic              block_carrier_q;
  logic [3:0]        count;
  logic              discard_to_last;
  logic [2:0]        header_antenna;
  block_mode_t       mode;
  logic              late_status;
  logic              late_pending;
  logic              late_pending_status;
  logic              last_buffer;
  logic [1:0][7:0]   received;

  assign accept = chan_tvalid & chan_tready;
  assign pending_carrier = block_carrier_q;

  // beat classification
  logic        first_beat;
  logic        final_beat;
  logic        short_block;
  logic        long_block;
  logic        complete_now;
  block_mode_t first_mode;
  logic        first_status;
  block_mode_t beat_mode;

  assign first_beat = accept & ~discard_to_last & (count == 4'd0);
  assign final_beat = accept & ~discard_to_last & (count == 4'd15);
  assign short_block = accept & ~discard_to_last & chan_tlast & (count != 4'd15);
  assign long_block = final_beat & ~chan_tlast;

  always_comb begin
    first_status = 1'b0;
    if (!synced) begin
      first_mode = MODE_SILENT;
    end else if (late_pending) begin
      first_mode = MODE_LATE;
      first_status = late_pending_status;
    end else if (slot_strobe) begin
      first_mode = MODE_LATE;
      first_status = window_open;
    end else if (!window_open) begin
      first_mode = MODE_SILENT;
    end else if (received[chan_tuser[3]][chan_tuser[2:0]]) begin
      first_mode = MODE_REPEATED;
    end else begin
      first_mode = MODE_VALID;
    end
  end

  assign beat_mode = first_beat ? first_mode : mode;
  assign complete_now = final_beat & chan_tlast & (mode == MODE_VALID);

  // estimate writes
  assign chest_write_enable = accept & ~discard_to_last & (beat_mode == MODE_VALID);
  assign chest_write_address = first_beat ? {window_buffer, chan_tuser, 4'd0}
                                          : {window_buffer, block_carrier_q, header_antenna, count};
  assign chest_write_data = {8'h0, chan_tdata};

  // window close, with a block that completes in the strobe cycle
  logic [1:0][7:0] received_final;
  logic            open_target;
  logic            open_now;
  logic            in_block;

  always_comb begin
    received_final = received;
    if (complete_now) begin
      received_final[block_carrier_q][header_antenna] = 1'b1;
    end
  end

  assign open_target = ~last_buffer;
  assign open_now = slot_strobe & ~buffer_busy[open_target];
  assign in_block = ((count != 4'd0) | discard_to_last) & ~(final_beat & chan_tlast);

  // next state
  logic [3:0] count_next;
  logic       discard_next;
  logic       window_open_next;
  logic       late_pending_next;
  logic       synced_next;
  logic       paced;

  always_comb begin
    count_next = count;
    discard_next = discard_to_last;
    if (accept) begin
      if (discard_to_last) begin
        discard_next = ~chan_tlast;
      end else if (chan_tlast || count == 4'd15) begin
        count_next = 4'd0;
        discard_next = long_block;
      end else begin
        count_next = count + 4'd1;
      end
    end
  end

  assign synced_next = synced | slot_strobe;
  assign window_open_next = slot_strobe ? open_now : window_open;
  assign late_pending_next = slot_strobe ? (late_pending | (~in_block & chan_tvalid & ~accept))
                                         : (late_pending & ~first_beat);
  assign paced = synced_next & window_open_next & ~late_pending_next & ~discard_next & (count_next == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_tready <= 1'b0;
      count <= '0;
      discard_to_last <= 1'b0;
      synced <= 1'b0;
      window_open <= 1'b0;
      window_buffer <= 1'b0;
      last_buffer <= 1'b1;
      received <= '0;
      mode <= MODE_SILENT;
      late_status <= 1'b0;
      late_pending <= 1'b0;
      late_pending_status <= 1'b0;
      block_carrier_q <= 1'b0;
      header_antenna <= '0;
    end else begin
      chan_tready <= ~paced | ~(complete_now ? hold_next_with : hold_next);
      count <= count_next;
      discard_to_last <= discard_next;
      synced <= synced_next;
      late_pending <= late_pending_next;

      if (first_beat) begin
        mode <= first_mode;
        late_status <= first_status;
        block_carrier_q <= chan_tuser[3];
        header_antenna <= chan_tuser[2:0];
      end
      if (complete_now) begin
        received[block_carrier_q][header_antenna] <= 1'b1;
      end

      if (slot_strobe) begin
        if (in_block && !first_beat) begin
          mode <= MODE_LATE;
          late_status <= window_open;
        end
        if (!late_pending) begin
          late_pending_status <= window_open;
        end
        window_open <= open_now;
        if (open_now) begin
          window_buffer <= open_target;
          last_buffer <= open_target;
          received <= '0;
        end
      end
    end
  end

  // events, one cycle later
  logic [4:0] status_next;

  always_comb begin
    status_next = '0;
    status_next[ABANDONED] = slot_strobe & window_open & ~((&received_final[0]) & (&received_final[1]));
    status_next[BAD_LENGTH] = synced & (short_block | long_block);
    status_next[REPEATED] = final_beat & chan_tlast & (mode == MODE_REPEATED);
    status_next[LATE_BLOCK] = final_beat & chan_tlast & (mode == MODE_LATE) & late_status;
    status_next[WINDOW_SKIPPED] = slot_strobe & ~open_now;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      block_buffer <= 1'b0;
      block_carrier <= 1'b0;
      block_antenna <= '0;
      window_close <= 1'b0;
      close_buffer <= 1'b0;
      close_incomplete <= '0;
      commit <= 1'b0;
      commit_buffer <= 1'b0;
      status_set <= '0;
    end else begin
      block_done <= complete_now;
      block_buffer <= window_buffer;
      block_carrier <= block_carrier_q;
      block_antenna <= header_antenna;
      window_close <= slot_strobe & window_open;
      close_buffer <= window_buffer;
      close_incomplete <= {~&received_final[1], ~&received_final[0]};
      commit <= open_now;
      commit_buffer <= open_target;
      status_set <= status_next;
    end
  end

endmodule
