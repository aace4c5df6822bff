// Reference model of the Lodestar-MAP line format, packets and client framing

package lodestar_model;

  // Line frame and container sizes
  localparam int FRAME_WORDS = 9720;
  localparam int CN_MAX = 64;
  localparam int CONFIG_PACKETS = 37;
  localparam int PACKET_BYTES = 8;
  localparam int RESPONSE_QUEUE = 16;

  function automatic int slot_count(int nch);
    return nch + 1;
  endfunction

  function automatic int container_words(int nch);
    return FRAME_WORDS / (nch + 1);
  endfunction

  function automatic int payload_bytes(int nch);
    return 2 * (container_words(nch) - 2);
  endfunction

  function automatic int idle_words(int nch);
    return FRAME_WORDS - (nch + 1) * container_words(nch);
  endfunction

  // Channel modes and client frames
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_E1 = 2'd1;
  localparam logic [1:0] MODE_T1 = 2'd2;
  localparam logic [1:0] MODE_VC12 = 2'd3;

  function automatic int client_frame_bytes(logic [1:0] mode);
    case (mode)
      MODE_E1: return 32;
      MODE_T1: return 25;
      MODE_VC12: return 140;
      default: return 0;
    endcase
  endfunction

  function automatic int nominal_cn(logic [1:0] mode);
    case (mode)
      MODE_E1: return 32;
      MODE_T1: return 25;
      MODE_VC12: return 35;
      default: return 0;
    endcase
  endfunction

  // Registers
  localparam logic [15:0] REG_CHIP_ID = 16'h0000;
  localparam logic [15:0] REG_NCH = 16'h0001;
  localparam logic [15:0] REG_CONTROL = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_PACKET_ERRORS = 16'h0004;
  localparam logic [15:0] REG_PACKET_DROPS = 16'h0005;
  localparam logic [15:0] REG_TX_UNDERRUNS = 16'h0006;
  localparam logic [15:0] REG_DROPPED_BYTES = 16'h0007;
  localparam logic [15:0] REG_DROPPED_WORDS = 16'h0008;
  localparam logic [15:0] REG_SOF_ERRORS = 16'h0009;
  localparam logic [15:0] REG_CHANNEL_MODE = 16'h0100;
  localparam logic [15:0] REG_CHANNEL_ALARM = 16'h0200;
  localparam logic [15:0] REG_ERROR_COUNT = 16'h1000;

  localparam logic [31:0] CHIP_ID_VALUE = 32'h4C4D_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0A5D_1001;

  localparam int CONTROL_LINE_RESET = 0;
  localparam int CONTROL_TRIB_RESET = 1;
  localparam int STATUS_INIT_DONE = 0;
  localparam int STATUS_LINE_ALIGNED = 1;
  localparam int STATUS_TX_RUNNING = 2;

  localparam int ALARM_INGRESS_FRAME = 0;
  localparam int ALARM_INGRESS_OVERFLOW = 1;
  localparam int ALARM_EGRESS_STORE = 2;
  localparam int ALARM_EGRESS_OVERHEAD = 3;

  localparam int COUNT_FRAMING = 0;
  localparam int COUNT_CRC = 1;
  localparam int COUNT_OVERHEAD = 2;
  localparam int COUNT_STORE = 3;

  function automatic logic [15:0] error_count_address(int channel, int kind);
    return REG_ERROR_COUNT + 16'(4 * channel + kind);
  endfunction

  // Packet opcodes
  localparam logic [7:0] OPCODE_IDLE = 8'h00;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [7:0] OPCODE_REJECT = 8'hFF;

  // JTAG instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // CRC-8, x^8 + x^2 + x + 1, MSB first, start 0xFF
  function automatic logic [7:0] crc8_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
    return value;
  endfunction

  function automatic logic [7:0] overhead_crc(logic [7:0] slot, logic [15:0] word0);
    return crc8_byte(crc8_byte(crc8_byte(8'hFF, slot), word0[15:8]), word0[7:0]);
  endfunction

  // Data byte rule, closed form (j counts payload bytes from 1)
  function automatic bit is_data_byte(int j, int cn, int payload);
    return (j * cn) / payload > ((j - 1) * cn) / payload;
  endfunction

  // Data byte rule, as both ends keep it
  function automatic bit accumulate(inout int acc, input int cn, input int payload);
    acc += cn;
    if (acc >= payload) begin
      acc -= payload;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Container overhead
  function automatic logic [31:0] encode_overhead(logic [7:0] slot, logic [7:0] cn, logic [7:0] phase);
    logic [15:0] word0;
    word0 = {cn, phase};
    return {word0, overhead_crc(slot, word0), 8'h00};
  endfunction

  localparam int OVERHEAD_GOOD = 0;
  localparam int OVERHEAD_CORRECTED = 1;
  localparam int OVERHEAD_BAD = 2;

  // Checks words 0 and 1 and corrects one flipped bit among word 0 and the CRC. An all-zero
  // overhead is rejected before any correction, and the reserved byte is not looked at.
  function automatic int decode_overhead(input logic [7:0] slot, input logic [15:0] word0,
                                         input logic [15:0] word1, output logic [15:0] fixed);
    logic [23:0] block;
    logic [23:0] trial;
    int candidates;

    fixed = word0;
    block = {word0, word1[15:8]};
    if (block == 0)
      return OVERHEAD_BAD;
    if (overhead_crc(slot, word0) == word1[15:8])
      return OVERHEAD_GOOD;

    candidates = 0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      trial = block ^ (24'd1 << bit_index);
      if (overhead_crc(slot, trial[23:8]) == trial[7:0]) begin
        candidates++;
        fixed = trial[23:8];
      end
    end
    if (candidates == 1)
      return OVERHEAD_CORRECTED;
    fixed = word0;
    return OVERHEAD_BAD;
  endfunction

  // Receiver's view of a channel container. A Cn above 64 is uncorrectable, and a phase
  // above Cn counts as phase 0.
  function automatic int decode_container(input logic [7:0] slot, input logic [15:0] word0,
                                          input logic [15:0] word1, output logic [7:0] cn,
                                          output logic [7:0] phase);
    logic [15:0] fixed;
    int status;
    status = decode_overhead(slot, word0, word1, fixed);
    cn = fixed[15:8];
    phase = fixed[7:0];
    if (status != OVERHEAD_BAD && cn > CN_MAX)
      status = OVERHEAD_BAD;
    if (phase > cn)
      phase = 0;
    return status;
  endfunction

  // Configuration packets, byte 0 first on the line
  function automatic logic [7:0] packet_crc(logic [55:0] body);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 6; i >= 0; i--)
      crc = crc8_byte(crc, body[8 * i +: 8]);
    return crc;
  endfunction

  function automatic logic [63:0] encode_packet(logic [7:0] opcode, logic [15:0] address,
                                                logic [31:0] data);
    logic [55:0] body;
    body = {opcode, address, data};
    return {body, packet_crc(body)};
  endfunction

  function automatic bit packet_good(logic [63:0] packet);
    return packet_crc(packet[63:8]) == packet[7:0];
  endfunction

  // Client framing polynomials, MSB first, start 0
  function automatic logic [3:0] crc4_byte(logic [3:0] crc, logic [7:0] data);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[3] ^ data[i];
      crc = {crc[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
    end
    return crc;
  endfunction

  function automatic logic [5:0] crc6_bit(logic [5:0] crc, logic data);
    logic feedback;
    feedback = crc[5] ^ data;
    return {crc[4:0], 1'b0} ^ (feedback ? 6'b000011 : 6'b000000);
  endfunction

  function automatic logic [5:0] crc6_byte(logic [5:0] crc, logic [7:0] data);
    for (int i = 7; i >= 0; i--)
      crc = crc6_bit(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [1:0] bip2(logic [7:0] parity);
    return {parity[7] ^ parity[5] ^ parity[3] ^ parity[1], parity[6] ^ parity[4] ^ parity[2] ^ parity[0]};
  endfunction

  // E1 framing: FAS in even frames, NFAS with the CRC-4 multiframe word in odd frames
  localparam logic [7:0] E1_FAS = 8'h1B;
  localparam logic [7:0] E1_NFAS = 8'h5F;
  localparam logic [5:0] E1_MFAS = 6'b001011;

  // T1 ESF: FPS in frames 4, 8, ..., 24 and CRC-6 in frames 2, 6, ..., 22 (counted from 1)
  localparam logic [5:0] T1_FPS = 6'b001011;

  // VC-12 V5 without BIP-2: REI 0, RFI 0, signal label 010 (asynchronous), RDI 0
  localparam logic [7:0] VC12_V5 = 8'b00_0_0_010_0;

  // Error injections
  localparam int INJECT_FAS = 0;
  localparam int INJECT_NFAS = 1;
  localparam int INJECT_FPS = 2;
  localparam int INJECT_BLOCK = 3;

  // One client source. The CRC and BIP are formed on the bytes as generated, and an
  // injected error flips one bit after that, so the receiver sees it as a line error.
  typedef struct {
    logic [1:0] mode;
    int position;
    int frame;
    logic [31:0] lfsr;
    logic [5:0] check_running;
    logic [5:0] check_sent;
    logic [7:0] parity_running;
    logic [1:0] bip_sent;
    int pending_framing;
    int pending_type;
    int pending_block;
    int framing_injected;
    int block_injected;
    int short_frames;
    bit frame_short;
    int misplaced_step;
  } client_source_t;

  function automatic client_source_t client_start(logic [1:0] mode, logic [31:0] seed);
    client_source_t source;
    source.mode = mode;
    source.position = 0;
    source.frame = 0;
    source.lfsr = (seed == 0) ? 32'h1 : seed;
    source.check_running = 0;
    source.check_sent = 0;
    source.parity_running = 0;
    source.bip_sent = 0;
    source.pending_framing = 0;
    source.pending_type = INJECT_FAS;
    source.pending_block = 0;
    source.framing_injected = 0;
    source.block_injected = 0;
    source.short_frames = 0;
    source.frame_short = 0;
    source.misplaced_step = 0;
    return source;
  endfunction

  function automatic logic [7:0] random_byte(inout logic [31:0] lfsr);
    for (int i = 0; i < 8; i++)
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[7:0];
  endfunction

  // Returns the next byte; start is 1 on the first byte of a client frame.
  // Frames are two bytes long while short_frames lasts, so every mark after the first is
  // misplaced and the monitor's hunts pass in few bytes. misplaced_step 1 inverts C3 (E1) or C4
  // (T1) of the next compare, then marks byte 7 of E1 frame 5 or 13, or byte 5 of T1 frame 21,
  // so the compare frame starts at a misplaced mark.
  function automatic logic [7:0] client_next(inout client_source_t source, output bit start);
    logic [7:0] value;
    logic [7:0] flip;
    int length;
    bit framing_byte;
    bit block_end;

    if (source.position == 0) begin
      source.frame_short = source.short_frames > 0;
      if (source.frame_short)
        source.short_frames--;
    end
    length = source.frame_short ? 2 : client_frame_bytes(source.mode);
    start = (source.position == 0);
    flip = 0;
    framing_byte = 0;
    block_end = 0;
    value = random_byte(source.lfsr);

    case (source.mode)
      MODE_E1: begin
        if (source.position == 0) begin
          framing_byte = 1;
          if (source.frame % 2 == 0)
            value = {source.check_sent[3 - (source.frame % 8) / 2], 7'(E1_FAS)};
          else if (source.frame < 12)
            value = {E1_MFAS[5 - source.frame / 2], 7'(E1_NFAS)};
          else
            value = {1'b1, 7'(E1_NFAS)};
        end
        // The C bits count as zero in the CRC-4
        if (source.position == 0 && source.frame % 2 == 0)
          source.check_running[3:0] = crc4_byte(source.check_running[3:0], {1'b0, value[6:0]});
        else
          source.check_running[3:0] = crc4_byte(source.check_running[3:0], value);
        if (framing_byte && source.pending_framing > 0) begin
          if (source.pending_type == INJECT_FAS && source.frame % 2 == 0)
            flip = 8'h02;
          if (source.pending_type == INJECT_NFAS && source.frame % 2 == 1)
            flip = 8'h40;
        end
        block_end = (source.position == length - 1) && (source.frame % 8 == 7);
      end

      MODE_T1: begin
        if (source.position == 0) begin
          framing_byte = 1;
          if (source.frame % 2 == 0)
            value = 8'h01;
          else if (source.frame % 4 == 1)
            value = {7'b0, source.check_sent[5 - source.frame / 4]};
          else
            value = {7'b0, T1_FPS[5 - source.frame / 4]};
          // F bits count as ones in the CRC-6
          source.check_running = crc6_bit(source.check_running, 1'b1);
        end else begin
          source.check_running = crc6_byte(source.check_running, value);
        end
        if (framing_byte && source.pending_framing > 0 && source.pending_type == INJECT_FPS
            && source.frame % 4 == 3)
          flip = 8'h01;
        block_end = (source.position == length - 1) && (source.frame == 23);
      end

      MODE_VC12: begin
        if (source.position == 0) begin
          framing_byte = 1;
          value = {source.bip_sent, VC12_V5[5:0]};
        end
        source.parity_running ^= value;
        block_end = (source.position == length - 1);
      end

      default: ;
    endcase

    if (flip != 0) begin
      source.pending_framing--;
      source.framing_injected++;
    end else if (!framing_byte && source.pending_block > 0) begin
      flip = 8'h10;
      source.pending_block--;
      source.block_injected++;
    end
    value ^= flip;

    // Misplaced mark on a CRC compare frame
    if (source.misplaced_step == 1 && source.position == 0
        && ((source.mode == MODE_E1 && source.frame % 8 == 4) || (source.mode == MODE_T1 && source.frame == 13))) begin
      value ^= (source.mode == MODE_E1) ? 8'h80 : 8'h01;
      source.misplaced_step = 2;
    end else if (source.misplaced_step == 2
                 && ((source.mode == MODE_E1 && source.frame % 8 == 5 && source.position == 7)
                     || (source.mode == MODE_T1 && source.frame == 20 && source.position == 5))) begin
      start = 1;
      source.misplaced_step = 3;
    end

    // Block ends: the check just formed goes out in the next block
    if (block_end) begin
      source.check_sent = source.check_running;
      source.check_running = 0;
      source.bip_sent = bip2(source.parity_running);
      source.parity_running = 0;
    end

    source.position++;
    if (source.position == length) begin
      source.position = 0;
      source.frame = (source.mode == MODE_E1) ? (source.frame + 1) % 16
                   : (source.mode == MODE_T1) ? (source.frame + 1) % 24 : 0;
    end
    return value;
  endfunction

  // Framer monitor, by the rules of the interface specification's Client framing section
  localparam int ALIGN_HUNT = 0;
  localparam int ALIGN_FIRST = 1;
  localparam int ALIGN_SECOND = 2;
  localparam int ALIGN_IN_FRAME = 3;
  localparam int MULTIFRAME_HUNT = 0;
  localparam int MULTIFRAME_CONFIRM = 1;
  localparam int MULTIFRAME_FOUND = 2;

  typedef struct {
    logic [1:0] mode;
    bit started;
    int position;
    int align;
    bit fas_frame;
    int bad_words;
    logic [5:0] history;
    int multiframe;
    int frame;
    int bad_multiframes;
    bit confirm_bad;
    logic [5:0] check_running;
    logic [5:0] check_done;
    logic [5:0] check_received;
    bit block_full;
    bit done_full;
    logic [19:0] f_bits;
    bit fps_bad;
    int in_place;
    int out_of_place;
    logic [7:0] parity_running;
    logic [7:0] parity_done;
    int framing_events;
    int crc_events;
  } monitor_t;

  function automatic monitor_t monitor_start(logic [1:0] mode);
    monitor_t m;
    m.mode = mode;
    m.started = 0;
    m.position = 0;
    m.align = ALIGN_HUNT;
    m.fas_frame = 0;
    m.bad_words = 0;
    m.history = 0;
    m.multiframe = MULTIFRAME_HUNT;
    m.frame = 0;
    m.bad_multiframes = 0;
    m.confirm_bad = 0;
    m.check_running = 0;
    m.check_done = 0;
    m.check_received = 0;
    m.block_full = 0;
    m.done_full = 0;
    m.f_bits = 0;
    m.fps_bad = 0;
    m.in_place = 0;
    m.out_of_place = 0;
    m.parity_running = 0;
    m.parity_done = 0;
    m.framing_events = 0;
    m.crc_events = 0;
    return m;
  endfunction

  function automatic bit monitor_loss(monitor_t m);
    case (m.mode)
      MODE_E1: return !(m.align == ALIGN_IN_FRAME && m.multiframe == MULTIFRAME_FOUND);
      MODE_T1, MODE_VC12: return m.align != ALIGN_IN_FRAME;
      default: return 0;
    endcase
  endfunction

  function automatic void monitor_e1_ts0(inout monitor_t m, input logic [7:0] value);
    bit fas;
    bit lost;
    fas = (value[6:0] == E1_FAS[6:0]);
    lost = 0;

    // Frame alignment
    case (m.align)
      ALIGN_HUNT:
        if (fas)
          m.align = ALIGN_FIRST;
      ALIGN_FIRST:
        if (value[6])
          m.align = ALIGN_SECOND;
        else if (!fas)
          m.align = ALIGN_HUNT;
      ALIGN_SECOND:
        if (fas) begin
          m.align = ALIGN_IN_FRAME;
          m.fas_frame = 1;
          m.bad_words = 0;
          m.multiframe = MULTIFRAME_HUNT;
        end else begin
          m.align = ALIGN_HUNT;
        end
      default: begin
        m.fas_frame = !m.fas_frame;
        if (m.fas_frame) begin
          if (!fas) begin
            m.framing_events++;
            m.bad_words++;
            lost = (m.bad_words == 3);
          end else begin
            m.bad_words = 0;
          end
        end else if (!value[6]) begin
          m.framing_events++;
        end
      end
    endcase
    if (m.align != ALIGN_IN_FRAME || m.multiframe == MULTIFRAME_HUNT) begin
      m.block_full = 0;
      m.done_full = 0;
    end
    if (m.align != ALIGN_IN_FRAME)
      return;

    // Multiframe
    if (m.multiframe != MULTIFRAME_HUNT)
      m.frame = (m.frame + 1) % 16;
    if (!m.fas_frame) begin
      m.history = {m.history[4:0], value[7]};
      if (m.multiframe == MULTIFRAME_HUNT) begin
        if (m.history == E1_MFAS) begin
          m.multiframe = MULTIFRAME_CONFIRM;
          m.frame = 11;
        end
      end else if (m.frame == 11) begin
        if (m.multiframe == MULTIFRAME_CONFIRM) begin
          m.multiframe = (m.history == E1_MFAS) ? MULTIFRAME_FOUND : MULTIFRAME_HUNT;
          m.bad_multiframes = 0;
        end else if (m.history != E1_MFAS) begin
          m.bad_multiframes++;
          if (m.bad_multiframes == 2)
            m.multiframe = MULTIFRAME_HUNT;
        end else begin
          m.bad_multiframes = 0;
        end
      end
    end

    // CRC-4 blocks and their C bits, counted from the frame after the multiframe candidate
    if (m.multiframe != MULTIFRAME_HUNT) begin
      if (m.frame % 8 == 0) begin
        m.check_done = m.check_running;
        m.done_full = m.block_full;
        m.check_running = 0;
        m.block_full = 1;
      end
      if (m.frame % 2 == 0)
        m.check_received[3 - (m.frame % 8) / 2] = value[7];
      if (m.frame % 8 == 6 && m.multiframe == MULTIFRAME_FOUND && m.done_full
          && m.check_received[3:0] != m.check_done[3:0])
        m.crc_events++;
    end

    // The third bad FAS word loses alignment after its frame's CRC-4 compare
    if (lost) begin
      m.align = ALIGN_HUNT;
      m.multiframe = MULTIFRAME_HUNT;
    end
    if (m.multiframe == MULTIFRAME_HUNT) begin
      m.block_full = 0;
      m.done_full = 0;
    end
  endfunction

  function automatic void monitor_t1_f(inout monitor_t m, input bit f);
    bit candidate;
    candidate = {m.f_bits[19], m.f_bits[15], m.f_bits[11], m.f_bits[7], m.f_bits[3], f} == T1_FPS;
    m.f_bits = {m.f_bits[18:0], f};

    case (m.align)
      ALIGN_HUNT:
        if (candidate) begin
          m.align = ALIGN_FIRST;
          m.frame = 24;
          m.confirm_bad = 0;
        end
      ALIGN_FIRST: begin
        m.frame = m.frame % 24 + 1;
        if (m.frame % 4 == 0 && f != T1_FPS[6 - m.frame / 4])
          m.confirm_bad = 1;
        if (m.frame == 24) begin
          m.align = m.confirm_bad ? ALIGN_HUNT : ALIGN_IN_FRAME;
          m.bad_words = 0;
          m.fps_bad = 0;
        end
      end
      default: begin
        m.frame = m.frame % 24 + 1;
        if (m.frame % 4 == 0 && f != T1_FPS[6 - m.frame / 4])
          m.fps_bad = 1;
        if (m.frame == 24) begin
          if (m.fps_bad) begin
            m.framing_events++;
            m.bad_words++;
            if (m.bad_words == 3)
              m.align = ALIGN_HUNT;
          end else begin
            m.bad_words = 0;
          end
          m.fps_bad = 0;
        end
      end
    endcase
    if (m.align == ALIGN_HUNT) begin
      m.block_full = 0;
      m.done_full = 0;
      return;
    end

    // CRC-6 blocks and their C bits
    // The superframe after the candidate is the first block
    if (m.frame == 1) begin
      m.check_done = m.check_running;
      m.done_full = m.block_full;
      m.check_running = 0;
      m.block_full = 1;
    end
    if (m.frame % 4 == 2)
      m.check_received[5 - m.frame / 4] = f;
    if (m.frame == 22 && m.align == ALIGN_IN_FRAME && m.done_full && m.check_received != m.check_done)
      m.crc_events++;
  endfunction

  function automatic void monitor_vc12_v5(inout monitor_t m, input logic [7:0] value, input bit in_place,
                                          input bit first);
    bit in_frame;

    // The V5 that loses alignment is compared and the one that regains it is not
    in_frame = (m.align == ALIGN_IN_FRAME);
    if (!first) begin
      if (in_place) begin
        m.in_place++;
        m.out_of_place = 0;
        if (m.in_place >= 2)
          m.align = ALIGN_IN_FRAME;
      end else begin
        m.out_of_place++;
        m.in_place = 0;
        if (m.out_of_place >= 3)
          m.align = ALIGN_HUNT;
      end
    end
    m.parity_done = m.parity_running;
    m.done_full = m.block_full;
    m.parity_running = 0;
    m.block_full = 1;
    if (in_frame && m.done_full && value[7:6] != bip2(m.parity_done))
      m.crc_events++;
  endfunction

  // One byte as it reaches the monitor; mark is tin_sync
  function automatic void monitor_byte(inout monitor_t m, input logic [7:0] value, input bit mark);
    int length;
    bit frame_start;
    bit misplaced;
    bit first;

    if (m.mode == MODE_OFF)
      return;
    length = client_frame_bytes(m.mode);
    frame_start = 0;
    misplaced = 0;
    first = 0;
    if (!m.started) begin
      if (!mark)
        return;
      m.started = 1;
      m.position = 0;
      frame_start = 1;
      first = 1;
    end else begin
      m.position++;
      if (m.position == length) begin
        m.position = 0;
        frame_start = 1;
      end else if (mark) begin
        m.position = 0;
        frame_start = 1;
        misplaced = 1;
      end
    end

    // A misplaced mark voids the block in progress and the one just finished. In E1 and T1 it
    // also voids the block that starts at it, and in VC-12 that block is compared.
    if (misplaced) begin
      m.block_full = 0;
      m.done_full = 0;
    end

    case (m.mode)
      MODE_E1: begin
        if (frame_start)
          monitor_e1_ts0(m, value);
        if (m.align == ALIGN_IN_FRAME && m.multiframe != MULTIFRAME_HUNT)
          m.check_running[3:0] = crc4_byte(m.check_running[3:0],
                                           (frame_start && m.frame % 2 == 0) ? {1'b0, value[6:0]} : value);
        if (misplaced)
          m.block_full = 0;
      end
      MODE_T1: begin
        if (frame_start)
          monitor_t1_f(m, value[0]);
        if (m.align != ALIGN_HUNT)
          m.check_running = frame_start ? crc6_bit(m.check_running, 1'b1) : crc6_byte(m.check_running, value);
        if (misplaced)
          m.block_full = 0;
      end
      MODE_VC12: begin
        if (frame_start)
          monitor_vc12_v5(m, value, mark && !misplaced, first);
        m.parity_running ^= value;
      end
      default: ;
    endcase
  endfunction

endpackage
