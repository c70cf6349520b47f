// ---------------------------------------------------------------
// ogallala_pbm_tb_pkg.sv : frame, CRC and memory pattern functions
// ---------------------------------------------------------------

package ogallala_pbm_tb_pkg;

  // ---------------------------------------------------------------
  // Frame format
  // ---------------------------------------------------------------

  localparam int          CADU_WORDS        = 514;
  localparam int          FRAME_OCTETS      = 1024;
  localparam int          HEADER_OCTETS     = 6;
  localparam int          DATA_FIELD_OCTETS = 1016;
  localparam int          FECF_OCTET        = 1022;
  localparam int          BLOCK_WORDS       = 127;
  localparam logic [15:0] SYNC_HIGH         = 16'h1ACF;
  localparam logic [15:0] SYNC_LOW          = 16'hFC1D;
  localparam logic [5:0]  IDLE_VCID         = 6'd63;
  localparam logic [10:0] IDLE_APID         = 11'h7FF;
  localparam logic [15:0] CRC_POLYNOMIAL    = 16'h1021;
  localparam logic [15:0] CRC_PRESET        = 16'hFFFF;
  localparam logic [31:0] GOLDEN_MULTIPLIER = 32'h9E37_79B1;

  // ---------------------------------------------------------------
  // Queue and timing
  // ---------------------------------------------------------------

  localparam int STREAMS            = 4;
  localparam int VC_COUNT           = 16;
  localparam int DESCRIPTORS        = 64;
  localparam int BLOCKS_PER_STREAM  = 8;
  localparam int OUTSTANDING_MAX    = 32;
  localparam int MEMORY_LATENCY_MAX = 2000;
  localparam int DRAIN_CYCLES       = 8192;
  localparam int READY_AFTER_RESET  = 4;
  localparam int BUS_ANSWER_CYCLES  = 32;
  localparam int LOST_FRAMES_MAX    = 3;

  // ---------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0004;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0008;
  localparam logic [15:0] REG_SCRATCH       = 16'h000C;
  localparam logic [15:0] REG_CONTROL       = 16'h0100;
  localparam logic [15:0] REG_SPACECRAFT_ID = 16'h0104;
  localparam logic [15:0] REG_RATE_SELECT   = 16'h0108;
  localparam logic [15:0] REG_RATE_STATUS   = 16'h010C;
  localparam logic [15:0] REG_PAUSE_LO      = 16'h0110;
  localparam logic [15:0] REG_PAUSE_HI      = 16'h0114;
  localparam logic [15:0] REG_DROPPED_BEATS = 16'h0118;
  localparam logic [15:0] REG_FREE_BLOCKS   = 16'h011C;
  localparam logic [15:0] REG_STATUS        = 16'h0120;

  localparam logic [31:0] ID_VALUE          = 32'h5042_0100;
  localparam logic [31:0] FREE_BLOCKS_ALL   = 32'h0000_8888;

  localparam logic [31:0] IRQ_FILE_DONE     = 32'h1;
  localparam logic [31:0] IRQ_BEAT_DROPPED  = 32'h2;
  localparam logic [31:0] IRQ_UNDERRUN      = 32'h4;
  localparam logic [31:0] IRQ_DRAIN_DONE    = 32'h8;

  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  function automatic logic [15:0] vc_config_address(int stream, int vc);
    return 16'h0400 + 16'(stream * 16'h100) + 16'(vc * 16'h10);
  endfunction

  function automatic logic [15:0] vc_frame_count_address(int stream, int vc);
    return vc_config_address(stream, vc) + 16'h4;
  endfunction

  function automatic logic [15:0] vc_status_address(int stream, int vc);
    return vc_config_address(stream, vc) + 16'h8;
  endfunction

  function automatic logic [15:0] desc_address_address(int index);
    return 16'h1000 + 16'(index * 8);
  endfunction

  function automatic logic [15:0] desc_control_address(int index);
    return 16'h1004 + 16'(index * 8);
  endfunction

  function automatic logic [31:0] desc_control_word(bit enable, int stream, int vc, logic [5:0] file_id,
                                                    int remaining);
    return {enable, 2'(stream), 4'(vc), file_id, 19'(remaining)};
  endfunction

  // ---------------------------------------------------------------
  // CRC-16 and randomizer
  // ---------------------------------------------------------------

  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] octet);
    crc = crc ^ {octet, 8'h00};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[15] ? ((crc << 1) ^ CRC_POLYNOMIAL) : (crc << 1);
    return crc;
  endfunction

  // State holds the next eight sequence bits, oldest in bit 7. Returns
  // {next state, octet}.
  function automatic logic [15:0] randomizer_step(logic [7:0] state);
    logic [7:0] octet;
    octet = 8'h00;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      octet = {octet[6:0], state[7]};
      state = {state[6:0], state[7] ^ state[4] ^ state[2] ^ state[0]};
    end
    return {state, octet};
  endfunction

  // ---------------------------------------------------------------
  // Memory pattern
  // ---------------------------------------------------------------

  function automatic logic [63:0] memory_word(logic [5:0] file_id, logic [31:0] address);
    return {2'b00, file_id, address[23:0], address * GOLDEN_MULTIPLIER};
  endfunction

  // One whole 8-octet space packet per word, for the packet parse of the file_ends run
  function automatic logic [63:0] packet_word(logic [5:0] file_id, logic [31:0] address);
    logic [31:0] scrambled;
    scrambled = address * GOLDEN_MULTIPLIER;
    return {5'b00000, 1'b0, file_id, address[3:0], 2'b11, address[17:4], 16'h0001, scrambled[31:16]};
  endfunction

  // ---------------------------------------------------------------
  // Idle packet pad
  // ---------------------------------------------------------------

  function automatic logic [7:0] pad_octet(int pad_octets, int index);
    logic [15:0] length;
    length = 16'(pad_octets - 7);
    case (index)
      0:       return {5'b00000, IDLE_APID[10:8]};
      1:       return IDLE_APID[7:0];
      2:       return 8'hC0;
      3:       return 8'h00;
      4:       return length[15:8];
      5:       return length[7:0];
      default: return 8'h00;
    endcase
  endfunction

endpackage
