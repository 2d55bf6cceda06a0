`timescale 1ns/1ps

package praxidike_smg_tb_pkg;

  localparam int ANTENNAS = 8;
  localparam int TAPS = 16;
  localparam int CHIPS = 16;
  localparam int USERS_MAX = 16;
  localparam int SAMPLES = 31;
  localparam int OFF_SAMPLES = 15;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_DROPS = 8'h02;
  localparam logic [7:0] REG_USERS = 8'h03;
  localparam logic [7:0] REG_SCRAM0 = 8'h04;
  localparam logic [7:0] REG_SCRAM1 = 8'h05;
  localparam logic [7:0] REG_CHAN0 = 8'h10;
  localparam logic [7:0] REG_CHAN1 = 8'h18;
  localparam logic [7:0] REG_UNMAPPED = 8'h7F;
  localparam logic [31:0] ID_VALUE = 32'h50534D47;

  // status bits
  localparam int ST_ABANDONED = 0;
  localparam int ST_BAD_LENGTH = 1;
  localparam int ST_REPEATED = 2;
  localparam int ST_LATE_BLOCK = 3;
  localparam int ST_WINDOW_SKIPPED = 4;
  localparam int ST_SYNCED = 5;

  localparam int WINDOWS = 256;
  localparam int RING_GAP = 10;
  localparam int RING_BUSY_CLEAR = 12;
  localparam real WRITE_SETTLE_NS = 800.0;

  // No antenna reaches the lanes sooner than this many cycles after its block completes, because the
  // convolver writes 31 samples of every user and the stager loads a full column before a slot starts.
  localparam int START_MIN = 32;

  localparam int W_PRESYNC = 0;
  localparam int W_OPEN = 1;
  localparam int W_SKIPPED = 2;

  localparam int C_EMPTY = 0;
  localparam int C_PENDING = 1;
  localparam int C_GOOD = 2;
  localparam int C_ABANDONED = 3;
  localparam int C_EMITTING = 4;
  localparam int C_EMITTED = 5;
  localparam int C_DISCARDED = 6;

  localparam int S_ANY = 0;
  localparam int S_BOUNDARY = 1;
  localparam int S_HELD = 2;
  localparam int S_MIDBLOCK = 3;
  localparam int S_PRESENTED = 4;
  localparam int S_SLOT_END = 5;
  localparam int S_CYCLE = 6;

  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTS = 2;
  localparam int SINK_PERIODIC = 3;

  localparam int P_CLEAR = 0;
  localparam int P_HOLD = 1;
  localparam int P_UNKNOWN = 2;

  localparam int ORDER_CARRIER = 0;
  localparam int ORDER_CARRIER1_FIRST = 1;
  localparam int ORDER_INTERLEAVED = 2;

  localparam int R_EXACT = 0;
  localparam int R_EITHER = 1;
  localparam int R_STATUS = 2;
  localparam int R_DROPS = 3;

  // {tuser[2:0], tlast, tdata[31:0]}
  typedef logic [35:0] beat_t;

  typedef struct packed {
    logic barrier;
    logic start;
    logic [15:0] strobe_target;
    logic [15:0] gap;
    logic [3:0] user;
    logic last;
    logic [23:0] data;
  } chan_entry_t;

  typedef struct packed {
    logic valid;
    logic frame;
    logic [7:0] data;
  } ring_byte_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] address;
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] version;
  } read_expect_t;

  function automatic void tb_fail(string message);
    $display("BENCH FAIL %s (time %0t)", message, $realtime);
    $fatal(1, "testbench check failed");
  endfunction

  function automatic string beat_text(beat_t beat);
    return $sformatf("tuser=%0d%0d%0d tlast=%0d tdata=%08h", beat[35], beat[34], beat[33], beat[32], beat[31:0]);
  endfunction

  function automatic bit is_code_register(logic [7:0] address);
    return address == REG_USERS || address == REG_SCRAM0 || address == REG_SCRAM1 ||
           (address >= REG_CHAN0 && address < REG_CHAN0 + 16);
  endfunction

  function automatic logic [7:0] code_address(int index);
    if (index == 0)
      return REG_USERS;
    if (index == 1)
      return REG_SCRAM0;
    if (index == 2)
      return REG_SCRAM1;
    return REG_CHAN0 + 8'(index - 3);
  endfunction

  // lane cycles of one antenna
  function automatic int lane_cycles(int users, int lanes);
    int cycles;
    cycles = 0;
    for (int column = 0; column < users; column++)
      cycles += SAMPLES * (column / lanes + 1) + OFF_SAMPLES * ((users + lanes - 1) / lanes);
    return cycles;
  endfunction

  // one carrier's codes and user count each
  class smg_codes;
    int users [2];
    logic [31:0] scrambling [2];
    logic [15:0] channelization [2][USERS_MAX];
    int user_slots;

    function new();
      user_slots = USERS_MAX;
      clear();
    endfunction

    function void clear();
      for (int c = 0; c < 2; c++) begin
        users[c] = 1;
        scrambling[c] = '0;
        for (int k = 0; k < user_slots; k++)
          channelization[c][k] = '0;
      end
    endfunction

    function smg_codes copy();
      smg_codes result;
      result = new();
      for (int c = 0; c < 2; c++) begin
        result.users[c] = users[c];
        result.scrambling[c] = scrambling[c];
        for (int k = 0; k < user_slots; k++)
          result.channelization[c][k] = channelization[c][k];
      end
      return result;
    endfunction

    function void fill_random(int users0, int users1);
      users[0] = users0;
      users[1] = users1;
      for (int c = 0; c < 2; c++) begin
        scrambling[c] = $urandom;
        for (int k = 0; k < user_slots; k++)
          channelization[c][k] = 16'($urandom);
      end
    endfunction

    function logic [31:0] register(logic [7:0] address);
      logic [31:0] value;
      value = '0;
      if (address == REG_USERS) begin
        value[3:0] = 4'(users[0] - 1);
        value[11:8] = 4'(users[1] - 1);
      end else if (address == REG_SCRAM0)
        value = scrambling[0];
      else if (address == REG_SCRAM1)
        value = scrambling[1];
      else if (address >= REG_CHAN0 && address < REG_CHAN0 + 16) begin
        int carrier;
        int word;
        carrier = (address >= REG_CHAN1) ? 1 : 0;
        word = int'(address[2:0]);
        value = {channelization[carrier][2*word+1], channelization[carrier][2*word]};
      end
      return value;
    endfunction

    function void apply(logic [7:0] address, logic [31:0] value);
      if (address == REG_USERS) begin
        users[0] = int'(value[3:0]) + 1;
        users[1] = int'(value[11:8]) + 1;
      end else if (address == REG_SCRAM0)
        scrambling[0] = value;
      else if (address == REG_SCRAM1)
        scrambling[1] = value;
      else if (address >= REG_CHAN0 && address < REG_CHAN0 + 16) begin
        int carrier;
        int word;
        carrier = (address >= REG_CHAN1) ? 1 : 0;
        word = int'(address[2:0]);
        channelization[carrier][2*word] = value[15:0];
        channelization[carrier][2*word+1] = value[31:16];
      end
    endfunction
  endclass

  // one carrier's channel estimates, 12-bit I and Q per antenna and tap
  class smg_estimates;
    int tap_i [ANTENNAS][TAPS];
    int tap_q [ANTENNAS][TAPS];
    int antennas;
    int taps;

    function new();
      antennas = ANTENNAS;
      taps = TAPS;
      clear();
    endfunction

    function void clear();
      for (int a = 0; a < antennas; a++)
        for (int w = 0; w < taps; w++) begin
          tap_i[a][w] = 0;
          tap_q[a][w] = 0;
        end
    endfunction

    function void set_tap(int antenna, int w, int i_part, int q_part);
      tap_i[antenna][w] = i_part;
      tap_q[antenna][w] = q_part;
    endfunction

    function void set_word(int antenna, int w, logic [23:0] word);
      logic [11:0] i_bits;
      logic [11:0] q_bits;
      i_bits = word[23:12];
      q_bits = word[11:0];
      tap_i[antenna][w] = int'($signed(i_bits));
      tap_q[antenna][w] = int'($signed(q_bits));
    endfunction

    function logic [23:0] word(int antenna, int w);
      logic [11:0] i_bits;
      logic [11:0] q_bits;
      i_bits = 12'(tap_i[antenna][w]);
      q_bits = 12'(tap_q[antenna][w]);
      return {i_bits, q_bits};
    endfunction

    function void fill_random();
      for (int a = 0; a < antennas; a++)
        for (int w = 0; w < taps; w++)
          set_word(a, w, 24'($urandom));
    endfunction

    function void fill_constant(int first_antenna, int last_antenna, int i_part, int q_part);
      for (int a = first_antenna; a <= last_antenna; a++)
        for (int w = 0; w < taps; w++)
          set_tap(a, w, i_part, q_part);
    endfunction
  endclass

  // band arithmetic on exact integers
  class smg_model;
    int chips;
    int taps;
    int samples;
    int off_samples;
    int antennas;
    int chip_i [CHIPS];
    int chip_q [CHIPS];
    int b_i [USERS_MAX][SAMPLES];
    int b_q [USERS_MAX][SAMPLES];
    longint value_i [2][USERS_MAX][USERS_MAX];
    longint value_q [2][USERS_MAX][USERS_MAX];
    beat_t beats [$];
    int exponents [2];

    function new();
      chips = CHIPS;
      taps = TAPS;
      samples = SAMPLES;
      off_samples = OFF_SAMPLES;
      antennas = ANTENNAS;
    endfunction

    // arithmetic shift with round to nearest, ties to even
    function longint rne_shift(longint value, int shift);
      longint shifted;
      longint below;
      bit round_bit;
      if (shift == 0)
        return value;
      shifted = value >>> shift;
      round_bit = value[shift-1];
      below = value & ((64'sd1 <<< (shift - 1)) - 1);
      if (round_bit && (below != 0 || shifted[0]))
        shifted = shifted + 1;
      return shifted;
    endfunction

    // exact rounding from the remainder, independent of rne_shift
    function longint rne_reference(longint value, int shift);
      longint divisor;
      longint quotient;
      longint remainder;
      divisor = 64'sd1 <<< shift;
      quotient = value / divisor;
      remainder = value - quotient * divisor;
      if (remainder < 0) begin
        quotient = quotient - 1;
        remainder = remainder + divisor;
      end
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0]))
        quotient = quotient + 1;
      return quotient;
    endfunction

    function int sat12(longint value);
      if (value > 2047)
        return 2047;
      if (value < -2048)
        return -2048;
      return int'(value);
    endfunction

    function void make_chips(smg_codes codes, int carrier, int user);
      for (int q = 0; q < chips; q++) begin
        int power;
        power = (int'(codes.scrambling[carrier][2*q +: 2]) + 2 * int'(codes.channelization[carrier][user][q])) % 4;
        chip_i[q] = (power == 0) ? 1 : (power == 2) ? -1 : 0;
        chip_q[q] = (power == 1) ? 1 : (power == 3) ? -1 : 0;
      end
    endfunction

    // b_user[n] = sat12(rne(sum_q c[q] h[n-q] / 16))
    function void response(smg_estimates estimates, int antenna, int user);
      for (int n = 0; n < samples; n++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int q = 0; q < chips; q++) begin
          int w;
          w = n - q;
          if (w >= 0 && w < taps) begin
            sum_i += chip_i[q] * estimates.tap_i[antenna][w] - chip_q[q] * estimates.tap_q[antenna][w];
            sum_q += chip_i[q] * estimates.tap_q[antenna][w] + chip_q[q] * estimates.tap_i[antenna][w];
          end
        end
        b_i[user][n] = sat12(rne_shift(sum_i, 4));
        b_q[user][n] = sat12(rne_shift(sum_q, 4));
      end
    endfunction

    // band sums over the antennas, value[block][i][j]
    function void band(smg_codes codes, int carrier, smg_estimates estimates);
      int users;
      users = codes.users[carrier];
      for (int block = 0; block < 2; block++)
        for (int i = 0; i < users; i++)
          for (int j = 0; j < users; j++) begin
            value_i[block][i][j] = 0;
            value_q[block][i][j] = 0;
          end
      for (int antenna = 0; antenna < antennas; antenna++) begin
        for (int k = 0; k < users; k++) begin
          make_chips(codes, carrier, k);
          response(estimates, antenna, k);
        end
        for (int i = 0; i < users; i++)
          for (int j = 0; j < users; j++) begin
            if (i <= j)
              for (int n = 0; n < samples; n++) begin
                value_i[0][i][j] += b_i[i][n] * b_i[j][n] + b_q[i][n] * b_q[j][n];
                value_q[0][i][j] += b_i[i][n] * b_q[j][n] - b_q[i][n] * b_i[j][n];
              end
            for (int n = 0; n < off_samples; n++) begin
              value_i[1][i][j] += b_i[i][n+16] * b_i[j][n] + b_q[i][n+16] * b_q[j][n];
              value_q[1][i][j] += b_i[i][n+16] * b_q[j][n] - b_q[i][n+16] * b_i[j][n];
            end
          end
      end
      for (int block = 0; block < 2; block++)
        for (int i = 0; i < users; i++)
          for (int j = 0; j < users; j++)
            if (value_i[block][i][j] > 64'sh7FFF_FFFF || value_i[block][i][j] < -64'sh8000_0000 ||
                value_q[block][i][j] > 64'sh7FFF_FFFF || value_q[block][i][j] < -64'sh8000_0000)
              tb_fail("model: a band sum leaves 32 bits");
    endfunction

    function int block_exponent(longint largest, longint smallest);
      for (int shift = 0; shift <= 17; shift++)
        if (rne_shift(largest, shift) <= 32767 && rne_shift(smallest, shift) >= -32768)
          return shift;
      return 31;
    endfunction

    // every beat of one carrier in output order
    function void make_beats(smg_codes codes, int carrier, smg_estimates estimates);
      int users;
      beats.delete();
      users = codes.users[carrier];
      band(codes, carrier, estimates);
      for (int block = 0; block < 2; block++) begin
        longint largest;
        longint smallest;
        int shift;
        logic [2:0] user_bits;
        largest = value_i[block][0][0];
        smallest = value_i[block][0][0];
        for (int i = 0; i < users; i++)
          for (int j = (block == 0) ? i : 0; j < users; j++) begin
            if (value_i[block][i][j] > largest) largest = value_i[block][i][j];
            if (value_q[block][i][j] > largest) largest = value_q[block][i][j];
            if (value_i[block][i][j] < smallest) smallest = value_i[block][i][j];
            if (value_q[block][i][j] < smallest) smallest = value_q[block][i][j];
          end
        shift = block_exponent(largest, smallest);
        exponents[block] = shift;
        user_bits = {carrier[0], block[0], 1'b1};
        beats.push_back({user_bits, 1'b0, 27'd0, shift[4:0]});
        user_bits[0] = 1'b0;
        for (int i = 0; i < users; i++)
          for (int j = (block == 0) ? i : 0; j < users; j++) begin
            logic [63:0] mantissa_i;
            logic [63:0] mantissa_q;
            mantissa_i = rne_shift(value_i[block][i][j], shift);
            mantissa_q = rne_shift(value_q[block][i][j], shift);
            beats.push_back({user_bits, (i == users - 1) && (j == users - 1), mantissa_i[15:0], mantissa_q[15:0]});
          end
      end
    endfunction

    // A main target uses K = 1 with every chip +1. Ramp antennas (every tap u) take the bulk,
    // paired antennas (b[m] = s, b[m+16] = -s) add 2 s^2 each, and one antenna with taps of 8
    // at 0 and 15 adds exactly 1, because its samples of 8 round to 0 and its sample of 16 to 1.
    function longint ramp_main(int u);
      longint sum;
      sum = 0;
      for (int n = 0; n < taps; n++) begin
        longint b;
        b = rne_shift(longint'(u) * (n + 1), 4);
        sum += b * b;
      end
      for (int m = 0; m < off_samples; m++) begin
        longint b;
        b = rne_shift(longint'(u) * (15 - m), 4);
        sum += b * b;
      end
      return sum;
    endfunction

    function bit build_main_target(longint target, smg_estimates estimates);
      longint residual;
      longint half;
      int slot;
      int ramps;
      estimates.clear();
      residual = target;
      ramps = 5;
      for (int antenna = 0; antenna < ramps; antenna++) begin
        int low;
        int high;
        low = 0;
        high = 2047;
        while (low < high) begin
          int middle;
          middle = (low + high + 1) / 2;
          if (ramp_main(middle) <= residual)
            low = middle;
          else
            high = middle - 1;
        end
        estimates.fill_constant(antenna, antenna, low, 0);
        residual -= ramp_main(low);
      end
      if (residual[0]) begin
        estimates.set_tap(7, 0, 8, 0);
        estimates.set_tap(7, 15, 8, 0);
        residual -= 1;
      end
      half = residual / 2;
      slot = 0;
      while (half > 0 && slot < 32) begin
        longint root;
        int antenna;
        int m;
        root = 0;
        while ((root + 1) * (root + 1) <= half && root < 127)
          root++;
        antenna = 5 + slot / 16;
        m = 2 * ((slot % 16) / 2);
        if (slot % 2 == 1) begin
          estimates.tap_q[antenna][m] = 16 * int'(root);
          estimates.tap_q[antenna][m+1] = -16 * int'(root);
        end else begin
          estimates.tap_i[antenna][m] = 16 * int'(root);
          estimates.tap_i[antenna][m+1] = -16 * int'(root);
        end
        half -= root * root;
        slot++;
      end
      return half == 0;
    endfunction

    // An off-diagonal target uses K = 1 with chips whose neighbour products sum to 1 (on_q = 0)
    // or j (on_q = 1), so O = G * sum over antennas of conj(r) p, with p at tap 0 and r at tap 15.
    function void off_target_codes(smg_codes codes, int carrier, bit on_q);
      codes.users[carrier] = 1;
      for (int k = 0; k < codes.user_slots; k++)
        codes.channelization[carrier][k] = '0;
      codes.scrambling[carrier] = on_q ? 32'h4000_0000 : 32'h0000_0000;
      codes.channelization[carrier][0] = on_q ? 16'h4CCC : 16'hCCCC;
    endfunction

    function bit build_off_target(longint target, smg_estimates estimates);
      longint residual;
      int sign;
      estimates.clear();
      sign = (target < 0) ? -1 : 1;
      residual = (target < 0) ? -target : target;
      for (int antenna = 0; antenna < antennas && residual > 0; antenna++) begin
        int r;
        int p;
        bit both;
        if (residual >= 2 * 127 * 127) begin
          r = 127; p = 127; both = 1;
        end else if (residual >= 2 * 127) begin
          r = 127; p = int'(residual / 254); both = 1;
        end else if (residual > 127) begin
          r = 1; p = 127; both = 0;
        end else begin
          r = 1; p = int'(residual); both = 0;
        end
        estimates.set_tap(antenna, 0, 16 * p, both ? 16 * p : 0);
        estimates.set_tap(antenna, 15, 16 * r * sign, both ? 16 * r * sign : 0);
        residual -= (both ? 2 : 1) * longint'(r) * p;
      end
      return residual == 0;
    endfunction
  endclass

  // what the bench sent, what the design must do with it, and the stimulus queues
  class smg_bench;
    smg_model model;
    int now;

    // slot windows
    int window_now;
    int win_kind [WINDOWS];
    int win_strobe [WINDOWS];
    int win_buffer [WINDOWS];
    smg_codes win_codes [WINDOWS];
    smg_estimates win_taps [WINDOWS][2];
    logic [7:0] win_mask [WINDOWS][2];
    int win_blocks [WINDOWS][2];
    int win_first [WINDOWS][2];
    int win_last_tap [WINDOWS][2];
    int win_state [WINDOWS][2];
    int win_emit_start [WINDOWS][2];
    int win_emit_end [WINDOWS][2];
    int win_started [WINDOWS][2];
    bit win_figured [WINDOWS];
    bit skip_next_strobe;
    bit last_strobe_skipped;
    int last_open_buffer;
    int last_strobe_cycle;

    // block parse of the accepted beats
    int parse_count;
    bit parse_discard;
    int parse_window;
    int block_end_cycle;
    logic [3:0] parse_user;
    logic [23:0] parse_words [TAPS];
    int present_cycle;
    int present_window;

    // status register
    logic [5:0] status_must;
    logic [5:0] status_may;
    int status_version;

    // shadow registers
    smg_codes shadow;
    bit [31:0] shadow_unsure;
    logic [31:0] shadow_alt [32];
    int shadow_version;
    real write_settle_until;

    // band scoreboard
    beat_t expect_queue [$];
    int expect_window;
    int expect_carrier;
    int expect_index;
    int beats_checked;
    int carriers_checked;
    int slots_complete;
    int max_slot_cycles;
    int max_tail_cycles;
    int stall_cases [4];
    int small_ready_carriers;

    // band sink
    int sink_mode;
    int sink_percent;
    int sink_period;
    int sink_phase;
    int sink_anchor;
    int burst_target;
    int burst_done;
    int stall_left;
    bit sink_was_low;
    logic band_ready_out;

    // estimator
    chan_entry_t chan_queue [$];
    chan_entry_t chan_current;
    bit chan_holding;
    bit chan_fetched;
    bit chan_fire;
    bit chan_new_present;
    int chan_gap;
    int chan_last_accept;
    int chan_ready_rise;
    bit chan_ready_before;
    int pacing_before;
    int pacing_checks [2];
    bit core_up;
    int core_release_edge;

    // strobe
    int strobe_pending;
    int strobes_issued;
    int strobe_mode;
    int strobe_offset;
    bit strobe_flush;
    logic strobe_out;

    // ring driver
    ring_byte_t ring_queue [$];
    ring_byte_t ring_driven;
    bit ring_driven_queued;
    int ring_pushed;
    int ring_checked;
    int ring_edge;

    // ring node model
    int node_pos;
    bit node_addressed;
    bit node_write;
    logic [7:0] node_address;
    logic [31:0] node_data;
    logic [31:0] node_observed;
    bit node_awake;
    int ring_release_edge;
    int launch_edge;
    bit launch_is_write;
    logic [7:0] launch_address;
    logic [31:0] launch_old_value;
    read_expect_t posted;
    read_expect_t posted_before;
    read_expect_t pending;
    bit pending_valid;
    bit pending_uncertain;
    int busy_drops;
    int reset_drops_low;
    int reset_drops_high;
    int drops_version;
    int core_release_ring_edge;
    logic [31:0] ring_last_read_data;
    int ring_read_frames;
    int busy_bits_seen;

    function new();
      model = new();
      now = 0;
      window_now = 0;
      skip_next_strobe = 0;
      last_strobe_skipped = 0;
      last_open_buffer = -1;
      last_strobe_cycle = 0;
      parse_count = 0;
      parse_discard = 0;
      parse_window = 0;
      block_end_cycle = -1;
      parse_user = '0;
      present_cycle = -1;
      present_window = 0;
      status_must = '0;
      status_may = '0;
      status_version = 0;
      shadow = new();
      shadow_unsure = '0;
      for (int i = 0; i < 32; i++)
        shadow_alt[i] = '0;
      shadow_version = 0;
      write_settle_until = 0.0;
      expect_window = -1;
      expect_carrier = 0;
      expect_index = 0;
      beats_checked = 0;
      carriers_checked = 0;
      slots_complete = 0;
      max_slot_cycles = -1;
      max_tail_cycles = -1;
      for (int n = 0; n < 4; n++)
        stall_cases[n] = 0;
      small_ready_carriers = 0;
      sink_mode = SINK_READY;
      sink_percent = 50;
      sink_period = 4;
      sink_phase = 0;
      sink_anchor = -1;
      burst_target = 1;
      burst_done = 0;
      stall_left = 0;
      sink_was_low = 0;
      band_ready_out = 1'b0;
      chan_current = '0;
      chan_holding = 0;
      chan_fetched = 0;
      chan_fire = 0;
      chan_new_present = 0;
      chan_gap = 0;
      chan_last_accept = 0;
      chan_ready_rise = -1;
      chan_ready_before = 0;
      pacing_before = P_UNKNOWN;
      pacing_checks[0] = 0;
      pacing_checks[1] = 0;
      core_up = 0;
      core_release_edge = 0;
      strobe_pending = 0;
      strobes_issued = 0;
      strobe_mode = S_ANY;
      strobe_offset = 0;
      strobe_flush = 0;
      strobe_out = 1'b0;
      ring_driven = '0;
      ring_driven_queued = 0;
      ring_pushed = 0;
      ring_checked = 0;
      ring_edge = 0;
      node_pos = -1;
      node_addressed = 0;
      node_write = 0;
      node_address = '0;
      node_data = '0;
      node_observed = '0;
      node_awake = 1;
      ring_release_edge = -100;
      launch_edge = -1000;
      launch_is_write = 0;
      launch_address = '0;
      launch_old_value = '0;
      posted = exact_expect(32'h0);
      posted_before = posted;
      pending = posted;
      pending_valid = 0;
      pending_uncertain = 0;
      busy_drops = 0;
      reset_drops_low = 0;
      reset_drops_high = 0;
      drops_version = 0;
      core_release_ring_edge = -100;
      ring_last_read_data = '0;
      ring_read_frames = 0;
      busy_bits_seen = 0;
      init_window(0, W_PRESYNC, 0);
    endfunction

    function void fail(string message);
      tb_fail($sformatf("%s (core cycle %0d)", message, now));
    endfunction

    function void status_set(int bit_index, bit definite);
      if (definite)
        status_must[bit_index] = 1'b1;
      else if (!status_must[bit_index])
        status_may[bit_index] = 1'b1;
      status_version++;
    endfunction

    function void init_window(int w, int kind, int cycle);
      win_kind[w] = kind;
      win_strobe[w] = cycle;
      win_buffer[w] = -1;
      win_codes[w] = new();
      win_figured[w] = 0;
      for (int c = 0; c < 2; c++) begin
        win_taps[w][c] = new();
        win_mask[w][c] = '0;
        win_blocks[w][c] = 0;
        win_first[w][c] = -1;
        win_last_tap[w][c] = -1;
        win_state[w][c] = C_EMPTY;
        win_emit_start[w][c] = -1;
        win_emit_end[w][c] = -1;
        win_started[w][c] = 0;
      end
    endfunction

    function bit window_done(int w);
      for (int c = 0; c < 2; c++)
        if (win_state[w][c] == C_PENDING || win_state[w][c] == C_GOOD || win_state[w][c] == C_EMITTING)
          return 0;
      return 1;
    endfunction

    function int open_work();
      int count;
      count = 0;
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if (win_state[w][c] == C_GOOD || win_state[w][c] == C_EMITTING)
            count++;
      return count;
    endfunction

    function void report_missing();
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if (win_state[w][c] == C_GOOD || win_state[w][c] == C_EMITTING)
            $display("missing: carrier %0d of slot window %0d, %0d beats of %0d received", c, w,
                     (win_state[w][c] == C_EMITTING) ? expect_index : 0,
                     win_codes[w].users[c] * (win_codes[w].users[c] + 1) / 2 + win_codes[w].users[c] * win_codes[w].users[c] + 2);
    endfunction

    function bit parse_at_boundary();
      return parse_count == 0 && !parse_discard;
    endfunction

    function void block_malformed();
      int w;
      int c;
      int a;
      w = parse_window;
      c = int'(parse_user[3]);
      a = int'(parse_user[2:0]);
      if (w == window_now && win_kind[w] == W_OPEN && !win_mask[w][c][a])
        status_set(ST_BAD_LENGTH, 1);
      else begin
        status_set(ST_BAD_LENGTH, 0);
        status_set(ST_REPEATED, 0);
        status_set(ST_LATE_BLOCK, 0);
      end
    endfunction

    function void block_complete();
      int w;
      int c;
      int a;
      w = parse_window;
      c = int'(parse_user[3]);
      a = int'(parse_user[2:0]);
      if (w != window_now) begin
        status_set(ST_LATE_BLOCK, win_kind[w] == W_OPEN);
        return;
      end
      if (win_kind[w] != W_OPEN) begin
        status_set(ST_REPEATED, 0);
        return;
      end
      if (win_mask[w][c][a]) begin
        status_set(ST_REPEATED, 1);
        return;
      end
      win_mask[w][c][a] = 1'b1;
      for (int t = 0; t < model.taps; t++)
        win_taps[w][c].set_word(a, t, parse_words[t]);
      win_blocks[w][c]++;
      if (win_first[w][c] < 0)
        win_first[w][c] = now;
      win_last_tap[w][c] = now;
      win_state[w][c] = (win_blocks[w][c] == ANTENNAS) ? C_GOOD : C_PENDING;
    endfunction

    function void model_accept(chan_entry_t beat);
      if (parse_at_boundary()) begin
        if (win_kind[window_now] == W_PRESYNC) begin
          present_cycle = -1;
          return;
        end
        if (win_kind[present_window] == W_PRESYNC)
          fail("scenario: a block was presented before the first strobe after reset and taken after it");
        parse_window = present_window;
        parse_user = beat.user;
        parse_words[0] = beat.data;
        parse_count = 1;
        present_cycle = -1;
        if (beat.last) begin
          block_malformed();
          parse_count = 0;
        end
        return;
      end
      if (parse_discard) begin
        if (beat.last)
          parse_discard = 0;
        return;
      end
      parse_words[parse_count] = beat.data;
      parse_count++;
      if (beat.last && parse_count < TAPS) begin
        block_malformed();
        parse_count = 0;
      end else if (parse_count == TAPS) begin
        if (beat.last) begin
          block_end_cycle = now;
          block_complete();
        end else begin
          block_malformed();
          parse_discard = 1;
        end
        parse_count = 0;
      end
    endfunction

    function void model_strobe();
      int w;
      int next;
      w = window_now;
      if (win_kind[w] == W_OPEN) begin
        for (int c = 0; c < 2; c++)
          if (win_state[w][c] == C_PENDING) begin
            win_state[w][c] = C_ABANDONED;
            status_set(ST_ABANDONED, 1);
          end else if (win_state[w][c] == C_EMPTY)
            status_set(ST_ABANDONED, 0);
      end else
        status_set(ST_ABANDONED, 0);
      if (win_kind[w] == W_PRESYNC) begin
        parse_count = 0;
        parse_discard = 0;
      end

      next = w + 1;
      if (next >= WINDOWS)
        fail("testbench: too many slot windows in one run");
      init_window(next, W_OPEN, now);
      window_now = next;

      if (skip_next_strobe) begin
        int owner;
        owner = -1;
        for (int v = 0; v < next; v++)
          if (win_kind[v] == W_OPEN && win_buffer[v] == 1 - last_open_buffer)
            owner = v;
        if (owner < 0 || !(win_state[owner][0] == C_GOOD || win_state[owner][1] == C_GOOD))
          fail("scenario: a skipped window was declared while its buffer is not clearly in use");
        win_kind[next] = W_SKIPPED;
        status_set(ST_WINDOW_SKIPPED, 1);
        skip_next_strobe = 0;
        last_strobe_skipped = 1;
      end else begin
        int buffer;
        if (last_open_buffer < 0 || last_strobe_skipped) begin
          for (int v = 0; v < next; v++)
            if (!window_done(v))
              fail($sformatf("scenario: strobe while window %0d still has work and the buffer is not known", v));
          buffer = 0;
        end else begin
          buffer = 1 - last_open_buffer;
          for (int v = 0; v < next; v++)
            if (win_kind[v] == W_OPEN && win_buffer[v] == buffer && !window_done(v))
              fail($sformatf("scenario: strobe while window %0d may still hold the buffer", v));
        end
        if (shadow_unsure != 0)
          fail("scenario: strobe while the register image is not known");
        win_buffer[next] = buffer;
        win_codes[next] = shadow.copy();
        last_open_buffer = buffer;
        last_strobe_skipped = 0;
      end
      status_set(ST_SYNCED, 1);
    endfunction

    // band scoreboard
    function bit other_carrier_waiting();
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if ((win_state[w][c] == C_PENDING || win_state[w][c] == C_GOOD) && !(w == expect_window && c == expect_carrier))
            return 1;
      return 0;
    endfunction

    function void start_carrier(beat_t beat);
      int best_w;
      int best_c;
      best_w = -1;
      best_c = 0;
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if ((win_state[w][c] == C_PENDING || win_state[w][c] == C_GOOD) && win_first[w][c] >= 0)
            if (best_w < 0 || win_first[w][c] < win_first[best_w][best_c]) begin
              best_w = w;
              best_c = c;
            end
      if (best_w < 0)
        fail($sformatf("surplus band beat: %s with no carrier due", beat_text(beat)));
      if (win_state[best_w][best_c] != C_GOOD)
        fail($sformatf("band beat %s while carrier %0d of slot window %0d, first in processing order, has %0d of 8 blocks",
                       beat_text(beat), best_c, best_w, win_blocks[best_w][best_c]));
      model.make_beats(win_codes[best_w], best_c, win_taps[best_w][best_c]);
      expect_queue = model.beats;
      win_state[best_w][best_c] = C_EMITTING;
      win_emit_start[best_w][best_c] = now;
      expect_window = best_w;
      expect_carrier = best_c;
      expect_index = 0;
      if (win_codes[best_w].users[best_c] <= 2 && sink_mode == SINK_READY)
        small_ready_carriers++;
      $display("band: slot window %0d carrier %0d leaving at cycle %0d, K %0d, exponents %0d %0d",
               best_w, best_c, now, win_codes[best_w].users[best_c], model.exponents[0], model.exponents[1]);
    endfunction

    function void finish_carrier();
      int w;
      w = expect_window;
      win_state[w][expect_carrier] = C_EMITTED;
      win_emit_end[w][expect_carrier] = now;
      carriers_checked++;
      sink_anchor = -1;
      if (!win_figured[w] && win_state[w][0] == C_EMITTED && win_state[w][1] == C_EMITTED) begin
        int last_beat;
        int last_tap;
        int slot_cycles;
        int tail_cycles;
        last_beat = (win_emit_end[w][0] > win_emit_end[w][1]) ? win_emit_end[w][0] : win_emit_end[w][1];
        last_tap = (win_last_tap[w][0] > win_last_tap[w][1]) ? win_last_tap[w][0] : win_last_tap[w][1];
        slot_cycles = last_beat - win_strobe[w];
        tail_cycles = last_beat - last_tap;
        win_figured[w] = 1;
        slots_complete++;
        if (slot_cycles > max_slot_cycles)
          max_slot_cycles = slot_cycles;
        if (tail_cycles > max_tail_cycles)
          max_tail_cycles = tail_cycles;
        $display("slot window %0d: K %0d and %0d, %0d cycles from strobe to last beat, tail %0d cycles",
                 w, win_codes[w].users[0], win_codes[w].users[1], slot_cycles, tail_cycles);
      end
    endfunction

    function void model_beat(beat_t beat);
      beat_t expected;
      if (expect_queue.size() == 0)
        start_carrier(beat);
      expected = expect_queue.pop_front();
      if (beat !== expected)
        fail($sformatf("band beat %0d of carrier %0d, slot window %0d: expected %s, got %s",
                       expect_index, expect_carrier, expect_window, beat_text(expected), beat_text(beat)));
      expect_index++;
      beats_checked++;
      if (expect_queue.size() == 0)
        finish_carrier();
    endfunction

    function void band_step(logic core_rst_n, logic band_tvalid, beat_t beat);
      logic ready;
      case (sink_mode)
        SINK_RANDOM: ready = ($urandom_range(99) < sink_percent);
        SINK_BURSTS: begin
          ready = (stall_left == 0);
          if (stall_left > 0)
            stall_left--;
        end
        SINK_PERIODIC: begin
          if (sink_anchor < 0 && core_rst_n === 1'b1 && band_tvalid === 1'b1 && expect_queue.size() == 0)
            sink_anchor = now;
          ready = sink_anchor >= 0 && (now - sink_anchor + sink_phase) % sink_period == sink_period - 1;
        end
        default: ready = 1'b1;
      endcase
      if (!ready)
        sink_was_low = 1;
      band_ready_out = ready;
      if (core_rst_n === 1'b1 && band_tvalid === 1'b1 && ready) begin
        model_beat(beat);
        if (sink_mode == SINK_BURSTS) begin
          burst_done++;
          if (burst_done >= burst_target) begin
            if (expect_queue.size() > 0 && other_carrier_waiting())
              stall_cases[burst_target]++;
            stall_left = $urandom_range(40, 4);
            burst_done = 0;
            burst_target = burst_target % 3 + 1;
          end
        end
      end
    endfunction

    // estimator
    function void chan_step(logic core_rst_n, logic chan_tready);
      if (chan_fire)
        chan_holding = 0;
      chan_fire = 0;
      chan_new_present = 0;
      if (!chan_holding) begin
        while (!chan_fetched && chan_queue.size() > 0) begin
          if (chan_queue[0].barrier) begin
            if (strobes_issued >= int'(chan_queue[0].strobe_target))
              void'(chan_queue.pop_front());
            else
              break;
          end else begin
            chan_current = chan_queue.pop_front();
            chan_gap = int'(chan_current.gap);
            chan_fetched = 1;
          end
        end
        if (chan_fetched) begin
          if (chan_gap > 0)
            chan_gap--;
          else begin
            chan_holding = 1;
            chan_fetched = 0;
            chan_new_present = 1;
          end
        end
      end
      chan_fire = chan_holding && core_rst_n === 1'b1 && chan_tready === 1'b1;
      if (chan_fire)
        chan_last_accept = now;
      if (core_rst_n === 1'b1 && chan_tready === 1'b1 && !chan_ready_before)
        chan_ready_rise = now;
      chan_ready_before = core_rst_n === 1'b1 && chan_tready === 1'b1;
    endfunction

    // A carrier has left the lanes once its off-diagonal block is read out, but its main block can
    // leave while the lanes still run its last off-diagonal slots.
    function bit pacing_present(int w, int c);
      int users;
      if (win_state[w][c] == C_PENDING || win_state[w][c] == C_GOOD)
        return 1;
      users = win_codes[w].users[c];
      return win_state[w][c] == C_EMITTING && expect_index <= users * (users + 1) / 2 + 1;
    endfunction

    // pacing, with the carrier in process taken as the present carrier whose first block completed first
    function void pacing_head(output int head_window, output int head_carrier);
      head_window = -1;
      head_carrier = 0;
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if (pacing_present(w, c) && (head_window < 0 || win_first[w][c] < win_first[head_window][head_carrier])) begin
            head_window = w;
            head_carrier = c;
          end
    endfunction

    // The ports show neither a lane start nor the end of a carrier's last antenna, so a condition
    // is known to hold only right after a block of the carrier in process completes, and known to be
    // clear only once chan_tready has shown every block of that carrier started.
    function int pacing_condition();
      int w;
      int c;
      pacing_head(w, c);
      if (w < 0)
        return P_CLEAR;
      if (now - win_last_tap[w][c] <= START_MIN)
        return P_HOLD;
      if (win_state[w][c] == C_PENDING && win_started[w][c] == win_blocks[w][c])
        return P_CLEAR;
      return P_UNKNOWN;
    endfunction

    function string pacing_text();
      int w;
      int c;
      pacing_head(w, c);
      if (w < 0)
        return "no carrier in process";
      return $sformatf("carrier %0d of slot window %0d in process, %0d blocks, %0d known started, last at cycle %0d",
                       c, w, win_blocks[w][c], win_started[w][c], win_last_tap[w][c]);
    endfunction

    // chan_tready is registered, so a condition is held against it only when it also held a cycle earlier
    function void pacing_step(logic core_rst_n, logic chan_tready);
      int condition;
      int w;
      int c;
      bit settled;
      bit exempt;
      condition = pacing_condition();
      settled = core_rst_n === 1'b1 && now - core_release_edge > 6 && now - last_strobe_cycle > 3;
      if (settled) begin
        if (!parse_at_boundary() || win_kind[window_now] != W_OPEN) begin
          if (chan_tready !== 1'b1)
            fail("chan_tready low inside a block or while every block is discarded");
        end else begin
          // a late or repeated block is taken without pacing, so no condition is judged while one waits
          exempt = chan_holding && ((present_cycle >= 0 && present_window != window_now) ||
                                    win_mask[window_now][chan_current.user[3]][chan_current.user[2:0]]);
          if (!exempt) begin
            if (pacing_before == P_CLEAR && condition == P_CLEAR) begin
              pacing_checks[0]++;
              if (chan_tready !== 1'b1)
                fail($sformatf("chan_tready low at a block boundary with no block of the carrier in process waiting (%s)",
                               pacing_text()));
            end
            if (pacing_before == P_HOLD && condition == P_HOLD) begin
              pacing_checks[1]++;
              if (chan_tready !== 1'b0)
                fail($sformatf("chan_tready high at a block boundary while a block of the carrier in process waits (%s)",
                               pacing_text()));
            end

            // high at a boundary: the lanes had started every block of the carrier in process
            if (chan_tready === 1'b1) begin
              pacing_head(w, c);
              if (w >= 0 && win_state[w][c] == C_PENDING && now - win_last_tap[w][c] >= 2)
                win_started[w][c] = win_blocks[w][c];
            end
          end
        end
      end
      pacing_before = settled ? condition : P_UNKNOWN;
    endfunction

    function bit chan_idle();
      return chan_queue.size() == 0 && !chan_holding && !chan_fetched;
    endfunction

    function void flush_unpresented();
      int index;
      index = 0;
      while (index < chan_queue.size() && !chan_queue[index].barrier && !chan_queue[index].start)
        index++;
      while (index < chan_queue.size() && !chan_queue[index].barrier)
        chan_queue.delete(index);
    endfunction

    // The 16th beat of the last block before the next barrier is transferred offset cycles after
    // the strobe cycle. The beats of a block follow back to back, because chan_tready is 1 inside it.
    function bit slot_end_meets(int offset);
      int ahead;
      if (offset < 0)
        return now - block_end_cycle == -offset && !chan_holding && !chan_fetched &&
               (chan_queue.size() == 0 || chan_queue[0].barrier);
      if (!chan_fire || parse_discard || parse_count != TAPS - 1 - offset)
        return 0;
      for (ahead = 0; ahead < offset; ahead++)
        if (ahead >= chan_queue.size() || chan_queue[ahead].barrier || chan_queue[ahead].start ||
            chan_queue[ahead].gap != 0)
          return 0;
      if (offset == 0 && !chan_current.last)
        return 0;
      if (offset > 0 && !chan_queue[offset - 1].last)
        return 0;
      return ahead == chan_queue.size() || chan_queue[ahead].barrier;
    endfunction

    function void strobe_step(logic core_rst_n, real time_now);
      bit go;
      strobe_out = 1'b0;
      if (strobe_pending == 0 || core_rst_n !== 1'b1 || now - core_release_edge < 12)
        return;
      case (strobe_mode)
        S_BOUNDARY: go = !chan_holding && parse_at_boundary();
        S_HELD: go = chan_holding && !chan_fire && parse_at_boundary();
        S_MIDBLOCK: go = chan_fire && !parse_discard && parse_count == 7;
        S_PRESENTED: go = chan_new_present && parse_at_boundary();
        S_SLOT_END: go = slot_end_meets(strobe_offset);
        // the offset holds the strobe cycle itself
        S_CYCLE: begin
          if (now > strobe_offset)
            fail($sformatf("testbench: strobe meant for cycle %0d, already past", strobe_offset));
          go = now == strobe_offset;
        end
        default: go = !(chan_fire && !parse_discard && parse_count == TAPS - 1);
      endcase
      if (go && time_now < write_settle_until) begin
        if (strobe_mode == S_ANY || strobe_mode == S_BOUNDARY)
          go = 0;
        else
          fail("scenario: strobe inside the settling time of a register write");
      end
      if (go) begin
        strobe_out = 1'b1;
        strobe_pending--;
        strobes_issued++;
        last_strobe_cycle = now;
        if (strobe_flush)
          flush_unpresented();
        strobe_flush = 0;
        strobe_mode = S_ANY;
      end
    endfunction

    // one core cycle, evaluated half a cycle before the edge it refers to
    function void core_step(int cycle, logic core_rst_n, logic chan_tready, logic band_tvalid, beat_t beat, real time_now);
      now = cycle;
      band_step(core_rst_n, band_tvalid, beat);
      chan_step(core_rst_n, chan_tready);
      strobe_step(core_rst_n, time_now);
      pacing_step(core_rst_n, chan_tready);
      if (core_rst_n !== 1'b1)
        return;
      if (chan_holding && parse_at_boundary() && present_cycle < 0) begin
        present_cycle = now;
        present_window = window_now;
      end
      if (chan_fire)
        model_accept(chan_current);
      if (strobe_out)
        model_strobe();
    endfunction

    function void core_reset(int cycle, int ring_cycle);
      now = cycle;
      ring_edge = ring_cycle;
      expect_queue.delete();
      sink_anchor = -1;
      for (int w = 0; w <= window_now; w++)
        for (int c = 0; c < 2; c++)
          if (win_state[w][c] == C_PENDING || win_state[w][c] == C_GOOD || win_state[w][c] == C_EMITTING)
            win_state[w][c] = C_DISCARDED;
      if (window_now + 1 >= WINDOWS)
        fail("testbench: too many slot windows in one run");
      window_now++;
      init_window(window_now, W_PRESYNC, cycle);
      parse_count = 0;
      parse_discard = 0;
      present_cycle = -1;
      status_must = '0;
      status_may = '0;
      status_version++;
      shadow.clear();
      shadow_unsure = '0;
      shadow_version++;
      last_open_buffer = -1;
      skip_next_strobe = 0;

      // a transfer that may have been in flight is dropped, or has finished
      if (ring_edge - launch_edge <= RING_BUSY_CLEAR) begin
        count_possible_reset_drop();
        if (!launch_is_write) begin
          if (pending_valid)
            pending_uncertain = 1;
          else begin
            if (posted.kind != 2'(R_EXACT) || posted_before.kind != 2'(R_EXACT))
              fail("scenario: a read near a core reset on a register without one known value");
            posted.kind = 2'(R_EITHER);
            posted.value_b = posted_before.value_a;
            posted.address = REG_UNMAPPED;
          end
        end
      end
    endfunction

    function void core_release(int cycle, int ring_cycle);
      core_release_edge = cycle;
      core_release_ring_edge = ring_cycle;
    endfunction

    // stimulus
    function void queue_block(int carrier, int antenna, smg_estimates estimates, int gap, int length, int last_at, int beat_gap);
      for (int beat = 0; beat < length; beat++) begin
        chan_entry_t entry;
        entry = '0;
        entry.start = (beat == 0);
        entry.gap = 16'((beat == 0) ? gap : beat_gap);
        entry.user = {carrier[0], antenna[2:0]};
        entry.data = estimates.word(antenna, beat % TAPS);
        entry.last = (beat + 1 == last_at);
        chan_queue.push_back(entry);
      end
    endfunction

    function void queue_barrier();
      chan_entry_t entry;
      entry = '0;
      entry.barrier = 1'b1;
      entry.strobe_target = 16'(strobes_issued + strobe_pending + 1);
      chan_queue.push_back(entry);
    endfunction

    function void queue_slot(smg_estimates taps0, smg_estimates taps1, int order, int gap, bit mixed, int beat_gap = 0);
      int antennas [2][ANTENNAS];
      int count;
      count = ANTENNAS;
      for (int c = 0; c < 2; c++)
        for (int a = 0; a < count; a++)
          antennas[c][a] = a;
      if (mixed)
        for (int c = 0; c < 2; c++)
          for (int i = count - 1; i > 0; i--) begin
            int j;
            int keep;
            j = $urandom_range(i);
            keep = antennas[c][i];
            antennas[c][i] = antennas[c][j];
            antennas[c][j] = keep;
          end
      for (int n = 0; n < 2 * count; n++) begin
        int c;
        int a;
        case (order)
          ORDER_CARRIER1_FIRST: c = (n < count) ? 1 : 0;
          ORDER_INTERLEAVED: c = n % 2;
          default: c = (n < count) ? 0 : 1;
        endcase
        a = (order == ORDER_INTERLEAVED) ? antennas[c][n / 2] : antennas[c][n % count];
        queue_block(c, a, (c == 0) ? taps0 : taps1, gap, TAPS, TAPS, beat_gap);
      end
    endfunction

    function void request_strobe(int mode, bit flush, bit expect_skip, int offset = 0);
      if (expect_skip)
        skip_next_strobe = 1;
      strobe_mode = mode;
      strobe_offset = offset;
      strobe_flush = flush;
      strobe_pending++;
    endfunction

    // register ring
    function read_expect_t exact_expect(logic [31:0] value);
      read_expect_t result;
      result = '0;
      result.kind = 2'(R_EXACT);
      result.value_a = value;
      return result;
    endfunction

    function read_expect_t register_expect(logic [7:0] address);
      read_expect_t result;
      result = exact_expect(32'h0);
      result.address = address;
      if (address == REG_ID)
        result.value_a = ID_VALUE;
      else if (address == REG_STATUS) begin
        result.kind = 2'(R_STATUS);
        result.value_a = {26'd0, status_must};
        result.value_b = {26'd0, status_may};
        result.version = 32'(status_version);
      end else if (address == REG_DROPS) begin
        result.kind = 2'(R_DROPS);
        result.value_a = {16'd0, 8'(busy_drops), 8'(reset_drops_low)};
        result.value_b = 32'(reset_drops_high);
        result.version = 32'(drops_version);
      end else if (is_code_register(address)) begin
        result.value_a = shadow.register(address);
        result.version = 32'(shadow_version);
        if (shadow_unsure[address[4:0]]) begin
          result.kind = 2'(R_EITHER);
          result.value_b = shadow_alt[address[4:0]];
        end
      end
      return result;
    endfunction

    function void apply_write(logic [7:0] address, logic [31:0] value);
      if (is_code_register(address)) begin
        shadow.apply(address, value);
        shadow_unsure[address[4:0]] = 1'b0;
        shadow_version++;
      end else if (address == REG_STATUS) begin
        status_must[4:0] = status_must[4:0] & ~value[4:0];
        status_may[4:0] = status_may[4:0] & ~value[4:0];
        status_version++;
      end
    endfunction

    // A transfer is surely in flight for three ring edges after its launch and surely over after
    // twelve, whatever the synchronizer depths; frames are spaced to keep launches out of the span between.
    function int ring_busy(int edge_number);
      int distance;
      distance = edge_number - launch_edge;
      if (distance <= 3)
        return 1;
      if (distance >= RING_BUSY_CLEAR)
        return 0;
      return 2;
    endfunction

    function void count_busy_drop();
      if (busy_drops < 255)
        busy_drops++;
      drops_version++;
    endfunction

    function void count_possible_reset_drop();
      if (reset_drops_high < 255)
        reset_drops_high++;
      drops_version++;
    endfunction

    function void launch_read(int edge_number, bit core_uncertain);
      int busy;
      busy = ring_busy(edge_number);
      if (node_address == REG_DROPS) begin
        if (busy != 0)
          fail("scenario: DROPS read while a transfer may be in flight");
        pending = register_expect(node_address);
        pending_valid = 1;
        pending_uncertain = 0;
        return;
      end
      if (busy == 1) begin
        count_busy_drop();
        return;
      end
      if (busy == 2)
        fail("scenario: ring read launched while a transfer may still be in flight");
      launch_edge = edge_number;
      launch_is_write = 0;
      launch_address = node_address;
      pending = register_expect(node_address);
      pending_valid = 1;
      pending_uncertain = 0;
      if (core_uncertain) begin
        pending_uncertain = 1;
        count_possible_reset_drop();
      end
    endfunction

    function void launch_write(int edge_number, bit core_uncertain, real time_now);
      int busy;
      busy = ring_busy(edge_number);
      if (busy == 1) begin
        count_busy_drop();
        return;
      end
      if (busy == 2)
        fail("scenario: ring write launched while a transfer may still be in flight");
      launch_edge = edge_number;
      launch_is_write = 1;
      launch_address = node_address;
      launch_old_value = is_code_register(node_address) ? shadow.register(node_address) : 32'h0;
      if (core_uncertain) begin
        count_possible_reset_drop();
        if (is_code_register(node_address)) begin
          shadow_unsure[node_address[4:0]] = 1'b1;
          shadow_alt[node_address[4:0]] = node_data;
          shadow_version++;
        end
      end else
        apply_write(node_address, node_data);
      write_settle_until = time_now + WRITE_SETTLE_NS;
    endfunction

    function void end_frame();
      if (pending_valid) begin
        posted_before = posted;
        if (pending_uncertain) begin
          if (posted.kind != 2'(R_EXACT) || pending.kind != 2'(R_EXACT))
            fail("scenario: a read near a core reset on a register without one known value");
          posted.kind = 2'(R_EITHER);
          posted.value_b = pending.value_a;
          posted.address = REG_UNMAPPED;
        end else
          posted = pending;
        pending_valid = 0;
        pending_uncertain = 0;
      end
      node_pos = -1;
    endfunction

    function void check_posted(logic [31:0] observed);
      ring_read_frames++;
      ring_last_read_data = observed;
      case (int'(posted.kind))
        R_EXACT:
          if (observed !== posted.value_a)
            fail($sformatf("ring read data %08h, expected %08h (read of register %02h)", observed, posted.value_a, posted.address));
        R_EITHER: begin
          if (observed !== posted.value_a && observed !== posted.value_b)
            fail($sformatf("ring read data %08h, expected %08h or %08h (read of register %02h)",
                           observed, posted.value_a, posted.value_b, posted.address));
          if (is_code_register(posted.address) && int'(posted.version) == shadow_version) begin
            shadow.apply(posted.address, observed);
            shadow_unsure[posted.address[4:0]] = 1'b0;
            shadow_version++;
          end
        end
        R_STATUS: begin
          if (observed[31:6] != 0 || ((observed[5:0] ^ posted.value_a[5:0]) & ~posted.value_b[5:0]) != 0)
            fail($sformatf("STATUS read %02h, expected %02h with don't-care bits %02h",
                           observed[5:0], posted.value_a[5:0], posted.value_b[5:0]));
          if (int'(posted.version) == status_version) begin
            status_must = observed[5:0];
            status_may = '0;
          end
        end
        default: begin
          if (observed[31:16] != 0 || observed[15:8] != posted.value_a[15:8] ||
              observed[7:0] < posted.value_a[7:0] || observed[7:0] > posted.value_b[7:0])
            fail($sformatf("DROPS read %08h, expected busy %0d and reset drops %0d to %0d",
                           observed, posted.value_a[15:8], posted.value_a[7:0], posted.value_b[7:0]));
          if (int'(posted.version) == drops_version) begin
            reset_drops_low = int'(observed[7:0]);
            reset_drops_high = int'(observed[7:0]);
          end
        end
      endcase
    endfunction

    // compare the forwarded byte with the one taken at the last edge, then drive the next one
    function void ring_step(int edge_number, logic ring_rst_n, logic core_rst_n, logic out_valid, logic out_frame,
                            logic [7:0] out_data, real time_now);
      ring_edge = edge_number;
      ring_monitor(edge_number, ring_rst_n, core_rst_n, out_valid, out_frame, out_data, time_now);
      if (ring_queue.size() > 0) begin
        ring_driven = ring_queue.pop_front();
        ring_driven_queued = 1;
      end else begin
        ring_driven = '0;
        ring_driven_queued = 0;
      end
    endfunction

    function void ring_monitor(int edge_number, logic ring_rst_n, logic core_rst_n, logic out_valid, logic out_frame,
                               logic [7:0] out_data, real time_now);
      ring_byte_t taken;
      logic expected_frame;
      logic [7:0] expected_data;
      logic [7:0] mask;
      bit core_uncertain;
      taken = ring_driven;
      if (ring_driven_queued)
        ring_checked++;
      if (ring_rst_n !== 1'b1)
        return;
      if (!node_awake) begin
        if (edge_number > ring_release_edge + 4 || (taken.valid && out_valid === 1'b1))
          node_awake = 1;
        else begin
          if (out_valid === 1'b1)
            fail("ring_out_valid while the node leaves reset with no byte sent");
          return;
        end
      end
      if (!taken.valid) begin
        if (out_valid !== 1'b0 || out_frame !== 1'b0)
          fail("ring output valid or frame with no byte one ring cycle earlier");
        return;
      end
      if (out_valid !== 1'b1)
        fail($sformatf("ring byte %02h (frame %0d) not forwarded one ring cycle later", taken.data, taken.frame));

      core_uncertain = core_rst_n !== 1'b1 || edge_number - core_release_ring_edge <= 3;
      expected_frame = 1'b0;
      expected_data = taken.data;
      mask = 8'hFF;
      if (taken.frame) begin
        end_frame();
        node_pos = 0;
        node_addressed = (taken.data == 8'h00);
        expected_frame = 1'b1;
        expected_data = taken.data - 8'd1;
      end else if (node_pos >= 0) begin
        node_pos++;
        if (node_pos == 1 && node_addressed) begin
          int busy;
          node_write = taken.data[7];
          busy = ring_busy(edge_number);
          expected_data[0] = busy[0];
          if (busy == 2)
            mask[0] = 1'b0;
          if (busy == 1)
            busy_bits_seen++;
        end else if (node_pos == 2) begin
          node_address = taken.data;
          if (node_addressed && !node_write)
            launch_read(edge_number, core_uncertain);
        end else if (node_pos >= 3) begin
          if (node_addressed && !node_write) begin
            mask = 8'h00;
            node_observed = {node_observed[23:0], out_data};
          end
          node_data = {node_data[23:0], taken.data};
          if (node_pos == 6) begin
            if (node_addressed && node_write)
              launch_write(edge_number, core_uncertain, time_now);
            if (node_addressed && !node_write)
              check_posted(node_observed);
            end_frame();
          end
        end
      end
      if (out_frame !== expected_frame || ((out_data ^ expected_data) & mask) != 0)
        fail($sformatf("ring forwarded frame %0d data %02h for input frame %0d data %02h, expected frame %0d data %02h",
                       out_frame, out_data, taken.frame, taken.data, expected_frame, expected_data));
    endfunction

    function void ring_reset(int edge_number);
      ring_edge = edge_number;
      node_pos = -1;
      node_awake = 0;
      posted = exact_expect(32'h0);
      posted_before = posted;
      pending_valid = 0;
      pending_uncertain = 0;
      busy_drops = 0;
      reset_drops_low = 0;
      reset_drops_high = 0;
      drops_version++;
      // a write taken at the last edge may not have left the node yet
      if (ring_edge - launch_edge <= 0 && launch_is_write && is_code_register(launch_address)) begin
        shadow_unsure[launch_address[4:0]] = 1'b1;
        shadow_alt[launch_address[4:0]] = launch_old_value;
        shadow_version++;
      end
      launch_edge = -1000;
    endfunction

    function void ring_release(int edge_number);
      ring_release_edge = edge_number;
    endfunction

    function void ring_push(logic valid, logic frame, logic [7:0] data);
      ring_byte_t entry;
      entry.valid = valid;
      entry.frame = frame;
      entry.data = data;
      ring_queue.push_back(entry);
      ring_pushed++;
    endfunction

    function void ring_push_idle(int cycles);
      for (int i = 0; i < cycles; i++)
        ring_push(1'b0, 1'b0, 8'h00);
    endfunction

    function void ring_push_frame(logic [7:0] hop, logic [7:0] command, logic [7:0] address,
                                  logic [31:0] data, int bytes, int inner_gap);
      logic [7:0] frame_bytes [7];
      frame_bytes[0] = hop;
      frame_bytes[1] = command;
      frame_bytes[2] = address;
      frame_bytes[3] = data[31:24];
      frame_bytes[4] = data[23:16];
      frame_bytes[5] = data[15:8];
      frame_bytes[6] = data[7:0];
      for (int i = 0; i < bytes; i++) begin
        if (i > 0)
          ring_push_idle(inner_gap);
        ring_push(1'b1, i == 0, frame_bytes[i]);
      end
    endfunction

    function logic [7:0] write_command();
      return {1'b1, 7'($urandom)};
    endfunction

    function logic [7:0] read_command();
      return {1'b0, 7'($urandom)};
    endfunction

    function void push_write(logic [7:0] address, logic [31:0] data);
      ring_push_frame(8'h00, write_command(), address, data, 7, 0);
      ring_push_idle(RING_GAP);
    endfunction

    function void push_read(logic [7:0] address);
      ring_push_frame(8'h00, read_command(), address, 32'($urandom), 7, 0);
      ring_push_idle(RING_GAP);
    endfunction

    function bit config_differs(smg_codes codes, logic [7:0] address);
      return shadow_unsure[address[4:0]] || shadow.register(address) != codes.register(address);
    endfunction
  endclass

endpackage
