// Register port, cfg_clk side
module dpp_cfg_port (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        port_req,
  output logic        port_we,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        port_ack,
  input  logic [31:0] port_rdata
);

  // Register the inputs at the pins
  logic        request_in;
  logic        write_in;
  logic [7:0]  address_in;
  logic [31:0] data_in;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_in <= 1'b0;
    end else begin
      request_in <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    write_in <= cfg_we;
    address_in <= cfg_addr;
    data_in <= cfg_wdata;
  end

  // Synchronize the acknowledge
  logic ack_sync;

  dpp_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk (cfg_clk),
    .rst (cfg_rst),
    .d   (port_ack),
    .q   (ack_sync)
  );

  // Step through the four-phase handshake
  // The acknowledge rises only while cfg_req is still high at the pin: at the
  // edge at which the host drops a request, request_in still shows it, and an
  // acknowledge registered there would answer the host's next request.
  // Every fall of port_req, with or without an acknowledge, starts four flush
  // cycles, in which the clk side drops port_ack and ack_sync follows it, and
  // no new access starts before they end.
  logic       request_start;
  logic       ack_start;
  logic       request_end;
  logic       flushing;
  logic       flush_done;
  logic [1:0] flush_count;

  assign request_start = request_in & ~port_req & ~cfg_ack & ~ack_sync & ~flushing;
  assign ack_start = request_in & cfg_req & port_req & ~cfg_ack & ack_sync;
  assign request_end = port_req & ~request_in;
  assign flush_done = flushing & (flush_count == 2'd3);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_req <= 1'b0;
      cfg_ack <= 1'b0;
      flushing <= 1'b0;
      flush_count <= 2'd0;
    end else begin
      port_req <= request_start | (port_req & request_in);
      cfg_ack <= ack_start | (cfg_ack & ~flush_done);
      flushing <= request_end | (flushing & ~flush_done);
      if (flushing) begin
        flush_count <= flush_count + 2'd1;
      end else begin
        flush_count <= 2'd0;
      end
    end
  end

  // Hold the access for the clk side
  // These registers have no reset, so that an access cut by cfg_rst keeps
  // its data still while the clk side may be taking it.
  always_ff @(posedge cfg_clk) begin
    if (request_start) begin
      port_we <= write_in;
      port_addr <= address_in;
      port_wdata <= data_in;
    end
  end

  // Capture the read data once, as the acknowledge rises
  always_ff @(posedge cfg_clk) begin
    if (ack_start) begin
      cfg_rdata <= port_rdata;
    end
  end

endmodule
