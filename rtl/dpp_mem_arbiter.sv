// Memory port arbitration
module dpp_mem_arbiter
  import dpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  host_own,
  input  logic [7:0]  bank_select [4],
  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [3:0]  mem_sel,
  input  logic [8:0]  mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_grant,
  output logic [31:0] mem_rdata,
  output logic        mem_rdata_valid,
  input  logic [3:0]  hist_we,
  input  logic [8:0]  hist_waddr [4],
  input  logic [31:0] hist_wdata [4],
  input  logic [3:0]  nt_hist_en,
  input  logic [8:0]  nt_hist_addr [4],
  input  logic        nt_acor_en,
  input  logic        nt_acor_we,
  input  logic [8:0]  nt_acor_addr,
  input  logic [31:0] nt_acor_wdata,
  input  logic        sol_acor_en,
  input  logic [8:0]  sol_acor_addr,
  input  logic        sol_scr0_en,
  input  logic        sol_scr0_we,
  input  logic [7:0]  sol_scr0_addr,
  input  logic [31:0] sol_scr0_wdata,
  input  logic        sol_scr1_en,
  input  logic [7:0]  sol_scr1_addr,
  input  logic [3:0]  sol_wgt_we,
  input  logic [8:0]  sol_wgt_addr,
  input  logic [31:0] sol_wgt_wdata,
  output logic [3:0]  hist_p0_en,
  output logic [3:0]  hist_p0_we,
  output logic [8:0]  hist_p0_addr [4],
  output logic [31:0] hist_p0_wdata [4],
  input  logic [31:0] hist_p0_rdata [4],
  // Port 1 of the history and weight memories belongs to the energy engines
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hist_p1_rdata [4],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  wgt_p0_en,
  output logic [3:0]  wgt_p0_we,
  output logic [8:0]  wgt_p0_addr [4],
  output logic [31:0] wgt_p0_wdata [4],
  input  logic [31:0] wgt_p0_rdata [4],
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] wgt_p1_rdata [4],
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acor_p0_en,
  output logic        acor_p0_we,
  output logic [8:0]  acor_p0_addr,
  output logic [31:0] acor_p0_wdata,
  input  logic [31:0] acor_p0_rdata,
  output logic        acor_p1_en,
  output logic [8:0]  acor_p1_addr,
  input  logic [31:0] acor_p1_rdata,
  output logic        scr_p0_en,
  output logic        scr_p0_we,
  output logic [7:0]  scr_p0_addr,
  output logic [31:0] scr_p0_wdata,
  // Scratch port 0 belongs to the solver alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scr_p0_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scr_p1_en,
  output logic [7:0]  scr_p1_addr,
  input  logic [31:0] scr_p1_rdata
);

  // Memory codes of MEM_ADDR bits 19:16
  localparam logic [3:0] SELECT_ACOR = 4'd8;
  localparam logic [3:0] SELECT_SCRATCH = 4'd9;

  // Decode the host access
  logic       select_history;
  logic       select_weights;
  logic       select_acor;
  logic       select_scratch;
  logic [1:0] select_channel;
  logic       host_read;
  logic       host_write;

  assign select_history = mem_sel[3:2] == 2'd0;
  assign select_weights = mem_sel[3:2] == 2'd1;
  assign select_acor = mem_sel == SELECT_ACOR;
  assign select_scratch = mem_sel == SELECT_SCRATCH;
  assign select_channel = mem_sel[1:0];
  assign host_read = mem_req && !mem_we;
  assign host_write = mem_req && mem_we;

  // Find the weight word's class
  // Bank b of a class spans 256 b + offset to 256 b + offset + n / 2 - 1.
  // Words 244 to 255 of a bank belong to no class and refuse host writes.
  logic [2:0] word_class;
  logic       word_in_class;

  always_comb begin
    word_class = '0;
    for (int q = 1; q < CLASSES; q++) begin
      if (mem_addr[7:0] >= 8'(class_offset(q))) begin
        word_class = 3'(q);
      end
    end
  end

  assign word_in_class = mem_addr[7:0] < 8'(class_offset(CLASSES - 1) + class_length(CLASSES - 1) / 2);

  // Accept a weight write into an inactive bank of an owned channel
  logic weight_write_allowed;

  assign weight_write_allowed = host_own[select_channel] && word_in_class && (mem_addr[8] != bank_select[select_channel][word_class]);

  // Find a free port for the host
  // History, weight and scratch ports take the host only when their own
  // users leave them idle. The weight ports share one address and data
  // multiplexer, so a host weight access also waits while the solver writes
  // another channel. An autocorrelation read takes port 0 first and port 1
  // when the noise tracker holds port 0.
  logic [3:0] history_grant;
  logic [3:0] weight_grant;
  logic       acor_port0_grant;
  logic       acor_port1_grant;
  logic       scratch_grant;
  logic       write_dropped;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      history_grant[c] = host_read && select_history && (select_channel == 2'(c)) && !hist_we[c] && !nt_hist_en[c];
      weight_grant[c] = mem_req && select_weights && (select_channel == 2'(c)) && !(|sol_wgt_we) && (!mem_we || weight_write_allowed);
    end
  end

  assign acor_port0_grant = mem_req && select_acor && !nt_acor_en;
  assign acor_port1_grant = host_read && select_acor && nt_acor_en && !sol_acor_en;
  assign scratch_grant = host_read && select_scratch && !sol_scr1_en;

  // Grant at once what lands nowhere
  // Writes to history, scratch and unlisted memories, refused weight writes
  // and reads of unlisted memories are granted without touching a port.
  logic select_none;

  assign select_none = !select_history && !select_weights && !select_acor && !select_scratch;
  assign write_dropped = host_write && (select_history || select_scratch || (select_weights && !weight_write_allowed));

  assign mem_grant = (|history_grant) || (|weight_grant) || acor_port0_grant || acor_port1_grant || scratch_grant || write_dropped || (mem_req && select_none);

  // Drive the history ports
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      hist_p0_en[c] = hist_we[c] || nt_hist_en[c] || history_grant[c];
      hist_p0_we[c] = hist_we[c];
      hist_p0_wdata[c] = hist_wdata[c];
      if (hist_we[c]) begin
        hist_p0_addr[c] = hist_waddr[c];
      end else if (nt_hist_en[c]) begin
        hist_p0_addr[c] = nt_hist_addr[c];
      end else begin
        hist_p0_addr[c] = mem_addr;
      end
    end
  end

  // Drive the weight ports
  logic [8:0]  weight_addr;
  logic [31:0] weight_wdata;

  assign weight_addr = (|sol_wgt_we) ? sol_wgt_addr : mem_addr;
  assign weight_wdata = (|sol_wgt_we) ? sol_wgt_wdata : mem_wdata;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wgt_p0_en[c] = sol_wgt_we[c] || weight_grant[c];
      wgt_p0_we[c] = sol_wgt_we[c] || (weight_grant[c] && mem_we);
      wgt_p0_addr[c] = weight_addr;
      wgt_p0_wdata[c] = weight_wdata;
    end
  end

  // Drive the autocorrelation ports
  assign acor_p0_en = nt_acor_en || acor_port0_grant;
  assign acor_p0_we = nt_acor_en ? nt_acor_we : mem_we;
  assign acor_p0_addr = nt_acor_en ? nt_acor_addr : mem_addr;
  assign acor_p0_wdata = nt_acor_en ? nt_acor_wdata : mem_wdata;
  assign acor_p1_en = sol_acor_en || acor_port1_grant;
  assign acor_p1_addr = sol_acor_en ? sol_acor_addr : mem_addr;

  // Drive the scratch ports
  assign scr_p0_en = sol_scr0_en;
  assign scr_p0_we = sol_scr0_we;
  assign scr_p0_addr = sol_scr0_addr;
  assign scr_p0_wdata = sol_scr0_wdata;
  assign scr_p1_en = sol_scr1_en || scratch_grant;
  assign scr_p1_addr = sol_scr1_en ? sol_scr1_addr : mem_addr[7:0];

  // Follow each host read to its capture register
  logic       read_issued [2];
  logic [3:0] read_select [2];
  logic       read_port1 [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 2; i++) begin
        read_issued[i] <= 1'b0;
        read_select[i] <= '0;
        read_port1[i] <= 1'b0;
      end
    end else begin
      read_issued[0] <= mem_grant && !mem_we;
      read_select[0] <= mem_sel;
      read_port1[0] <= acor_port1_grant;
      read_issued[1] <= read_issued[0];
      read_select[1] <= read_select[0];
      read_port1[1] <= read_port1[0];
    end
  end

  assign mem_rdata_valid = read_issued[1];

  // Return the captured word
  always_comb begin
    if (read_select[1][3:2] == 2'd0) begin
      mem_rdata = hist_p0_rdata[read_select[1][1:0]];
    end else if (read_select[1][3:2] == 2'd1) begin
      mem_rdata = wgt_p0_rdata[read_select[1][1:0]];
    end else if ((read_select[1] == SELECT_ACOR) && read_port1[1]) begin
      mem_rdata = acor_p1_rdata;
    end else if (read_select[1] == SELECT_ACOR) begin
      mem_rdata = acor_p0_rdata;
    end else if (read_select[1] == SELECT_SCRATCH) begin
      mem_rdata = scr_p1_rdata;
    end else begin
      mem_rdata = '0;
    end
  end

endmodule
