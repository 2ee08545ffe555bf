// Lyrebird-DPRX reference model

package dprx_model_pkg;

  timeunit 1ns;
  timeprecision 1fs;

  // Horizontal raster in pixel-clock cycles
  localparam int H_SYNC     = 16;
  localparam int H_BACK     = 12;
  localparam int H_ACTIVE   = 1920;
  localparam int H_FRONT    = 12;
  localparam int H_TOTAL    = H_SYNC + H_BACK + H_ACTIVE + H_FRONT;
  localparam int H_DE_START = H_SYNC + H_BACK;
  localparam int H_DE_END   = H_DE_START + H_ACTIVE;

  // Vertical raster in lines
  localparam int V_FRONT = 3;
  localparam int V_SYNC  = 5;

  // Source line
  localparam int LINE_PIXELS        = 3840;
  localparam int LINE_WORDS         = 960;
  localparam int SOURCE_LINE_CYCLES = 1875;

  // Lane blocks
  localparam int         LANES          = 4;
  localparam int         LANE_BITS      = 20;
  localparam int         BLOCK_BITS     = 132;
  localparam int         ALIGN_PERIOD   = 64;
  localparam logic [3:0] HEADER_DATA    = 4'b0011;
  localparam logic [3:0] HEADER_CONTROL = 4'b1100;
  localparam logic [7:0] CONTROL_ALIGN  = 8'hE1;
  localparam logic [7:0] CONTROL_OTHER  = 8'h4B;

  // Transport tags
  localparam logic [7:0] TAG_FILL       = 8'h00;
  localparam logic [7:0] TAG_VIDEO      = 8'h01;
  localparam logic [7:0] TAG_BE         = 8'h02;
  localparam logic [7:0] TAG_BS         = 8'h03;
  localparam logic [7:0] TAG_SDP_HEADER = 8'h08;
  localparam logic [7:0] TAG_SDP_DATA   = 8'h09;

  // SDP types
  localparam logic [7:0] SDP_ADAPTIVE_SYNC = 8'h22;
  localparam logic [7:0] SDP_PANEL_REPLAY  = 8'h07;

  // Replay regions
  localparam int REGION_PIXELS  = 128;
  localparam int REGION_LINES   = 64;
  localparam int REGION_COLUMNS = 30;

  // Register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_V_ACTIVE     = 12'h014;
  localparam logic [11:0] REG_V_TOTAL_MIN  = 12'h018;
  localparam logic [11:0] REG_V_TIMEOUT    = 12'h01C;
  localparam logic [11:0] REG_VBLANK_LINES = 12'h020;
  localparam logic [11:0] REG_AS_SDP0      = 12'h024;
  localparam logic [11:0] REG_AS_SDP1      = 12'h028;
  localparam logic [11:0] REG_PR_SDP0      = 12'h02C;
  localparam logic [11:0] REG_ECC_COUNT    = 12'h030;
  localparam logic [11:0] REG_LINE_ERRORS  = 12'h034;
  localparam logic [11:0] REG_EVENTS       = 12'h038;
  localparam logic [11:0] REG_BIST_STATUS  = 12'h03C;
  localparam logic [11:0] REG_BIST_FAIL    = 12'h040;
  localparam logic [11:0] REG_REPLAY_INDEX = 12'h044;
  localparam logic [11:0] REG_REPLAY_DATA  = 12'h048;
  localparam logic [11:0] REG_ALIGN_LOSS   = 12'h04C;
  localparam logic [11:0] REG_SDP_COUNT    = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4C59_4450;

  // Reset values of the raster configuration
  localparam int V_ACTIVE_RESET    = 2160;
  localparam int V_TOTAL_MIN_RESET = 2218;
  localparam int V_TIMEOUT_RESET   = 11120;

  // IRQ_STATUS bits
  localparam logic [31:0] IRQ_AS_SDP            = 32'h001;
  localparam logic [31:0] IRQ_PR_SDP            = 32'h002;
  localparam logic [31:0] IRQ_ECC_CORRECTED     = 32'h004;
  localparam logic [31:0] IRQ_ECC_UNCORRECTABLE = 32'h008;
  localparam logic [31:0] IRQ_UNDERRUN          = 32'h020;
  localparam logic [31:0] IRQ_OVERFLOW          = 32'h040;
  localparam logic [31:0] IRQ_TIMEOUT           = 32'h080;
  localparam logic [31:0] IRQ_PARITY            = 32'h100;
  localparam logic [31:0] IRQ_BIST_DONE         = 32'h200;
  localparam logic [31:0] IRQ_FRAME             = 32'h400;
  localparam logic [31:0] IRQ_REPLAY_ENTRY      = 32'h800;
  localparam logic [31:0] IRQ_REPLAY_EXIT       = 32'h1000;

  // Content of one source frame. A patched frame replaces one region column
  // with other content, so that the replay tracker sees both flag values.
  typedef struct packed {
    logic [31:0] seed;
    logic [31:0] patch_seed;
    logic [4:0]  patch_column;
    logic        patch;
  } frame_t;

  // Counters and fields of the SDP decoder
  typedef struct packed {
    logic [63:0] as_fields;
    logic [7:0]  as_count;
    logic [31:0] pr_fields;
    logic [7:0]  pr_count;
    logic [15:0] ecc_corrected;
    logic [15:0] ecc_uncorrectable;
    logic        replay_request;
  } sdp_state_t;

  typedef enum int {
    ECC_CLEAN,
    ECC_CORRECTED,
    ECC_UNCORRECTABLE
  } ecc_result_e;

  // Pseudo-random numbers (xorshift32)
  function automatic logic [31:0] prng_step(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] hash;
    hash = value ^ (value >> 16);
    hash = hash * 32'h7FEB_352D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h846C_A68B;
    hash = hash ^ (hash >> 16);
    return hash;
  endfunction

  // Pixels
  function automatic logic [29:0] pixel_value(input frame_t frame, input int line, input int x);
    logic [31:0] seed;
    logic [31:0] hash;
    seed = frame.seed;
    if (frame.patch && (x / REGION_PIXELS) == int'(frame.patch_column))
      seed = frame.patch_seed;
    hash = mix32(seed * 32'h9E37_79B1 + 32'(line) * 32'h85EB_CA6B + 32'(x) * 32'hC2B2_AE35);
    return hash[29:0];
  endfunction

  function automatic logic [59:0] pixel_pair(input frame_t frame, input int line, input int pair);
    return {pixel_value(frame, line, 2 * pair + 1), pixel_value(frame, line, 2 * pair)};
  endfunction

  function automatic frame_t frame_of(input logic [31:0] seed);
    frame_t frame;
    frame.seed         = seed;
    frame.patch_seed   = '0;
    frame.patch_column = '0;
    frame.patch        = 1'b0;
    return frame;
  endfunction

  function automatic frame_t patched_frame(input frame_t base, input logic [31:0] patch_seed,
                                           input int column);
    frame_t frame;
    frame              = base;
    frame.patch_seed   = patch_seed;
    frame.patch_column = 5'(column);
    frame.patch        = 1'b1;
    return frame;
  endfunction

  // Transport words
  function automatic logic [127:0] video_word(input frame_t frame, input int line, input int index);
    logic [119:0] payload;
    for (int k = 0; k < 4; k++)
      payload[30*k +: 30] = pixel_value(frame, line, 4 * index + k);
    return {TAG_VIDEO, payload};
  endfunction

  function automatic logic [127:0] blanking_end_word();
    return {TAG_BE, 120'h0};
  endfunction

  function automatic logic [127:0] blanking_start_word(input logic vertical_blanking);
    return {TAG_BS, 119'h0, vertical_blanking};
  endfunction

  function automatic logic [127:0] fill_word();
    return {TAG_FILL, 120'h0};
  endfunction

  // SECDED over data bits in Hamming positions, check bit j at position 2^j
  function automatic logic [7:0] secded_encode(input logic [95:0] data, input int data_bits);
    logic [6:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int position = 1; index < data_bits; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index])
          check = check ^ 7'(position);
        index++;
      end
    end
    return {^data ^ ^check, check};
  endfunction

  function automatic int secded_data_index(input int position);
    int index;
    index = 0;
    for (int p = 1; p < position; p++)
      if ((p & (p - 1)) != 0)
        index++;
    return index;
  endfunction

  // Decode one word as the receiver does, correcting it in place
  function automatic ecc_result_e secded_decode(inout logic [95:0] data, input logic [6:0] check,
                                                input logic parity, input int data_bits,
                                                input int check_bits);
    logic [7:0] recomputed;
    logic [6:0] mask;
    logic [6:0] syndrome;
    logic       total;
    int         position;
    mask       = 7'((1 << check_bits) - 1);
    recomputed = secded_encode(data, data_bits);
    syndrome   = (recomputed[6:0] ^ check) & mask;
    total      = ^data ^ ^(check & mask) ^ parity;
    if (syndrome == '0 && !total)
      return ECC_CLEAN;
    if (total) begin
      position = int'(syndrome);
      if (position != 0 && (position & (position - 1)) != 0)
        data[secded_data_index(position)] = ~data[secded_data_index(position)];
      return ECC_CORRECTED;
    end
    return ECC_UNCORRECTABLE;
  endfunction

  // Coded header and data fields
  function automatic logic [38:0] header_field(input logic [31:0] header);
    logic [7:0] ecc;
    ecc = secded_encode({64'h0, header}, 32);
    return {ecc[7], ecc[5:0], header};
  endfunction

  function automatic logic [103:0] data_field(input logic [95:0] data);
    return {secded_encode(data, 96), data};
  endfunction

  // Three words of an SDP, with bit errors applied to the coded fields
  function automatic void sdp_words(input logic [31:0] header, input logic [191:0] bytes,
                                    input logic [38:0] header_flip, input logic [103:0] data0_flip,
                                    input logic [103:0] data1_flip, output logic [127:0] word0,
                                    output logic [127:0] word1, output logic [127:0] word2);
    word0 = {TAG_SDP_HEADER, 81'h0, header_field(header) ^ header_flip};
    word1 = {TAG_SDP_DATA, 16'h0, data_field(bytes[95:0]) ^ data0_flip};
    word2 = {TAG_SDP_DATA, 16'h0, data_field(bytes[191:96]) ^ data1_flip};
  endfunction

  function automatic logic [15:0] saturating_add16(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // Predict the decoder's fields and counts after one received SDP
  function automatic void sdp_predict(inout sdp_state_t state, input logic [127:0] word0,
                                      input logic [127:0] word1, input logic [127:0] word2);
    logic [95:0] header;
    logic [95:0] data0;
    logic [95:0] data1;
    ecc_result_e result [3];
    logic        dropped;

    // Decode the header and both data words
    header    = {64'h0, word0[31:0]};
    data0     = word1[95:0];
    data1     = word2[95:0];
    result[0] = secded_decode(header, {1'b0, word0[37:32]}, word0[38], 32, 6);
    result[1] = secded_decode(data0, word1[102:96], word1[103], 96, 7);
    result[2] = secded_decode(data1, word2[102:96], word2[103], 96, 7);

    // Count each word's result. A packet that mixes a corrected and an uncorrectable word
    // is counted in full here, and the runs never send one.
    dropped = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (result[k] == ECC_CORRECTED)
        state.ecc_corrected = saturating_add16(state.ecc_corrected);
      if (result[k] == ECC_UNCORRECTABLE) begin
        state.ecc_uncorrectable = saturating_add16(state.ecc_uncorrectable);
        dropped = 1'b1;
      end
    end
    state.replay_request = 1'b0;
    if (dropped || header[7:0] != 8'h00)
      return;

    // Publish the fields of a good packet
    if (header[15:8] == SDP_ADAPTIVE_SYNC) begin
      state.as_fields = data0[63:0];
      state.as_count  = state.as_count + 8'd1;
    end else if (header[15:8] == SDP_PANEL_REPLAY) begin
      state.pr_fields      = data0[31:0];
      state.pr_count       = state.pr_count + 8'd1;
      state.replay_request = data0[0];
    end
  endfunction

  // Replay tracker CRC-16/CCITT, pixel fed MSB first
  function automatic logic [15:0] crc16_pixel(input logic [15:0] crc, input logic [29:0] pixel);
    logic feedback;
    for (int i = 29; i >= 0; i--) begin
      feedback = crc[15] ^ pixel[i];
      crc      = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CRCs of the 30 regions of one band
  function automatic void band_crcs(input frame_t frame, input int first_line, input int lines,
                                    output logic [15:0] crc [REGION_COLUMNS]);
    for (int column = 0; column < REGION_COLUMNS; column++)
      crc[column] = 16'hFFFF;
    for (int line = first_line; line < first_line + lines; line++)
      for (int x = 0; x < LINE_PIXELS; x++)
        crc[x / REGION_PIXELS] = crc16_pixel(crc[x / REGION_PIXELS], pixel_value(frame, line, x));
  endfunction

  // Lane scrambler seeds and the additive LFSR
  function automatic logic [22:0] lane_seed(input int lane);
    case (lane)
      0:       return 23'h1DBFBC;
      1:       return 23'h0607BB;
      2:       return 23'h1EC760;
      default: return 23'h18C0DB;
    endcase
  endfunction

  function automatic logic [127:0] scramble(inout logic [22:0] state, input logic [127:0] payload);
    logic [127:0] result;
    logic         feedback;
    for (int i = 0; i < 128; i++) begin
      result[i] = payload[i] ^ state[22];
      feedback  = state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1];
      state     = {state[21:0], feedback};
    end
    return result;
  endfunction

  // Lane payload of four transport words, beat k from word k
  function automatic logic [127:0] lane_payload(input logic [127:0] word0, input logic [127:0] word1,
                                                input logic [127:0] word2, input logic [127:0] word3,
                                                input int lane);
    return {word3[32*lane +: 32], word2[32*lane +: 32], word1[32*lane +: 32], word0[32*lane +: 32]};
  endfunction

  function automatic logic [131:0] control_block(input logic [7:0] control_type);
    return {120'h0, control_type, HEADER_CONTROL};
  endfunction

  function automatic logic [131:0] data_block(input logic [127:0] scrambled);
    return {scrambled, HEADER_DATA};
  endfunction

endpackage
