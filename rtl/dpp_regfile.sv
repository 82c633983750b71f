// Register file
module dpp_regfile
  import dpp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 port_req,
  input  logic                 port_we,
  input  logic [7:0]           port_addr,
  input  logic [31:0]          port_wdata,
  output logic                 port_ack,
  output logic [31:0]          port_rdata,
  input  logic [TIME_BITS-1:0] sample_index,
  output logic [3:0]           channel_enable,
  output logic                 noise_enable,
  output logic                 solver_auto,
  output logic [3:0]           host_own,
  output logic [3:0]           pole_shift1,
  output logic [3:0]           pole_shift2,
  output logic [3:0]           base_shift,
  output logic [3:0]           var_shift,
  output logic [2:0]           detect_enable,
  output logic [5:0]           mult0,
  output logic [5:0]           mult1,
  output logic [5:0]           mult2,
  output logic [15:0]          settle_length,
  output logic [15:0]          freeze_limit,
  output logic [7:0]           veto_low,
  output logic [7:0]           veto_high,
  output logic [3:0]           average_shift,
  output logic [3:0]           min_records,
  output logic [3:0]           floor_shift,
  output logic                 solve_cmd_valid,
  output logic [1:0]           solve_cmd_channel,
  output logic [2:0]           solve_cmd_class,
  input  logic                 solve_cmd_accept,
  output logic                 host_swap_valid,
  output logic [1:0]           host_swap_channel,
  output logic [2:0]           host_swap_class,
  input  logic [3:0]           swap_busy,
  input  logic [3:0]           queue_lost,
  input  logic [3:0]           stale_lost,
  input  logic [7:0]           bank_select [4],
  input  logic [7:0]           bank_loaded [4],
  input  logic [31:0]          band_counts [4],
  input  logic                 solver_busy,
  input  logic                 noise_busy,
  input  logic [3:0]           solver_abandon,
  input  logic [31:0]          solver_cycles,
  output logic                 mem_req,
  output logic                 mem_we,
  output logic [3:0]           mem_sel,
  output logic [8:0]           mem_addr,
  output logic [31:0]          mem_wdata,
  input  logic                 mem_grant,
  input  logic [31:0]          mem_rdata,
  input  logic                 mem_rdata_valid
);

  // Map the register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_FILTER = 8'h02;
  localparam logic [7:0] ADDR_MULT = 8'h03;
  localparam logic [7:0] ADDR_SETTLE = 8'h04;
  localparam logic [7:0] ADDR_FREEZE = 8'h05;
  localparam logic [7:0] ADDR_VETO = 8'h06;
  localparam logic [7:0] ADDR_NOISE = 8'h07;
  localparam logic [7:0] ADDR_SOLVE = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h09;
  localparam logic [7:0] ADDR_SWAP = 8'h0a;
  localparam logic [7:0] ADDR_BANK_SELECT = 8'h0b;
  localparam logic [7:0] ADDR_BANK_LOADED = 8'h0c;
  localparam logic [7:0] ADDR_SOLVE_CYCLES = 8'h0d;
  localparam logic [7:0] ADDR_SAMPLE_INDEX = 8'h0e;
  localparam logic [7:0] ADDR_LOST = 8'h10;
  localparam logic [7:0] ADDR_BAND_COUNT = 8'h14;
  localparam logic [7:0] ADDR_MEM_ADDR = 8'h18;
  localparam logic [7:0] ADDR_MEM_DATA = 8'h19;

  localparam logic [31:0] ID_VALUE = 32'h4544_5050;

  // Name the memory window selects
  localparam logic [3:0] SELECT_WEIGHTS = 4'd4;
  localparam logic [3:0] SELECT_AUTOCORRELATION = 4'd8;
  localparam logic [3:0] SELECT_SCRATCH = 4'd9;

  // Synchronize the request
  logic request_sync;

  dpp_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (port_req),
    .q   (request_sync)
  );

  // Sequence one access at a time
  typedef enum logic [1:0] {
    ACCESS_IDLE = 2'd0,
    ACCESS_REGISTER = 2'd1,
    ACCESS_GRANT = 2'd2,
    ACCESS_READ = 2'd3
  } access_state_t;

  access_state_t access_state;
  logic          request_taken;
  logic          access_start;
  logic          access_we;
  logic [7:0]    access_addr;
  logic [31:0]   access_wdata;

  assign access_start = request_sync & ~request_taken & (access_state == ACCESS_IDLE);

  // Take the held access into the clk domain
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_we <= port_we;
      access_addr <= port_addr;
      access_wdata <= port_wdata;
    end
  end

  // Decide how the access ends
  logic [3:0] memory_select;
  logic [8:0] memory_address;
  logic       window_access;
  logic       window_issue;
  logic       solve_wait;
  logic       own_wait;
  logic       register_cycle;
  logic       register_write;
  logic       register_done;
  logic       write_done;
  logic       read_done;
  logic       access_done;

  assign window_access = access_addr == ADDR_MEM_DATA;
  assign solve_wait = access_we & (access_addr == ADDR_SOLVE) & solve_cmd_valid & ~solve_cmd_accept;
  // A CTRL write that leaves HOST_OWN set for a channel is not acknowledged
  // while a swap for that channel is being requested or waits for a running
  // job of its class, so that BANK_SELECT changes after the acknowledge only by
  // the host's own SWAP. The access is taken again, and the write lands again
  // with the same value, until no swap is under way. From its first landing
  // on, the solver requests no swap for the channel.
  assign own_wait = register_cycle & access_we & (access_addr == ADDR_CTRL) & (|(access_wdata[11:8] & swap_busy));
  assign register_cycle = access_state == ACCESS_REGISTER;
  assign register_write = register_cycle & access_we;
  assign register_done = register_cycle & ~(window_access & window_issue) & ~solve_wait;
  assign write_done = (access_state == ACCESS_GRANT) & mem_grant & access_we;
  assign read_done = (access_state == ACCESS_READ) & mem_rdata_valid;
  assign access_done = register_done | write_done | read_done;

  // Send only window accesses that reach a memory
  // Writes to history and scratch are dropped here, and selects above 9 finish
  // at once and read 0, so the arbiter sees only accesses that it serves.
  always_comb begin
    if (access_we) begin
      window_issue = (memory_select >= SELECT_WEIGHTS) & (memory_select <= SELECT_AUTOCORRELATION);
    end else begin
      window_issue = memory_select <= SELECT_SCRATCH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      request_taken <= 1'b0;
      port_ack <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_REGISTER;
          end
        end
        ACCESS_REGISTER: begin
          if (window_access & window_issue) begin
            access_state <= ACCESS_GRANT;
          end else if (!solve_wait) begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_GRANT: begin
          if (mem_grant) begin
            access_state <= access_we ? ACCESS_IDLE : ACCESS_READ;
          end
        end
        default: begin
          if (mem_rdata_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
      request_taken <= request_sync & (request_taken | access_start) & ~own_wait;
      port_ack <= request_sync & (port_ack | (access_done & request_taken & ~own_wait));
    end
  end

  // Drive the memory window port
  assign mem_req = access_state == ACCESS_GRANT;
  assign mem_we = access_we;
  assign mem_sel = memory_select;
  assign mem_addr = memory_address;
  assign mem_wdata = access_wdata;

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      channel_enable <= 4'h0;
      noise_enable <= 1'b0;
      solver_auto <= 1'b0;
      host_own <= 4'h0;
      pole_shift1 <= 4'd0;
      pole_shift2 <= 4'd0;
      base_shift <= 4'd8;
      var_shift <= 4'd6;
      detect_enable <= 3'b111;
      mult0 <= 6'd20;
      mult1 <= 6'd20;
      mult2 <= 6'd20;
      settle_length <= 16'd4096;
      freeze_limit <= 16'd2048;
      veto_low <= 8'd9;
      veto_high <= 8'd40;
      average_shift <= 4'd3;
      min_records <= 4'd2;
      floor_shift <= 4'd10;
      memory_select <= 4'h0;
      memory_address <= 9'h000;
    end else begin
      if (register_write && access_addr == ADDR_CTRL) begin
        channel_enable <= access_wdata[3:0];
        noise_enable <= access_wdata[4];
        solver_auto <= access_wdata[5];
        host_own <= access_wdata[11:8];
      end
      if (register_write && access_addr == ADDR_FILTER) begin
        pole_shift1 <= access_wdata[3:0];
        pole_shift2 <= access_wdata[7:4];
        base_shift <= access_wdata[11:8];
        var_shift <= access_wdata[15:12];
        detect_enable <= access_wdata[18:16];
      end
      if (register_write && access_addr == ADDR_MULT) begin
        mult0 <= access_wdata[5:0];
        mult1 <= access_wdata[13:8];
        mult2 <= access_wdata[21:16];
      end
      if (register_write && access_addr == ADDR_SETTLE) begin
        settle_length <= access_wdata[15:0];
      end
      if (register_write && access_addr == ADDR_FREEZE) begin
        freeze_limit <= access_wdata[15:0];
      end
      if (register_write && access_addr == ADDR_VETO) begin
        veto_low <= access_wdata[7:0];
        veto_high <= access_wdata[15:8];
      end
      if (register_write && access_addr == ADDR_NOISE) begin
        average_shift <= access_wdata[3:0];
        min_records <= access_wdata[7:4];
        floor_shift <= access_wdata[11:8];
      end
      if (register_write && access_addr == ADDR_MEM_ADDR) begin
        memory_address <= access_wdata[8:0];
        memory_select <= access_wdata[19:16];
      end else if (access_done && window_access) begin
        memory_address <= memory_address + 9'h001;
      end
    end
  end

  // Hold a solve command until the solver takes it
  // A second SOLVE write waits in the register cycle until the first has
  // been accepted, so that no command is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_cmd_valid <= 1'b0;
      solve_cmd_channel <= 2'd0;
      solve_cmd_class <= 3'd0;
    end else begin
      if (solve_cmd_accept) begin
        solve_cmd_valid <= 1'b0;
      end
      if (register_write && access_addr == ADDR_SOLVE && !solve_wait) begin
        solve_cmd_valid <= 1'b1;
        solve_cmd_channel <= access_wdata[1:0];
        solve_cmd_class <= access_wdata[4:2];
      end
    end
  end

  // Pulse a host swap for a host-owned channel
  // Channel and class come straight from the captured write data, which
  // holds until the next access starts, after the pulse.
  assign host_swap_channel = access_wdata[1:0];
  assign host_swap_class = access_wdata[4:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      host_swap_valid <= 1'b0;
    end else begin
      host_swap_valid <= register_write & (access_addr == ADDR_SWAP) & host_own[access_wdata[1:0]];
    end
  end

  // Collect abandoned solves, write 1 to clear
  logic [3:0] abandoned;
  logic [3:0] abandoned_clear;

  assign abandoned_clear = (register_write && access_addr == ADDR_STATUS) ? access_wdata[3:0] : 4'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      abandoned <= 4'h0;
    end else begin
      abandoned <= (abandoned & ~abandoned_clear) | solver_abandon;
    end
  end

  // Count lost records
  // A write clears the count first, so that a loss in the same cycle counts.
  logic [15:0] lost_count [4];

  for (genvar c = 0; c < 4; c++) begin : g_lost
    logic        lost_clear;
    logic [15:0] lost_base;
    logic [16:0] lost_sum;

    assign lost_clear = register_write && access_addr == ADDR_LOST + 8'(c);
    assign lost_base = lost_clear ? 16'h0000 : lost_count[c];
    assign lost_sum = {1'b0, lost_base} + 17'(queue_lost[c]) + 17'(stale_lost[c]);

    always_ff @(posedge clk) begin
      if (rst) begin
        lost_count[c] <= 16'h0000;
      end else begin
        lost_count[c] <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
      end
    end
  end

  // Select the read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0000_0000;
    case (access_addr)
      ADDR_ID: begin
        read_value = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_value[3:0] = channel_enable;
        read_value[4] = noise_enable;
        read_value[5] = solver_auto;
        read_value[11:8] = host_own;
      end
      ADDR_FILTER: begin
        read_value[3:0] = pole_shift1;
        read_value[7:4] = pole_shift2;
        read_value[11:8] = base_shift;
        read_value[15:12] = var_shift;
        read_value[18:16] = detect_enable;
      end
      ADDR_MULT: begin
        read_value[5:0] = mult0;
        read_value[13:8] = mult1;
        read_value[21:16] = mult2;
      end
      ADDR_SETTLE: begin
        read_value[15:0] = settle_length;
      end
      ADDR_FREEZE: begin
        read_value[15:0] = freeze_limit;
      end
      ADDR_VETO: begin
        read_value[7:0] = veto_low;
        read_value[15:8] = veto_high;
      end
      ADDR_NOISE: begin
        read_value[3:0] = average_shift;
        read_value[7:4] = min_records;
        read_value[11:8] = floor_shift;
      end
      ADDR_STATUS: begin
        read_value[3:0] = abandoned;
        read_value[4] = solver_busy;
        read_value[5] = noise_busy;
      end
      ADDR_BANK_SELECT: begin
        read_value = {bank_select[3], bank_select[2], bank_select[1], bank_select[0]};
      end
      ADDR_BANK_LOADED: begin
        read_value = {bank_loaded[3], bank_loaded[2], bank_loaded[1], bank_loaded[0]};
      end
      ADDR_SOLVE_CYCLES: begin
        read_value = solver_cycles;
      end
      ADDR_SAMPLE_INDEX: begin
        read_value[TIME_BITS-1:0] = sample_index;
      end
      ADDR_LOST,
      ADDR_LOST + 8'd1,
      ADDR_LOST + 8'd2,
      ADDR_LOST + 8'd3: begin
        read_value[15:0] = lost_count[access_addr[1:0]];
      end
      ADDR_BAND_COUNT,
      ADDR_BAND_COUNT + 8'd1,
      ADDR_BAND_COUNT + 8'd2,
      ADDR_BAND_COUNT + 8'd3: begin
        read_value = band_counts[access_addr[1:0]];
      end
      ADDR_MEM_ADDR: begin
        read_value[8:0] = memory_address;
        read_value[19:16] = memory_select;
      end
      default: begin
        read_value = 32'h0000_0000;
      end
    endcase
  end

  // Hold the read data, without reset
  always_ff @(posedge clk) begin
    if (access_done) begin
      port_rdata <= read_done ? mem_rdata : read_value;
    end
  end

endmodule
