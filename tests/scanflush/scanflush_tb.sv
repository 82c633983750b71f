// Scan shift flush
`timescale 1ns/1ps

module scanflush_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;
  localparam real CFG_OFFSET = 13.0;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 65536;

  // Design under test
  logic        clk;
  logic        rst_n;
  logic        cfg_clk;
  logic        cfg_rst_n;
  logic [55:0] adc_data;
  logic [3:0]  adc_or;
  logic        cfg_req;
  logic        cfg_we;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [63:0] evt_data;
  wire         evt_valid;
  logic        evt_ready;
  wire  [3:0]  fast_trig;
  logic        veto;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  eulytite_dpp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .adc_data  (adc_data),
    .adc_or    (adc_or),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .evt_data  (evt_data),
    .evt_valid (evt_valid),
    .evt_ready (evt_ready),
    .fast_trig (fast_trig),
    .veto      (veto),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths from the netlist trace
  int length [CHAINS];
  int cycles;
  int longest;
  int value;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scanflush: FAIL no +length%0d given", chain);
        $finish(1);
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("scanflush: FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish(1);
    end
    $display("scanflush: shifting %0d cycles on every chain", cycles);
  end

  // Shift mode with both resets released
  // The flops take their scan input whatever the reset does, so the resets simply stay inactive.
  initial begin
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    scan_en = 1'b1;
    adc_data = '0;
    adc_or = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    evt_ready = 1'b0;
    veto = 1'b0;
  end

  // Run both clocks at 25 MHz, cfg_clk out of phase with clk
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #(CFG_OFFSET);
    forever #(PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Shift and compare each chain in its own clock domain
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  bit [3:0] pairs [CHAINS];
  int known_from [CHAINS];
  int finished;

  initial begin
    finished = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      pairs[chain] = '0;
      known_from[chain] = 0;
    end
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = (chain == CHAINS - 1) ? cfg_clk : clk;
    logic [15:0] pattern;
    logic sent [MAX_CYCLES + 1];
    logic expected;
    logic previous;
    int edges;

    // Seed a different sequence on each chain
    initial begin
      pattern = 16'hace1 ^ (16'h1357 * (chain + 1));
      edges = 0;
      scan_in[chain] = pattern[0];
    end

    // Record the bit that each rising edge takes in
    always @(posedge shift_clock) begin
      edges = edges + 1;
      if (edges <= cycles)
        sent[edges] = scan_in[chain];
    end

    // Compare the output after each edge with the input taken length - 1 edges earlier, then drive the next bit
    always @(negedge shift_clock) begin
      if (edges > 0 && edges <= cycles) begin
        if (known_from[chain] == 0 && !$isunknown(scan_out[chain]))
          known_from[chain] = edges;
        if (edges >= length[chain]) begin
          expected = sent[edges - length[chain] + 1];
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
            mismatches[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
          if (scan_out[chain] !== expected && mismatches[chain] <= 3)
            $display("scanflush: chain %0d edge %0d scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
          if (compared[chain] > 0)
            pairs[chain][{previous, expected}] = 1'b1;
          previous = expected;
          compared[chain]++;
        end
        if (edges == cycles)
          finished++;
        pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
        scan_in[chain] = pattern[0];
      end
    end
  end

  // Report each chain once every chain has shifted
  int failures;
  bit failed;
  string known;
  string verdict;

  initial begin
    wait (finished == CHAINS);
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      failed = mismatches[chain] > 0;
      if (known_from[chain] != length[chain]) begin
        $display("scanflush: chain %0d output should be known from edge %0d", chain, length[chain]);
        failed = 1'b1;
      end
      if (pairs[chain] != 4'b1111) begin
        $display("scanflush: chain %0d compared too short a stream to hold 00, 01, 10 and 11", chain);
        failed = 1'b1;
      end
      known = "never known";
      if (known_from[chain] > 0)
        known = $sformatf("known from edge %0d", known_from[chain]);
      verdict = "";
      if (failed)
        verdict = ", FAIL";
      $display("chain %0d: length %0d, %0d cycles, %0d compared, %0d mismatches, %0d unknown, %s%s", chain,
               length[chain], cycles, compared[chain], mismatches[chain], unknowns[chain], known, verdict);
      if (failed)
        failures++;
    end
    if (failures == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL (%0d of %0d chains)", failures, CHAINS);
    $finish;
  end

endmodule
