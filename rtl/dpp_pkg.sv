// Eulytite-DPP shared definitions
package dpp_pkg;

  // Channels and sizes
  localparam int CHANNELS = 4;
  localparam int SAMPLE_BITS = 14;
  localparam int TIME_BITS = 28;
  localparam int HIST_INDEX_BITS = 16;
  localparam int CLASSES = 8;

  // Window class lengths in history samples
  function automatic int class_length(input int q);
    case (q)
      0: return 16;
      1: return 24;
      2: return 32;
      3: return 48;
      4: return 64;
      5: return 80;
      6: return 96;
      default: return 128;
    endcase
  endfunction

  // Word offset of each class inside a weight bank
  function automatic int class_offset(input int q);
    case (q)
      0: return 0;
      1: return 8;
      2: return 20;
      3: return 36;
      4: return 60;
      5: return 92;
      6: return 132;
      default: return 180;
    endcase
  endfunction

  // Record fields
  localparam int REC_ENERGY_LSB = 0;
  localparam int REC_ENERGY_BITS = 24;
  localparam int REC_TIME_LSB = 24;
  localparam int REC_SOURCE_LSB = 52;
  localparam int REC_VETO_BIT = 54;
  localparam int REC_OVERRANGE_BIT = 55;
  localparam int REC_UNWEIGHTED_BIT = 56;
  localparam int REC_PILEUP_BIT = 57;
  localparam int REC_BANK_BIT = 58;
  localparam int REC_CLASS_LSB = 59;
  localparam int REC_CHANNEL_LSB = 62;

endpackage
