module praxidike_seq #(
  parameter int  LANES = 4,
  localparam int BANK_BITS = $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // blocks and windows from the input stage
  input  logic                 block_done,
  input  logic                 block_buffer,
  input  logic                 block_carrier,
  input  logic [2:0]           block_antenna,
  input  logic                 window_close,
  input  logic                 close_buffer,
  input  logic [1:0]           close_incomplete,
  input  logic                 window_open,
  input  logic                 window_buffer,
  input  logic                 pending_carrier,
  output logic                 hold_next,
  output logic                 hold_next_with,
  output logic [1:0]           buffer_busy,

  // active counts, K - 1 by buffer and carrier
  input  logic [15:0]          active_users,

  // convolver
  output logic                 conv_item_valid,
  output logic                 conv_item_buffer,
  output logic                 conv_item_carrier,
  output logic [2:0]           conv_item_antenna,
  output logic [3:0]           conv_item_users,
  input  logic                 conv_item_take,
  output logic                 conv_abort,
  output logic                 conv_write_half,
  output logic                 conv_half_free,
  input  logic                 conv_feed_start,
  input  logic                 conv_done,

  // stager
  output logic                 load_start,
  output logic                 load_buffer,
  output logic [BANK_BITS-1:0] load_bank,
  output logic [2:0]           load_base,
  input  logic                 load_done,
  output logic                 stager_flush,
  output logic                 broadcast_buffer,
  output logic [4:0]           broadcast_index,

  // lanes
  output logic                 lane_valid,
  output logic                 lane_first,
  output logic                 lane_last,
  output logic [LANES-1:0]     lane_active,
  output logic                 lane_off,
  output logic [1:0]           lane_slot,
  output logic [3:0]           lane_column,
  output logic [1:0]           lane_seq,
  output logic                 lane_track,
  output logic [LANES-1:0]     bank_read_enable,
  output logic [7:0]           bank_read_address,
  input  logic [LANES-1:0]     part_pop,

  // band
  input  logic [1:0]           free_seq,
  input  logic                 kill_active,
  output logic                 table_write,
  output logic [1:0]           table_seq,
  output logic [3:0]           table_users,
  output logic                 table_carrier,
  output logic                 abandon,
  output logic [1:0]           abandon_seq
);

  localparam int MAIN_CYCLES = 31;
  localparam int OFF_CYCLES = 15;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_CONV,
    HALF_READY
  } half_state_t;

  typedef struct packed {
    logic [1:0]           carrier_slot;
    logic [2:0]           antenna;
    logic [3:0]           users;
    logic                 first;
    logic                 last;
  } work_item_t;

  typedef struct packed {
    logic [1:0]           carrier_slot;
    logic [3:0]           users;
    logic [1:0]           off_last_slot;
    logic [BANK_BITS-1:0] off_last_lane;
    logic                 first;
    logic                 last;
    logic                 dead;
  } lane_item_t;

  // carriers waiting or in process, indexed by {buffer, carrier}
  logic [3:0]      present;
  logic [3:0][3:0] complete;
  logic [3:0][3:0] converted;
  logic [3:0][3:0] started;
  logic [2:0]      order [4][8];
  logic [1:0]      list [4];
  logic [2:0]      list_count;

  // work items by column bank half
  half_state_t half_state [2];
  lane_item_t  half_item [2];
  logic        conv_half;
  logic        conv_busy;
  work_item_t  conv_item;

  // lane schedule
  logic                 running;
  logic                 lane_half;
  logic [3:0]           column;
  logic [BANK_BITS-1:0] column_bank;
  logic [1:0]           column_local;
  logic                 off;
  logic [1:0]           slot;
  logic [4:0]           sample;
  logic                 broadcast_pointer;
  logic [1:0]           current_seq;
  logic [LANES-1:0][1:0] outstanding;

  // column loader
  logic                 load_half;
  logic [3:0]           load_column;
  logic [BANK_BITS-1:0] load_column_bank;
  logic [1:0]           load_column_local;
  logic                 load_pointer;
  logic                 loader_busy;
  logic                 loader_target;
  logic [1:0]           buffer_full;

  // active lanes of a slot
  function automatic logic [LANES-1:0] slot_lanes(input logic                 is_off,
                                                  input logic [1:0]           slot_index,
                                                  input logic [1:0]           main_last_slot,
                                                  input logic [BANK_BITS-1:0] main_last_lane,
                                                  input logic [1:0]           off_last_slot,
                                                  input logic [BANK_BITS-1:0] off_last_lane);
    logic [1:0]           last_slot;
    logic [BANK_BITS-1:0] last_lane;
    last_slot = is_off ? off_last_slot : main_last_slot;
    last_lane = is_off ? off_last_lane : main_last_lane;
    for (int l = 0; l < LANES; l++) begin
      slot_lanes[l] = (slot_index != last_slot) | (BANK_BITS'(l) <= last_lane);
    end
  endfunction

  // abandoned carriers
  // A window's close drops each incomplete carrier of its buffer that holds a block,
  // the block completing in the closing cycle included. Only a carrier present before
  // the edge can have lane work: its own started count, or its first antenna starting
  // in the closing cycle, which takes the new sequence at the same edge. A carrier
  // whose first block completes in the closing cycle has no count of its own, and the
  // count left in its entry belongs to an earlier carrier.
  logic [3:0] dropped;
  logic [3:0] dropped_present;
  logic       first_start;
  logic       first_start_dropped;
  logic       abandon_now;
  logic [1:0] abandon_seq_now;

  always_comb begin
    dropped = '0;
    dropped_present = '0;
    if (window_close) begin
      for (int c = 0; c < 2; c++) begin
        dropped_present[{close_buffer, 1'(c)}] = close_incomplete[c] & present[{close_buffer, 1'(c)}];
        dropped[{close_buffer, 1'(c)}] = close_incomplete[c]
                                        & (present[{close_buffer, 1'(c)}]
                                           | (block_done & ({block_buffer, block_carrier} == {close_buffer, 1'(c)})));
      end
    end
  end

  // conv dispatch
  logic       head_converted;
  logic [1:0] pick_slot;
  logic       pick_valid;
  logic [3:0] pick_count;

  assign head_converted = converted[list[0]] == 4'd8;
  assign pick_slot = head_converted ? list[1] : list[0];
  assign pick_count = converted[pick_slot];
  assign pick_valid = (list_count > (head_converted ? 3'd1 : 3'd0)) & (pick_count < complete[pick_slot]);

  assign conv_item_valid = pick_valid & ~conv_busy & ~dropped[pick_slot];
  assign conv_item_buffer = pick_slot[1];
  assign conv_item_carrier = pick_slot[0];
  assign conv_item_antenna = order[pick_slot][pick_count[2:0]];
  assign conv_item_users = active_users[4 * pick_slot +: 4];
  assign conv_write_half = conv_half;
  assign conv_half_free = half_state[conv_half] == HALF_FREE;

  // schedule position after this cycle
  lane_item_t current_item;
  logic       slot_end;
  logic       column_end;
  logic       item_end;
  logic       follow_half;
  lane_item_t follow_item;
  logic [3:0] follow_column;
  logic [BANK_BITS-1:0] follow_bank;
  logic [1:0] follow_local;
  logic       follow_off;
  logic [1:0] follow_slot;
  logic       follow_pointer;
  logic       follow_item_start;
  logic [LANES-1:0] follow_lanes;
  logic [LANES-1:0] current_lanes;
  logic [LANES-1:0] credit_ok;
  logic       interlock_ok;
  logic       can_start;
  logic       start;
  logic       skip_dead;
  logic [1:0] new_seq;

  assign current_item = half_item[lane_half];
  assign slot_end = running & (sample == (off ? 5'(OFF_CYCLES - 1) : 5'(MAIN_CYCLES - 1)));
  assign column_end = slot_end & off & (slot == current_item.off_last_slot);
  assign item_end = column_end & (column == current_item.users);

  always_comb begin
    follow_half = lane_half;
    follow_column = column;
    follow_bank = column_bank;
    follow_local = column_local;
    follow_off = off;
    follow_slot = slot;
    follow_pointer = broadcast_pointer;
    if (slot_end) begin
      if (!off) begin
        if (slot == column_local) begin
          follow_off = 1'b1;
          follow_slot = '0;
        end else begin
          follow_slot = slot + 2'd1;
        end
      end else if (!column_end) begin
        follow_slot = slot + 2'd1;
      end else begin
        follow_pointer = ~broadcast_pointer;
        follow_off = 1'b0;
        follow_slot = '0;
        if (item_end) begin
          follow_half = ~lane_half;
          follow_column = '0;
          follow_bank = '0;
          follow_local = '0;
        end else begin
          follow_column = column + 4'd1;
          if (column_bank == BANK_BITS'(LANES - 1)) begin
            follow_bank = '0;
            follow_local = column_local + 2'd1;
          end else begin
            follow_bank = column_bank + 1'b1;
          end
        end
      end
    end
  end

  assign follow_item = half_item[follow_half];
  assign follow_item_start = (follow_column == 4'd0) & ~follow_off & (follow_slot == 2'd0);
  assign follow_lanes = slot_lanes(follow_off, follow_slot, follow_local, follow_bank,
                                   follow_item.off_last_slot, follow_item.off_last_lane);
  assign current_lanes = slot_lanes(off, slot, column_local, column_bank,
                                    current_item.off_last_slot, current_item.off_last_lane);
  assign new_seq = current_seq + 2'd1;
  assign interlock_ok = ~follow_item_start | ~follow_item.first
                        | (~kill_active & ((free_seq == new_seq) | (free_seq == current_seq)));

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_ok[l] = ~follow_lanes[l] | ((outstanding[l] - 2'(part_pop[l])) < 2'd2);
    end
  end

  assign can_start = (half_state[follow_half] == HALF_READY) & ~follow_item.dead
                     & buffer_full[follow_pointer] & (&credit_ok) & interlock_ok;
  assign start = (~running | slot_end) & can_start;
  assign skip_dead = ~running & (half_state[lane_half] == HALF_READY) & current_item.dead;

  // abandon of a dropped carrier with lane work, and the convolver's abort
  assign first_start = start & follow_item_start & follow_item.first;
  assign first_start_dropped = first_start & dropped_present[follow_item.carrier_slot];
  assign abandon_now = first_start_dropped
                       | |(dropped_present & {started[3] != 4'd0, started[2] != 4'd0,
                                              started[1] != 4'd0, started[0] != 4'd0});
  assign abandon_seq_now = first_start_dropped ? new_seq : current_seq;
  assign conv_abort = conv_busy & dropped_present[conv_item.carrier_slot];

  // column loads
  lane_item_t load_item;
  logic       load_allowed;

  assign load_item = half_item[load_half];
  assign load_allowed = (half_state[load_half] == HALF_READY) & ~load_item.dead & ~loader_busy
                        & ~buffer_full[load_pointer] & ~skip_dead;
  assign load_start = load_allowed;
  assign load_buffer = load_pointer;
  assign load_bank = load_column_bank;
  assign load_base = {load_half, load_column_local};
  assign stager_flush = skip_dead;

  // stage 0 outputs: bank reads and broadcast choice
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      bank_read_enable[l] = running & current_lanes[l];
    end
  end

  assign bank_read_address = {lane_half, slot, off ? sample + 5'd16 : sample};
  assign broadcast_buffer = broadcast_pointer;
  assign broadcast_index = sample;

  // next state of the carrier list
  logic [3:0]      present_next;
  logic [3:0][3:0] complete_next;
  logic [3:0][3:0] started_next;
  logic [3:0][3:0] converted_next;
  logic [1:0]      list_next [4];
  logic [2:0]      count_next;
  logic [1:0]      done_slot;
  logic            pop;
  logic            new_carrier;

  assign done_slot = {block_buffer, block_carrier};
  assign pop = item_end & current_item.last & ~current_item.dead;
  assign new_carrier = block_done & ~present[done_slot] & ~dropped[done_slot];

  always_comb begin
    present_next = present & ~dropped;
    complete_next = complete;
    started_next = started;
    converted_next = converted;
    if (pop) begin
      present_next[list[0]] = 1'b0;
    end
    if (block_done && !dropped[done_slot]) begin
      if (present[done_slot]) begin
        complete_next[done_slot] = complete[done_slot] + 4'd1;
      end else begin
        present_next[done_slot] = 1'b1;
        complete_next[done_slot] = 4'd1;
        started_next[done_slot] = '0;
        converted_next[done_slot] = '0;
      end
    end
    if (start && follow_item_start) begin
      started_next[follow_item.carrier_slot] = started[follow_item.carrier_slot] + 4'd1;
    end
    if (conv_item_take) begin
      converted_next[pick_slot] = converted[pick_slot] + 4'd1;
    end

    // keep the survivors in order, then append a new carrier
    for (int e = 0; e < 4; e++) begin
      list_next[e] = list[e];
    end
    count_next = '0;
    for (int e = 0; e < 4; e++) begin
      if (3'(e) < list_count && present_next[list[e]] && !(pop && e == 0)) begin
        list_next[count_next[1:0]] = list[e];
        count_next = count_next + 3'd1;
      end
    end
    if (new_carrier) begin
      list_next[count_next[1:0]] = done_slot;
      count_next = count_next + 3'd1;
    end
  end

  // pacing
  // Hold is taken from the registered state and raised at once by this cycle's events that
  // can make a block wait, so the input never needs the list as it will be. A lane start
  // lowers it one cycle late.
  logic [3:0] waiting;
  logic       head_valid;
  logic       head_full;
  logic       hold_now;
  logic       raise;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      waiting[s] = present[s] & (complete[s] > started[s]);
    end
  end

  assign head_valid = list_count != 3'd0;
  assign head_full = complete[list[0]] == 4'd8;
  assign hold_now = head_valid & (waiting[list[0]] | (head_full & (|waiting)));
  assign raise = (block_done & (~head_valid | (done_slot == list[0]) | head_full)) | pop | window_close;
  assign hold_next = hold_now | raise;
  assign hold_next_with = hold_next | ~head_valid | ({window_buffer, pending_carrier} == list[0]) | head_full;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_busy[b] = (window_open & (window_buffer == 1'(b))) | present[2 * b] | present[2 * b + 1];
    end
  end

  // carrier list registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present <= '0;
      complete <= '0;
      started <= '0;
      converted <= '0;
      list_count <= '0;
      for (int e = 0; e < 4; e++) begin
        list[e] <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        for (int a = 0; a < 8; a++) begin
          order[s][a] <= '0;
        end
      end
    end else begin
      present <= present_next;
      complete <= complete_next;
      started <= started_next;
      converted <= converted_next;
      list_count <= count_next;
      for (int e = 0; e < 4; e++) begin
        list[e] <= list_next[e];
      end
      if (block_done && !dropped[done_slot]) begin
        order[done_slot][present[done_slot] ? complete[done_slot][2:0] : 3'd0] <= block_antenna;
      end
    end
  end

  // convolver item and halves
  lane_item_t conv_lane_item;

  assign conv_lane_item.carrier_slot = conv_item.carrier_slot;
  assign conv_lane_item.users = conv_item.users;
  assign conv_lane_item.off_last_slot = 2'(conv_item.users / LANES);
  assign conv_lane_item.off_last_lane = BANK_BITS'(conv_item.users % LANES);
  assign conv_lane_item.first = conv_item.first;
  assign conv_lane_item.last = conv_item.last;
  assign conv_lane_item.dead = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conv_busy <= 1'b0;
      conv_item <= '0;
      conv_half <= 1'b0;
      half_state[0] <= HALF_FREE;
      half_state[1] <= HALF_FREE;
      half_item[0] <= '0;
      half_item[1] <= '0;
    end else begin
      if (conv_item_take) begin
        conv_busy <= 1'b1;
        conv_item.carrier_slot <= pick_slot;
        conv_item.antenna <= conv_item_antenna;
        conv_item.users <= conv_item_users;
        conv_item.first <= pick_count == 4'd0;
        conv_item.last <= pick_count == 4'd7;
      end
      if (conv_feed_start) begin
        half_state[conv_half] <= HALF_CONV;
        half_item[conv_half] <= conv_lane_item;
      end
      if (conv_abort) begin
        conv_busy <= 1'b0;
        if (half_state[conv_half] == HALF_CONV) begin
          half_state[conv_half] <= HALF_FREE;
        end
      end else if (conv_done) begin
        conv_busy <= 1'b0;
        half_state[conv_half] <= HALF_READY;
        conv_half <= ~conv_half;
      end

      // items of an abandoned carrier are skipped when the schedule reaches them
      for (int h = 0; h < 2; h++) begin
        if (half_state[h] == HALF_READY && dropped_present[half_item[h].carrier_slot]) begin
          half_item[h].dead <= 1'b1;
        end
      end

      if (item_end) begin
        half_state[lane_half] <= HALF_FREE;
      end
      if (skip_dead) begin
        half_state[lane_half] <= HALF_FREE;
      end
    end
  end

  // lane schedule registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane_half <= 1'b0;
      column <= '0;
      column_bank <= '0;
      column_local <= '0;
      off <= 1'b0;
      slot <= '0;
      sample <= '0;
      broadcast_pointer <= 1'b0;
      current_seq <= 2'd3;
      outstanding <= '0;
    end else begin
      if (skip_dead) begin
        lane_half <= ~lane_half;
        column <= '0;
        column_bank <= '0;
        column_local <= '0;
        off <= 1'b0;
        slot <= '0;
        sample <= '0;
        broadcast_pointer <= 1'b0;
      end else if (running && !slot_end) begin
        sample <= sample + 5'd1;
      end else begin
        running <= can_start;
        lane_half <= follow_half;
        column <= follow_column;
        column_bank <= follow_bank;
        column_local <= follow_local;
        off <= follow_off;
        slot <= follow_slot;
        sample <= '0;
        broadcast_pointer <= follow_pointer;
      end
      if (start && follow_item_start && follow_item.first) begin
        current_seq <= new_seq;
      end
      for (int l = 0; l < LANES; l++) begin
        outstanding[l] <= outstanding[l] + 2'(start & follow_lanes[l]) - 2'(part_pop[l]);
      end
    end
  end

  // column loader registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_half <= 1'b0;
      load_column <= '0;
      load_column_bank <= '0;
      load_column_local <= '0;
      load_pointer <= 1'b0;
      loader_busy <= 1'b0;
      loader_target <= 1'b0;
      buffer_full <= '0;
    end else if (skip_dead) begin
      load_half <= ~lane_half;
      load_column <= '0;
      load_column_bank <= '0;
      load_column_local <= '0;
      load_pointer <= 1'b0;
      loader_busy <= 1'b0;
      buffer_full <= '0;
    end else begin
      if (load_allowed) begin
        loader_busy <= 1'b1;
        loader_target <= load_pointer;
        load_pointer <= ~load_pointer;
        if (load_column == load_item.users) begin
          load_half <= ~load_half;
          load_column <= '0;
          load_column_bank <= '0;
          load_column_local <= '0;
        end else begin
          load_column <= load_column + 4'd1;
          if (load_column_bank == BANK_BITS'(LANES - 1)) begin
            load_column_bank <= '0;
            load_column_local <= load_column_local + 2'd1;
          end else begin
            load_column_bank <= load_column_bank + 1'b1;
          end
        end
      end
      if (load_done) begin
        loader_busy <= 1'b0;
        buffer_full[loader_target] <= 1'b1;
      end
      if (column_end) begin
        buffer_full[broadcast_pointer] <= 1'b0;
      end
    end
  end

  // stage 1: lane control, table and abandon
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
      lane_active <= '0;
      lane_off <= 1'b0;
      lane_slot <= '0;
      lane_column <= '0;
      lane_seq <= '0;
      lane_track <= 1'b0;
      table_write <= 1'b0;
      table_seq <= '0;
      table_users <= '0;
      table_carrier <= 1'b0;
      abandon <= 1'b0;
      abandon_seq <= '0;
    end else begin
      lane_valid <= running;
      lane_first <= sample == 5'd0;
      lane_last <= slot_end;
      lane_active <= current_lanes;
      lane_off <= off;
      lane_slot <= slot;
      lane_column <= column;
      lane_seq <= current_seq;
      lane_track <= current_item.last;
      table_write <= start & follow_item_start & follow_item.last;
      table_seq <= current_seq;
      table_users <= follow_item.users;
      table_carrier <= follow_item.carrier_slot[0];
      abandon <= abandon_now;
      abandon_seq <= abandon_seq_now;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && list[0] != current_item.carrier_slot))
        else $error("seq: finished carrier is not the carrier in process");
      assert (!(block_done && present[done_slot] && complete[done_slot] == 4'd8))
        else $error("seq: ninth block of a carrier");
      assert (!(conv_feed_start && half_state[conv_half] != HALF_FREE))
        else $error("seq: convolver writes a half in use");
      assert (!(load_done && !loader_busy))
        else $error("seq: column load finished without a request");
    end
  end

endmodule
