`timescale 1ns/1ps

module praxidike_smg_tb;
  import praxidike_smg_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 13.0208;
  localparam real RING_HALF_NS = 40.0;
  localparam real RESET_NS = 320.0;
  localparam real LONG_RESET_NS = 1920.0;
  localparam int SLOT_GOAL = 38000;
  localparam int TAIL_GOAL = 7000;

  // the design's default, which the instance below keeps
  localparam int LANES = 6;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic chan_tvalid;
  logic chan_tready;
  logic [23:0] chan_tdata;
  logic [3:0] chan_tuser;
  logic chan_tlast;
  logic band_tvalid;
  logic band_tready;
  logic [31:0] band_tdata;
  logic [2:0] band_tuser;
  logic band_tlast;
  logic slot_strobe;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic ring_in_frame;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_frame;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  int protocol_violations;

  praxidike_smg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .chan_tdata(chan_tdata),
    .chan_tuser(chan_tuser),
    .chan_tlast(chan_tlast),
    .band_tvalid(band_tvalid),
    .band_tready(band_tready),
    .band_tdata(band_tdata),
    .band_tuser(band_tuser),
    .band_tlast(band_tlast),
    .slot_strobe(slot_strobe),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  praxidike_smg_tb_protocol u_protocol (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .chan_tready(chan_tready),
    .band_tvalid(band_tvalid),
    .band_tready(band_tready),
    .band_tdata(band_tdata),
    .band_tuser(band_tuser),
    .band_tlast(band_tlast),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_frame(ring_out_frame),
    .violations(protocol_violations)
  );

  smg_bench bench;
  smg_model model;
  string test_name;
  int seed;
  real core_period;
  bit clocks_on = 0;
  bit model_armed = 0;
  int watchdog_cycles = 200000;
  int register_count = 19;
  int core_edge = 0;
  int ring_edge = 0;

  // clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(7.3);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_edge = core_edge + 1;

  always @(posedge ring_clk)
    ring_edge = ring_edge + 1;

  function automatic void fail(string message);
    tb_fail($sformatf("%s (core cycle %0d)", message, core_edge));
  endfunction

  // watchdog
  initial begin
    wait (clocks_on);
    forever begin
      @(posedge core_clk);
      if (core_edge > watchdog_cycles)
        fail($sformatf("watchdog: test %s still running after %0d core cycles", test_name, watchdog_cycles));
    end
  end

  // drive and sample half a cycle ahead of the edge
  always @(negedge core_clk) begin
    if (model_armed) begin
      bench.core_step(core_edge + 1, core_rst_n, chan_tready, band_tvalid, {band_tuser, band_tlast, band_tdata}, $realtime);
      band_tready = bench.band_ready_out;
      slot_strobe = bench.strobe_out;
      chan_tvalid = bench.chan_holding;
      if (bench.chan_holding) begin
        chan_tdata = bench.chan_current.data;
        chan_tuser = bench.chan_current.user;
        chan_tlast = bench.chan_current.last;
      end else begin
        chan_tdata = 24'($urandom);
        chan_tuser = 4'($urandom);
        chan_tlast = 1'($urandom);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (model_armed) begin
      bench.ring_step(ring_edge, ring_rst_n, core_rst_n, ring_out_valid, ring_out_frame, ring_out_data, $realtime);
      ring_in_valid = bench.ring_driven.valid;
      ring_in_frame = bench.ring_driven.frame;
      ring_in_data = bench.ring_driven.valid ? bench.ring_driven.data : 8'($urandom);
    end
  end

  always @(negedge core_rst_n)
    if (model_armed)
      bench.core_reset(core_edge, ring_edge);

  always @(posedge core_rst_n)
    if (model_armed)
      bench.core_release(core_edge, ring_edge);

  always @(negedge ring_rst_n)
    if (model_armed)
      bench.ring_reset(ring_edge);

  always @(posedge ring_rst_n)
    if (model_armed)
      bench.ring_release(ring_edge);

  // scenario tasks
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_until_cycle(int cycle);
    while (core_edge < cycle)
      @(posedge core_clk);
  endtask

  task automatic ring_flush();
    int deadline;
    deadline = core_edge + 20000;
    while (bench.ring_checked < bench.ring_pushed) begin
      @(posedge ring_clk);
      if (core_edge > deadline)
        fail("testbench: ring queue did not drain");
    end
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    bench.push_write(address, data);
    ring_flush();
  endtask

  task automatic ring_read(logic [7:0] address);
    bench.push_read(address);
    ring_flush();
  endtask

  task automatic ring_read_value(logic [7:0] address, output logic [31:0] value);
    bench.push_read(address);
    bench.push_read(REG_UNMAPPED);
    ring_flush();
    value = bench.ring_last_read_data;
  endtask

  task automatic write_config(smg_codes codes);
    for (int index = 0; index < register_count; index++)
      if (bench.config_differs(codes, code_address(index)))
        ring_write(code_address(index), codes.register(code_address(index)));
  endtask

  task automatic check_config_readback();
    for (int index = 0; index < register_count; index++)
      bench.push_read(code_address(index));
    bench.push_read(REG_UNMAPPED);
    ring_flush();
  endtask

  task automatic check_status();
    logic [31:0] value;
    ring_read_value(REG_STATUS, value);
    $display("status: %02h", value[5:0]);
  endtask

  task automatic expect_status(logic [5:0] bits);
    logic [31:0] value;
    ring_read_value(REG_STATUS, value);
    $display("status: %02h", value[5:0]);
    if ((value[5:0] & bits) != bits)
      fail($sformatf("STATUS %02h lacks bits %02h", value[5:0], bits));
  endtask

  task automatic expect_status_exact(logic [5:0] bits);
    logic [31:0] value;
    ring_read_value(REG_STATUS, value);
    $display("status: %02h", value[5:0]);
    if (value[5:0] != bits)
      fail($sformatf("STATUS %02h, expected exactly %02h", value[5:0], bits));
  endtask

  task automatic clear_status();
    ring_write(REG_STATUS, 32'h0000_003F);
    wait_ring(12);
  endtask

  task automatic strobe(int mode = S_ANY, bit flush = 0, bit expect_skip = 0, int offset = 0);
    int target;
    int deadline;
    target = bench.strobes_issued + bench.strobe_pending + 1;
    bench.request_strobe(mode, flush, expect_skip, offset);
    deadline = core_edge + 60000;
    while (bench.strobes_issued < target) begin
      @(posedge core_clk);
      if (core_edge > deadline)
        fail($sformatf("testbench: strobe of mode %0d never found its moment", mode));
    end
  endtask

  task automatic wait_chan_idle(int limit = 60000);
    int deadline;
    deadline = core_edge + limit;
    while (!bench.chan_idle()) begin
      @(posedge core_clk);
      if (core_edge > deadline)
        fail($sformatf("estimator blocked: %0d beats not taken after %0d cycles (chan_tready low)", bench.chan_queue.size(), limit));
    end
  endtask

  task automatic wait_band_idle(int limit = 60000);
    int deadline;
    deadline = core_edge + limit;
    while (bench.open_work() > 0) begin
      @(posedge core_clk);
      if (core_edge > deadline) begin
        bench.report_missing();
        fail($sformatf("band beats missing %0d cycles after the last expected activity", limit));
      end
    end
  endtask

  function automatic smg_estimates random_estimates();
    smg_estimates estimates;
    estimates = new();
    estimates.fill_random();
    return estimates;
  endfunction

  function automatic smg_codes random_codes(int users0, int users1);
    smg_codes codes;
    codes = new();
    codes.fill_random(users0, users1);
    return codes;
  endfunction

  // a complete slot: configuration, strobe, blocks
  task automatic run_slot(smg_codes codes, smg_estimates taps0, smg_estimates taps1, int order, int gap);
    write_config(codes);
    bench.queue_barrier();
    bench.queue_slot(taps0, taps1, order, gap, 1);
    strobe();
    wait_chan_idle();
  endtask

  task automatic random_slot(int users0, int users1, int order);
    run_slot(random_codes(users0, users1), random_estimates(), random_estimates(), order, 0);
  endtask

  task automatic clean_slot(int users0, int users1);
    random_slot(users0, users1, ORDER_CARRIER);
    wait_band_idle();
  endtask

  // the next slot's blocks behind a strobe, with the codes already in place
  task automatic next_slot(int order);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), order, 0, 1);
    strobe();
  endtask

  // reference cases from tests/cases
  logic [39:0] case_config [0:31];
  logic [31:0] case_chan [0:255];
  logic [35:0] case_band [0:1023];

  task automatic load_case(string name, output smg_codes codes, output smg_estimates taps0, output smg_estimates taps1);
    int lines;
    beat_t model_beats [$];
    for (int i = 0; i < 32; i++)
      case_config[i] = '1;
    for (int i = 0; i < 256; i++)
      case_chan[i] = '1;
    for (int i = 0; i < 1024; i++)
      case_band[i] = '1;
    $readmemh({"tests/cases/", name, "/config.hex"}, case_config);
    $readmemh({"tests/cases/", name, "/chan.hex"}, case_chan);
    $readmemh({"tests/cases/", name, "/band.hex"}, case_band);
    codes = new();
    for (int i = 0; i < 32 && case_config[i] != '1; i++)
      codes.apply(case_config[i][39:32], case_config[i][31:0]);
    taps0 = new();
    taps1 = new();
    for (int i = 0; i < 256; i++) begin
      logic [3:0] user;
      if (case_chan[i] == '1)
        fail($sformatf("reference case %s: chan.hex is short", name));
      user = case_chan[i][31:28];
      if (case_chan[i][27] != (i % TAPS == TAPS - 1))
        fail($sformatf("reference case %s: unexpected tlast on line %0d", name, i + 1));
      if (user[3])
        taps1.set_word(int'(user[2:0]), i % TAPS, case_chan[i][23:0]);
      else
        taps0.set_word(int'(user[2:0]), i % TAPS, case_chan[i][23:0]);
    end
    model.make_beats(codes, 0, taps0);
    model_beats = model.beats;
    model.make_beats(codes, 1, taps1);
    model_beats = {model_beats, model.beats};
    lines = 0;
    while (lines < 1024 && case_band[lines] != '1)
      lines++;
    if (lines != model_beats.size())
      fail($sformatf("reference case %s: %0d band lines, model gives %0d beats", name, lines, model_beats.size()));
    for (int i = 0; i < lines; i++)
      if (case_band[i] !== model_beats[i])
        fail($sformatf("reference case %s: band line %0d is %s, model gives %s",
                       name, i + 1, beat_text(case_band[i]), beat_text(model_beats[i])));
    $display("reference case %s: %0d beats agree with the model", name, lines);
  endtask

  // model self-test on hand-worked elements
  task automatic model_selftest();
    smg_codes codes;
    smg_estimates taps;
    longint values [8];
    int shifts [8];
    longint ties [6];
    longint tie_results [6];

    // rounding against exact division
    for (int value = -300; value <= 300; value++)
      for (int shift = 0; shift < 6; shift++)
        if (model.rne_shift(value, shift) != model.rne_reference(value, shift))
          fail($sformatf("model: rne_shift(%0d, %0d)", value, shift));
    ties = '{40, 56, -40, -56, 8, 24};
    tie_results = '{2, 4, -2, -4, 0, 2};
    for (int i = 0; i < 6; i++)
      if (model.rne_shift(ties[i], 4) != tie_results[i])
        fail($sformatf("model: rne of %0d / 16", ties[i]));

    // block exponents at the boundaries
    values = '{32767, 32768, 65533, 65535, -32768, -65536, -65537, -65538};
    shifts = '{0, 1, 1, 2, 0, 1, 1, 2};
    for (int i = 0; i < 8; i++)
      if (model.block_exponent(values[i] > 0 ? values[i] : 0, values[i] < 0 ? values[i] : 0) != shifts[i])
        fail($sformatf("model: exponent of %0d", values[i]));

    // K = 1, tap 0 = 160: b[n] = 10 for n = 0..15, main 16 * 100, off 0
    codes = new();
    taps = new();
    taps.set_tap(0, 0, 160, 0);
    model.make_beats(codes, 0, taps);
    if (model.beats.size() != 4 || model.beats[0] != {3'b001, 1'b0, 32'd0} ||
        model.beats[1] != {3'b000, 1'b1, 16'd1600, 16'd0} || model.beats[2] != {3'b011, 1'b0, 32'd0} ||
        model.beats[3] != {3'b010, 1'b1, 32'd0})
      fail("model: K = 1 single tap at 0");

    // tap 15 = 40j with chip 0 = +j: b[15] = rne(-2.5) = -2, b[16..30] = rne(2.5) j = 2j, main 4 + 15 * 4
    codes = new();
    codes.scrambling[0] = 32'h0000_0001;
    taps = new();
    taps.set_tap(3, 15, 0, 40);
    model.make_beats(codes, 0, taps);
    if (model.beats[1] != {3'b000, 1'b1, 16'd64, 16'd0})
      fail($sformatf("model: K = 1 tap 15, got %s", beat_text(model.beats[1])));

    // full scale: I = -2048 on every tap, chips -1: B[15] = +32768 saturates to +2047
    codes = new();
    codes.channelization[0][0] = 16'hFFFF;
    taps = new();
    taps.fill_constant(0, 0, -2048, 0);
    model.make_chips(codes, 0, 0);
    model.response(taps, 0, 0);
    if (model.b_i[0][15] != 2047 || model.b_i[0][0] != 128 || model.b_i[0][30] != 128 || model.b_q[0][15] != 0)
      fail("model: convolver full scale");
    codes.channelization[0][0] = 16'h0000;
    model.make_chips(codes, 0, 0);
    model.response(taps, 0, 0);
    if (model.b_i[0][15] != -2048)
      fail("model: convolver full scale, negative");
    $display("model self-test passed");
  endtask

  // tests
  task automatic test_workload();
    smg_codes codes;
    smg_estimates taps0;
    smg_estimates taps1;
    int first_strobe;
    watchdog_cycles = 95000;
    load_case("k16_random", codes, taps0, taps1);
    write_config(codes);
    bench.queue_barrier();
    bench.queue_slot(taps0, taps1, ORDER_CARRIER, 0, 0);
    strobe();
    first_strobe = bench.last_strobe_cycle;

    // the next slot's codes go in while this one runs
    wait_core(400);
    write_config(random_codes(16, 16));
    wait_until_cycle(first_strobe + SLOT_GOAL - 1);
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    wait_band_idle();
    if (bench.slots_complete != 2)
      fail($sformatf("workload: %0d of 2 slots delivered both carriers", bench.slots_complete));
  endtask

  task automatic test_pacing();
    int paced_gap;
    watchdog_cycles = 110000;
    if (!$value$plusargs("paced_gap=%d", paced_gap))
      paced_gap = 2300;

    // estimator slower than the lanes
    write_config(random_codes(16, 16));
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, paced_gap, 1);
    strobe();
    write_config(random_codes(16, 16));
    wait_chan_idle(paced_gap * 20);
    wait_band_idle();

    // carrier 1 first at full rate
    next_slot(ORDER_CARRIER1_FIRST);
    write_config(random_codes(8, 6));
    wait_chan_idle();
    wait_band_idle();

    // carriers alternate block by block
    next_slot(ORDER_INTERLEAVED);
    wait_chan_idle();
    wait_band_idle();
    if (bench.slots_complete != 3)
      fail($sformatf("pacing: %0d of 3 slots delivered both carriers", bench.slots_complete));
  endtask

  task automatic test_backpressure();
    int trickle [4][3];
    watchdog_cycles = 140000;

    // bursts of one, two and three beats between stalls
    bench.sink_mode = SINK_BURSTS;
    random_slot(8, 8, ORDER_CARRIER);
    wait_band_idle();
    random_slot(6, 8, ORDER_CARRIER1_FIRST);
    wait_band_idle();
    random_slot(16, 12, ORDER_CARRIER);
    wait_band_idle();

    // random back-pressure
    bench.sink_mode = SINK_RANDOM;
    bench.sink_percent = 40;
    random_slot(7, 5, ORDER_CARRIER);
    wait_band_idle();

    // readout right behind the last update
    bench.sink_mode = SINK_READY;
    random_slot(1, 2, ORDER_CARRIER);
    wait_band_idle();
    random_slot(2, 1, ORDER_INTERLEAVED);
    wait_band_idle();

    bench.sink_mode = SINK_BURSTS;
    random_slot(4, 3, ORDER_CARRIER);
    wait_band_idle();

    // One beat taken every few cycles, timed from each carrier's first beat, so that updates of the
    // next carrier meet the read-clear of their element one or two cycles earlier. Each entry gives
    // the users per carrier, the period and the phase.
    trickle = '{'{5, 4, 1}, '{5, 6, 0}, '{6, 4, 3}, '{4, 9, 4}};
    bench.sink_mode = SINK_PERIODIC;
    for (int n = 0; n < 4; n++) begin
      bench.sink_period = trickle[n][1];
      bench.sink_phase = trickle[n][2];
      random_slot(trickle[n][0], trickle[n][0], ORDER_CARRIER);
      wait_band_idle();
    end

    $display("stall cases at a carrier change: after 1 beat %0d, 2 beats %0d, 3 beats %0d",
             bench.stall_cases[1], bench.stall_cases[2], bench.stall_cases[3]);
    for (int n = 1; n <= 3; n++)
      if (bench.stall_cases[n] == 0)
        fail($sformatf("backpressure: no stall after exactly %0d read-clears at a carrier change", n));
    if (bench.small_ready_carriers < 2)
      fail("backpressure: no small carrier read out right behind its last update");
  endtask

  task automatic ring_protocol_checks();
    logic [31:0] value;
    logic [31:0] image;
    smg_codes codes;

    // posted reads: the first read after reset returns 0
    ring_read(REG_ID);
    ring_read(REG_ID);
    ring_read(REG_UNMAPPED);
    ring_read_value(REG_DROPS, value);

    // every code register written and read back
    codes = random_codes(int'($urandom_range(16, 1)), int'($urandom_range(16, 1)));
    write_config(codes);
    check_config_readback();

    // unmapped, read-only and foreign-node frames leave the registers alone
    ring_write(REG_UNMAPPED, 32'hDEAD_BEEF);
    ring_write(REG_ID, 32'h1234_5678);
    ring_write(8'h20, 32'h5555_AAAA);
    ring_read(8'h20);
    ring_read(REG_ID);
    ring_read(8'h0F);
    ring_read(REG_UNMAPPED);
    image = codes.register(REG_SCRAM0);
    bench.ring_push_frame(8'h01, bench.write_command(), REG_SCRAM0, ~image, 7, 0);
    bench.ring_push_idle(RING_GAP);
    bench.ring_push_frame(8'h02, bench.write_command(), REG_SCRAM0, ~image, 7, 0);
    bench.ring_push_idle(RING_GAP);
    bench.ring_push_frame(8'hFF, bench.write_command(), REG_SCRAM0, ~image, 7, 0);
    bench.ring_push_idle(RING_GAP);
    bench.ring_push_frame(8'h02, bench.read_command(), REG_SCRAM0, 32'h0102_0304, 7, 0);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read_value(REG_SCRAM0, value);

    // idle gaps inside a frame
    bench.ring_push_frame(8'h00, bench.write_command(), REG_SCRAM1, 32'hA5A5_0F0F, 7, 2);
    bench.ring_push_idle(RING_GAP);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_SCRAM1, 32'h0, 7, 1);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read(REG_UNMAPPED);

    // a new frame byte before B6 ends the old frame with no action
    bench.ring_push_frame(8'h00, bench.write_command(), REG_SCRAM1, 32'h1111_2222, 5, 0);
    bench.ring_push_frame(8'h00, bench.write_command(), REG_CHAN1, 32'h3333_4444, 7, 0);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read(REG_SCRAM1);
    ring_read(REG_CHAN1);
    ring_read(REG_UNMAPPED);

    // bytes outside any frame pass unchanged
    bench.ring_push(1'b1, 1'b0, 8'h00);
    bench.ring_push(1'b1, 1'b0, 8'h80);
    bench.ring_push(1'b1, 1'b0, REG_SCRAM0);
    bench.ring_push_idle(2);
    bench.ring_push(1'b1, 1'b0, 8'h5A);
    bench.ring_push_idle(RING_GAP);
    ring_flush();

    // busy: a read right behind a write, and a read right behind a cut read, are dropped and counted
    bench.ring_push_frame(8'h00, bench.write_command(), REG_CHAN0 + 8'd3, 32'hCAFE_F00D, 7, 0);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 7, 0);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read(REG_ID);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 3, 0);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_UNMAPPED, 32'h0, 7, 0);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read(REG_CHAN0 + 8'd3);
    ring_read_value(REG_DROPS, value);
    if (value[15:8] != 8'd2 || bench.busy_bits_seen < 2)
      fail($sformatf("ring: busy drops %0d and BUSY flags %0d, expected 2 of each", value[15:8], bench.busy_bits_seen));
  endtask

  task automatic test_users();
    smg_codes codes;
    smg_estimates taps0;
    smg_estimates taps1;
    int users [6][2];
    int slots;
    watchdog_cycles = 80000;
    ring_protocol_checks();

    // the reference case at K = 5 and 2
    load_case("mixed_k", codes, taps0, taps1);
    write_config(codes);
    bench.queue_barrier();
    bench.queue_slot(taps0, taps1, ORDER_CARRIER, 0, 0);
    strobe();

    // each next configuration is written during the slot before and taken at its strobe
    users = '{'{1, 2}, '{16, 1}, '{2, 5}, '{1, 1}, '{5, 3}, '{2, 1}};
    slots = 6;
    for (int slot = 0; slot < slots; slot++) begin
      write_config(random_codes(users[slot][0], users[slot][1]));
      wait_chan_idle();
      wait_band_idle();
      next_slot(slot % 2 == 1 ? ORDER_CARRIER1_FIRST : ORDER_CARRIER);
    end
    check_config_readback();
    wait_chan_idle();
    wait_band_idle();
    check_status();
  endtask

  typedef struct packed {
    logic off;
    logic on_q;
    logic [39:0] target;
    logic [4:0] shift;
  } exponent_case_t;

  task automatic test_exponent();
    exponent_case_t cases [22];
    smg_codes codes;
    smg_estimates taps [2];
    smg_estimates reference0;
    smg_estimates reference1;
    int pairs;
    string block_name [2];
    watchdog_cycles = 60000;
    block_name[0] = "main";
    block_name[1] = "off-diagonal";

    cases[0] = {1'b0, 1'b0, 40'(32767), 5'd0};
    cases[1] = {1'b0, 1'b0, 40'(32768), 5'd1};
    cases[2] = {1'b0, 1'b0, 40'(65534), 5'd1};
    cases[3] = {1'b0, 1'b0, 40'(65535), 5'd2};
    cases[4] = {1'b0, 1'b0, 40'(131069), 5'd2};
    cases[5] = {1'b0, 1'b0, 40'(131070), 5'd3};
    cases[6] = {1'b0, 1'b0, 40'(134215679), 5'd12};
    cases[7] = {1'b0, 1'b0, 40'(134215680), 5'd13};
    cases[8] = {1'b1, 1'b0, 40'(-32768), 5'd0};
    cases[9] = {1'b1, 1'b0, 40'(-32769), 5'd1};
    cases[10] = {1'b1, 1'b0, 40'(-65537), 5'd1};
    cases[11] = {1'b1, 1'b0, 40'(-65538), 5'd2};
    cases[12] = {1'b1, 1'b0, 40'(-131074), 5'd2};
    cases[13] = {1'b1, 1'b0, 40'(-131075), 5'd3};
    cases[14] = {1'b1, 1'b0, 40'(65534), 5'd1};
    cases[15] = {1'b1, 1'b0, 40'(65535), 5'd2};
    cases[16] = {1'b1, 1'b1, 40'(32767), 5'd0};
    cases[17] = {1'b1, 1'b1, 40'(32768), 5'd1};
    cases[18] = {1'b1, 1'b1, 40'(65535), 5'd2};
    cases[19] = {1'b1, 1'b1, 40'(-65537), 5'd1};
    cases[20] = {1'b1, 1'b1, 40'(-65538), 5'd2};
    cases[21] = {1'b1, 1'b0, 40'(-98304), 5'd2};

    pairs = 11;
    for (int pair = 0; pair < pairs; pair++) begin
      codes = new();
      for (int c = 0; c < 2; c++) begin
        exponent_case_t entry;
        longint target;
        longint got;
        bit built;
        entry = cases[2 * pair + c];
        target = longint'($signed(entry.target));
        taps[c] = new();
        if (entry.off) begin
          model.off_target_codes(codes, c, entry.on_q);
          built = model.build_off_target(target, taps[c]);
        end else
          built = model.build_main_target(target, taps[c]);
        if (!built)
          fail($sformatf("testbench: no estimates found for target %0d", target));
        model.make_beats(codes, c, taps[c]);
        got = entry.off ? (entry.on_q ? model.value_q[1][0][0] : model.value_i[1][0][0]) : model.value_i[0][0][0];
        if (got != target || model.exponents[entry.off] != int'(entry.shift))
          fail($sformatf("testbench: target %0d built as %0d with exponent %0d, expected %0d", target, got,
                         model.exponents[entry.off], entry.shift));
        $display("exponent case: %0s block on %0s, extreme value %0d, exponent %0d",
                 block_name[entry.off], entry.on_q ? "Q" : "I", target, entry.shift);
      end
      wait_band_idle();
      run_slot(codes, taps[0], taps[1], ORDER_CARRIER, 0);
    end

    // full-scale main sums above 2^29, where bit 29 alone asks for exponent 15
    codes = new();
    for (int c = 0; c < 2; c++) begin
      taps[c] = new();
      taps[c].fill_constant(0, (c == 0) ? 7 : 5, -2048, -2048);
      model.make_beats(codes, c, taps[c]);
      if (model.value_i[0][0][0] < 64'sd536870912 || model.exponents[0] != 15)
        fail($sformatf("testbench: full-scale main sum %0d with exponent %0d", model.value_i[0][0][0], model.exponents[0]));
      $display("exponent case: main block on I, extreme value %0d, exponent 15", model.value_i[0][0][0]);
    end
    wait_band_idle();
    run_slot(codes, taps[0], taps[1], ORDER_CARRIER, 0);

    load_case("k1_single_tap", codes, reference0, reference1);
    wait_band_idle();
    run_slot(codes, reference0, reference1, ORDER_CARRIER, 0);
    wait_band_idle();
  endtask

  task automatic test_malformed();
    smg_estimates taps0;
    smg_estimates taps1;
    int count;
    watchdog_cycles = 90000;
    count = ANTENNAS;
    clean_slot(3, 4);
    check_status();
    clear_status();

    // short block: carrier 0 loses antenna 2 and holds carrier 1 back until the next strobe
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count; a++)
      bench.queue_block(0, a, taps0, 0, (a == 2) ? 9 : TAPS, (a == 2) ? 9 : TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, TAPS, 0);
    strobe();
    wait_chan_idle();
    clean_slot(2, 3);
    expect_status(6'b100011);
    clear_status();

    // long block with no tlast swallows the next block
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count; a++)
      bench.queue_block(0, a, taps0, 0, TAPS, TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, (a == 4) ? 0 : TAPS, 0);
    strobe();
    wait_chan_idle();
    wait_band_idle();
    clean_slot(3, 2);
    expect_status(6'b100011);
    clear_status();

    // long block of 20 beats, and a short block after a good copy of the same antenna
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count; a++)
      bench.queue_block(0, a, taps0, 0, (a == 6) ? 20 : TAPS, (a == 6) ? 20 : TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, TAPS, 0);
    bench.queue_block(1, 5, taps0, 0, 7, 7, 0);
    strobe();
    wait_chan_idle();
    clean_slot(4, 4);
    expect_status(6'b100011);
    clear_status();

    // repeated antenna: the first copy counts
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count; a++) begin
      bench.queue_block(0, a, taps0, 0, TAPS, TAPS, 0);
      if (a == 3)
        bench.queue_block(0, 3, taps1, 0, TAPS, TAPS, 0);
    end
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, TAPS, 0);
    strobe();
    wait_chan_idle();
    wait_band_idle();
    clean_slot(2, 2);
    expect_status(6'b100100);
    clear_status();

    // early strobe: carrier 1 is cut after four blocks, the rest open the next window
    write_config(random_codes(3, 3));
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count; a++)
      bench.queue_block(0, a, taps0, 20, TAPS, TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, (a == 4) ? 600 : 20, TAPS, TAPS, 0);
    strobe();
    while (!(bench.win_blocks[bench.window_now][1] == 4 && bench.chan_fetched))
      @(posedge core_clk);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe(S_BOUNDARY);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b100101);
    clear_status();

    // doubled strobe with no blocks between
    strobe();
    wait_core(3);
    strobe();
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    wait_band_idle();
    clear_status();

    // missing strobe: the next slot's blocks all repeat
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b100100);
    clear_status();
    clean_slot(3, 1);

    // skipped window: the slot two back still holds its buffer
    write_config(random_codes(8, 8));
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < count - 1; a++)
      bench.queue_block(0, a, taps0, 0, TAPS, TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, TAPS, 0);
    bench.queue_block(0, 7, taps0, 0, TAPS, TAPS, 0);
    strobe();
    wait_chan_idle();
    strobe();
    wait_core(200);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe(S_ANY, 0, 1);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b110000);
    clear_status();
    clean_slot(2, 4);

    // core reset in the middle of a block
    write_config(random_codes(4, 4));
    next_slot(ORDER_CARRIER);
    while (!(bench.win_blocks[bench.window_now][0] >= 2 && bench.parse_count >= 5))
      @(posedge core_clk);
    core_reset_pulse();
    wait_chan_idle();
    wait_core(40);
    check_status();
    clean_slot(3, 3);
    check_status();
  endtask

  // resets
  task automatic core_reset_pulse();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  // reset asserted while byte k of a frame is on the ring, before the edge that takes it
  task automatic reset_in_frame(bit core, bit write, int k, logic [7:0] address, logic [31:0] data);
    int bytes;
    bytes = (core || k + 4 >= 7) ? 7 : k + 4;
    @(posedge ring_clk);
    bench.ring_push_frame(8'h00, write ? bench.write_command() : bench.read_command(), address,
                          write ? data : 32'($urandom), bytes, 0);
    if (!core) begin
      // probe frame presented in the first ring cycle after release
      bench.ring_push_idle(k + 4 - bytes);
      bench.ring_push_frame(8'h00, bench.write_command(), REG_CHAN1 + 8'd7, 32'(k) ^ 32'h00C0_FFEE, 7, 0);
    end
    bench.ring_push_idle(RING_GAP + 6);
    #(RING_HALF_NS + 2.0 * RING_HALF_NS * k + 20.0);
    if (core) begin
      @(posedge core_clk);
      #1;
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
    end else begin
      ring_rst_n = 1'b0;
      #(RESET_NS);
      ring_rst_n = 1'b1;
    end
    ring_flush();
    wait_ring(RING_BUSY_CLEAR + 4);
  endtask

  task automatic core_reset_matrix();
    logic [31:0] drops_start;
    logic [31:0] drops_end;
    logic [31:0] value;
    logic [31:0] data;
    int delta;
    int cycles;
    cycles = 11;
    for (int k = 0; k < cycles; k++) begin
      ring_read_value(REG_DROPS, drops_start);
      data = 32'h5A00_0000 | 32'(k + 1);
      reset_in_frame(1, 1, k, REG_SCRAM1, data);
      ring_read_value(REG_SCRAM1, value);
      ring_read_value(REG_DROPS, drops_end);
      delta = int'(drops_end[7:0]) - int'(drops_start[7:0]);
      $display("core reset in ring cycle %0d of a write: register %08h, reset drops %0d", k, value, delta);
      if (k >= 2 && k <= 6 && !(value == 0 && delta == 1))
        fail($sformatf("core reset in ring cycle %0d of a write: write must be dropped and counted", k));
      if (k <= 1 && !((value == data && delta == 0) || (value == 0 && delta == 1)))
        fail($sformatf("core reset in ring cycle %0d of a write: register %08h with %0d reset drops", k, value, delta));
      if (k >= 7 && value != 0)
        fail($sformatf("core reset in ring cycle %0d of a write: write replayed after reset", k));
      wait_core(30);
    end
    for (int k = 0; k < cycles; k++) begin
      logic [31:0] earlier;
      earlier = 32'hA5A5_0000 | 32'(k);
      ring_read_value(REG_DROPS, drops_start);
      ring_write(REG_SCRAM0, earlier);
      ring_read(REG_SCRAM0);
      reset_in_frame(1, 0, k, REG_ID, 32'h0);
      ring_read(REG_UNMAPPED);
      value = bench.ring_last_read_data;
      ring_read_value(REG_DROPS, drops_end);
      delta = int'(drops_end[7:0]) - int'(drops_start[7:0]);
      $display("core reset in ring cycle %0d of a read: read returned %08h, reset drops %0d", k, value, delta);
      if (k <= 2 && !(value == earlier && delta == 1))
        fail($sformatf("core reset in ring cycle %0d of a read: read must be dropped and counted", k));
      if (!((value == ID_VALUE && delta == 0) || (value == earlier && delta == 1)))
        fail($sformatf("core reset in ring cycle %0d of a read: data %08h with %0d reset drops, expected %08h with one drop or %08h with none",
                       k, value, delta, earlier, ID_VALUE));
      wait_core(30);
    end
    for (int k = 0; k < cycles; k++)
      long_reset_in_write(k);
  endtask

  // A core reset clears the acknowledge, so the write's transfer is over well before the
  // read frame's B2, thirteen ring edges after the write's B6 and inside the reset. The
  // read must be counted in DROPS[7:0] and see BUSY = 0 whenever the reset fell.
  task automatic long_reset_in_write(int k);
    logic [31:0] drops_start;
    logic [31:0] drops_end;
    int reset_delta;
    int busy_delta;
    ring_read_value(REG_DROPS, drops_start);
    @(posedge ring_clk);
    bench.ring_push_frame(8'h00, bench.write_command(), REG_SCRAM1, 32'h3C00_0000 | 32'(k), 7, 0);
    bench.ring_push_idle(10);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'(k), 7, 0);
    bench.ring_push_idle(RING_GAP + 6);
    #(RING_HALF_NS + 2.0 * RING_HALF_NS * k + 20.0);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    #(LONG_RESET_NS);
    core_rst_n = 1'b1;
    ring_flush();
    wait_ring(RING_BUSY_CLEAR + 4);
    ring_read_value(REG_DROPS, drops_end);
    reset_delta = int'(drops_end[7:0]) - int'(drops_start[7:0]);
    busy_delta = int'(drops_end[15:8]) - int'(drops_start[15:8]);
    $display("core reset of %0.0f ns from ring cycle %0d of a write, read inside it: reset drops %0d, busy drops %0d",
             LONG_RESET_NS, k, reset_delta, busy_delta);
    if (busy_delta != 0 || reset_delta < 1 || reset_delta > 2)
      fail($sformatf("core reset from ring cycle %0d of a write: a read inside the reset gave %0d reset drops and %0d busy drops, expected 1 or 2 and 0",
                     k, reset_delta, busy_delta));
    wait_core(30);
  endtask

  task automatic ring_reset_matrix();
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] old;
    int cycles;
    cycles = 11;
    for (int k = 0; k < cycles; k++) begin
      old = bench.shadow.register(REG_SCRAM0);
      data = ~old ^ 32'(k);
      reset_in_frame(0, 1, k, REG_SCRAM0, data);
      ring_read_value(REG_SCRAM0, value);
      $display("ring reset in ring cycle %0d of a write: register %08h (old %08h, new %08h)", k, value, old, data);
      if (k <= 6 && value != old)
        fail($sformatf("ring reset in ring cycle %0d of a write: a write not yet taken landed", k));
      if (k >= 8 && value != data)
        fail($sformatf("ring reset in ring cycle %0d of a write: the write in flight was lost", k));
      ring_read_value(REG_DROPS, value);
    end
    for (int k = 0; k < cycles; k++) begin
      ring_read(REG_ID);
      reset_in_frame(0, 0, k, REG_ID, 32'h0);
      ring_read_value(REG_ID, value);
      ring_read_value(REG_DROPS, value);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    watchdog_cycles = 80000;
    clean_slot(6, 5);

    // mid-traffic: band leaving, estimator inside a block, ring read in flight
    write_config(random_codes(8, 8));
    ring_read(REG_UNMAPPED);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1, 12);
    strobe();
    while (!(bench.win_state[bench.window_now][0] == C_EMITTING && bench.expect_index > 5))
      @(posedge core_clk);
    while (!(bench.parse_count >= 2 && bench.parse_count <= 8))
      @(posedge core_clk);

    // the read is taken in ring cycle 2, the reset falls in cycle 4 and ends in cycle 8,
    // where the probe write starts
    @(posedge ring_clk);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 7, 0);
    bench.ring_push_idle(1);
    bench.ring_push_frame(8'h00, bench.write_command(), REG_USERS, 32'h0000_0201, 7, 0);
    bench.ring_push_idle(RING_GAP);
    #(RING_HALF_NS + 2.0 * RING_HALF_NS * 4 + 20.0);
    $display("core reset in mid-traffic: estimator at beat %0d of a block, band beat %0d of carrier %0d",
             bench.parse_count, bench.expect_index, bench.expect_carrier);
    core_reset_pulse();
    ring_flush();
    wait_chan_idle();
    wait_core(200);
    check_status();
    check_config_readback();
    ring_read_value(REG_DROPS, value);

    // the first slot after reset runs on cleared codes and the probe's counts
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    wait_band_idle();
    check_status();

    // every ring cycle of a write and of a read
    core_reset_matrix();
    clean_slot(5, 3);
    check_config_readback();
  endtask

  task automatic test_reset_ring();
    logic [31:0] value;
    watchdog_cycles = 80000;
    clean_slot(6, 7);

    // a busy drop, so that the reset has a count to clear
    ring_read(REG_ID);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 3, 0);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 7, 0);
    bench.ring_push_idle(RING_GAP);
    ring_flush();
    ring_read_value(REG_DROPS, value);
    if (value[15:8] != 8'd1)
      fail($sformatf("ring: DROPS %08h, expected one busy drop", value));

    // mid-traffic: the core keeps going and keeps its codes
    write_config(random_codes(4, 5));
    next_slot(ORDER_CARRIER);
    while (!(bench.win_state[bench.window_now][0] == C_EMITTING && bench.expect_index > 5))
      @(posedge core_clk);

    // read frame cut in cycle 3, probe read presented in the first cycle after release
    @(posedge ring_clk);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_SCRAM1, 32'h0, 7, 0);
    bench.ring_push_frame(8'h00, bench.read_command(), REG_ID, 32'h0, 7, 0);
    bench.ring_push_idle(RING_GAP);
    #(RING_HALF_NS + 2.0 * RING_HALF_NS * 3 + 20.0);
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    ring_flush();
    wait_chan_idle();
    wait_band_idle();
    ring_read_value(REG_ID, value);
    ring_read_value(REG_DROPS, value);
    check_config_readback();
    next_slot(ORDER_CARRIER1_FIRST);
    wait_chan_idle();
    wait_band_idle();

    // every ring cycle of a write and of a read
    ring_reset_matrix();
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    wait_band_idle();
    check_config_readback();
    check_status();
  endtask

  bit ring_traffic_stop = 0;

  task automatic random_ring_traffic(int frames);
    for (int i = 0; i < frames && !ring_traffic_stop; i++) begin
      int choice;
      choice = $urandom_range(3);
      if (choice == 0)
        ring_read(code_address($urandom_range(18)));
      else if (choice == 1)
        ring_read(REG_ID);
      else
        ring_write(code_address($urandom_range(18, 1)), $urandom);
    end
  endtask

  task automatic test_reset_both();
    logic [31:0] value;
    int rounds;
    watchdog_cycles = 90000;
    rounds = 3;
    for (int round = 0; round < rounds; round++) begin
      int core_delay;
      int ring_delay;
      int start_delay;
      random_slot($urandom_range(6, 1), $urandom_range(6, 1), ORDER_CARRIER);
      start_delay = $urandom_range(2500, 50);
      core_delay = $urandom_range(200);
      ring_delay = $urandom_range(200);
      $display("both resets: round %0d after %0d cycles, core %0d ns and ring %0d ns later", round, start_delay, core_delay, ring_delay);
      ring_traffic_stop = 0;
      fork
        random_ring_traffic(40);
        begin
          wait_core(start_delay);
          ring_traffic_stop = 1;
          fork
            begin
              #(core_delay);
              core_reset_pulse();
            end
            begin
              #(ring_delay);
              ring_rst_n = 1'b0;
              #(RESET_NS);
              ring_rst_n = 1'b1;
            end
          join
        end
      join
      ring_flush();
      wait_chan_idle();
      wait_ring(RING_BUSY_CLEAR + 4);

      // nothing survives but the reset values
      ring_read_value(REG_DROPS, value);
      if (value != 0)
        fail($sformatf("both resets: DROPS %08h after reset", value));
      check_status();
      check_config_readback();
      next_slot(ORDER_CARRIER);
      wait_chan_idle();
      wait_band_idle();
      clean_slot($urandom_range(5, 1), $urandom_range(5, 1));
    end
  endtask

  task automatic test_corners();
    smg_codes codes;
    smg_estimates taps0;
    smg_estimates taps1;
    int count;
    watchdog_cycles = 90000;
    count = ANTENNAS;

    // abandoned carrier after five accumulated antennas
    write_config(random_codes(6, 5));
    taps0 = random_estimates();
    taps1 = random_estimates();
    bench.queue_barrier();
    for (int a = 0; a < 5; a++)
      bench.queue_block(0, a, taps0, 0, TAPS, TAPS, 0);
    for (int a = 0; a < count; a++)
      bench.queue_block(1, a, taps1, 0, TAPS, TAPS, 0);
    strobe();
    wait_chan_idle();
    wait_core(3000);
    write_config(random_codes(5, 6));
    next_slot(ORDER_CARRIER);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b100001);
    clear_status();

    // codes for the next slot written while this slot's second carrier is still in work
    write_config(random_codes(8, 8));
    next_slot(ORDER_CARRIER);
    wait_core(500);
    write_config(random_codes(7, 5));
    wait_chan_idle();
    wait_until_cycle(bench.chan_last_accept + 100);
    if (bench.open_work() == 0)
      fail("testbench: slot finished before the next strobe");
    next_slot(ORDER_CARRIER);
    write_config(random_codes(3, 9));
    wait_chan_idle();
    wait_band_idle();
    next_slot(ORDER_CARRIER1_FIRST);
    wait_chan_idle();
    wait_band_idle();

    // a block held by chan_tready at the strobe belongs to the closing window
    write_config(random_codes(4, 4));
    next_slot(ORDER_CARRIER);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe(S_HELD, 1);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b101001);
    clear_status();

    // a block started before the strobe and finished after it
    next_slot(ORDER_CARRIER);
    while (bench.win_blocks[bench.window_now][0] < 1)
      @(posedge core_clk);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe(S_MIDBLOCK, 1);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b101001);
    clear_status();

    // a block first presented in the strobe cycle
    next_slot(ORDER_CARRIER);
    while (bench.win_blocks[bench.window_now][0] < 1)
      @(posedge core_clk);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe(S_PRESENTED, 1);
    wait_chan_idle();
    wait_band_idle();
    expect_status(6'b101001);
    clear_status();

    // convolver full scale, both signs
    codes = new();
    codes.users[0] = 2;
    codes.users[1] = 2;
    codes.channelization[0][0] = 16'hFFFF;
    codes.scrambling[1] = 32'h5555_5555;
    codes.channelization[1][1] = 16'hFFFF;
    taps0 = new();
    taps1 = new();
    taps0.fill_constant(0, 3, -2048, 0);
    taps0.fill_constant(4, 7, -2048, -2048);
    taps1.fill_constant(0, 3, 0, -2048);
    taps1.fill_constant(4, 7, 2047, -2048);
    run_slot(codes, taps0, taps1, ORDER_CARRIER, 0);
    wait_band_idle();
    load_case("full_scale", codes, taps0, taps1);
    run_slot(codes, taps0, taps1, ORDER_CARRIER, 0);
    wait_band_idle();
  endtask

  // A slot ends on carrier 1 with its 16th beat one cycle before, in or one cycle after the strobe
  // cycle, and the next slot starts on the same carrier and antenna.
  task automatic test_strobe_edge();
    smg_estimates taps [2];
    int offsets [3];
    int count;
    watchdog_cycles = 40000;
    count = ANTENNAS;
    offsets = '{0, -1, 1};
    clean_slot(1, 1);
    clear_status();

    for (int n = 0; n < 3; n++) begin
      int antenna;
      int window;
      antenna = $urandom_range(count - 1);

      // the slot that meets the strobe
      taps[0] = random_estimates();
      taps[1] = random_estimates();
      bench.queue_barrier();
      for (int a = 0; a < count; a++)
        bench.queue_block(0, a, taps[0], 0, TAPS, TAPS, 0);
      for (int a = 0; a < count; a++)
        if (a != antenna)
          bench.queue_block(1, a, taps[1], 0, TAPS, TAPS, 0);
      bench.queue_block(1, antenna, taps[1], 0, TAPS, TAPS, 0);
      strobe();
      window = bench.window_now;

      // the next slot
      taps[0] = random_estimates();
      taps[1] = random_estimates();
      bench.queue_barrier();
      bench.queue_block(1, antenna, taps[1], 0, TAPS, TAPS, 0);
      for (int a = 0; a < count; a++)
        bench.queue_block(0, a, taps[0], 0, TAPS, TAPS, 0);
      for (int a = 0; a < count; a++)
        if (a != antenna)
          bench.queue_block(1, a, taps[1], 0, TAPS, TAPS, 0);
      strobe(S_SLOT_END, 0, 0, offsets[n]);
      wait_core(2);
      $display("strobe edge: 16th beat of carrier 1 antenna %0d in cycle %0d, strobe cycle %0d",
               antenna, bench.block_end_cycle, bench.last_strobe_cycle);
      if (bench.block_end_cycle - bench.last_strobe_cycle != offsets[n])
        fail($sformatf("testbench: 16th beat %0d cycles after the strobe cycle, meant %0d",
                       bench.block_end_cycle - bench.last_strobe_cycle, offsets[n]));
      wait_chan_idle();
      wait_band_idle();

      // in or before the strobe cycle the block completes its slot, after it the block is late
      if (offsets[n] <= 0) begin
        if (bench.win_state[window][1] != C_EMITTED)
          fail($sformatf("strobe edge: carrier 1 of slot window %0d not delivered", window));
        expect_status_exact(6'b100000);
      end else begin
        if (bench.win_state[window][1] != C_ABANDONED)
          fail($sformatf("strobe edge: carrier 1 of slot window %0d not abandoned", window));
        expect_status_exact(6'b101001);
      end
      if (bench.win_state[window][0] != C_EMITTED || bench.win_state[window + 1][0] != C_EMITTED ||
          bench.win_state[window + 1][1] != C_EMITTED)
        fail($sformatf("strobe edge: slot windows %0d and %0d not delivered", window, window + 1));
      clear_status();
    end
  endtask

  // lone block of a carrier ending from two cycles before to two cycles after the strobe cycle
  task automatic test_abandon_first();
    int offsets [5];
    int count;
    watchdog_cycles = 150000;
    count = 5;
    offsets = '{-2, -1, 0, 1, 2};
    clean_slot(2, 3);
    clear_status();

    for (int round = 0; round < 2; round++)
      for (int n = 0; n < count; n++) begin
        int carrier;
        int antenna;
        int window;
        carrier = round;
        antenna = (round == 0) ? 0 : $urandom_range(ANTENNAS - 1);
        write_config(random_codes($urandom_range(4, 1), $urandom_range(4, 1)));

        // the lone block, well after the window opens
        bench.queue_barrier();
        bench.queue_block(carrier, antenna, random_estimates(), 200, TAPS, TAPS, 0);
        strobe();
        window = bench.window_now;

        // the strobe against its 16th beat, with the next slot behind it
        bench.queue_barrier();
        bench.queue_slot(random_estimates(), random_estimates(), (round == 0) ? ORDER_CARRIER : ORDER_CARRIER1_FIRST,
                         0, 1);
        strobe(S_SLOT_END, 0, 0, offsets[n]);
        wait_core(2);
        $display("abandon first: 16th beat of carrier %0d antenna %0d in cycle %0d, strobe cycle %0d",
                 carrier, antenna, bench.block_end_cycle, bench.last_strobe_cycle);
        if (bench.block_end_cycle - bench.last_strobe_cycle != offsets[n])
          fail($sformatf("testbench: 16th beat %0d cycles after the strobe cycle, meant %0d",
                         bench.block_end_cycle - bench.last_strobe_cycle, offsets[n]));
        wait_chan_idle();
        wait_band_idle();

        // in or before the strobe cycle the block abandons its carrier, after it the block is late
        if (bench.win_state[window][carrier] != ((offsets[n] <= 0) ? C_ABANDONED : C_EMPTY))
          fail($sformatf("abandon first: carrier %0d of slot window %0d in state %0d", carrier, window,
                         bench.win_state[window][carrier]));
        if (bench.win_state[window + 1][0] != C_EMITTED || bench.win_state[window + 1][1] != C_EMITTED)
          fail($sformatf("abandon first: slot window %0d not delivered", window + 1));
        expect_status_exact((offsets[n] <= 0) ? 6'b100001 : 6'b101001);
        clear_status();

        // a second slot closes the first
        clean_slot($urandom_range(4, 1), $urandom_range(4, 1));
        if (bench.win_state[window + 2][0] != C_EMITTED || bench.win_state[window + 2][1] != C_EMITTED)
          fail($sformatf("abandon first: slot window %0d not delivered", window + 2));
        expect_status_exact(6'b100000);
      end
  endtask

  // leading carrier complete, trailing carrier waiting, window closed offset cycles from the leading
  // carrier's first band beat
  // a probe case closes the window after that readout, and measures the first band beat from the
  // completion of the carrier's first block and, with one block waiting, the rise of chan_tready
  // that shows the lanes took it
  task automatic waiting_case(smg_codes codes, smg_codes after, int leading, int blocks, bit probe, int offset,
                              inout int distance, inout int change);
    smg_estimates taps [2];
    int trailing;
    int window;
    int strobe_cycle;
    int from_beat;
    trailing = 1 - leading;
    taps[0] = random_estimates();
    taps[1] = random_estimates();
    write_config(codes);
    bench.queue_barrier();
    for (int a = 0; a < ANTENNAS; a++) begin
      bench.queue_block(leading, a, taps[leading], 0, TAPS, TAPS, 0);
      if (a < blocks)
        bench.queue_block(trailing, a, taps[trailing], 0, TAPS, TAPS, 0);
    end
    strobe();
    window = bench.window_now;

    // codes of the next slot, settled well before the close
    write_config(after);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    while (bench.win_first[window][leading] < 0)
      @(posedge core_clk);
    if (probe) begin
      while (blocks == 1 && !(bench.win_blocks[window][leading] == ANTENNAS &&
                              bench.chan_ready_rise > bench.win_last_tap[window][leading]))
        @(posedge core_clk);
      while (bench.win_state[window][leading] != C_EMITTED)
        @(posedge core_clk);
      distance = bench.win_emit_start[window][leading] - bench.win_first[window][leading];
      if (blocks == 1) begin
        change = bench.chan_ready_rise - bench.win_emit_start[window][leading];
        $display("abandon waiting: K %0d, chan_tready up %0d cycles after the first band beat", codes.users[leading],
                 change);
      end
      strobe();
    end else
      strobe(S_CYCLE, 0, 0, bench.win_first[window][leading] + distance + offset);
    strobe_cycle = bench.last_strobe_cycle;
    wait_chan_idle();
    wait_band_idle();

    from_beat = strobe_cycle - bench.win_emit_start[window][leading];
    $display("abandon waiting: K %0d, carrier %0d leading, %0d blocks of carrier %0d waiting, strobe %0d cycles from the first band beat",
             codes.users[leading], leading, blocks, trailing, from_beat);
    if (!probe && from_beat != offset)
      fail($sformatf("testbench: strobe %0d cycles from the first band beat, meant %0d", from_beat, offset));
    if (bench.win_state[window][leading] != C_EMITTED || bench.win_state[window][trailing] != C_ABANDONED)
      fail($sformatf("abandon waiting: slot window %0d left carrier states %0d and %0d", window,
                     bench.win_state[window][0], bench.win_state[window][1]));
    if (bench.win_state[window + 1][0] != C_EMITTED || bench.win_state[window + 1][1] != C_EMITTED)
      fail($sformatf("abandon waiting: slot window %0d not delivered", window + 1));
    expect_status_exact(6'b100001);
    clear_status();
  endtask

  // complete slot, then a lone block in the next window closed offset cycles from the slot's last band beat
  // the probe case measures that beat from the completion of the lone block
  task automatic lone_block_case(int offset, bit probe, inout int distance);
    int carrier;
    int antenna;
    int window;
    int strobe_cycle;
    int from_beat;
    carrier = $urandom_range(1);
    antenna = $urandom_range(ANTENNAS - 1);
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    strobe();
    window = bench.window_now;
    wait_chan_idle();

    bench.queue_barrier();
    bench.queue_block(carrier, antenna, random_estimates(), 0, TAPS, TAPS, 0);
    strobe();
    bench.queue_barrier();
    bench.queue_slot(random_estimates(), random_estimates(), ORDER_CARRIER, 0, 1);
    while (bench.win_first[window + 1][carrier] < 0)
      @(posedge core_clk);
    if (probe) begin
      while (bench.win_state[window][1] != C_EMITTED)
        @(posedge core_clk);
      wait_core(20);
      strobe();
      distance = bench.win_emit_end[window][1] - bench.win_first[window + 1][carrier];
    end else
      strobe(S_CYCLE, 0, 0, bench.win_first[window + 1][carrier] + distance + offset);
    strobe_cycle = bench.last_strobe_cycle;
    wait_chan_idle();
    wait_band_idle();

    from_beat = strobe_cycle - bench.win_emit_end[window][1];
    $display("abandon waiting: lone block of carrier %0d antenna %0d, strobe %0d cycles from the last band beat before",
             carrier, antenna, from_beat);
    if (!probe && from_beat != offset)
      fail($sformatf("testbench: strobe %0d cycles from the last band beat, meant %0d", from_beat, offset));
    if (bench.win_state[window][0] != C_EMITTED || bench.win_state[window][1] != C_EMITTED ||
        bench.win_state[window + 1][carrier] != C_ABANDONED)
      fail($sformatf("abandon waiting: lone block of slot window %0d not abandoned", window + 1));
    if (bench.win_state[window + 2][0] != C_EMITTED || bench.win_state[window + 2][1] != C_EMITTED)
      fail($sformatf("abandon waiting: slot window %0d not delivered", window + 2));
    expect_status_exact(6'b100001);
    clear_status();
  endtask

  task automatic test_abandon_waiting();
    smg_codes codes;
    smg_codes after;
    int users [7];
    int distance;
    int change;
    watchdog_cycles = 1200000;
    users = '{2, 3, 4, 5, 6, 9, 15};
    codes = random_codes(1, 1);
    clean_slot(2, 2);
    clear_status();

    // the sweep sits on the chan_tready rise of the one-block probe and reaches further before it than
    // after, because chan_tready rises a few cycles after the lanes take the block
    for (int n = 0; n < 7; n++) begin
      codes.users[0] = users[n];
      codes.users[1] = users[n];
      after = codes.copy();
      after.users[0] = 1 + n % 2;
      after.users[1] = 1;
      waiting_case(codes, after, n % 2, 1, 1, 0, distance, change);
      if (n > 0)
        waiting_case(codes, after, n % 2, n + 1, 1, 0, distance, change);
      for (int offset = change - 7; offset <= change + 3; offset++)
        waiting_case(codes, after, n % 2, n + 1, 0, offset, distance, change);
    end

    // the lone block of the next window behind a complete slot at K = 3
    codes.users[0] = 3;
    codes.users[1] = 3;
    write_config(codes);
    lone_block_case(0, 1, distance);
    for (int offset = 0; offset <= 6; offset++)
      lone_block_case(offset, 0, distance);
  endtask

  // full-rate slot behind the next strobe, optionally with antenna 7 of carrier 0 sent after carrier 1
  task automatic tail_slot(bit held_back, output int window);
    smg_estimates taps [2];
    taps[0] = random_estimates();
    taps[1] = random_estimates();
    bench.queue_barrier();
    if (held_back) begin
      for (int a = 0; a < ANTENNAS - 1; a++)
        bench.queue_block(0, a, taps[0], 0, TAPS, TAPS, 0);
      for (int a = 0; a < ANTENNAS; a++)
        bench.queue_block(1, a, taps[1], 0, TAPS, TAPS, 0);
      bench.queue_block(0, ANTENNAS - 1, taps[0], 0, TAPS, TAPS, 0);
    end else
      bench.queue_slot(taps[0], taps[1], ORDER_CARRIER, 0, 0);
    strobe();
    window = bench.window_now;
    wait_chan_idle();
    wait_band_idle();
  endtask

  // carrier 0 runs first in both orders, and last_carrier sent the slot's last block
  task automatic check_tail(int window, string order, int last_carrier, int tail_limit);
    int last_beat;
    int last_tap;
    int tail;
    int slot;
    if (bench.win_state[window][0] != C_EMITTED || bench.win_state[window][1] != C_EMITTED)
      fail($sformatf("tail order: slot window %0d not delivered", window));
    if (bench.win_emit_start[window][0] > bench.win_emit_start[window][1] ||
        bench.win_last_tap[window][last_carrier] < bench.win_last_tap[window][1 - last_carrier])
      fail($sformatf("testbench: slot window %0d is not in the %s order", window, order));

    last_beat = bench.win_emit_end[window][1];
    last_tap = bench.win_last_tap[window][last_carrier];
    tail = last_beat - last_tap;
    slot = last_beat - bench.win_strobe[window];
    $display("tail_order: %s, tail %0d cycles, slot %0d cycles", order, tail, slot);
    if (tail > tail_limit)
      fail($sformatf("tail order: %s tail %0d cycles, the bound is %0d", order, tail, tail_limit));
    if (slot > SLOT_GOAL)
      fail($sformatf("tail order: %s slot %0d cycles, the goal is at most %0d", order, slot, SLOT_GOAL));
  endtask

  task automatic test_tail_order();
    int window;
    int antenna_cycles;
    int tail_limit;
    watchdog_cycles = 90000;
    antenna_cycles = lane_cycles(USERS_MAX, LANES);
    tail_limit = 10 * antenna_cycles + 700;
    $display("tail_order: %0d lane cycles per antenna at K %0d and %0d lanes, tail bound %0d cycles",
             antenna_cycles, USERS_MAX, LANES, tail_limit);
    write_config(random_codes(USERS_MAX, USERS_MAX));

    // the antenna in the lanes, the held one and all of carrier 1 lie between the last tap and the last beat
    tail_slot(1, window);
    check_tail(window, "carrier 0 antenna 7 last", 0, tail_limit);

    // the next strobe closes the slot before
    tail_slot(0, window);
    check_tail(window, "carrier by carrier", 1, TAIL_GOAL);
    strobe();
    expect_status_exact(6'b100000);
  endtask

  // run
  initial begin
    bit print_tail;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = CORE_PERIOD_NS;
    if (core_period < CORE_PERIOD_NS * 0.99 || core_period > CORE_PERIOD_NS * 1.01)
      fail($sformatf("core clock period %0f ns, the design's is %0f ns", core_period, CORE_PERIOD_NS));
    void'($urandom(seed));
    $display("test %s, seed %0d, core clock %0.4f ns, ring clock %0.1f ns", test_name, seed, core_period, 2.0 * RING_HALF_NS);

    // quiet inputs
    chan_tvalid = 1'b0;
    chan_tdata = '0;
    chan_tuser = '0;
    chan_tlast = 1'b0;
    band_tready = 1'b0;
    slot_strobe = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_frame = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    bench = new();
    model = new();
    model_selftest();

    // both resets from the start
    clocks_on = 1;
    #1;
    model_armed = 1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS + 100.0);
    @(negedge ring_clk);
    #20;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    wait_ring(8);

    print_tail = 0;
    case (test_name)
      "workload": begin test_workload(); print_tail = 1; end
      "pacing": begin test_pacing(); print_tail = 1; end
      "backpressure": test_backpressure();
      "users": begin test_users(); print_tail = 1; end
      "exponent": begin test_exponent(); print_tail = 1; end
      "malformed": test_malformed();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "corners": begin test_corners(); print_tail = 1; end
      "strobe_edge": test_strobe_edge();
      "abandon_first": test_abandon_first();
      "abandon_waiting": test_abandon_waiting();
      "tail_order": test_tail_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain and look for surplus beats
    wait_chan_idle();
    wait_band_idle();
    ring_flush();
    wait_core(600);
    if (protocol_violations != 0)
      fail($sformatf("%0d protocol violations", protocol_violations));
    if (bench.expect_queue.size() != 0)
      fail("band stream ended inside a carrier");

    $display("checked %0d band beats in %0d carriers, %0d ring read frames, %0d core cycles",
             bench.beats_checked, bench.carriers_checked, bench.ring_read_frames, core_edge);
    $display("checked chan_tready at %0d block boundaries with no block waiting and %0d with one waiting",
             bench.pacing_checks[0], bench.pacing_checks[1]);
    if (test_name == "workload") begin
      $display("FIGURE slot_cycles %0d", bench.max_slot_cycles);
      if (bench.max_slot_cycles < 0 || bench.max_slot_cycles >= SLOT_GOAL)
        fail($sformatf("slot_cycles %0d, the goal is under %0d", bench.max_slot_cycles, SLOT_GOAL));
    end
    if (print_tail && !bench.sink_was_low && bench.max_tail_cycles >= 0) begin
      $display("FIGURE tail_cycles %0d", bench.max_tail_cycles);
      if (bench.max_tail_cycles > TAIL_GOAL)
        fail($sformatf("tail_cycles %0d, the goal is at most %0d", bench.max_tail_cycles, TAIL_GOAL));
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
