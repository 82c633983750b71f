// Pulse scheduler
module dpp_scheduler
  import dpp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  // Only the low nine bits of sample_index and pulse_start time the veto
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_BITS-1:0]       sample_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       channel_clear,
  input  logic                       channel_run,
  input  logic                       veto,
  input  logic [7:0]                 veto_low,
  input  logic [7:0]                 veto_high,
  input  logic                       pulse_arm,
  input  logic                       pulse_valid,
  input  logic [TIME_BITS-1:0]       pulse_peak,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TIME_BITS-1:0]       pulse_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                 pulse_source,
  input  logic                       pulse_overrange,
  input  logic [HIST_INDEX_BITS-1:0] hist_wptr,
  output logic                       job_valid,
  input  logic                       job_ready,
  output logic [HIST_INDEX_BITS-1:0] job_first,
  output logic [2:0]                 job_class,
  output logic                       job_pileup,
  output logic                       job_overrange,
  output logic                       job_veto,
  output logic [1:0]                 job_source,
  output logic [TIME_BITS-1:0]       job_time,
  output logic                       lost
);

  // A pulse's veto flag is read at kt + VETO_HIGH + ARM_DELAY, from the flag
  // of the window ending at kt + VETO_HIGH delayed by ARM_DELAY samples. The
  // delay lets a window that closes at kt be read at the arm notice, kt + 6.
  localparam int ARM_DELAY = 6;

  // Queue of four pulses
  // Pointers carry one extra bit so that a full queue differs from an empty one.
  logic [TIME_BITS-1:0] entry_time [4];
  logic [1:0]           entry_source [4];
  logic [3:0]           entry_overrange;
  logic [3:0]           entry_veto;
  logic [8:0]           entry_start [4];
  logic [3:0]           entry_limit [4];
  logic [2:0]           head;
  logic [2:0]           tail;
  logic [2:0]           veto_pointer;
  logic [2:0]           occupancy;
  logic [1:0]           newest;
  logic                 pop;
  logic                 full;

  assign occupancy = tail - head;
  assign newest = tail[1:0] - 2'd1;
  assign pop = job_valid & job_ready;
  assign full = (occupancy == 3'd4) & ~pop;

  // Gap to the previous event
  // Only the low eight bits of the previous index are kept. A gap that could
  // alias in them is caught by the quiet counter instead, because 511 cycles
  // after the last event every class fits on that side. At channel start
  // the previous index is j0 - 1, which ends in 0xff.
  logic [7:0]                 event_index;
  logic [7:0]                 last_index;
  logic [8:0]                 quiet_cycles;
  logic [7:0]                 gap;
  logic                       far;
  logic [3:0]                 limit_before;
  logic [3:0]                 limit_after;

  assign event_index = pulse_peak[9:2];
  assign gap = event_index - last_index;
  assign far = &quiet_cycles;

  // Find the longest class that fits on each side
  // A limit is the class plus one, and 0 means that no class fits.
  always_comb begin
    limit_before = 4'd0;
    limit_after = 4'd0;
    for (int q = 0; q < CLASSES; q++) begin
      if (far || gap > 8'(class_length(q) / 2)) begin
        limit_before = 4'(q + 1);
      end
      if (far || gap >= 8'(class_length(q) / 2)) begin
        limit_after = 4'(q + 1);
      end
    end
  end

  // Take pulse events
  logic        event_valid;
  logic [3:0]  newest_limit;
  logic        newest_open;

  assign event_valid = pulse_valid & channel_run;
  assign newest_limit = (limit_after < entry_limit[newest]) ? limit_after : entry_limit[newest];

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      tail <= 3'd0;
      newest_open <= 1'b0;
      lost <= 1'b0;
    end else begin
      lost <= event_valid & full;
      if (event_valid) begin
        newest_open <= ~full;
        if (!full) begin
          tail <= tail + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      last_index <= 8'hff;
      quiet_cycles <= 9'd0;
    end else if (event_valid) begin
      last_index <= event_index;
      quiet_cycles <= 9'd0;
    end else if (!far) begin
      quiet_cycles <= quiet_cycles + 9'd1;
    end
  end

  // Store a queued event and close the gap of the one before it
  always_ff @(posedge clk) begin
    if (event_valid && !full) begin
      entry_time[tail[1:0]] <= pulse_peak;
      entry_source[tail[1:0]] <= pulse_source;
      entry_overrange[tail[1:0]] <= pulse_overrange;
      entry_start[tail[1:0]] <= pulse_start[8:0];
      entry_limit[tail[1:0]] <= limit_before;
    end
    if (event_valid && newest_open) begin
      entry_limit[newest] <= newest_limit;
    end
  end

  // Track the veto window ending at each sample
  logic [7:0] veto_age;
  logic [7:0] veto_span;
  logic       veto_window_now;

  assign veto_span = veto_high - veto_low;
  assign veto_window_now = (veto_high >= veto_low) & (veto | (veto_age < veto_span));

  always_ff @(posedge clk) begin
    if (rst) begin
      veto_age <= 8'hff;
    end else if (veto) begin
      veto_age <= 8'd0;
    end else if (veto_age != 8'hff) begin
      veto_age <= veto_age + 8'd1;
    end
  end

  // Delay the window flags to the arm notice
  // The line needs no reset, because channels start at sample 1,024 at the
  // earliest and no pulse reads it sooner after a reset.
  logic [ARM_DELAY-1:0] veto_window_delay;
  logic                 veto_tap;

  always_ff @(posedge clk) begin
    veto_window_delay <= {veto_window_delay[ARM_DELAY-2:0], veto_window_now};
  end

  assign veto_tap = veto_window_delay[ARM_DELAY-1];

  // Name the trigger start whose flag the tap shows
  // The register follows sample_index, which is held during reset, so it
  // needs no reset of its own.
  logic [8:0] due_start;

  always_ff @(posedge clk) begin
    due_start <= sample_index[8:0] - 9'(veto_high) - 9'(ARM_DELAY - 1);
  end

  // Read the armed pulse's flag when its window closes before its event
  // A pulse that times out is left here and dropped at the next arm notice.
  logic armed_due;
  logic armed_veto_done;
  logic armed_veto;

  assign armed_due = due_start == pulse_start[8:0];

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      armed_veto_done <= 1'b0;
    end else if (armed_due) begin
      armed_veto_done <= 1'b1;
    end else if (pulse_arm) begin
      armed_veto_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (armed_due) begin
      armed_veto <= veto_tap;
    end
  end

  // Hand the flag to the queued event if it is known
  // An event in its own arm notice cycle (kp = kt) would see the done bit of
  // the pulse before, so the arm notice masks it.
  logic event_veto_known;
  logic event_veto;

  assign event_veto_known = armed_due | (armed_veto_done & ~pulse_arm);
  assign event_veto = armed_due ? veto_tap : armed_veto;

  // Flag the other queued pulses in order as their windows close
  // A queued event whose flag is known finds every older entry flagged
  // already, so it moves the pointer on its own.
  logic veto_pending;
  logic veto_due;

  assign veto_pending = veto_pointer != tail;
  assign veto_due = veto_pending & (due_start == entry_start[veto_pointer[1:0]]);

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      veto_pointer <= 3'd0;
    end else if (veto_due | (event_valid & ~full & event_veto_known)) begin
      veto_pointer <= veto_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && !full) begin
      entry_veto[tail[1:0]] <= event_veto;
    end
    if (veto_due) begin
      entry_veto[veto_pointer[1:0]] <= veto_tap;
    end
  end

  // Decide the oldest pulse once its window samples are written
  logic [1:0]                 head_slot;
  logic [HIST_INDEX_BITS-1:0] head_index;
  logic [HIST_INDEX_BITS-1:0] written_ahead;
  logic                       head_written;
  logic                       head_valid;
  logic                       head_veto_done;
  logic                       decided;

  assign head_slot = head[1:0];
  assign head_index = entry_time[head_slot][HIST_INDEX_BITS+1:2];
  assign written_ahead = hist_wptr - head_index;
  assign head_written = ~written_ahead[HIST_INDEX_BITS-1] & (written_ahead >= HIST_INDEX_BITS'(66));
  assign head_valid = head != tail;
  assign head_veto_done = veto_pointer != head;

  always_ff @(posedge clk) begin
    if (rst | channel_clear) begin
      head <= 3'd0;
      decided <= 1'b0;
    end else if (pop) begin
      head <= head + 3'd1;
      decided <= 1'b0;
    end else begin
      decided <= head_valid & (decided | (head_veto_done & head_written));
    end
  end

  // Present the decided pulse as an energy job
  logic [3:0] head_limit;
  logic [6:0] head_half;

  assign head_limit = entry_limit[head_slot];
  assign job_valid = decided;
  assign job_pileup = head_limit == 4'd0;
  assign job_class = job_pileup ? 3'd0 : 3'(head_limit - 4'd1);
  assign head_half = 7'(class_length(int'(job_class)) / 2);
  assign job_first = head_index - HIST_INDEX_BITS'(head_half);
  assign job_overrange = entry_overrange[head_slot];
  assign job_veto = entry_veto[head_slot];
  assign job_source = entry_source[head_slot];
  assign job_time = entry_time[head_slot];

endmodule
