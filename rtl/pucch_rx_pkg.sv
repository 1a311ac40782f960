package pucch_rx_pkg;

  // list
  localparam int NUM_ENTRIES = 8;
  localparam int NUM_PROBES = 5;
  localparam int UE_SLOTS = NUM_ENTRIES + NUM_PROBES;

  // configuration ring layout
  localparam int RING_BITS = 266;
  localparam int RING_UE_BITS = 24;
  localparam int RING_PROBE_BASE = 192;
  localparam int RING_PROBE_BITS = 10;
  localparam int RING_THR_DET = 242;
  localparam int RING_THR_LBT = 250;
  localparam int RING_THR_CODE = 258;

  // UE entry fields within its ring word
  localparam int UE_VALID = 0;
  localparam int UE_M = 1;
  localparam int UE_U = 4;
  localparam int UE_CS = 9;
  localparam int UE_S0 = 13;
  localparam int UE_LC4 = 17;
  localparam int UE_CODE = 18;
  localparam int UE_BETA = 20;
  localparam int UE_FIELD_BITS = 22;

  // probe entry fields within its ring word
  localparam int PROBE_VALID = 0;
  localparam int PROBE_U = 1;
  localparam int PROBE_CS = 6;

  // status word
  localparam int STATUS_BITS = 64;

  // descriptor kinds
  localparam logic [1:0] KIND_DMRS = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_PROBE = 2'd2;

  // PRBs of interlace m
  function automatic logic [3:0] num_prb(input logic [2:0] m);
    return (m == 3'd0) ? 4'd11 : 4'd10;
  endfunction

  // de-rotating phasor, 127 cos and 127 sin of 15 d degrees
  function automatic logic signed [7:0] phasor_cos(input logic [4:0] d);
    case (d)
      5'd0: return 8'sd127;
      5'd1: return 8'sd123;
      5'd2: return 8'sd110;
      5'd3: return 8'sd90;
      5'd4: return 8'sd64;
      5'd5: return 8'sd33;
      5'd6: return 8'sd0;
      5'd7: return -8'sd33;
      5'd8: return -8'sd64;
      5'd9: return -8'sd90;
      5'd10: return -8'sd110;
      5'd11: return -8'sd123;
      5'd12: return -8'sd127;
      5'd13: return -8'sd123;
      5'd14: return -8'sd110;
      5'd15: return -8'sd90;
      5'd16: return -8'sd64;
      5'd17: return -8'sd33;
      5'd18: return 8'sd0;
      5'd19: return 8'sd33;
      5'd20: return 8'sd64;
      5'd21: return 8'sd90;
      5'd22: return 8'sd110;
      5'd23: return 8'sd123;
      default: return 8'sd0;
    endcase
  endfunction

  function automatic logic signed [7:0] phasor_sin(input logic [4:0] d);
    case (d)
      5'd0: return 8'sd0;
      5'd1: return 8'sd33;
      5'd2: return 8'sd64;
      5'd3: return 8'sd90;
      5'd4: return 8'sd110;
      5'd5: return 8'sd123;
      5'd6: return 8'sd127;
      5'd7: return 8'sd123;
      5'd8: return 8'sd110;
      5'd9: return 8'sd90;
      5'd10: return 8'sd64;
      5'd11: return 8'sd33;
      5'd12: return 8'sd0;
      5'd13: return -8'sd33;
      5'd14: return -8'sd64;
      5'd15: return -8'sd90;
      5'd16: return -8'sd110;
      5'd17: return -8'sd123;
      5'd18: return -8'sd127;
      5'd19: return -8'sd123;
      5'd20: return -8'sd110;
      5'd21: return -8'sd90;
      5'd22: return -8'sd64;
      5'd23: return -8'sd33;
      default: return 8'sd0;
    endcase
  endfunction

endpackage
