// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 13.333;
  localparam real CFG_PERIOD = 50.0;
  localparam int POWER_UP_EDGES = 4;
  localparam int RESET_EDGES = 2;
  localparam int PHASE_CYCLES = 3000;
  localparam int ACK_TIMEOUT = 200;
  localparam int ERROR_LIMIT = 20;

  // Registers that the host uses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h01;
  localparam logic [7:0] SETTLE = 8'h04;
  localparam logic [7:0] FREEZE = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4544_5050;
  localparam logic [31:0] SETTLE_VALUE = 32'd256;

  // ADC pulses
  localparam int BASELINE = 2000;
  localparam int PULSE_HEIGHT = 1500;
  localparam int PULSE_WIDTH = 24;
  localparam int PULSE_PERIOD = 211;
  localparam int PULSE_PERIOD_STEP = 24;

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

  // Start both clocks from unknown
  initial begin
    #5.0;
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #8.1;
    cfg_clk = 1'b0;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // Unknown outputs
  int error_count = 0;
  bit clk_checking = 0;
  bit cfg_checking = 0;
  int clk_cycle = 0;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("FOURSTATE ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, clk_cycle, text);
    end
  endtask

  always @(negedge clk) begin
    if (clk_checking) begin
      if ($isunknown(evt_valid)) begin
        report_error($sformatf("evt_valid = %b", evt_valid));
      end
      if ($isunknown(fast_trig)) begin
        report_error($sformatf("fast_trig = %b", fast_trig));
      end
      if (evt_valid === 1'b1 && $isunknown(evt_data)) begin
        report_error($sformatf("evt_data = %h while evt_valid is 1", evt_data));
      end
      if ($isunknown(scan_out)) begin
        report_error($sformatf("scan_out = %b with scan_en 0", scan_out));
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_checking) begin
      if ($isunknown(cfg_ack)) begin
        report_error($sformatf("cfg_ack = %b", cfg_ack));
      end
      if (cfg_ack === 1'b1 && cfg_we === 1'b0 && $isunknown(cfg_rdata)) begin
        report_error($sformatf("cfg_rdata = %h while cfg_ack is 1 after a read", cfg_rdata));
      end
    end
  end

  // Count records and trigger starts
  int         records = 0;
  int         triggers = 0;
  logic [3:0] last_trig = 4'h0;

  always @(posedge clk) begin
    if (clk_checking) begin
      clk_cycle++;
      if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
        records++;
      end
      for (int c = 0; c < 4; c++) begin
        if (fast_trig[c] === 1'b1 && last_trig[c] !== 1'b1) begin
          triggers++;
        end
      end
      last_trig <= fast_trig;
    end
  end

  // Drive ADC samples, veto and evt_ready
  // Each channel sees small noise and a rectangular pulse of its own period.
  bit          stimulus_on = 0;
  bit          hold_off = 0;
  logic [31:0] noise_state [4] = '{32'h1234_5678, 32'h9abc_def1, 32'h0f1e_2d3c, 32'h4b5a_6978};
  int          pulse_phase [4] = '{0, 50, 100, 150};

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  always @(posedge clk) begin
    if (stimulus_on) begin
      #1;
      for (int c = 0; c < 4; c++) begin
        noise_state[c] = xorshift(noise_state[c]);
        pulse_phase[c] = (pulse_phase[c] + 1) % (PULSE_PERIOD + PULSE_PERIOD_STEP * c);
        adc_data[14*c +: 14] = 14'(BASELINE + noise_state[c][2:0] + (pulse_phase[c] < PULSE_WIDTH ? PULSE_HEIGHT : 0));
      end
      evt_ready = ~hold_off & (noise_state[0][9:8] != 2'b00);
      veto = noise_state[1][15:10] == 6'd0;
    end
  end

  // Host access on the register port
  // Called just after a cfg_clk edge, it returns just after one.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    // Wait until an earlier acknowledge has dropped, as the handshake requires
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end

    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      report_error($sformatf("no acknowledge for address 0x%02h within %0d cfg_clk cycles", address, ACK_TIMEOUT));
    end
    read_data = cfg_rdata;

    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(posedge cfg_clk);
      #1;
      waited++;
    end
    if (cfg_ack !== 1'b0) begin
      report_error($sformatf("cfg_ack stays high after address 0x%02h", address));
    end
  endtask

  task automatic read_id(input string when);
    logic [31:0] value;

    register_access(1'b0, ID, 32'h0, value);
    if (value !== ID_VALUE) begin
      report_error($sformatf("ID read %s returned %h", when, value));
    end
  endtask

  task automatic start_channels();
    logic [31:0] unused;

    register_access(1'b1, SETTLE, SETTLE_VALUE, unused);
    register_access(1'b1, CTRL, 32'h0000_000f, unused);
  endtask

  // Reset the clk domain alone
  task automatic pulse_clk_reset();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("fourstate: %0.3f us clk reset alone, %0d edges", $realtime / 1000.0, RESET_EDGES);
  endtask

  task automatic wait_for_record();
    int waited;

    waited = 0;
    while (evt_valid !== 1'b1 && waited < PHASE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (evt_valid !== 1'b1) begin
      report_error("no record waited on the stream before the clk reset");
    end
    $display("fourstate: %0.3f us a record waits with evt_ready held low", $realtime / 1000.0);
  endtask

  task automatic run_phase(input string name);
    int records_before;
    int triggers_before;

    records_before = records;
    triggers_before = triggers;
    repeat (PHASE_CYCLES) @(posedge clk);
    $display("fourstate: %0.3f us %s: %0d records, %0d trigger starts, %0d unknown outputs so far",
             $realtime / 1000.0, name, records - records_before, triggers - triggers_before, error_count);
    if (records == records_before || triggers == triggers_before) begin
      report_error($sformatf("%s carried no traffic, so its check proves nothing", name));
    end
  endtask

  // Stop a hung run
  initial begin
    #(200_000.0);
    report_error("watchdog: the run did not finish within 200 us");
    $display("FOURSTATE FAIL: %0d errors", error_count);
    $fatal(1, "four-state check failed");
  end

  initial begin
    // Keep every input unknown for two cfg_clk edges with the clocks running
    repeat (2) @(posedge cfg_clk);
    #1;
    $display("fourstate: %0.3f us inputs unknown until now, both resets asserted", $realtime / 1000.0);

    // Assert both resets and drive every other input
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    adc_data = {4{14'(BASELINE)}};
    adc_or = 4'h0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h00;
    cfg_wdata = 32'h0;
    evt_ready = 1'b1;
    veto = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    stimulus_on = 1;

    // Hold both resets for a few edges of each clock, then release them together
    fork
      repeat (POWER_UP_EDGES) @(posedge clk);
      repeat (POWER_UP_EDGES) @(posedge cfg_clk);
    join
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    clk_checking = 1;
    cfg_checking = 1;
    $display("fourstate: %0.3f us both resets released after at least %0d edges of each clock",
             $realtime / 1000.0, POWER_UP_EDGES);

    // Read in the first cycle after power-up, then start the channels
    read_id("after power-up");
    start_channels();
    run_phase("after power-up");

    // Reset clk alone with a record waiting and a read held across the reset
    hold_off = 1;
    wait_for_record();
    @(posedge cfg_clk);
    #1;
    fork
      read_id("held across a clk reset");
      begin
        repeat (4) @(posedge cfg_clk);
        pulse_clk_reset();
      end
    join
    hold_off = 0;

    // Reset clk alone, then read in the first cfg_clk cycle after it
    pulse_clk_reset();
    @(posedge cfg_clk);
    #1;
    read_id("in the first cycle after a clk reset");
    start_channels();
    run_phase("after the clk reset");

    // Reset cfg_clk alone, cutting a write, then read as soon as cfg_ack is low
    @(posedge cfg_clk);
    #1;
    cfg_we = 1'b1;
    cfg_addr = FREEZE;
    cfg_wdata = 32'd2048;
    cfg_req = 1'b1;
    repeat (5) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (RESET_EDGES) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    $display("fourstate: %0.3f us cfg_clk reset alone, %0d edges, during a write", $realtime / 1000.0, RESET_EDGES);
    read_id("at once after a cfg_clk reset");
    run_phase("after the cfg_clk reset");

    // Report
    if (error_count == 0) begin
      $display("FOURSTATE PASS: no unknown control output in %0d clk cycles, %0d records, %0d trigger starts",
               clk_cycle, records, triggers);
      $finish;
    end
    $display("FOURSTATE FAIL: %0d errors", error_count);
    $fatal(1, "four-state check failed");
  end

endmodule
