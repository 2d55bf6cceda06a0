module praxidike_smg #(
  parameter int LANES = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        chan_tvalid,
  output logic        chan_tready,
  input  logic [23:0] chan_tdata,
  input  logic [3:0]  chan_tuser,
  input  logic        chan_tlast,

  output logic        band_tvalid,
  input  logic        band_tready,
  output logic [31:0] band_tdata,
  output logic [2:0]  band_tuser,
  output logic        band_tlast,

  input  logic        slot_strobe,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_frame,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BANK_BITS = $clog2(LANES);

  // scan chains are stitched after synthesis
  assign scan_out = 8'h00;

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  praxidike_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_port_n (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (core_reset_n)
  );

  praxidike_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_port_n (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n      (ring_reset_n)
  );

  // register ring and registers
  logic        xfer_req;
  logic        xfer_write;
  logic [7:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_ack;
  logic [31:0] xfer_rdata;
  logic        commit;
  logic        commit_buffer;
  logic        lookup_buffer;
  logic        lookup_carrier;
  logic [3:0]  lookup_user;
  logic [31:0] lookup_scram;
  logic [15:0] lookup_chan;
  logic [15:0] active_users;
  logic [4:0]  status_set;
  logic        synced;

  praxidike_ring u_ring (
    .clk        (ring_clk),
    .rst_n      (ring_reset_n),
    .core_rst_n (core_rst_n),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid),
    .out_frame  (ring_out_frame),
    .xfer_req   (xfer_req),
    .xfer_write (xfer_write),
    .xfer_addr  (xfer_addr),
    .xfer_wdata (xfer_wdata),
    .xfer_ack   (xfer_ack),
    .xfer_rdata (xfer_rdata)
  );

  praxidike_regs u_regs (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .xfer_req       (xfer_req),
    .xfer_write     (xfer_write),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .xfer_ack       (xfer_ack),
    .xfer_rdata     (xfer_rdata),
    .commit         (commit),
    .commit_buffer  (commit_buffer),
    .lookup_buffer  (lookup_buffer),
    .lookup_carrier (lookup_carrier),
    .lookup_user    (lookup_user),
    .lookup_scram   (lookup_scram),
    .lookup_chan    (lookup_chan),
    .active_users   (active_users),
    .status_set     (status_set),
    .synced         (synced)
  );

  // stream input
  logic        chest_write_enable;
  logic [8:0]  chest_write_address;
  logic [31:0] chest_write_data;
  logic [1:0]  buffer_busy;
  logic        hold_next;
  logic        hold_next_with;
  logic        window_open;
  logic        window_buffer;
  logic        pending_carrier;
  logic        block_done;
  logic        block_buffer;
  logic        block_carrier;
  logic [2:0]  block_antenna;
  logic        window_close;
  logic        close_buffer;
  logic [1:0]  close_incomplete;

  praxidike_input u_input (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .chan_tvalid         (chan_tvalid),
    .chan_tready         (chan_tready),
    .chan_tdata          (chan_tdata),
    .chan_tuser          (chan_tuser),
    .chan_tlast          (chan_tlast),
    .slot_strobe         (slot_strobe),
    .chest_write_enable  (chest_write_enable),
    .chest_write_address (chest_write_address),
    .chest_write_data    (chest_write_data),
    .buffer_busy         (buffer_busy),
    .hold_next           (hold_next),
    .hold_next_with      (hold_next_with),
    .window_open         (window_open),
    .window_buffer       (window_buffer),
    .pending_carrier     (pending_carrier),
    .block_done          (block_done),
    .block_buffer        (block_buffer),
    .block_carrier       (block_carrier),
    .block_antenna       (block_antenna),
    .window_close        (window_close),
    .close_buffer        (close_buffer),
    .close_incomplete    (close_incomplete),
    .commit              (commit),
    .commit_buffer       (commit_buffer),
    .status_set          (status_set),
    .synced              (synced)
  );

  // estimate memory
  logic        chest_read_enable;
  logic [8:0]  chest_read_address;
  logic [31:0] chest_read_data;

  praxidike_mem_512x32 u_chest (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (chest_write_enable),
    .write_address (chest_write_address),
    .write_data    (chest_write_data),
    .read_enable   (chest_read_enable),
    .read_address  (chest_read_address),
    .read_data     (chest_read_data)
  );

  // sequencer
  logic                 conv_item_valid;
  logic                 conv_item_buffer;
  logic                 conv_item_carrier;
  logic [2:0]           conv_item_antenna;
  logic [3:0]           conv_item_users;
  logic                 conv_item_take;
  logic                 conv_abort;
  logic                 conv_write_half;
  logic                 conv_half_free;
  logic                 conv_feed_start;
  logic                 conv_done;
  logic                 load_start;
  logic                 load_buffer;
  logic [BANK_BITS-1:0] load_bank;
  logic [2:0]           load_base;
  logic                 load_done;
  logic                 stager_flush;
  logic                 broadcast_buffer;
  logic [4:0]           broadcast_index;
  logic                 lane_valid;
  logic                 lane_first;
  logic                 lane_last;
  logic [LANES-1:0]     lane_active;
  logic                 lane_off;
  logic [1:0]           lane_slot;
  logic [3:0]           lane_column;
  logic [1:0]           lane_seq;
  logic                 lane_track;
  logic [LANES-1:0]     bank_read_enable;
  logic [7:0]           bank_read_address;
  logic [LANES-1:0]     part_pop;
  logic [1:0]           free_seq;
  logic                 kill_active;
  logic                 table_write;
  logic [1:0]           table_seq;
  logic [3:0]           table_users;
  logic                 table_carrier;
  logic                 abandon;
  logic [1:0]           abandon_seq;

  praxidike_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .block_done        (block_done),
    .block_buffer      (block_buffer),
    .block_carrier     (block_carrier),
    .block_antenna     (block_antenna),
    .window_close      (window_close),
    .close_buffer      (close_buffer),
    .close_incomplete  (close_incomplete),
    .window_open       (window_open),
    .window_buffer     (window_buffer),
    .pending_carrier   (pending_carrier),
    .hold_next         (hold_next),
    .hold_next_with    (hold_next_with),
    .buffer_busy       (buffer_busy),
    .active_users      (active_users),
    .conv_item_valid   (conv_item_valid),
    .conv_item_buffer  (conv_item_buffer),
    .conv_item_carrier (conv_item_carrier),
    .conv_item_antenna (conv_item_antenna),
    .conv_item_users   (conv_item_users),
    .conv_item_take    (conv_item_take),
    .conv_abort        (conv_abort),
    .conv_write_half   (conv_write_half),
    .conv_half_free    (conv_half_free),
    .conv_feed_start   (conv_feed_start),
    .conv_done         (conv_done),
    .load_start        (load_start),
    .load_buffer       (load_buffer),
    .load_bank         (load_bank),
    .load_base         (load_base),
    .load_done         (load_done),
    .stager_flush      (stager_flush),
    .broadcast_buffer  (broadcast_buffer),
    .broadcast_index   (broadcast_index),
    .lane_valid        (lane_valid),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_active       (lane_active),
    .lane_off          (lane_off),
    .lane_slot         (lane_slot),
    .lane_column       (lane_column),
    .lane_seq          (lane_seq),
    .lane_track        (lane_track),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .part_pop          (part_pop),
    .free_seq          (free_seq),
    .kill_active       (kill_active),
    .table_write       (table_write),
    .table_seq         (table_seq),
    .table_users       (table_users),
    .table_carrier     (table_carrier),
    .abandon           (abandon),
    .abandon_seq       (abandon_seq)
  );

  // convolver
  logic                 conv_write_valid;
  logic [BANK_BITS-1:0] conv_write_bank;
  logic [7:0]           conv_write_address;
  logic [23:0]          conv_write_data;
  logic                 conv_write_stall;

  praxidike_conv #(
    .LANES (LANES)
  ) u_conv (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .item_valid         (conv_item_valid),
    .item_buffer        (conv_item_buffer),
    .item_carrier       (conv_item_carrier),
    .item_antenna       (conv_item_antenna),
    .item_users         (conv_item_users),
    .item_take          (conv_item_take),
    .abort              (conv_abort),
    .write_half         (conv_write_half),
    .half_free          (conv_half_free),
    .feed_start         (conv_feed_start),
    .done               (conv_done),
    .chest_read_enable  (chest_read_enable),
    .chest_read_address (chest_read_address),
    .chest_read_data    (chest_read_data),
    .lookup_buffer      (lookup_buffer),
    .lookup_carrier     (lookup_carrier),
    .lookup_user        (lookup_user),
    .lookup_scram       (lookup_scram),
    .lookup_chan        (lookup_chan),
    .write_valid        (conv_write_valid),
    .write_bank         (conv_write_bank),
    .write_address      (conv_write_address),
    .write_data         (conv_write_data),
    .write_stall        (conv_write_stall)
  );

  // column stager
  logic [LANES-1:0]       colbank_port0_enable;
  logic [LANES-1:0]       colbank_port0_write;
  logic [LANES-1:0][7:0]  colbank_port0_address;
  logic [LANES-1:0][31:0] colbank_port0_write_data;
  logic [LANES-1:0][31:0] colbank_port0_read_data;
  logic [23:0]            broadcast;

  praxidike_stager #(
    .LANES (LANES)
  ) u_stager (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .load_start       (load_start),
    .load_buffer      (load_buffer),
    .load_bank        (load_bank),
    .load_base        (load_base),
    .load_done        (load_done),
    .flush            (stager_flush),
    .broadcast_buffer (broadcast_buffer),
    .broadcast_index  (broadcast_index),
    .broadcast        (broadcast),
    .conv_valid       (conv_write_valid),
    .conv_bank        (conv_write_bank),
    .conv_address     (conv_write_address),
    .conv_data        (conv_write_data),
    .conv_stall       (conv_write_stall),
    .bank_enable      (colbank_port0_enable),
    .bank_write       (colbank_port0_write),
    .bank_address     (colbank_port0_address),
    .bank_write_data  (colbank_port0_write_data),
    .bank_read_data   (colbank_port0_read_data)
  );

  // lanes and their column banks
  logic [LANES-1:0]       part_valid;
  logic [LANES-1:0][31:0] part_real;
  logic [LANES-1:0][31:0] part_imag;
  logic [LANES-1:0][8:0]  part_address;
  logic [LANES-1:0][1:0]  part_seq;
  logic [LANES-1:0]       part_track;

  logic [LANES-1:0]       colbank_port1_enable;
  logic [LANES-1:0][7:0]  colbank_port1_address;
  logic [LANES-1:0][31:0] colbank_port1_read_data;

  for (genvar l = 0; l < LANES; l++) begin : u_colbank
    praxidike_mem_256x32 u_mem (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .scan_en          (scan_en),
      .port0_enable     (colbank_port0_enable[l]),
      .port0_write      (colbank_port0_write[l]),
      .port0_address    (colbank_port0_address[l]),
      .port0_write_data (colbank_port0_write_data[l]),
      .port0_read_data  (colbank_port0_read_data[l]),
      .port1_enable     (colbank_port1_enable[l]),
      .port1_address    (colbank_port1_address[l]),
      .port1_read_data  (colbank_port1_read_data[l])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : u_lane
    praxidike_lane #(
      .LANES (LANES),
      .INDEX (l)
    ) u_mac (
      .clk            (core_clk),
      .rst_n          (core_reset_n),
      .scan_en        (scan_en),
      .control_valid  (lane_valid),
      .control_first  (lane_first),
      .control_last   (lane_last),
      .control_active (lane_active[l]),
      .control_off    (lane_off),
      .control_slot   (lane_slot),
      .control_column (lane_column),
      .control_seq    (lane_seq),
      .control_track  (lane_track),
      .read_enable    (bank_read_enable[l]),
      .read_address   (bank_read_address),
      .bank_enable    (colbank_port1_enable[l]),
      .bank_address   (colbank_port1_address[l]),
      .bank_data      (colbank_port1_read_data[l]),
      .broadcast      (broadcast),
      .part_valid     (part_valid[l]),
      .part_real      (part_real[l]),
      .part_imag      (part_imag[l]),
      .part_address   (part_address[l]),
      .part_seq       (part_seq[l]),
      .part_track     (part_track[l]),
      .part_pop       (part_pop[l])
    );
  end

  // band accumulator
  logic            readout_valid;
  logic [8:0]      readout_address;
  logic [7:0]      readout_tag;
  logic            readout_block_end;
  logic            readout_carrier_end;
  logic            readout_ready;
  logic [3:0]      readout_users;
  logic            readout_carrier;
  logic            read_valid;
  logic [31:0]     read_real;
  logic [31:0]     read_imag;
  logic [7:0]      read_tag;
  logic [1:0]      block_ready;
  logic [1:0][4:0] block_exponent;
  logic [1:0]      block_taken;
  logic            band_read_enable;
  logic [8:0]      band_read_address;
  logic [31:0]     band_read_real;
  logic [31:0]     band_read_imag;
  logic            band_write_enable;
  logic [8:0]      band_write_address;
  logic [31:0]     band_write_real;
  logic [31:0]     band_write_imag;

  praxidike_band #(
    .LANES (LANES)
  ) u_band (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .scan_en              (scan_en),
    .part_valid           (part_valid),
    .part_real            (part_real),
    .part_imag            (part_imag),
    .part_address         (part_address),
    .part_seq             (part_seq),
    .part_track           (part_track),
    .part_pop             (part_pop),
    .table_write          (table_write),
    .table_seq            (table_seq),
    .table_users          (table_users),
    .table_carrier        (table_carrier),
    .abandon              (abandon),
    .abandon_seq          (abandon_seq),
    .free_seq             (free_seq),
    .kill_active          (kill_active),
    .readout_valid        (readout_valid),
    .readout_address      (readout_address),
    .readout_tag          (readout_tag),
    .readout_block_end    (readout_block_end),
    .readout_carrier_end  (readout_carrier_end),
    .readout_ready        (readout_ready),
    .readout_users        (readout_users),
    .readout_carrier      (readout_carrier),
    .read_valid           (read_valid),
    .read_real            (read_real),
    .read_imag            (read_imag),
    .read_tag             (read_tag),
    .block_ready          (block_ready),
    .block_exponent       (block_exponent),
    .block_taken          (block_taken),
    .memory_read_enable   (band_read_enable),
    .memory_read_address  (band_read_address),
    .memory_read_real     (band_read_real),
    .memory_read_imag     (band_read_imag),
    .memory_write_enable  (band_write_enable),
    .memory_write_address (band_write_address),
    .memory_write_real    (band_write_real),
    .memory_write_imag    (band_write_imag)
  );

  praxidike_mem_512x32 u_band_i (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (band_write_enable),
    .write_address (band_write_address),
    .write_data    (band_write_real),
    .read_enable   (band_read_enable),
    .read_address  (band_read_address),
    .read_data     (band_read_real)
  );

  praxidike_mem_512x32 u_band_q (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (band_write_enable),
    .write_address (band_write_address),
    .write_data    (band_write_imag),
    .read_enable   (band_read_enable),
    .read_address  (band_read_address),
    .read_data     (band_read_imag)
  );

  // output stage
  praxidike_bfp u_bfp (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .block_ready         (block_ready),
    .block_exponent      (block_exponent),
    .block_taken         (block_taken),
    .readout_users       (readout_users),
    .readout_carrier     (readout_carrier),
    .readout_valid       (readout_valid),
    .readout_address     (readout_address),
    .readout_tag         (readout_tag),
    .readout_block_end   (readout_block_end),
    .readout_carrier_end (readout_carrier_end),
    .readout_ready       (readout_ready),
    .read_valid          (read_valid),
    .read_real           (read_real),
    .read_imag           (read_imag),
    .read_tag            (read_tag),
    .band_tvalid         (band_tvalid),
    .band_tready         (band_tready),
    .band_tdata          (band_tdata),
    .band_tuser          (band_tuser),
    .band_tlast          (band_tlast)
  );

endmodule
