// Record merge and stream output
module dpp_event_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [3:0]  result_valid,
  output logic [3:0]  result_ready,
  input  logic [63:0] result_data [4],
  input  logic        evt_ready,
  output logic        evt_valid,
  output logic [63:0] evt_data
);

  localparam int DEPTH = 16;

  // Pick the next engine after the one served last
  logic [1:0] last_served;
  logic [1:0] chosen;
  logic [1:0] candidate;
  logic       found;
  logic [3:0] grant;

  always_comb begin
    chosen = last_served;
    found = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      candidate = last_served + 2'(step);
      if (!found && result_valid[candidate]) begin
        chosen = candidate;
        found = 1'b1;
      end
    end
  end

  always_comb begin
    grant = 4'h0;
    grant[chosen] = found;
  end

  // Take one result a cycle while the FIFO has room
  logic fifo_full;
  logic push;

  assign push = found & ~fifo_full;
  assign result_ready = fifo_full ? 4'h0 : grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'd3;
    end else if (push) begin
      last_served <= chosen;
    end
  end

  // Merge the granted result
  logic [63:0] merged_data;

  always_comb begin
    merged_data = 64'h0;
    for (int c = 0; c < 4; c++) begin
      merged_data = merged_data | ({64{grant[c]}} & result_data[c]);
    end
  end

  // Store the records in rows
  // Each row has its own clock gate instead of a hold multiplexer on every
  // bit, which halves the cell count of the storage. The rows need no reset.
  logic [3:0]  write_pointer;
  logic [63:0] fifo_word [DEPTH];

  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_clk;
    logic [63:0] row_word;

    dpp_clock_gate u_row_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (push & (write_pointer == 4'(row))),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_word <= merged_data;
    end

    assign fifo_word[row] = row_word;
  end

  // Load the output stage when it is empty or being taken
  // evt_ready arrives late, so it only picks between next states that are
  // computed without it.
  logic             fifo_empty;
  logic [4:0]       fifo_count;
  logic [4:0]       count_hold;
  logic [4:0]       count_pop;
  logic [DEPTH-1:0] read_select;
  logic             load;

  assign load = ~fifo_empty & (~evt_valid | evt_ready);
  assign count_hold = fifo_count + 5'(push);
  assign count_pop = count_hold - 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'h0;
      read_select <= DEPTH'(1);
      fifo_count <= 5'd0;
      fifo_empty <= 1'b1;
      fifo_full <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      if (load) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        fifo_count <= count_pop;
        fifo_empty <= count_pop == 5'd0;
        fifo_full <= 1'b0;
      end else begin
        fifo_count <= count_hold;
        fifo_empty <= count_hold == 5'd0;
        fifo_full <= count_hold == 5'(DEPTH);
      end
      evt_valid <= load | (evt_valid & ~evt_ready);
    end
  end

  // Select the head row
  logic [63:0] head_word;

  always_comb begin
    head_word = 64'h0;
    for (int row = 0; row < DEPTH; row++) begin
      head_word = head_word | ({64{read_select[row]}} & fifo_word[row]);
    end
  end

  // Register the stream outputs
  always_ff @(posedge clk) begin
    if (load) begin
      evt_data <= head_word;
    end
  end

endmodule
