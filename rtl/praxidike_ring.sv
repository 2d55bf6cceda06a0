module praxidike_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_frame,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [7:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata
);

  localparam logic [7:0] DROPS_ADDR = 8'h02;
  localparam logic [2:0] LAST_BYTE = 3'd6;

  logic        core_up;
  logic        ack_seen;
  logic        release_wait;
  logic        frame_open;
  logic [2:0]  byte_index;
  logic        addressed;
  logic        frame_write;
  logic [7:0]  frame_address;
  logic [23:0] frame_data;
  logic [31:0] posted_data;
  logic [31:0] read_data;
  logic [7:0]  reset_drops;
  logic [7:0]  busy_drops;
  logic [7:0]  next_data;

  // crossings from the core
  praxidike_sync u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_up)
  );

  praxidike_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xfer_ack),
    .q     (ack_seen)
  );

  // byte position
  logic frame_start;
  logic frame_byte;
  logic at_command;
  logic at_address;
  logic at_data;
  logic at_last;

  assign frame_start = in_valid & in_frame;
  assign frame_byte = in_valid & ~in_frame & frame_open;
  assign at_command = frame_byte & (byte_index == 3'd1);
  assign at_address = frame_byte & (byte_index == 3'd2);
  assign at_data = frame_byte & (byte_index >= 3'd3);
  assign at_last = frame_byte & (byte_index == LAST_BYTE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      byte_index <= '0;
      addressed <= 1'b0;
      frame_write <= 1'b0;
    end else if (frame_start) begin
      frame_open <= 1'b1;
      byte_index <= 3'd1;
      addressed <= (in_data == 8'h00);
      frame_write <= 1'b0;
    end else if (frame_byte) begin
      frame_open <= ~at_last;
      byte_index <= byte_index + 3'd1;
      if (at_command) begin
        frame_write <= in_data[7];
      end
    end
  end

  // launch decision
  logic idle;
  logic read_try;
  logic write_try;
  logic local_read;
  logic accepted;
  logic launch;
  logic reset_drop;
  logic busy_drop;

  assign idle = ~xfer_req & ~(release_wait & ack_seen);
  assign read_try = at_address & addressed & ~frame_write;
  assign write_try = at_last & addressed & frame_write;
  assign local_read = read_try & (in_data == DROPS_ADDR);
  assign accepted = (read_try | write_try) & idle;
  assign launch = accepted & ~local_read & core_up;
  assign busy_drop = (read_try | write_try) & ~idle;
  assign reset_drop = (accepted & ~local_read & ~core_up) | (xfer_req & ~core_up);

  // handshake
  // The request falls at most three ring periods after a core reset is asserted, inside the
  // 320 ns minimum, so the core never leaves reset to find a request still high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xfer_req <= 1'b0;
      release_wait <= 1'b0;
    end else if (launch) begin
      xfer_req <= 1'b1;
      release_wait <= 1'b0;
    end else if (xfer_req && (ack_seen || !core_up)) begin
      xfer_req <= 1'b0;
      release_wait <= 1'b1;
    end else if (release_wait && !ack_seen) begin
      release_wait <= 1'b0;
    end
  end

  // held transfer, not reset
  always_ff @(posedge clk) begin
    if (launch) begin
      xfer_write <= write_try;
      xfer_addr <= write_try ? frame_address : in_data;
    end
    if (launch && write_try) begin
      xfer_wdata <= {frame_data, in_data};
    end
  end

  // frame fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_address <= '0;
      frame_data <= '0;
    end else begin
      if (at_address) begin
        frame_address <= in_data;
      end
      if (at_data && !at_last && addressed && frame_write) begin
        frame_data <= {frame_data[15:0], in_data};
      end
    end
  end

  // A posted read answers with the register as it stood at B2, so the read launched by
  // this frame can complete while its own data bytes pass without mixing two results.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
      posted_data <= '0;
    end else begin
      if (accepted && local_read) begin
        read_data <= {16'h0000, busy_drops, reset_drops};
      end else if (xfer_req && ack_seen && core_up && !xfer_write) begin
        read_data <= xfer_rdata;
      end
      if (read_try) begin
        posted_data <= read_data;
      end else if (at_data && addressed && !frame_write) begin
        posted_data <= {posted_data[23:0], 8'h00};
      end
    end
  end

  // drop counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_drops <= '0;
      busy_drops <= '0;
    end else begin
      if (reset_drop && reset_drops != 8'hff) begin
        reset_drops <= reset_drops + 8'd1;
      end
      if (busy_drop && busy_drops != 8'hff) begin
        busy_drops <= busy_drops + 8'd1;
      end
    end
  end

  // forwarding
  always_comb begin
    next_data = in_data;
    if (!in_valid) begin
      next_data = 8'h00;
    end else if (frame_start) begin
      next_data = in_data - 8'd1;
    end else if (at_command && addressed) begin
      next_data = {in_data[7:1], ~idle};
    end else if (at_data && addressed && !frame_write) begin
      next_data = posted_data[31:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
      out_frame <= 1'b0;
    end else begin
      out_data <= next_data;
      out_valid <= in_valid;
      out_frame <= frame_start;
    end
  end

endmodule
