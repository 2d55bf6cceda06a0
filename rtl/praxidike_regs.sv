module praxidike_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [7:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  input  logic        commit,
  input  logic        commit_buffer,
  input  logic        lookup_buffer,
  input  logic        lookup_carrier,
  input  logic [3:0]  lookup_user,
  output logic [31:0] lookup_scram,
  output logic [15:0] lookup_chan,
  output logic [15:0] active_users,
  input  logic [4:0]  status_set,
  input  logic        synced
);

  localparam logic [31:0] ID_VALUE = 32'h50534D47;
  localparam logic [7:0] ID_ADDR = 8'h00;
  localparam logic [7:0] STATUS_ADDR = 8'h01;
  localparam logic [7:0] USERS_ADDR = 8'h03;
  localparam logic [7:0] SCRAM_ADDR = 8'h04;
  localparam logic [3:0] CHAN_PAGE = 4'h1;

  typedef struct packed {
    logic [1:0][7:0][31:0] chan;
    logic [1:0][31:0]      scram;
    logic [1:0][3:0]       users;
  } code_set_t;

  // handshake
  logic request_seen;
  logic access;
  logic write_access;
  logic read_access;

  praxidike_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_req),
    .q     (request_seen)
  );

  assign access = request_seen & ~xfer_ack;
  assign write_access = access & xfer_write;
  assign read_access = access & ~xfer_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_ack <= 1'b0;
    end else begin
      xfer_ack <= request_seen;
    end
  end

  // write decode
  logic       status_write;
  logic       users_write;
  logic [1:0] scram_write;
  logic       chan_page;

  assign status_write = write_access & (xfer_addr == STATUS_ADDR);
  assign users_write = write_access & (xfer_addr == USERS_ADDR);
  assign scram_write[0] = write_access & (xfer_addr == SCRAM_ADDR);
  assign scram_write[1] = write_access & (xfer_addr == SCRAM_ADDR + 8'd1);
  assign chan_page = xfer_addr[7:4] == CHAN_PAGE;

  // status
  logic [4:0] status_sticky;
  logic [4:0] status_clear;

  assign status_clear = status_write ? xfer_wdata[4:0] : 5'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~status_clear) | status_set;
    end
  end

  // shadow set
  logic [1:0][3:0]       shadow_users;
  logic [1:0][31:0]      shadow_scram;
  logic [1:0][7:0][31:0] shadow_chan;
  code_set_t             shadow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_users <= '0;
    end else if (users_write) begin
      shadow_users[0] <= xfer_wdata[3:0];
      shadow_users[1] <= xfer_wdata[11:8];
    end
  end

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_scram
    logic        gated_clk;
    logic [31:0] value;

    praxidike_clock_gate u_gate (
      .clk         (clk),
      .enable      (scram_write[carrier]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= xfer_wdata;
      end
    end

    assign shadow_scram[carrier] = value;
  end

  for (genvar carrier = 0; carrier < 2; carrier++) begin : g_chan_carrier
    for (genvar word = 0; word < 8; word++) begin : g_chan_word
      logic        enable;
      logic        gated_clk;
      logic [31:0] value;

      assign enable = write_access & chan_page & (xfer_addr[3] == carrier) & (xfer_addr[2:0] == word);

      praxidike_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= xfer_wdata;
        end
      end

      assign shadow_chan[carrier][word] = value;
    end
  end

  assign shadow.users = shadow_users;
  assign shadow.scram = shadow_scram;
  assign shadow.chan = shadow_chan;

  // active sets
  // A ring write in the commit cycle reaches only the shadow, because both gated groups
  // sample at the same edge and the active set takes the shadow as it was.
  code_set_t active [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_active
    logic      gated_clk;
    code_set_t value;

    praxidike_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit && (commit_buffer == buffer)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= shadow;
      end
    end

    assign active[buffer] = value;
  end

  // lookup
  logic [31:0] lookup_word;

  assign lookup_scram = active[lookup_buffer].scram[lookup_carrier];
  assign lookup_word = active[lookup_buffer].chan[lookup_carrier][lookup_user[3:1]];
  assign lookup_chan = lookup_user[0] ? lookup_word[31:16] : lookup_word[15:0];
  assign active_users = {active[1].users, active[0].users};

  // read back
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (chan_page) begin
      read_value = shadow_chan[xfer_addr[3]][xfer_addr[2:0]];
    end else begin
      case (xfer_addr)
        ID_ADDR: read_value = ID_VALUE;
        STATUS_ADDR: read_value = {26'h0, synced, status_sticky};
        USERS_ADDR: read_value = {20'h0, shadow_users[1], 4'h0, shadow_users[0]};
        SCRAM_ADDR: read_value = shadow_scram[0];
        SCRAM_ADDR + 8'd1: read_value = shadow_scram[1];
        default: read_value = '0;
      endcase
    end
  end

  // read hold, not reset: the ring side can take it one edge after a core
  // reset has begun, before it sees the reset through its synchronizer
  always_ff @(posedge clk) begin
    if (read_access) begin
      xfer_rdata <= read_value;
    end
  end

endmodule
