// Line deframer: takes one word a cycle from the line receive FIFO, keeps frame alignment with a
// flywheel on sof, checks and corrects each container overhead, and writes the data bytes that the
// per-channel accumulator picks out into the egress store. Slot NCH goes to config_port instead.
// The frame starts of the written bytes, named by a received phase or counted on from the last
// start, are queued per channel for the pacer.
// A word passes six stages. Its channel row is read in the second and written back whole in the
// last, which needs no bypass because the same slot comes round again only NCH+1 words later.

module deframer #(
    parameter NCH = 63
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             restart,

    input  wire             rx_empty,
    input  wire [16:0]      rx_word,
    output wire             rx_pop,

    output reg              even_men,
    output reg              even_wen,
    output wire [8:0]       even_addr,
    output wire [31:0]      even_din,
    output wire [31:0]      even_bm,
    output reg              odd_men,
    output reg              odd_wen,
    output wire [8:0]       odd_addr,
    output wire [31:0]      odd_din,
    output wire [31:0]      odd_bm,

    input  wire [8:0]       even_read_addr,
    input  wire             even_read_active,
    input  wire [8:0]       odd_read_addr,
    input  wire             odd_read_active,

    output wire [7*NCH-1:0] wr_ptr,
    output wire [8*NCH-1:0] received_cn,
    output wire [8*NCH-1:0] next_start,
    input  wire [NCH-1:0]   start_taken,
    input  wire [7*NCH-1:0] rd_ptr,
    output wire [NCH-1:0]   flush_request,
    input  wire             flush_valid,
    input  wire [5:0]       flush_channel,
    input  wire [2*NCH-1:0] mode,
    input  wire             restart_valid,
    input  wire [5:0]       restart_channel,

    output reg              cfg_start,
    output reg  [7:0]       cfg_count,
    output reg              cfg_ok,
    output reg              cfg_valid,
    output reg  [15:0]      cfg_word,

    output reg              overhead_event,
    output reg  [5:0]       overhead_event_channel,
    output reg              store_event,
    output reg  [5:0]       store_event_channel,
    output wire [NCH-1:0]   overhead_alarm,
    output wire             aligned,
    output reg              dropped_word,
    output reg              sof_error,

    input  wire             init_active
);

    // Line frame geometry
    localparam SLOTS = NCH + 1;
    localparam integer CONTAINER_WORDS = 9720 / SLOTS;
    localparam integer PAYLOAD_BYTES = 2 * (CONTAINER_WORDS - 2);
    // K, the most packets a configuration slot may hold: min(37, floor(P / 8))
    localparam integer PACKETS = (PAYLOAD_BYTES / 8 < 37) ? PAYLOAD_BYTES / 8 : 37;
    localparam [13:0] LAST_FRAME_WORD = 14'd9719;
    localparam [6:0] CONFIG_SLOT = NCH[6:0];
    localparam [7:0] IDLE_WORD = CONTAINER_WORDS[7:0];
    localparam [9:0] PAYLOAD_LIMIT = PAYLOAD_BYTES[9:0];
    localparam [7:0] CN_LIMIT = 8'd64;
    localparam [7:0] PACKET_LIMIT = PACKETS[7:0];

    localparam [1:0] KIND_WORD0 = 2'd0;
    localparam [1:0] KIND_WORD1 = 2'd1;
    localparam [1:0] KIND_PAYLOAD = 2'd2;

    // Row width: named start valid (1) and address (7), count valid (1), bytes to the next counted
    // start (8), word 0 (16), enabled (1), acc (9), wr_ptr (7), Cn (7), overhead alarm (1)
    localparam ROW_BITS = 58;

    wire advance;

    // Stage 1: word from the FIFO
    reg        word_valid_1;
    reg        word_sof_1;
    reg [15:0] word_data_1;

    assign rx_pop = ~rx_empty & advance;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid_1 <= 1'b0;
            word_sof_1 <= 1'b0;
            word_data_1 <= 16'd0;
        end else if (advance) begin
            word_valid_1 <= ~rx_empty;

            // An empty FIFO's next entry is still being written.
            if (!rx_empty) begin
                word_sof_1 <= rx_word[16];
                word_data_1 <= rx_word[15:0];
            end
        end

    // Frame alignment flywheel
    reg        hunt;
    reg [1:0]  miss_count;
    reg [13:0] frame_word;
    reg [6:0]  slot_index;
    reg [7:0]  container_word;

    wire hunt_forced = restart | init_active;
    wire word_consumed = word_valid_1 & advance;
    wire at_frame_start = (frame_word == 14'd0);
    wire sof_missing = ~hunt & at_frame_start & ~word_sof_1;
    wire alignment_lost = sof_missing & (miss_count == 2'd2);
    wire word_taken = ~hunt_forced & (hunt ? word_sof_1 : ~alignment_lost);
    wire frame_end = (frame_word == LAST_FRAME_WORD);
    wire slot_round_end = (slot_index == CONFIG_SLOT);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            hunt <= 1'b1;
            miss_count <= 2'd0;
            frame_word <= 14'd0;
            slot_index <= 7'd0;
            container_word <= 8'd0;
        end else if (hunt_forced || (word_consumed && !word_taken)) begin
            hunt <= 1'b1;
            miss_count <= 2'd0;
            frame_word <= 14'd0;
            slot_index <= 7'd0;
            container_word <= 8'd0;
        end else if (word_consumed) begin
            hunt <= 1'b0;

            if (hunt || (at_frame_start && word_sof_1))
                miss_count <= 2'd0;
            else if (sof_missing)
                miss_count <= miss_count + 2'd1;

            if (frame_end) begin
                frame_word <= 14'd0;
                slot_index <= 7'd0;
                container_word <= 8'd0;
            end else begin
                frame_word <= frame_word + 14'd1;
                slot_index <= slot_round_end ? 7'd0 : slot_index + 7'd1;
                if (slot_round_end && container_word != IDLE_WORD)
                    container_word <= container_word + 8'd1;
            end
        end

    assign aligned = ~hunt;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            dropped_word <= 1'b0;
            sof_error <= 1'b0;
        end else begin
            dropped_word <= word_consumed & ~word_taken;
            sof_error <= word_consumed & ~hunt & ~hunt_forced & word_sof_1 & ~at_frame_start;
        end

    // Stage 2: position in the frame
    reg           word_valid_2;
    reg [6:0]     slot_2;
    reg [NCH-1:0] select_2;
    reg [1:0]     kind_2;
    reg           config_2;
    reg [15:0]    data_2;

    integer channel_index;
    integer row_index;
    integer select_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid_2 <= 1'b0;
            slot_2 <= 7'd0;
            select_2 <= {NCH{1'b0}};
            kind_2 <= KIND_WORD0;
            config_2 <= 1'b0;
            data_2 <= 16'd0;
        end else if (advance) begin
            word_valid_2 <= word_consumed & word_taken & (container_word != IDLE_WORD);
            slot_2 <= slot_index;
            for (select_index = 0; select_index < NCH; select_index = select_index + 1)
                select_2[select_index] <= (slot_index == select_index[6:0]);
            config_2 <= slot_round_end;
            data_2 <= word_data_1;
            if (container_word == 8'd0)
                kind_2 <= KIND_WORD0;
            else if (container_word == 8'd1)
                kind_2 <= KIND_WORD1;
            else
                kind_2 <= KIND_PAYLOAD;
        end

    // Channel rows, and the flags that other units also change
    wire [ROW_BITS*NCH-1:0] rows;
    reg  [NCH-1:0]          flush_pending;
    reg  [NCH-1:0]          resume_wait;
    reg  [NCH-1:0]          count_lost;

    // Stage 3: the channel row, read through an AND-OR tree on the one-hot select to keep the
    // select fanout at one row per bit
    reg [ROW_BITS-1:0] row_2;
    reg [6:0]          rd_ptr_2;
    reg [1:0]          mode_2;
    reg [15:0]         config_word0;

    always @(*) begin
        row_2 = {ROW_BITS{1'b0}};
        rd_ptr_2 = 7'd0;
        mode_2 = 2'd0;
        for (channel_index = 0; channel_index < NCH; channel_index = channel_index + 1) begin
            row_2 = row_2 | (rows[channel_index*ROW_BITS +: ROW_BITS] & {ROW_BITS{select_2[channel_index]}});
            rd_ptr_2 = rd_ptr_2 | (rd_ptr[channel_index*7 +: 7] & {7{select_2[channel_index]}});
            mode_2 = mode_2 | (mode[channel_index*2 +: 2] & {2{select_2[channel_index]}});
        end
    end

    reg        word_valid_3;
    reg [6:0]  slot_3;
    reg [1:0]  kind_3;
    reg        config_3;
    reg [15:0] data_3;
    reg [15:0] word0_3;
    reg        enabled_3;
    reg [8:0]  acc_3;
    reg [6:0]  wr_ptr_3;
    reg [6:0]  cn_3;
    reg        alarm_3;
    reg [6:0]  rd_ptr_3;
    reg [1:0]  mode_3;
    reg        mode_on_3;
    reg        named_valid_3;
    reg [6:0]  named_address_3;
    reg        count_valid_3;
    reg [7:0]  count_3;
    reg        lost_3;
    reg        blocked_3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid_3 <= 1'b0;
            slot_3 <= 7'd0;
            kind_3 <= KIND_WORD0;
            config_3 <= 1'b0;
            data_3 <= 16'd0;
            word0_3 <= 16'd0;
            enabled_3 <= 1'b0;
            acc_3 <= 9'd0;
            wr_ptr_3 <= 7'd0;
            cn_3 <= 7'd0;
            alarm_3 <= 1'b0;
            rd_ptr_3 <= 7'd0;
            mode_3 <= 2'd0;
            mode_on_3 <= 1'b0;
            named_valid_3 <= 1'b0;
            named_address_3 <= 7'd0;
            count_valid_3 <= 1'b0;
            count_3 <= 8'd0;
            lost_3 <= 1'b0;
            blocked_3 <= 1'b0;
        end else if (advance) begin
            word_valid_3 <= word_valid_2;
            slot_3 <= slot_2;
            kind_3 <= kind_2;
            config_3 <= config_2;
            data_3 <= data_2;
            named_valid_3 <= row_2[57];
            named_address_3 <= row_2[56:50];
            count_valid_3 <= row_2[49];
            count_3 <= row_2[48:41];
            word0_3 <= config_2 ? config_word0 : row_2[40:25];
            enabled_3 <= row_2[24];
            acc_3 <= row_2[23:15];
            wr_ptr_3 <= row_2[14:8];
            cn_3 <= row_2[7:1];
            alarm_3 <= row_2[0];
            rd_ptr_3 <= rd_ptr_2;
            mode_3 <= mode_2;
            mode_on_3 <= |mode_2;
            lost_3 <= |(select_2 & count_lost);
            blocked_3 <= |(select_2 & (flush_pending | resume_wait));
        end

    // Stage 4: overhead syndrome and correction, first accumulator step
    wire [15:0] corrected_word0;
    wire        crc_good;
    wire        crc_corrected;

    overhead_check check (
        .slot            ({1'b0, slot_3}),
        .word0           (word0_3),
        .crc             (data_3[15:8]),
        .corrected_word0 (corrected_word0),
        .crc_good        (crc_good),
        .crc_corrected   (crc_corrected)
    );

    wire [9:0] high_sum = {1'b0, acc_3} + {3'b000, cn_3};
    wire       high_is_data = (high_sum >= PAYLOAD_LIMIT);
    wire [8:0] high_reduced = high_sum[8:0] - PAYLOAD_LIMIT[8:0];
    wire [8:0] high_rest = high_is_data ? high_reduced : high_sum[8:0];

    // Client frame length less one, and the start checks for a byte written by this word
    reg [7:0] frame_last_3;

    always @(*)
        case (mode_3)
            2'd1:    frame_last_3 = 8'd31;
            2'd2:    frame_last_3 = 8'd24;
            2'd3:    frame_last_3 = 8'd139;
            default: frame_last_3 = 8'd0;
        endcase

    wire named_valid_kept_3 = named_valid_3 & ~lost_3;
    wire count_valid_kept_3 = count_valid_3 & ~lost_3;
    wire named_here_3 = named_valid_kept_3 & (named_address_3 == wr_ptr_3);

    reg        word_valid_4;
    reg [6:0]  slot_4;
    reg [1:0]  kind_4;
    reg        config_4;
    reg [15:0] data_4;
    reg [15:0] word0_4;
    reg [15:0] checked_word0_4;
    reg        crc_usable_4;
    reg        enabled_4;
    reg [8:0]  acc_4;
    reg        high_is_data_4;
    reg [6:0]  wr_ptr_4;
    reg [6:0]  cn_4;
    reg        alarm_4;
    reg [6:0]  rd_ptr_4;
    reg        mode_on_4;
    reg        named_valid_4;
    reg [6:0]  named_address_4;
    reg        count_valid_4;
    reg [7:0]  count_4;
    reg [7:0]  count_less_4;
    reg [7:0]  frame_last_4;
    reg        start_here_4;
    reg        named_here_4;
    reg        lost_4;
    reg        blocked_4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid_4 <= 1'b0;
            slot_4 <= 7'd0;
            kind_4 <= KIND_WORD0;
            config_4 <= 1'b0;
            data_4 <= 16'd0;
            word0_4 <= 16'd0;
            checked_word0_4 <= 16'd0;
            crc_usable_4 <= 1'b0;
            enabled_4 <= 1'b0;
            acc_4 <= 9'd0;
            high_is_data_4 <= 1'b0;
            wr_ptr_4 <= 7'd0;
            cn_4 <= 7'd0;
            alarm_4 <= 1'b0;
            rd_ptr_4 <= 7'd0;
            mode_on_4 <= 1'b0;
            named_valid_4 <= 1'b0;
            named_address_4 <= 7'd0;
            count_valid_4 <= 1'b0;
            count_4 <= 8'd0;
            count_less_4 <= 8'd0;
            frame_last_4 <= 8'd0;
            start_here_4 <= 1'b0;
            named_here_4 <= 1'b0;
            lost_4 <= 1'b0;
            blocked_4 <= 1'b0;
        end else if (advance) begin
            word_valid_4 <= word_valid_3;
            slot_4 <= slot_3;
            kind_4 <= kind_3;
            config_4 <= config_3;
            data_4 <= data_3;
            word0_4 <= word0_3;
            checked_word0_4 <= corrected_word0;
            crc_usable_4 <= crc_good | crc_corrected;
            enabled_4 <= enabled_3;
            acc_4 <= high_rest;
            high_is_data_4 <= high_is_data;
            wr_ptr_4 <= wr_ptr_3;
            cn_4 <= cn_3;
            alarm_4 <= alarm_3;
            rd_ptr_4 <= rd_ptr_3;
            mode_on_4 <= mode_on_3;
            named_valid_4 <= named_valid_kept_3;
            named_address_4 <= named_address_3;
            count_valid_4 <= count_valid_kept_3;
            count_4 <= count_3;
            count_less_4 <= count_3 - 8'd1;
            frame_last_4 <= frame_last_3;
            start_here_4 <= named_here_3 | (count_valid_kept_3 & (count_3 == 8'd0));
            named_here_4 <= named_here_3;
            lost_4 <= lost_3;
            blocked_4 <= blocked_3;
        end

    // Stage 5: second accumulator step, overhead decision
    wire [9:0] low_sum = {1'b0, acc_4} + {3'b000, cn_4};
    wire       low_is_data = (low_sum >= PAYLOAD_LIMIT);
    wire [8:0] low_reduced = low_sum[8:0] - PAYLOAD_LIMIT[8:0];
    wire [8:0] low_rest = low_is_data ? low_reduced : low_sum[8:0];

    wire       payload_4 = (kind_4 == KIND_PAYLOAD);
    wire       word0_seen_4 = (kind_4 == KIND_WORD0);
    wire       overhead_4 = (kind_4 == KIND_WORD1);
    wire [7:0] received_cn_4 = checked_word0_4[15:8];
    wire [7:0] phase_4 = checked_word0_4[7:0];
    wire       overhead_ok_4 = crc_usable_4 & (received_cn_4 <= CN_LIMIT);
    wire       phase_valid_4 = (phase_4 != 8'd0) & (phase_4 <= received_cn_4);

    wire       phase_taken_4 = overhead_4 & ~config_4 & overhead_ok_4 & phase_valid_4 & enabled_4 & ~blocked_4;

    reg        word_valid_5;
    reg [6:0]  slot_5;
    reg        config_5;
    reg        word0_seen_5;
    reg        payload_5;
    reg [15:0] data_5;
    reg [15:0] word0_5;
    reg        enabled_5;
    reg [8:0]  acc_5;
    reg        has_byte_5;
    reg [7:0]  byte_5;
    reg [6:0]  wr_ptr_5;
    reg [6:0]  cn_5;
    reg        alarm_5;
    reg [6:0]  rd_ptr_5;
    reg        blocked_5;
    reg        overhead_bad_5;
    reg        named_valid_5;
    reg [6:0]  named_address_5;
    reg        count_valid_5;
    reg [7:0]  count_5;
    reg [7:0]  count_less_5;
    reg [7:0]  frame_last_5;
    reg        start_here_5;
    reg        named_here_5;
    reg        lost_5;
    reg        config_overhead_5;
    reg [7:0]  config_count_5;
    reg        config_ok_5;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word_valid_5 <= 1'b0;
            slot_5 <= 7'd0;
            config_5 <= 1'b0;
            word0_seen_5 <= 1'b0;
            payload_5 <= 1'b0;
            data_5 <= 16'd0;
            word0_5 <= 16'd0;
            enabled_5 <= 1'b0;
            acc_5 <= 9'd0;
            has_byte_5 <= 1'b0;
            byte_5 <= 8'd0;
            wr_ptr_5 <= 7'd0;
            cn_5 <= 7'd0;
            alarm_5 <= 1'b0;
            rd_ptr_5 <= 7'd0;
            blocked_5 <= 1'b0;
            overhead_bad_5 <= 1'b0;
            named_valid_5 <= 1'b0;
            named_address_5 <= 7'd0;
            count_valid_5 <= 1'b0;
            count_5 <= 8'd0;
            count_less_5 <= 8'd0;
            frame_last_5 <= 8'd0;
            start_here_5 <= 1'b0;
            named_here_5 <= 1'b0;
            lost_5 <= 1'b0;
            config_overhead_5 <= 1'b0;
            config_count_5 <= 8'd0;
            config_ok_5 <= 1'b0;
        end else if (advance) begin
            word_valid_5 <= word_valid_4;
            slot_5 <= slot_4;
            config_5 <= config_4;
            word0_seen_5 <= word0_seen_4;
            payload_5 <= payload_4;
            data_5 <= data_4;
            word0_5 <= word0_seen_4 ? data_4 : word0_4;
            enabled_5 <= word0_seen_4 ? mode_on_4 : enabled_4;
            acc_5 <= payload_4 ? low_rest : 9'd0;

            // Cn is at most 64 and P at least 294, so a word never carries two data bytes.
            has_byte_5 <= payload_4 & (high_is_data_4 | low_is_data);
            byte_5 <= high_is_data_4 ? data_4[15:8] : data_4[7:0];

            wr_ptr_5 <= wr_ptr_4;
            cn_5 <= (overhead_4 & overhead_ok_4) ? received_cn_4[6:0] : cn_4;
            alarm_5 <= overhead_4 ? ~overhead_ok_4 & enabled_4 : alarm_4;
            rd_ptr_5 <= rd_ptr_4;
            blocked_5 <= blocked_4;
            overhead_bad_5 <= overhead_4 & ~config_4 & ~overhead_ok_4 & enabled_4;

            // A phase names a start among the data bytes that follow, and the count runs on
            // until that byte is written.
            named_valid_5 <= phase_taken_4 | named_valid_4;
            named_address_5 <= phase_taken_4 ? wr_ptr_4 + phase_4[6:0] - 7'd1 : named_address_4;
            count_valid_5 <= count_valid_4;
            count_5 <= count_4;
            count_less_5 <= count_less_4;
            frame_last_5 <= frame_last_4;
            start_here_5 <= start_here_4;
            named_here_5 <= named_here_4;
            lost_5 <= lost_4;
            config_overhead_5 <= overhead_4 & config_4;
            config_count_5 <= received_cn_4;
            config_ok_5 <= crc_usable_4 & (received_cn_4 <= PACKET_LIMIT);
        end

    // Stage 6: store write and row write-back
    wire       store_full_5 = ((wr_ptr_5 - rd_ptr_5) > 7'd63);
    wire       write_wanted_5 = has_byte_5 & enabled_5 & ~blocked_5;
    wire       overflow_5 = write_wanted_5 & store_full_5;
    wire       write_5 = write_wanted_5 & ~store_full_5;
    wire [1:0] lane_5 = wr_ptr_5[2:1];

    // Starts and the count after this word. A store overflow loses bytes, so both wait for the
    // next phase.
    wire       start_write_5 = write_5 & start_here_5;
    wire       named_valid_next_5 = named_valid_5 & ~(write_5 & named_here_5) & ~overflow_5;
    wire       count_valid_next_5 = (count_valid_5 | start_write_5) & ~overflow_5;
    wire [7:0] count_next_5 = start_write_5 ? frame_last_5 : write_5 ? count_less_5 : count_5;

    reg                 write_6;
    reg                 write_odd_6;
    reg [8:0]           write_address_6;
    reg [7:0]           write_byte_6;
    reg [1:0]           write_lane_6;
    reg [NCH-1:0]       row_select_6;
    reg [ROW_BITS-1:0]  row_6;
    reg [5:0]           channel_6;
    reg                 word0_seen_6;
    reg                 overhead_bad_6;
    reg                 overflow_6;
    reg                 start_push_6;
    reg [6:0]           start_address_6;
    reg                 lost_6;
    reg                 config_word0_6;
    reg                 config_overhead_6;
    reg                 config_payload_6;
    reg [7:0]           config_count_6;
    reg                 config_ok_6;
    reg [15:0]          data_6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_6 <= 1'b0;
            write_odd_6 <= 1'b0;
            write_address_6 <= 9'd0;
            write_byte_6 <= 8'd0;
            write_lane_6 <= 2'd0;
            row_select_6 <= {NCH{1'b0}};
            row_6 <= {ROW_BITS{1'b0}};
            channel_6 <= 6'd0;
            word0_seen_6 <= 1'b0;
            overhead_bad_6 <= 1'b0;
            overflow_6 <= 1'b0;
            start_push_6 <= 1'b0;
            start_address_6 <= 7'd0;
            lost_6 <= 1'b0;
            config_word0_6 <= 1'b0;
            config_overhead_6 <= 1'b0;
            config_payload_6 <= 1'b0;
            config_count_6 <= 8'd0;
            config_ok_6 <= 1'b0;
            data_6 <= 16'd0;
        end else if (advance) begin
            write_6 <= word_valid_5 & ~config_5 & write_5;
            write_odd_6 <= wr_ptr_5[0];
            write_address_6 <= {slot_5[5:0], wr_ptr_5[5:3]};
            write_byte_6 <= byte_5;
            write_lane_6 <= lane_5;
            for (row_index = 0; row_index < NCH; row_index = row_index + 1)
                row_select_6[row_index] <= word_valid_5 & ~config_5 & (slot_5 == row_index[6:0]);
            row_6 <= {named_valid_next_5, named_address_5, count_valid_next_5, count_next_5,
                      word0_5, enabled_5, acc_5, write_5 ? wr_ptr_5 + 7'd1 : wr_ptr_5, cn_5, alarm_5};
            channel_6 <= slot_5[5:0];
            word0_seen_6 <= word0_seen_5;
            overhead_bad_6 <= word_valid_5 & overhead_bad_5;
            overflow_6 <= word_valid_5 & ~config_5 & overflow_5;
            start_push_6 <= word_valid_5 & ~config_5 & start_write_5;
            start_address_6 <= wr_ptr_5;
            lost_6 <= lost_5;
            config_word0_6 <= word_valid_5 & config_5 & word0_seen_5;
            config_overhead_6 <= word_valid_5 & config_overhead_5;
            config_payload_6 <= word_valid_5 & config_5 & payload_5;
            config_count_6 <= config_count_5;
            config_ok_6 <= config_ok_5;
            data_6 <= data_5;
        end

    // A write is held while the pacer reads the same word: its men rises one cycle ahead of ren,
    // so the read it announces is the one that would meet this write at the SRAM.
    wire read_collision = write_odd_6 ? (odd_read_active & (odd_read_addr == write_address_6))
                                      : (even_read_active & (even_read_addr == write_address_6));

    assign advance = ~(write_6 & read_collision);

    // Store port A
    reg [8:0]  store_address;
    reg [31:0] store_data;
    reg [31:0] store_mask;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            even_men <= 1'b0;
            even_wen <= 1'b0;
            odd_men <= 1'b0;
            odd_wen <= 1'b0;
            store_address <= 9'd0;
            store_data <= 32'd0;
            store_mask <= 32'd0;
        end else begin
            even_men <= advance & write_6 & ~write_odd_6;
            even_wen <= advance & write_6 & ~write_odd_6;
            odd_men <= advance & write_6 & write_odd_6;
            odd_wen <= advance & write_6 & write_odd_6;
            store_address <= write_address_6;
            store_data <= {4{write_byte_6}};
            store_mask <= {{8{write_lane_6 == 2'd3}}, {8{write_lane_6 == 2'd2}},
                           {8{write_lane_6 == 2'd1}}, {8{write_lane_6 == 2'd0}}};
        end

    assign even_addr = store_address;
    assign even_din = store_data;
    assign even_bm = store_mask;
    assign odd_addr = store_address;
    assign odd_din = store_data;
    assign odd_bm = store_mask;

    // Channel rows
    genvar channel;

    generate
        for (channel = 0; channel < NCH; channel = channel + 1) begin : channel_rows
            wire row_write = advance & row_select_6[channel];

            wire row_clock;

            clock_gate row_clock_gate (
                .clk     (clk),
                .enable  (row_write),
                .scan_en (scan_en),
                .gclk    (row_clock)
            );

            reg [ROW_BITS-1:0] row;

            always @(posedge row_clock or negedge rst_n)
                if (!rst_n)
                    row <= {ROW_BITS{1'b0}};
                else
                    row <= row_6;

            assign rows[channel*ROW_BITS +: ROW_BITS] = row;

            // Starts of the bytes in the store, three deep in write order, the pacer watching the
            // first. A 64-byte store holds at most three T1 starts. A start that finds all three
            // entries in use, which only phases off the count can bring, replaces the third.
            wire start_push = row_write & start_push_6;
            wire start_pop = start_taken[channel];
            wire start_drop = row_write & overflow_6;

            wire start_clock;

            clock_gate start_clock_gate (
                .clk     (clk),
                .enable  (start_push | start_pop | start_drop),
                .scan_en (scan_en),
                .gclk    (start_clock)
            );

            reg       first_valid;
            reg [6:0] first_address;
            reg       second_valid;
            reg [6:0] second_address;
            reg       third_valid;
            reg [6:0] third_address;

            wire       first_kept = start_pop ? second_valid : first_valid;
            wire       second_kept = start_pop ? third_valid : second_valid;
            wire       third_kept = ~start_pop & third_valid;

            always @(posedge start_clock or negedge rst_n)
                if (!rst_n) begin
                    first_valid <= 1'b0;
                    first_address <= 7'd0;
                    second_valid <= 1'b0;
                    second_address <= 7'd0;
                    third_valid <= 1'b0;
                    third_address <= 7'd0;
                end else if (start_drop) begin
                    first_valid <= 1'b0;
                    second_valid <= 1'b0;
                    third_valid <= 1'b0;
                end else begin
                    first_valid <= first_kept | start_push;
                    second_valid <= second_kept | (start_push & first_kept);
                    third_valid <= third_kept | (start_push & second_kept);

                    if (start_push & ~first_kept)
                        first_address <= start_address_6;
                    else if (start_pop)
                        first_address <= second_address;

                    if (start_push & first_kept & ~second_kept)
                        second_address <= start_address_6;
                    else if (start_pop)
                        second_address <= third_address;

                    if (start_push & second_kept)
                        third_address <= start_address_6;
                end

            // The count and the named start of a channel are dropped after a line gap or a mode
            // change, at the channel's next row read. Only words read with the flag set clear it.
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    count_lost[channel] <= 1'b1;
                else if (hunt | (restart_valid & (restart_channel == channel)))
                    count_lost[channel] <= 1'b1;
                else if (row_write & lost_6)
                    count_lost[channel] <= 1'b0;

            // Overflow flush handshake
            wire flush_hit = flush_valid & (flush_channel == channel);

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    flush_pending[channel] <= 1'b0;
                    resume_wait[channel] <= 1'b0;
                end else begin
                    if (row_write & overflow_6)
                        flush_pending[channel] <= 1'b1;
                    else if (flush_hit)
                        flush_pending[channel] <= 1'b0;

                    if (flush_hit)
                        resume_wait[channel] <= 1'b1;
                    else if (row_write & word0_seen_6)
                        resume_wait[channel] <= 1'b0;
                end

            // Outputs
            assign wr_ptr[channel*7 +: 7] = row[14:8];
            assign received_cn[channel*8 +: 8] = {1'b0, row[7:1]};
            assign overhead_alarm[channel] = row[0] & row[24];
            assign next_start[channel*8 +: 8] = {first_valid, first_address};
        end
    endgenerate

    assign flush_request = flush_pending;

    // Configuration slot
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            config_word0 <= 16'd0;
        else if (advance & config_word0_6)
            config_word0 <= data_6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cfg_start <= 1'b0;
            cfg_count <= 8'd0;
            cfg_ok <= 1'b0;
            cfg_valid <= 1'b0;
            cfg_word <= 16'd0;
        end else begin
            cfg_start <= advance & config_overhead_6;
            cfg_valid <= advance & config_payload_6;
            cfg_word <= data_6;
            if (advance & config_overhead_6) begin
                cfg_count <= config_count_6;
                cfg_ok <= config_ok_6;
            end
        end

    // Events
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            overhead_event <= 1'b0;
            overhead_event_channel <= 6'd0;
            store_event <= 1'b0;
            store_event_channel <= 6'd0;
        end else begin
            overhead_event <= advance & overhead_bad_6;
            overhead_event_channel <= channel_6;
            store_event <= advance & overflow_6;
            store_event_channel <= channel_6;
        end

endmodule
