// Eulytite-DPP top level
module eulytite_dpp #(
  parameter int LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [55:0] adc_data,
  input  logic [3:0]  adc_or,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [63:0] evt_data,
  output logic        evt_valid,
  input  logic        evt_ready,

  output logic [3:0]  fast_trig,
  input  logic        veto,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import dpp_pkg::*;

  // Reset synchronizers
  logic rst_n_sync;
  logic cfg_rst_n_sync;
  logic rst;
  logic cfg_rst;

  dpp_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_rst_sync (
    .clk  (clk),
    .rst  (1'b0),
    .d    (rst_n),
    .q    (rst_n_sync)
  );

  dpp_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cfg_rst_sync (
    .clk  (cfg_clk),
    .rst  (1'b0),
    .d    (cfg_rst_n),
    .q    (cfg_rst_n_sync)
  );

  assign rst = ~rst_n_sync;
  assign cfg_rst = ~cfg_rst_n_sync;

  // Scan outputs are stitched after synthesis
  assign scan_out = 8'h00;

  // Global sample index of the sample in the input registers
  logic [TIME_BITS-1:0] sample_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_index <= '1;
    end else begin
      sample_index <= sample_index + 1'b1;
    end
  end

  // Channel start at the next multiple of 1,024 samples
  // channel_clear is high in the cycle whose closing edge loads the start
  // sample into the input registers; channel_run is high from the next cycle.
  logic [3:0] channel_enable;
  logic [3:0] channel_clear;
  logic [3:0] channel_run;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      channel_clear[c] = channel_enable[c] & ~channel_run[c] & (sample_index[9:0] == 10'h3ff);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel_run <= 4'h0;
    end else begin
      channel_run <= channel_enable & (channel_run | channel_clear);
    end
  end

  // Veto input register
  logic veto_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      veto_q <= 1'b0;
    end else begin
      veto_q <= veto;
    end
  end

  // Register file outputs
  logic        noise_enable;
  logic        solver_auto;
  logic [3:0]  host_own;
  logic [3:0]  pole_shift1;
  logic [3:0]  pole_shift2;
  logic [3:0]  base_shift;
  logic [3:0]  var_shift;
  logic [2:0]  detect_enable;
  logic [5:0]  mult0;
  logic [5:0]  mult1;
  logic [5:0]  mult2;
  logic [15:0] settle_length;
  logic [15:0] freeze_limit;
  logic [7:0]  veto_low;
  logic [7:0]  veto_high;
  logic [3:0]  average_shift;
  logic [3:0]  min_records;
  logic [3:0]  floor_shift;
  logic        solve_cmd_valid;
  logic [1:0]  solve_cmd_channel;
  logic [2:0]  solve_cmd_class;
  logic        host_swap_valid;
  logic [1:0]  host_swap_channel;
  logic [2:0]  host_swap_class;

  // Host memory window
  logic        mem_req;
  logic        mem_we;
  logic [3:0]  mem_sel;
  logic [8:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_grant;
  logic [31:0] mem_rdata;
  logic        mem_rdata_valid;

  // Front end outputs
  // With sample_index = k + 6, trig shows the merged detection of sample k.
  // History word m is written in the cycle in which sample_index = 8m + 13,
  // and hist_wptr reads 2m + 2 from the next cycle. A trigger start that arms
  // the peak finder gives a one-cycle pulse_arm at sample_index = kt + 6, and
  // pulse_start shows kt from then until the next arm. A pulse event is a
  // one-cycle pulse_valid no later than sample_index = kp + 8.
  logic [3:0]                 fe_trig;
  logic [3:0]                 pulse_arm;
  logic [3:0]                 pulse_valid;
  logic [TIME_BITS-1:0]       pulse_peak [4];
  logic [TIME_BITS-1:0]       pulse_start [4];
  logic [1:0]                 pulse_source [4];
  logic [3:0]                 pulse_overrange;
  logic [3:0]                 hist_we;
  logic [8:0]                 hist_waddr [4];
  logic [31:0]                hist_wdata [4];
  logic [HIST_INDEX_BITS-1:0] hist_wptr [4];

  // Scheduler to energy engine
  logic [3:0]                 job_valid;
  logic [3:0]                 job_ready;
  logic [HIST_INDEX_BITS-1:0] job_first [4];
  logic [2:0]                 job_class [4];
  logic [3:0]                 job_pileup;
  logic [3:0]                 job_overrange;
  logic [3:0]                 job_veto;
  logic [1:0]                 job_source [4];
  logic [TIME_BITS-1:0]       job_time [4];
  logic [3:0]                 queue_lost;

  // Energy engine outputs
  logic [3:0]  result_valid;
  logic [3:0]  result_ready;
  logic [63:0] result_data [4];
  logic [3:0]  stale_lost;
  logic [7:0]  bank_select [4];
  logic [7:0]  bank_loaded [4];
  logic [3:0]  energy_busy;
  logic [3:0]  swap_waiting;

  // History and weight memory ports
  logic [3:0]  hist_p0_en;
  logic [3:0]  hist_p0_we;
  logic [8:0]  hist_p0_addr [4];
  logic [31:0] hist_p0_wdata [4];
  logic [31:0] hist_p0_rdata [4];
  logic [3:0]  hist_p1_en;
  logic [8:0]  hist_p1_addr [4];
  logic [31:0] hist_p1_rdata [4];
  logic [3:0]  wgt_p0_en;
  logic [3:0]  wgt_p0_we;
  logic [8:0]  wgt_p0_addr [4];
  logic [31:0] wgt_p0_wdata [4];
  logic [31:0] wgt_p0_rdata [4];
  logic [3:0]  wgt_p1_en;
  logic [8:0]  wgt_p1_addr [4];
  logic [31:0] wgt_p1_rdata [4];

  // Noise tracker
  logic [3:0]  nt_hist_en;
  logic [8:0]  nt_hist_addr [4];
  logic        nt_acor_en;
  logic        nt_acor_we;
  logic [8:0]  nt_acor_addr;
  logic [31:0] nt_acor_wdata;
  logic [3:0]  band_ready;
  logic [31:0] band_counts [4];
  logic        nt_busy;

  // Autocorrelation and scratch memory ports
  logic        acor_p0_en;
  logic        acor_p0_we;
  logic [8:0]  acor_p0_addr;
  logic [31:0] acor_p0_wdata;
  logic [31:0] acor_p0_rdata;
  logic        acor_p1_en;
  logic [8:0]  acor_p1_addr;
  logic [31:0] acor_p1_rdata;
  logic        scr_p0_en;
  logic        scr_p0_we;
  logic [7:0]  scr_p0_addr;
  logic [31:0] scr_p0_wdata;
  logic [31:0] scr_p0_rdata;
  logic        scr_p1_en;
  logic [7:0]  scr_p1_addr;
  logic [31:0] scr_p1_rdata;

  // Solver
  logic        sol_acor_en;
  logic [8:0]  sol_acor_addr;
  logic        sol_scr0_en;
  logic        sol_scr0_we;
  logic [7:0]  sol_scr0_addr;
  logic [31:0] sol_scr0_wdata;
  logic        sol_scr1_en;
  logic [7:0]  sol_scr1_addr;
  logic [3:0]  sol_wgt_we;
  logic [8:0]  sol_wgt_addr;
  logic [31:0] sol_wgt_wdata;
  logic [3:0]  sol_swap_valid;
  logic [2:0]  sol_swap_class;
  logic [3:0]  sol_hold;
  logic [3:0]  sol_start;
  logic [3:0]  sol_abandon;
  logic        sol_busy;
  logic        sol_cmd_accept;
  logic [31:0] sol_last_cycles;

  // Swaps of a channel under way: requested by the solver in this cycle, or
  // waiting for a running job of their class
  logic [3:0]  swap_busy;

  assign swap_busy = swap_waiting | sol_swap_valid;

  // Clock gates
  logic [3:0] fe_clk;
  logic [3:0] energy_clk;
  logic       nt_clk;
  logic       sol_clk;

  for (genvar c = 0; c < 4; c++) begin : g_channel_gate
    dpp_clock_gate u_fe_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (channel_enable[c]),
      .test_en (scan_en),
      .gclk    (fe_clk[c])
    );

    dpp_clock_gate u_energy_gate (
      .clk     (clk),
      .rst     (rst),
      .en      (energy_busy[c] | job_valid[c] | host_swap_valid | (|sol_swap_valid)),
      .test_en (scan_en),
      .gclk    (energy_clk[c])
    );
  end

  // Clock the noise tracker while any channel is enabled, so that it follows
  // every channel's detections and settle time whatever NOISE_ENABLE says,
  // and when the solver starts a channel, so that its new-record counts clear.
  dpp_clock_gate u_nt_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (nt_busy | (|channel_enable) | (|sol_start)),
    .test_en (scan_en),
    .gclk    (nt_clk)
  );

  dpp_clock_gate u_sol_gate (
    .clk     (clk),
    .rst     (rst),
    .en      (sol_busy | solver_auto | solve_cmd_valid),
    .test_en (scan_en),
    .gclk    (sol_clk)
  );

  // Channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    // Each channel counts the samples in a copy of sample_index of its own, placed with its units,
    // so that the paths from the count into the channel do not start at one register that the whole
    // block shares. The copy has sample_index's clock, reset and increment, so it equals sample_index
    // in every cycle; keep stops synthesis from merging the copies.
    (* keep *) logic [TIME_BITS-1:0] channel_index;
    logic channel_start;

    always_ff @(posedge clk) begin
      if (rst) begin
        channel_index <= '1;
      end else begin
        channel_index <= channel_index + 1'b1;
      end
    end

    assign channel_start = channel_enable[c] & ~channel_run[c] & (channel_index[9:0] == 10'h3ff);

    dpp_front_end u_front_end (
      .clk             (fe_clk[c]),
      .rst             (rst),
      .adc_sample      (adc_data[14*c +: 14]),
      .adc_overrange   (adc_or[c]),
      .sample_index    (channel_index),
      .channel_clear   (channel_start),
      .channel_run     (channel_run[c]),
      .pole_shift1     (pole_shift1),
      .pole_shift2     (pole_shift2),
      .base_shift      (base_shift),
      .var_shift       (var_shift),
      .detect_enable   (detect_enable),
      .mult0           (mult0),
      .mult1           (mult1),
      .mult2           (mult2),
      .settle_length   (settle_length),
      .freeze_limit    (freeze_limit),
      .trig            (fe_trig[c]),
      .pulse_arm       (pulse_arm[c]),
      .pulse_valid     (pulse_valid[c]),
      .pulse_peak      (pulse_peak[c]),
      .pulse_start     (pulse_start[c]),
      .pulse_source    (pulse_source[c]),
      .pulse_overrange (pulse_overrange[c]),
      .hist_we         (hist_we[c]),
      .hist_waddr      (hist_waddr[c]),
      .hist_wdata      (hist_wdata[c]),
      .hist_wptr       (hist_wptr[c])
    );

    dpp_scheduler u_scheduler (
      .clk             (clk),
      .rst             (rst),
      .sample_index    (channel_index),
      .channel_clear   (channel_start),
      .channel_run     (channel_run[c]),
      .veto            (veto_q),
      .veto_low        (veto_low),
      .veto_high       (veto_high),
      .pulse_arm       (pulse_arm[c]),
      .pulse_valid     (pulse_valid[c]),
      .pulse_peak      (pulse_peak[c]),
      .pulse_start     (pulse_start[c]),
      .pulse_source    (pulse_source[c]),
      .pulse_overrange (pulse_overrange[c]),
      .hist_wptr       (hist_wptr[c]),
      .job_valid       (job_valid[c]),
      .job_ready       (job_ready[c]),
      .job_first       (job_first[c]),
      .job_class       (job_class[c]),
      .job_pileup      (job_pileup[c]),
      .job_overrange   (job_overrange[c]),
      .job_veto        (job_veto[c]),
      .job_source      (job_source[c]),
      .job_time        (job_time[c]),
      .lost            (queue_lost[c])
    );

    dpp_energy #(.LANES(LANES), .CHANNEL(c)) u_energy (
      .clk             (energy_clk[c]),
      .rst             (rst),
      .channel_clear   (channel_start),
      .hist_wptr       (hist_wptr[c]),
      .job_valid       (job_valid[c]),
      .job_ready       (job_ready[c]),
      .job_first       (job_first[c]),
      .job_class       (job_class[c]),
      .job_pileup      (job_pileup[c]),
      .job_overrange   (job_overrange[c]),
      .job_veto        (job_veto[c]),
      .job_source      (job_source[c]),
      .job_time        (job_time[c]),
      .hist_en         (hist_p1_en[c]),
      .hist_addr       (hist_p1_addr[c]),
      .hist_rdata      (hist_p1_rdata[c]),
      .wgt_en          (wgt_p1_en[c]),
      .wgt_addr        (wgt_p1_addr[c]),
      .wgt_rdata       (wgt_p1_rdata[c]),
      .swap_valid      (sol_swap_valid[c] | (host_swap_valid & (host_swap_channel == c))),
      .swap_class      (sol_swap_valid[c] ? sol_swap_class : host_swap_class),
      .bank_select     (bank_select[c]),
      .bank_loaded     (bank_loaded[c]),
      .busy            (energy_busy[c]),
      .swap_waiting    (swap_waiting[c]),
      .result_valid    (result_valid[c]),
      .result_ready    (result_ready[c]),
      .result_data     (result_data[c]),
      .lost            (stale_lost[c])
    );
  end

  // Noise tracker
  dpp_noise_tracker u_noise_tracker (
    .clk           (nt_clk),
    .rst           (rst),
    .enable        (noise_enable),
    .average_shift (average_shift),
    .min_records   (min_records),
    .sample_index  (sample_index),
    .channel_clear (channel_clear),
    .channel_run   (channel_run),
    .settle_length (settle_length),
    .solver_auto   (solver_auto),
    .host_own      (host_own),
    .trig          (fe_trig),
    .hist_wptr     (hist_wptr),
    .hist_we       (hist_we),
    .hist_wdata    (hist_wdata),
    .hist_en       (nt_hist_en),
    .hist_addr     (nt_hist_addr),
    .hist_rdata    (hist_p0_rdata),
    .acor_en       (nt_acor_en),
    .acor_we       (nt_acor_we),
    .acor_addr     (nt_acor_addr),
    .acor_wdata    (nt_acor_wdata),
    .acor_rdata    (acor_p0_rdata),
    .solver_hold   (sol_hold),
    .solver_start  (sol_start),
    .band_ready    (band_ready),
    .band_counts   (band_counts),
    .busy          (nt_busy)
  );

  // Solver
  dpp_solver u_solver (
    .clk           (sol_clk),
    .rst           (rst),
    .auto_enable   (solver_auto),
    .host_own      (host_own),
    .band_ready    (band_ready),
    .floor_shift   (floor_shift),
    .cmd_valid     (solve_cmd_valid),
    .cmd_channel   (solve_cmd_channel),
    .cmd_class     (solve_cmd_class),
    .cmd_accept    (sol_cmd_accept),
    .bank_select   (bank_select),
    .acor_en       (sol_acor_en),
    .acor_addr     (sol_acor_addr),
    .acor_rdata    (acor_p1_rdata),
    .scr0_en       (sol_scr0_en),
    .scr0_we       (sol_scr0_we),
    .scr0_addr     (sol_scr0_addr),
    .scr0_wdata    (sol_scr0_wdata),
    .scr0_rdata    (scr_p0_rdata),
    .scr1_en       (sol_scr1_en),
    .scr1_addr     (sol_scr1_addr),
    .scr1_rdata    (scr_p1_rdata),
    .wgt_we        (sol_wgt_we),
    .wgt_addr      (sol_wgt_addr),
    .wgt_wdata     (sol_wgt_wdata),
    .swap_valid    (sol_swap_valid),
    .swap_class    (sol_swap_class),
    .hold          (sol_hold),
    .start         (sol_start),
    .abandon       (sol_abandon),
    .busy          (sol_busy),
    .last_cycles   (sol_last_cycles)
  );

  // Record merge and stream output
  dpp_event_out u_event_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .evt_ready     (evt_ready),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data)
  );

  // Fast trigger transport and output registers
  logic [3:0] trig_transport;

  always_ff @(posedge clk) begin
    if (rst) begin
      trig_transport <= 4'h0;
      fast_trig <= 4'h0;
    end else begin
      trig_transport <= fe_trig;
      fast_trig <= trig_transport;
    end
  end

  // Register port, cfg_clk side
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic        port_ack;
  logic [31:0] port_rdata;

  dpp_cfg_port u_cfg_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_ack   (port_ack),
    .port_rdata (port_rdata)
  );

  // Registers, clk side
  dpp_regfile u_regfile (
    .clk               (clk),
    .rst               (rst),
    .port_req          (port_req),
    .port_we           (port_we),
    .port_addr         (port_addr),
    .port_wdata        (port_wdata),
    .port_ack          (port_ack),
    .port_rdata        (port_rdata),
    .sample_index      (sample_index),
    .channel_enable    (channel_enable),
    .noise_enable      (noise_enable),
    .solver_auto       (solver_auto),
    .host_own          (host_own),
    .pole_shift1       (pole_shift1),
    .pole_shift2       (pole_shift2),
    .base_shift        (base_shift),
    .var_shift         (var_shift),
    .detect_enable     (detect_enable),
    .mult0             (mult0),
    .mult1             (mult1),
    .mult2             (mult2),
    .settle_length     (settle_length),
    .freeze_limit      (freeze_limit),
    .veto_low          (veto_low),
    .veto_high         (veto_high),
    .average_shift     (average_shift),
    .min_records       (min_records),
    .floor_shift       (floor_shift),
    .solve_cmd_valid   (solve_cmd_valid),
    .solve_cmd_channel (solve_cmd_channel),
    .solve_cmd_class   (solve_cmd_class),
    .solve_cmd_accept  (sol_cmd_accept),
    .host_swap_valid   (host_swap_valid),
    .host_swap_channel (host_swap_channel),
    .host_swap_class   (host_swap_class),
    .swap_busy         (swap_busy),
    .queue_lost        (queue_lost),
    .stale_lost        (stale_lost),
    .bank_select       (bank_select),
    .bank_loaded       (bank_loaded),
    .band_counts       (band_counts),
    .solver_busy       (sol_busy),
    .noise_busy        (nt_busy),
    .solver_abandon    (sol_abandon),
    .solver_cycles     (sol_last_cycles),
    .mem_req           (mem_req),
    .mem_we            (mem_we),
    .mem_sel           (mem_sel),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_grant         (mem_grant),
    .mem_rdata         (mem_rdata),
    .mem_rdata_valid   (mem_rdata_valid)
  );

  // Memory port arbitration and host memory window
  dpp_mem_arbiter u_mem_arbiter (
    .clk            (clk),
    .rst            (rst),
    .host_own       (host_own),
    .bank_select    (bank_select),
    .mem_req        (mem_req),
    .mem_we         (mem_we),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_wdata      (mem_wdata),
    .mem_grant      (mem_grant),
    .mem_rdata      (mem_rdata),
    .mem_rdata_valid(mem_rdata_valid),
    .hist_we        (hist_we),
    .hist_waddr     (hist_waddr),
    .hist_wdata     (hist_wdata),
    .nt_hist_en     (nt_hist_en),
    .nt_hist_addr   (nt_hist_addr),
    .nt_acor_en     (nt_acor_en),
    .nt_acor_we     (nt_acor_we),
    .nt_acor_addr   (nt_acor_addr),
    .nt_acor_wdata  (nt_acor_wdata),
    .sol_acor_en    (sol_acor_en),
    .sol_acor_addr  (sol_acor_addr),
    .sol_scr0_en    (sol_scr0_en),
    .sol_scr0_we    (sol_scr0_we),
    .sol_scr0_addr  (sol_scr0_addr),
    .sol_scr0_wdata (sol_scr0_wdata),
    .sol_scr1_en    (sol_scr1_en),
    .sol_scr1_addr  (sol_scr1_addr),
    .sol_wgt_we     (sol_wgt_we),
    .sol_wgt_addr   (sol_wgt_addr),
    .sol_wgt_wdata  (sol_wgt_wdata),
    .hist_p0_en     (hist_p0_en),
    .hist_p0_we     (hist_p0_we),
    .hist_p0_addr   (hist_p0_addr),
    .hist_p0_wdata  (hist_p0_wdata),
    .hist_p0_rdata  (hist_p0_rdata),
    .hist_p1_rdata  (hist_p1_rdata),
    .wgt_p0_en      (wgt_p0_en),
    .wgt_p0_we      (wgt_p0_we),
    .wgt_p0_addr    (wgt_p0_addr),
    .wgt_p0_wdata   (wgt_p0_wdata),
    .wgt_p0_rdata   (wgt_p0_rdata),
    .wgt_p1_rdata   (wgt_p1_rdata),
    .acor_p0_en     (acor_p0_en),
    .acor_p0_we     (acor_p0_we),
    .acor_p0_addr   (acor_p0_addr),
    .acor_p0_wdata  (acor_p0_wdata),
    .acor_p0_rdata  (acor_p0_rdata),
    .acor_p1_en     (acor_p1_en),
    .acor_p1_addr   (acor_p1_addr),
    .acor_p1_rdata  (acor_p1_rdata),
    .scr_p0_en      (scr_p0_en),
    .scr_p0_we      (scr_p0_we),
    .scr_p0_addr    (scr_p0_addr),
    .scr_p0_wdata   (scr_p0_wdata),
    .scr_p0_rdata   (scr_p0_rdata),
    .scr_p1_en      (scr_p1_en),
    .scr_p1_addr    (scr_p1_addr),
    .scr_p1_rdata   (scr_p1_rdata)
  );

  // Memories
  for (genvar c = 0; c < 4; c++) begin : g_memory
    dpp_sram_512x32 u_hist_ram (
      .clk      (clk),
      .p0_en    (hist_p0_en[c]),
      .p0_we    (hist_p0_we[c]),
      .p0_addr  (hist_p0_addr[c]),
      .p0_wdata (hist_p0_wdata[c]),
      .p0_rdata (hist_p0_rdata[c]),
      .p1_en    (hist_p1_en[c]),
      .p1_addr  (hist_p1_addr[c]),
      .p1_rdata (hist_p1_rdata[c])
    );

    dpp_sram_512x32 u_wgt_ram (
      .clk      (clk),
      .p0_en    (wgt_p0_en[c]),
      .p0_we    (wgt_p0_we[c]),
      .p0_addr  (wgt_p0_addr[c]),
      .p0_wdata (wgt_p0_wdata[c]),
      .p0_rdata (wgt_p0_rdata[c]),
      .p1_en    (wgt_p1_en[c]),
      .p1_addr  (wgt_p1_addr[c]),
      .p1_rdata (wgt_p1_rdata[c])
    );
  end

  dpp_sram_512x32 u_acor_ram (
    .clk      (clk),
    .p0_en    (acor_p0_en),
    .p0_we    (acor_p0_we),
    .p0_addr  (acor_p0_addr),
    .p0_wdata (acor_p0_wdata),
    .p0_rdata (acor_p0_rdata),
    .p1_en    (acor_p1_en),
    .p1_addr  (acor_p1_addr),
    .p1_rdata (acor_p1_rdata)
  );

  dpp_sram_256x32 u_scratch_ram (
    .clk      (clk),
    .p0_en    (scr_p0_en),
    .p0_we    (scr_p0_we),
    .p0_addr  (scr_p0_addr),
    .p0_wdata (scr_p0_wdata),
    .p0_rdata (scr_p0_rdata),
    .p1_en    (scr_p1_en),
    .p1_addr  (scr_p1_addr),
    .p1_rdata (scr_p1_rdata)
  );

endmodule
