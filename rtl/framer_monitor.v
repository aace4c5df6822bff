// The framer monitor checks the E1, T1 ESF or VC-12 framing of every ingress byte and never changes the
// byte. Each byte is a read-modify-write of its channel's 64-bit state word in framer_state, read in the
// cycle after the byte is taken, captured from the SRAM a cycle later and written back in the third cycle,
// in which the next byte can already be taken. Frame starts come from the bus mark, with a flywheel over a
// missing mark, and the alignment words, CRC-4, CRC-6 and BIP-2 are checked on that grid.
//
// Bit conventions
// Bit 7 of a bus byte is bit 1 of G.704 and G.707, the first bit on the line. The CRCs run MSB first from
// a zero remainder with no final inversion, and C1 is the most significant bit of the remainder.
// E1 frames are 32 bytes with TS0 marked. A FAS word has bits 6..0 = 0011011 and the C bit in bit 7. An
// NFAS word has bit 6 set, and its bit 7 carries the multiframe signal 001011 in frames 1, 3, 5, 7, 9 and
// 11 and E bits in frames 13 and 15. CRC-4 (x^4 + x + 1) covers the 256 bytes of a sub-multiframe (frames
// 0 to 7 or 8 to 15) with its four C bits taken as zero, and is compared with C1 to C4 in bit 7 of frames
// 0, 2, 4 and 6 of the next one.
// T1 frames are 25 bytes with the F byte marked, and the F bit is bit 0 of that byte (bits 7..1 are not
// checked). With the superframe frames numbered 1 to 24, the FPS 001011 is in frames 4, 8, ... 24 and C1
// to C6 in frames 2, 6, ... 22. CRC-6 (x^6 + x + 1) covers the previous superframe, each frame as a 1 in
// place of the F bit followed by the 24 timeslot bytes.
// A VC-12 multiframe is 140 bytes with V5 marked. BIP-2 is V5 bits 7..6, even parity over bits 7, 5, 3, 1
// and over bits 6, 4, 2, 0 of every byte of the previous multiframe, its V5 included.
//
// Alarm and events
// loss_alarm rises on the third consecutive bad FAS word (E1), the third consecutive superframe with a bad
// FPS (T1), the third consecutive V5 mark missing or out of place (VC-12), or the second consecutive
// multiframe with a bad multiframe signal (E1). A restarted channel starts with it raised. It clears once
// frame alignment is found again (E1 FAS, NFAS, FAS, T1 the FPS found and right in the next superframe,
// VC-12 two V5 marks in place) and, for E1, the multiframe signal has been found in two consecutive
// multiframes. A framing event is raised for every bad FAS or NFAS word while in frame and for every
// superframe with a bad FPS while aligned. A CRC event is raised for every CRC-4 block error while in
// multiframe and for every CRC-6 or BIP-2 error while aligned.
module framer_monitor #(
    parameter NCH = 63
) (
    input              clk,
    input              rst_n,
    input              byte_valid,
    input  [5:0]       byte_channel,
    input              byte_mark,
    input  [7:0]       byte_data,
    output             byte_ready,
    input  [2*NCH-1:0] mode,
    input              restart_valid,
    input  [5:0]       restart_channel,
    input              init_active,
    // Only bits 5:0 address framer_state.
    // verilator lint_off UNUSEDSIGNAL
    input  [7:0]       init_address,
    // verilator lint_on UNUSEDSIGNAL
    output             sram_men,
    output             sram_wen,
    output             sram_ren,
    output [5:0]       sram_addr,
    output [63:0]      sram_din,
    output [63:0]      sram_bm,
    input  [63:0]      sram_dout,
    output reg         framing_event,
    output reg [5:0]   framing_event_channel,
    output reg         crc_event,
    output reg [5:0]   crc_event_channel,
    output [NCH-1:0]   loss_alarm
);

    localparam [1:0] MODE_OFF  = 2'd0;
    localparam [1:0] MODE_E1   = 2'd1;
    localparam [1:0] MODE_T1   = 2'd2;
    localparam [1:0] MODE_VC12 = 2'd3;

    // Alignment states. CONFIRM is a first find waiting for its repeat, RECHECK the second FAS of E1.
    localparam [1:0] HUNT    = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] RECHECK = 2'd2;
    localparam [1:0] ALIGNED = 2'd3;

    function [3:0] crc4_byte;
        input [3:0] remainder;
        input [7:0] data;
        integer index;
        reg feedback;
        begin
            crc4_byte = remainder;
            for (index = 7; index >= 0; index = index - 1) begin
                feedback = crc4_byte[3] ^ data[index];
                crc4_byte = {crc4_byte[2:0], 1'b0} ^ {2'b00, feedback, feedback};
            end
        end
    endfunction

    function [5:0] crc6_byte;
        input [5:0] remainder;
        input [7:0] data;
        integer index;
        reg feedback;
        begin
            crc6_byte = remainder;
            for (index = 7; index >= 0; index = index - 1) begin
                feedback = crc6_byte[5] ^ data[index];
                crc6_byte = {crc6_byte[4:0], 1'b0} ^ {4'b0000, feedback, feedback};
            end
        end
    endfunction

    function [5:0] crc6_one;
        input [5:0] remainder;
        reg feedback;
        begin
            feedback = ~remainder[5];
            crc6_one = {remainder[4:0], 1'b0} ^ {4'b0000, feedback, feedback};
        end
    endfunction

    // Byte pipeline: take, read, capture, write, store
    // The new state word is registered before it goes to the SRAM, so the check logic stays off the
    // memory's input pins. A byte is then taken at most every four cycles.
    reg  started;
    reg  stage_read;
    reg  stage_capture;
    reg  stage_write;
    reg  stage_store;
    wire commit = stage_write & ~init_active;

    assign byte_ready = started & ~init_active & ~stage_read & ~stage_capture & ~stage_write;

    wire take = byte_valid & byte_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            stage_read <= 1'b0;
            stage_capture <= 1'b0;
            stage_write <= 1'b0;
            stage_store <= 1'b0;
        end else begin
            started <= 1'b1;
            stage_read <= take;
            stage_capture <= stage_read & ~init_active;
            stage_write <= stage_capture & ~init_active;
            stage_store <= commit;
        end
    end

    reg [5:0] channel_q;
    reg       mark_q;
    reg [7:0] data_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_q <= 6'd0;
            mark_q <= 1'b0;
            data_q <= 8'd0;
        end else if (take) begin
            channel_q <= byte_channel;
            mark_q <= byte_mark;
            data_q <= byte_data;
        end
    end

    // Channel mode and fresh flag
    wire [NCH-1:0] fresh;
    reg  [1:0]     channel_mode;
    reg            channel_fresh;
    integer        select;

    always @(*) begin
        channel_mode = MODE_OFF;
        channel_fresh = 1'b0;
        for (select = 0; select < NCH; select = select + 1) begin
            if (channel_q == select[5:0]) begin
                channel_mode = mode[2*select +: 2];
                channel_fresh = fresh[select];
            end
        end
    end

    reg [1:0] mode_q;
    reg       fresh_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= MODE_OFF;
            fresh_q <= 1'b0;
        end else begin
            if (stage_read)
                mode_q <= channel_mode;
            if (stage_capture)
                fresh_q <= channel_fresh;
        end
    end

    // State word capture
    // DOUT is taken every cycle with no enable, so no gate sits between the SRAM and these flops. The
    // copy taken at the end of the capture cycle is the one that the write-back uses.
    reg [63:0] state_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            state_q <= 64'd0;
        else
            state_q <= sram_dout;
    end

    // State word fields
    // A word written under another mode is treated like a restarted one. next_frame holds the number
    // that the next frame start will carry. Bit 23 of the word is spare.
    wire        state_stale = fresh_q | (state_q[1:0] != mode_q);
    // verilator lint_off UNUSEDSIGNAL
    wire [63:2] state_in = state_stale ? 62'd0 : state_q[63:2];
    // verilator lint_on UNUSEDSIGNAL

    wire        synced = state_in[2];
    wire [7:0]  position = state_in[10:3];
    wire [4:0]  next_frame = state_in[15:11];
    wire [1:0]  align = state_in[17:16];
    wire [1:0]  bad_count = state_in[19:18];
    wire [1:0]  multiframe = state_in[21:20];
    wire        multiframe_bad = state_in[22];
    wire [5:0]  crc = state_in[29:24];
    wire [5:0]  crc_previous = state_in[35:30];
    wire [4:0]  check_bits = state_in[40:36];
    wire        crc_running = state_in[41];
    wire        crc_ready = state_in[42];
    wire        fps_error = state_in[43];
    wire [19:0] history = state_in[63:44];

    // Frame grid
    reg [7:0] last_position;

    always @(*) begin
        case (mode_q)
            MODE_E1: last_position = 8'd31;
            MODE_T1: last_position = 8'd24;
            default: last_position = 8'd139;
        endcase
    end

    wire       at_last = (position == last_position);
    wire       frame_start = mark_q | (synced & at_last);
    wire       misplaced = synced & mark_q & ~at_last;
    wire       checked = synced | mark_q;
    wire [7:0] position_next = frame_start ? 8'd0 : position + 8'd1;

    // E1
    wire [3:0] e1_frame = next_frame[3:0];
    wire       e1_fas_frame = ~e1_frame[0];
    wire       fas_good = (data_q[6:0] == 7'b0011011);
    wire       nfas_good = data_q[6];
    wire [5:0] mfas_shifted = {history[4:0], data_q[7]};
    wire       mfas_good = (mfas_shifted == 6'b001011);
    wire       e1_block_start = frame_start & (e1_frame[2:0] == 3'd0);
    wire [7:0] e1_crc_data = {data_q[7] & ~(frame_start & e1_fas_frame), data_q[6:0]};
    wire [3:0] e1_crc_base = e1_block_start ? 4'd0 : crc[3:0];
    wire [3:0] e1_crc_next = crc4_byte(e1_crc_base, e1_crc_data);

    reg [1:0] e1_align;
    reg [1:0] e1_bad;
    reg [3:0] e1_next_frame;
    reg [1:0] e1_multiframe;
    reg       e1_multiframe_bad;
    reg [5:0] e1_mfas;
    reg [3:0] e1_crc;
    reg [3:0] e1_crc_previous;
    reg [2:0] e1_check_bits;
    reg       e1_crc_running;
    reg       e1_crc_ready;
    reg       e1_framing_error;
    reg       e1_crc_error;

    always @(*) begin
        e1_align = align;
        e1_bad = bad_count;
        e1_next_frame = e1_frame;
        e1_multiframe = multiframe;
        e1_multiframe_bad = multiframe_bad;
        e1_mfas = history[5:0];
        e1_crc = crc[3:0];
        e1_crc_previous = crc_previous[3:0];
        e1_check_bits = check_bits[2:0];
        e1_crc_running = crc_running;
        e1_crc_ready = crc_ready;
        e1_framing_error = 1'b0;
        e1_crc_error = 1'b0;

        // frame alignment
        if (frame_start) begin
            e1_next_frame = e1_frame + 4'd1;
            case (align)
                HUNT: begin
                    if (fas_good) begin
                        e1_align = CONFIRM;
                        e1_next_frame = 4'd1;
                    end
                end
                CONFIRM: begin
                    if (nfas_good)
                        e1_align = RECHECK;
                    else if (fas_good)
                        e1_next_frame = 4'd1;
                    else
                        e1_align = HUNT;
                end
                RECHECK: begin
                    if (fas_good) begin
                        e1_align = ALIGNED;
                        e1_bad = 2'd0;
                    end else begin
                        e1_align = HUNT;
                    end
                end
                default: begin
                    if (e1_fas_frame) begin
                        if (fas_good) begin
                            e1_bad = 2'd0;
                        end else begin
                            e1_framing_error = 1'b1;
                            if (bad_count == 2'd2)
                                e1_align = HUNT;
                            else
                                e1_bad = bad_count + 2'd1;
                        end
                    end else if (!nfas_good) begin
                        e1_framing_error = 1'b1;
                    end
                end
            endcase
        end

        // multiframe alignment
        if (align == ALIGNED && frame_start && !e1_fas_frame) begin
            e1_mfas = mfas_shifted;
            case (multiframe)
                HUNT: begin
                    if (mfas_good) begin
                        e1_multiframe = CONFIRM;
                        e1_next_frame = 4'd12;
                        e1_crc_running = 1'b0;
                        e1_crc_ready = 1'b0;
                    end
                end
                CONFIRM: begin
                    if (e1_frame == 4'd11) begin
                        e1_multiframe = mfas_good ? ALIGNED : HUNT;
                        e1_multiframe_bad = 1'b0;
                    end
                end
                default: begin
                    if (e1_frame == 4'd11) begin
                        if (mfas_good)
                            e1_multiframe_bad = 1'b0;
                        else if (multiframe_bad)
                            e1_multiframe = HUNT;
                        else
                            e1_multiframe_bad = 1'b1;
                    end
                end
            endcase
        end

        // CRC-4 blocks
        if (align == ALIGNED) begin
            e1_crc = e1_crc_next;
            if (e1_block_start) begin
                e1_crc_previous = crc[3:0];
                e1_crc_ready = crc_running;
                e1_crc_running = (multiframe != HUNT);
            end
            if (frame_start && e1_fas_frame) begin
                if (e1_frame[2:0] == 3'd6)
                    e1_crc_error = (multiframe == ALIGNED) & crc_ready & ~misplaced & ({check_bits[2:0], data_q[7]} != crc_previous[3:0]);
                else
                    e1_check_bits = {check_bits[1:0], data_q[7]};
            end
        end

        // loss of alignment or a slipped mark
        if (e1_align != ALIGNED) begin
            e1_multiframe = HUNT;
            e1_multiframe_bad = 1'b0;
        end
        if (e1_multiframe == HUNT || misplaced) begin
            e1_crc_running = 1'b0;
            e1_crc_ready = 1'b0;
        end
    end

    // T1 ESF
    wire [4:0] t1_frame = next_frame;
    wire       f_bit = data_q[0];
    wire       fps_slot = (t1_frame[1:0] == 2'd3);
    wire       fps_expected = (t1_frame[4:2] == 3'd2) | (t1_frame[4:2] == 3'd4) | (t1_frame[4:2] == 3'd5);
    wire       fps_miss = fps_slot & (f_bit != fps_expected);
    wire       fps_word_error = fps_miss | (fps_error & (t1_frame != 5'd3));
    wire       fps_found = ({history[19], history[15], history[11], history[7], history[3], f_bit} == 6'b001011);
    wire       t1_block_start = frame_start & (t1_frame == 5'd0);
    wire [5:0] t1_crc_base = t1_block_start ? 6'd0 : crc;
    wire [5:0] t1_crc_next = frame_start ? crc6_one(t1_crc_base) : crc6_byte(crc, data_q);

    reg [1:0]  t1_align;
    reg [1:0]  t1_bad;
    reg [4:0]  t1_next_frame;
    reg [19:0] t1_history;
    reg        t1_fps_error;
    reg [5:0]  t1_crc;
    reg [5:0]  t1_crc_previous;
    reg [4:0]  t1_check_bits;
    reg        t1_crc_running;
    reg        t1_crc_ready;
    reg        t1_framing_error;
    reg        t1_crc_error;

    always @(*) begin
        t1_align = align;
        t1_bad = bad_count;
        t1_next_frame = t1_frame;
        t1_history = history;
        t1_fps_error = fps_error;
        t1_crc = crc;
        t1_crc_previous = crc_previous;
        t1_check_bits = check_bits;
        t1_crc_running = crc_running;
        t1_crc_ready = crc_ready;
        t1_framing_error = 1'b0;
        t1_crc_error = 1'b0;

        // superframe alignment
        if (frame_start) begin
            t1_next_frame = (t1_frame == 5'd23) ? 5'd0 : t1_frame + 5'd1;
            t1_history = {history[18:0], f_bit};
            if (fps_slot)
                t1_fps_error = fps_word_error;
            case (align)
                HUNT: begin
                    if (fps_found) begin
                        t1_align = CONFIRM;
                        t1_next_frame = 5'd0;
                    end
                end
                CONFIRM: begin
                    if (t1_frame == 5'd23) begin
                        if (fps_word_error) begin
                            t1_align = HUNT;
                        end else begin
                            t1_align = ALIGNED;
                            t1_bad = 2'd0;
                        end
                    end
                end
                default: begin
                    if (t1_frame == 5'd23) begin
                        if (fps_word_error) begin
                            t1_framing_error = 1'b1;
                            if (bad_count == 2'd2)
                                t1_align = HUNT;
                            else
                                t1_bad = bad_count + 2'd1;
                        end else begin
                            t1_bad = 2'd0;
                        end
                    end
                end
            endcase
        end

        // CRC-6 blocks
        if (align != HUNT) begin
            t1_crc = t1_crc_next;
            if (t1_block_start) begin
                t1_crc_previous = crc;
                t1_crc_ready = crc_running;
                t1_crc_running = 1'b1;
            end
            if (frame_start && t1_frame[1:0] == 2'd1) begin
                if (t1_frame == 5'd21)
                    t1_crc_error = (align == ALIGNED) & crc_ready & ~misplaced & ({check_bits, f_bit} != crc_previous);
                else
                    t1_check_bits = {check_bits[3:0], f_bit};
            end
        end

        // loss of alignment or a slipped mark
        if (t1_align == HUNT || misplaced) begin
            t1_crc_running = 1'b0;
            t1_crc_ready = 1'b0;
        end
    end

    // VC-12
    wire bip_odd = data_q[7] ^ data_q[5] ^ data_q[3] ^ data_q[1];
    wire bip_even = data_q[6] ^ data_q[4] ^ data_q[2] ^ data_q[0];
    wire mark_in_place = synced & mark_q & at_last;
    wire mark_out_of_place = synced & frame_start & ~(mark_q & at_last);

    reg [1:0] vc_align;
    reg [1:0] vc_bad;
    reg       vc_good;
    reg [1:0] vc_bip;
    reg       vc_bip_ready;
    reg       vc_crc_error;

    always @(*) begin
        vc_align = align;
        vc_bad = bad_count;
        vc_good = multiframe[0];
        vc_bip = crc[1:0] ^ {bip_odd, bip_even};
        vc_bip_ready = crc_ready;
        vc_crc_error = 1'b0;

        // BIP-2 over the multiframe that ends here
        if (frame_start) begin
            vc_bip = {bip_odd, bip_even};
            vc_bip_ready = 1'b1;
            vc_crc_error = (align == ALIGNED) & crc_ready & ~misplaced & (data_q[7:6] != crc[1:0]);
        end

        // V5 mark alignment
        if (align == ALIGNED) begin
            if (mark_out_of_place) begin
                if (bad_count == 2'd2) begin
                    vc_align = HUNT;
                    vc_good = 1'b0;
                end else begin
                    vc_bad = bad_count + 2'd1;
                end
            end else if (mark_in_place) begin
                vc_bad = 2'd0;
            end
        end else begin
            if (mark_out_of_place) begin
                vc_good = 1'b0;
            end else if (mark_in_place) begin
                if (multiframe[0]) begin
                    vc_align = ALIGNED;
                    vc_bad = 2'd0;
                    vc_good = 1'b0;
                end else begin
                    vc_good = 1'b1;
                end
            end
        end
    end

    // New state word, events and alarm
    reg [63:0] state_next;
    reg        framing_next;
    reg        crc_next;
    reg        alarm_next;

    always @(*) begin
        state_next = 64'd0;
        state_next[1:0] = mode_q;
        framing_next = 1'b0;
        crc_next = 1'b0;
        alarm_next = 1'b1;
        if (checked) begin
            case (mode_q)
                MODE_E1: begin
                    state_next[2] = 1'b1;
                    state_next[10:3] = position_next;
                    state_next[14:11] = e1_next_frame;
                    state_next[17:16] = e1_align;
                    state_next[19:18] = e1_bad;
                    state_next[21:20] = e1_multiframe;
                    state_next[22] = e1_multiframe_bad;
                    state_next[27:24] = e1_crc;
                    state_next[33:30] = e1_crc_previous;
                    state_next[38:36] = e1_check_bits;
                    state_next[41] = e1_crc_running;
                    state_next[42] = e1_crc_ready;
                    state_next[49:44] = e1_mfas;
                    framing_next = e1_framing_error;
                    crc_next = e1_crc_error;
                    alarm_next = (e1_align != ALIGNED) | (e1_multiframe != ALIGNED);
                end
                MODE_T1: begin
                    state_next[2] = 1'b1;
                    state_next[10:3] = position_next;
                    state_next[15:11] = t1_next_frame;
                    state_next[17:16] = t1_align;
                    state_next[19:18] = t1_bad;
                    state_next[29:24] = t1_crc;
                    state_next[35:30] = t1_crc_previous;
                    state_next[40:36] = t1_check_bits;
                    state_next[41] = t1_crc_running;
                    state_next[42] = t1_crc_ready;
                    state_next[43] = t1_fps_error;
                    state_next[63:44] = t1_history;
                    framing_next = t1_framing_error;
                    crc_next = t1_crc_error;
                    alarm_next = (t1_align != ALIGNED);
                end
                MODE_VC12: begin
                    state_next[2] = 1'b1;
                    state_next[10:3] = position_next;
                    state_next[17:16] = vc_align;
                    state_next[19:18] = vc_bad;
                    state_next[20] = vc_good;
                    state_next[25:24] = vc_bip;
                    state_next[42] = vc_bip_ready;
                    crc_next = vc_crc_error;
                    alarm_next = (vc_align != ALIGNED);
                end
                default: begin
                    state_next = 64'd0;
                end
            endcase
        end
    end

    // SRAM port
    reg [63:0] store_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            store_data <= 64'd0;
        else
            store_data <= state_next;

    assign sram_men = init_active | stage_read | stage_store;
    assign sram_wen = init_active | stage_store;
    assign sram_ren = ~init_active & stage_read;
    assign sram_addr = init_active ? init_address[5:0] : channel_q;
    assign sram_din = init_active ? 64'd0 : store_data;
    assign sram_bm = {64{1'b1}};

    // Events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_event <= 1'b0;
            framing_event_channel <= 6'd0;
            crc_event <= 1'b0;
            crc_event_channel <= 6'd0;
        end else begin
            framing_event <= commit & framing_next;
            framing_event_channel <= channel_q;
            crc_event <= commit & crc_next;
            crc_event_channel <= channel_q;
        end
    end

    // Alarm update
    // The new alarm is registered before it reaches the NCH alarm flops, to keep its fanout off the
    // update path. It lands one cycle after the write-back.
    reg       alarm_update;
    reg       alarm_value;
    reg [5:0] alarm_channel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm_update <= 1'b0;
            alarm_value <= 1'b1;
            alarm_channel <= 6'd0;
        end else begin
            alarm_update <= commit;
            alarm_value <= alarm_next;
            alarm_channel <= channel_q;
        end
    end

    // Per-channel fresh flags and alarms
    // A restart that comes after the byte in flight sampled its fresh flag waits for the next byte. The
    // alarm update of the byte in flight then leaves the alarm raised.
    genvar c;
    generate
        for (c = 0; c < NCH; c = c + 1) begin : channel_flags
            localparam [5:0] INDEX = c;
            wire restart_here = restart_valid & (restart_channel == INDEX);
            wire commit_here = commit & (channel_q == INDEX);
            wire update_here = alarm_update & (alarm_channel == INDEX);
            reg  fresh_flag;
            reg  alarm_flag;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    fresh_flag <= 1'b0;
                    alarm_flag <= 1'b1;
                end else begin
                    if (restart_here)
                        fresh_flag <= 1'b1;
                    else if (commit_here & fresh_q)
                        fresh_flag <= 1'b0;
                    if (restart_here)
                        alarm_flag <= 1'b1;
                    else if (update_here)
                        alarm_flag <= alarm_value | (fresh_flag & ~fresh_q);
                end
            end

            assign fresh[c] = fresh_flag;
            assign loss_alarm[c] = alarm_flag & (mode[2*c +: 2] != MODE_OFF);
        end
    endgenerate

endmodule
