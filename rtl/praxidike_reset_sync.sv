module praxidike_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // scan test drives the domain reset straight from the port
  assign rst_n = scan_mode ? rst_port_n : sync_second;

endmodule
