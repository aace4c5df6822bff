// Egress pacer: walks the tributary slot round and puts one entry per channel slot into the FIFO
// to trib_tx, holding back while the FIFO is full enough so that the round follows trib_clk.
// Each channel has an NCO whose rate is the received Cn, smoothed, plus a term on the egress fill
// against its set point of 32. An NCO overflow sends the byte at rd_ptr. Sync goes on the byte
// that the deframer's next start names.

module pacer #(
    parameter NCH = 63
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             restart,

    input  wire [2*NCH-1:0] mode,
    input  wire             restart_valid,
    input  wire [5:0]       restart_channel,

    input  wire [7*NCH-1:0] wr_ptr,
    input  wire [8*NCH-1:0] received_cn,
    input  wire [8*NCH-1:0] next_start,
    output reg  [NCH-1:0]   start_taken,
    output wire [7*NCH-1:0] rd_ptr,
    input  wire [NCH-1:0]   flush_request,
    output reg              flush_valid,
    output reg  [5:0]       flush_channel,

    output reg              even_men,
    output reg              even_ren,
    output reg  [8:0]       even_addr,
    input  wire [31:0]      even_dout,
    output reg              odd_men,
    output reg              odd_ren,
    output reg  [8:0]       odd_addr,
    input  wire [31:0]      odd_dout,

    output reg              sram_men,
    output reg              sram_wen,
    output reg              sram_ren,
    output reg  [5:0]       sram_addr,
    output reg  [63:0]      sram_din,
    output wire [63:0]      sram_bm,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [63:0]      sram_dout,

    input  wire             init_active,
    input  wire [7:0]       init_address,
    // verilator lint_on UNUSEDSIGNAL

    output reg              ttx_push,
    output reg  [16:0]      ttx_entry,
    input  wire [4:0]       ttx_level,
    input  wire             ttx_full,

    output reg              store_event,
    output reg  [5:0]       store_event_channel,
    output wire [NCH-1:0]   store_alarm
);

    localparam SLOTS = NCH + 1;
    localparam [5:0] LAST_CHANNEL = NCH[5:0] - 6'd1;

    // NCO units: 65536 is one byte per slot round. A round repeats 2430/SLOTS times per 125 us,
    // so Cn bytes per frame is Cn * 65536 * SLOTS / 2430 a round (1726 per unit of Cn at NCH 63).
    localparam integer RATE_SCALE_VALUE = (65536 * SLOTS + 1215) / 2430;
    localparam [10:0] RATE_SCALE = RATE_SCALE_VALUE[10:0];

    // Gains: the rate estimate moves 1/32 of the way to the new Cn every round (about one frame),
    // and each byte of fill error adds 128 units, so a fill offset decays over 512 rounds (1.7 ms).
    localparam RATE_SHIFT = 5;
    localparam FILL_GAIN_SHIFT = 7;
    localparam [6:0] SET_POINT = 7'd32;
    localparam [7:0] CN_LIMIT = 8'd64;
    localparam [5:0] LEVEL_LIMIT = 6'd12;

    // Pacing word fields
    localparam PHASE_LSB = 0;
    localparam RATE_LSB = 16;
    localparam RUNNING_BIT = 38;

    assign sram_bm = {64{1'b1}};

    // Slots are launched on a four-cycle grid. The state read of a slot and the write of the slot
    // before it then fall in different cycles, and egress store reads never overlap.
    reg [1:0] grid;
    reg [5:0] channel_next;
    reg [2:0] in_flight;

    wire [5:0] queued = {1'b0, ttx_level} + {3'b000, in_flight};
    wire       launch = (grid == 2'd0) & ~restart & ~init_active & ~ttx_full & (queued < LEVEL_LIMIT);
    wire       pushed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            grid <= 2'd0;
            channel_next <= 6'd0;
            in_flight <= 3'd0;
        end else begin
            grid <= grid + 2'd1;

            if (restart)
                channel_next <= 6'd0;
            else if (launch)
                channel_next <= (channel_next == LAST_CHANNEL) ? 6'd0 : channel_next + 6'd1;

            if (restart)
                in_flight <= 3'd0;
            else
                in_flight <= in_flight + {2'b00, launch} - {2'b00, pushed};
        end

    // Stage 1: state read launched
    reg           valid_1;
    reg [5:0]     channel_1;
    reg [NCH-1:0] select_1;

    integer channel_index;
    integer select_index;
    integer taken_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_1 <= 1'b0;
            channel_1 <= 6'd0;
            select_1 <= {NCH{1'b0}};
        end else begin
            valid_1 <= launch;
            channel_1 <= channel_next;
            for (select_index = 0; select_index < NCH; select_index = select_index + 1)
                select_1[select_index] <= launch & (channel_next == select_index[5:0]);
        end

    // Per-channel flags and rows
    reg  [NCH-1:0] restart_pending;
    wire [8*NCH-1:0] rows;

    // Stage 2: channel inputs
    reg       valid_2;
    reg [5:0] channel_2;
    reg [6:0] wr_ptr_2;
    reg [6:0] rd_ptr_2;
    reg [7:0] cn_2;
    reg [7:0] next_start_2;
    reg [1:0] mode_2;
    reg       flush_2;
    reg       restart_2;
    reg       alarm_2;

    // Channel inputs, read through an AND-OR tree on the one-hot select
    reg [7:0] row_1;
    reg [6:0] wr_ptr_1;
    reg [7:0] cn_1;
    reg [7:0] next_start_1;
    reg [1:0] mode_1;

    always @(*) begin
        row_1 = 8'd0;
        wr_ptr_1 = 7'd0;
        cn_1 = 8'd0;
        next_start_1 = 8'd0;
        mode_1 = 2'd0;
        for (channel_index = 0; channel_index < NCH; channel_index = channel_index + 1) begin
            row_1 = row_1 | (rows[channel_index*8 +: 8] & {8{select_1[channel_index]}});
            wr_ptr_1 = wr_ptr_1 | (wr_ptr[channel_index*7 +: 7] & {7{select_1[channel_index]}});
            cn_1 = cn_1 | (received_cn[channel_index*8 +: 8] & {8{select_1[channel_index]}});
            next_start_1 = next_start_1 | (next_start[channel_index*8 +: 8] & {8{select_1[channel_index]}});
            mode_1 = mode_1 | (mode[channel_index*2 +: 2] & {2{select_1[channel_index]}});
        end
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_2 <= 1'b0;
            channel_2 <= 6'd0;
            wr_ptr_2 <= 7'd0;
            rd_ptr_2 <= 7'd0;
            cn_2 <= 8'd0;
            next_start_2 <= 8'd0;
            mode_2 <= 2'd0;
            flush_2 <= 1'b0;
            restart_2 <= 1'b0;
            alarm_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1 & ~restart;
            channel_2 <= channel_1;
            wr_ptr_2 <= wr_ptr_1;
            rd_ptr_2 <= row_1[7:1];
            cn_2 <= cn_1;
            next_start_2 <= next_start_1;
            mode_2 <= mode_1;
            flush_2 <= |(select_1 & flush_request);
            restart_2 <= |(select_1 & restart_pending);
            alarm_2 <= row_1[0];
        end

    // Stage 3: state word, fill and rate target
    wire [6:0]  cn_clamped_2 = (cn_2 > CN_LIMIT) ? CN_LIMIT[6:0] : cn_2[6:0];
    wire [16:0] target_2 = cn_clamped_2 * RATE_SCALE;

    reg [38:0] state_3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            state_3 <= 39'd0;
        else
            state_3 <= sram_dout[38:0];

    reg        valid_3;
    reg [5:0]  channel_3;
    reg [6:0]  wr_ptr_3;
    reg [6:0]  rd_ptr_3;
    reg [6:0]  fill_3;
    reg [16:0] target_3;
    reg [7:0]  next_start_3;
    reg [1:0]  mode_3;
    reg        flush_3;
    reg        restart_3;
    reg        alarm_3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_3 <= 1'b0;
            channel_3 <= 6'd0;
            wr_ptr_3 <= 7'd0;
            rd_ptr_3 <= 7'd0;
            fill_3 <= 7'd0;
            target_3 <= 17'd0;
            next_start_3 <= 8'd0;
            mode_3 <= 2'd0;
            flush_3 <= 1'b0;
            restart_3 <= 1'b0;
            alarm_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2 & ~restart;
            channel_3 <= channel_2;
            wr_ptr_3 <= wr_ptr_2;
            rd_ptr_3 <= rd_ptr_2;
            fill_3 <= wr_ptr_2 - rd_ptr_2;
            target_3 <= target_2;
            next_start_3 <= next_start_2;
            mode_3 <= mode_2;
            flush_3 <= flush_2;
            restart_3 <= restart_2;
            alarm_3 <= alarm_2;
        end

    // Stage 4: rate estimate and NCO increment. A restarted channel reads as the all-zero word,
    // which is the refill state. Phase and rate need no clearing for it because a channel that is
    // not running takes neither. The increment uses the rate estimate from the channel's last
    // round, one round late, which the filter does not notice.
    wire [15:0] phase_3 = state_3[PHASE_LSB +: 16];
    wire [21:0] rate_3 = state_3[RATE_LSB +: 22];
    wire        running_3 = ~restart_3 & state_3[RUNNING_BIT];
    wire [21:0] rate_tracked_3 = rate_3 + {5'd0, target_3} - {5'd0, rate_3[21:RATE_SHIFT]};
    wire [7:0]  fill_error_3 = {1'b0, fill_3} - {1'b0, SET_POINT};

    wire signed [18:0] increment_raw_3 = $signed({2'b00, rate_3[21:RATE_SHIFT]})
                                       + ($signed({{11{fill_error_3[7]}}, fill_error_3}) <<< FILL_GAIN_SHIFT);
    wire        increment_negative_3 = increment_raw_3[18];
    wire        increment_full_3 = ~increment_negative_3 & (increment_raw_3[17:16] != 2'b00);

    reg        valid_4;
    reg [5:0]  channel_4;
    reg [6:0]  wr_ptr_4;
    reg [6:0]  rd_ptr_4;
    reg [21:0] rate_4;
    reg [15:0] phase_4;
    reg [16:0] increment_4;
    reg        running_4;
    reg        fill_ready_4;
    reg        fill_empty_4;
    reg        start_hit_4;
    reg        mode_on_4;
    reg        flush_4;
    reg        restart_4;
    reg        alarm_4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_4 <= 1'b0;
            channel_4 <= 6'd0;
            wr_ptr_4 <= 7'd0;
            rd_ptr_4 <= 7'd0;
            rate_4 <= 22'd0;
            phase_4 <= 16'd0;
            increment_4 <= 17'd0;
            running_4 <= 1'b0;
            fill_ready_4 <= 1'b0;
            fill_empty_4 <= 1'b0;
            start_hit_4 <= 1'b0;
            mode_on_4 <= 1'b0;
            flush_4 <= 1'b0;
            restart_4 <= 1'b0;
            alarm_4 <= 1'b0;
        end else begin
            valid_4 <= valid_3 & ~restart;
            channel_4 <= channel_3;
            wr_ptr_4 <= wr_ptr_3;
            rd_ptr_4 <= rd_ptr_3;
            rate_4 <= running_3 ? rate_tracked_3 : {target_3, 5'd0};
            phase_4 <= phase_3;
            if (increment_negative_3)
                increment_4 <= 17'd0;
            else if (increment_full_3)
                increment_4 <= 17'h10000;
            else
                increment_4 <= {1'b0, increment_raw_3[15:0]};
            running_4 <= running_3;
            fill_ready_4 <= (fill_3 >= SET_POINT);
            fill_empty_4 <= (fill_3 == 7'd0);
            start_hit_4 <= next_start_3[7] & (next_start_3[6:0] == rd_ptr_3);
            mode_on_4 <= (mode_3 != 2'd0);
            flush_4 <= flush_3;
            restart_4 <= restart_3;
            alarm_4 <= alarm_3;
        end

    // Stage 5: NCO phase sum, its carry is the byte due
    reg        valid_5;
    reg [5:0]  channel_5;
    reg [6:0]  wr_ptr_5;
    reg [6:0]  rd_ptr_5;
    reg [21:0] rate_5;
    reg [16:0] phase_sum_5;
    reg        running_5;
    reg        fill_ready_5;
    reg        fill_empty_5;
    reg        start_hit_5;
    reg        mode_on_5;
    reg        flush_5;
    reg        restart_5;
    reg        alarm_5;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_5 <= 1'b0;
            channel_5 <= 6'd0;
            wr_ptr_5 <= 7'd0;
            rd_ptr_5 <= 7'd0;
            rate_5 <= 22'd0;
            phase_sum_5 <= 17'd0;
            running_5 <= 1'b0;
            fill_ready_5 <= 1'b0;
            fill_empty_5 <= 1'b0;
            start_hit_5 <= 1'b0;
            mode_on_5 <= 1'b0;
            flush_5 <= 1'b0;
            restart_5 <= 1'b0;
            alarm_5 <= 1'b0;
        end else begin
            valid_5 <= valid_4 & ~restart;
            channel_5 <= channel_4;
            wr_ptr_5 <= wr_ptr_4;
            rd_ptr_5 <= rd_ptr_4;
            rate_5 <= rate_4;
            phase_sum_5 <= {1'b0, phase_4} + increment_4;
            running_5 <= running_4;
            fill_ready_5 <= fill_ready_4;
            fill_empty_5 <= fill_empty_4;
            start_hit_5 <= start_hit_4;
            mode_on_5 <= mode_on_4;
            flush_5 <= flush_4;
            restart_5 <= restart_4;
            alarm_5 <= alarm_4;
        end

    // Stage 6: byte decision, state write, store read announce
    wire flushing_5 = flush_5;
    wire off_5 = ~flush_5 & ~mode_on_5;
    wire waiting_5 = ~flush_5 & mode_on_5 & ~running_5;
    wire pacing_5 = ~flush_5 & mode_on_5 & running_5;
    wire byte_due_5 = pacing_5 & phase_sum_5[16];
    wire send_5 = byte_due_5 & ~fill_empty_5;
    wire underrun_5 = byte_due_5 & fill_empty_5;
    wire sync_5 = send_5 & start_hit_5;
    wire started_5 = waiting_5 & fill_ready_5;

    reg [15:0] phase_next_5;
    reg        running_next_5;
    reg        alarm_next_5;
    reg [6:0]  rd_ptr_next_5;

    always @(*) begin
        phase_next_5 = pacing_5 ? phase_sum_5[15:0] : 16'd0;
        running_next_5 = (pacing_5 & ~underrun_5) | started_5;

        if (flushing_5 | underrun_5)
            alarm_next_5 = 1'b1;
        else if (off_5 | restart_5 | started_5)
            alarm_next_5 = 1'b0;
        else
            alarm_next_5 = alarm_5;

        // rd_ptr moves two cycles before its byte is read from the store. The deframer cannot
        // overwrite that byte first, since its writes reach the SRAM five cycles after it samples rd_ptr.
        if (flushing_5 | off_5)
            rd_ptr_next_5 = wr_ptr_5;
        else if (send_5)
            rd_ptr_next_5 = rd_ptr_5 + 7'd1;
        else
            rd_ptr_next_5 = rd_ptr_5;
    end

    wire [38:0] state_next_5 = {running_next_5, rate_5, phase_next_5};
    wire        take_start_5 = sync_5 | flushing_5 | off_5;
    wire [8:0]  store_word_5 = {channel_5, rd_ptr_5[5:3]};

    // Pacing state port
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sram_men <= 1'b0;
            sram_wen <= 1'b0;
            sram_ren <= 1'b0;
            sram_addr <= 6'd0;
            sram_din <= 64'd0;
        end else if (init_active) begin
            sram_men <= 1'b1;
            sram_wen <= 1'b1;
            sram_ren <= 1'b0;
            sram_addr <= init_address[5:0];
            sram_din <= 64'd0;
        end else begin
            sram_men <= launch | (valid_5 & ~restart);
            sram_wen <= valid_5 & ~restart;
            sram_ren <= launch;
            sram_addr <= launch ? channel_next : channel_5;
            sram_din <= {25'd0, state_next_5};
        end

    // Store port B: men one cycle ahead of ren, so the deframer sees each read coming
    reg       send_6;
    reg       odd_6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            even_men <= 1'b0;
            even_ren <= 1'b0;
            even_addr <= 9'd0;
            odd_men <= 1'b0;
            odd_ren <= 1'b0;
            odd_addr <= 9'd0;
        end else begin
            even_men <= (valid_5 & send_5 & ~rd_ptr_5[0]) | (send_6 & ~odd_6);
            even_ren <= send_6 & ~odd_6;
            odd_men <= (valid_5 & send_5 & rd_ptr_5[0]) | (send_6 & odd_6);
            odd_ren <= send_6 & odd_6;
            if (valid_5 & send_5 & ~rd_ptr_5[0])
                even_addr <= store_word_5;
            if (valid_5 & send_5 & rd_ptr_5[0])
                odd_addr <= store_word_5;
        end

    // Channel rows: rd_ptr and the store alarm
    genvar channel;

    generate
        for (channel = 0; channel < NCH; channel = channel + 1) begin : channel_rows
            wire row_write = valid_5 & (channel_5 == channel);

            wire row_clock;

            clock_gate row_clock_gate (
                .clk     (clk),
                .enable  (row_write),
                .scan_en (scan_en),
                .gclk    (row_clock)
            );

            reg [7:0] row;

            always @(posedge row_clock or negedge rst_n)
                if (!rst_n)
                    row <= 8'd0;
                else
                    row <= {rd_ptr_next_5, alarm_next_5};

            assign rows[channel*8 +: 8] = row;
            assign rd_ptr[channel*7 +: 7] = row[7:1];
            assign store_alarm[channel] = row[0];

            // Restart requests wait for the channel's next slot, which writes the zero word
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    restart_pending[channel] <= 1'b1;
                else if (restart | (restart_valid & (restart_channel == channel)))
                    restart_pending[channel] <= 1'b1;
                else if (select_1[channel])
                    restart_pending[channel] <= 1'b0;
        end
    endgenerate

    // Handshakes and events
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            start_taken <= {NCH{1'b0}};
            flush_valid <= 1'b0;
            flush_channel <= 6'd0;
            store_event <= 1'b0;
            store_event_channel <= 6'd0;
        end else begin
            for (taken_index = 0; taken_index < NCH; taken_index = taken_index + 1)
                start_taken[taken_index] <= valid_5 & take_start_5 & (channel_5 == taken_index[5:0]);
            flush_valid <= valid_5 & flushing_5;
            flush_channel <= channel_5;
            store_event <= valid_5 & underrun_5;
            store_event_channel <= channel_5;
        end

    // Entry pipeline, timed to the store read
    reg       valid_6;
    reg [6:0] slot_6;
    reg       sync_6;
    reg [1:0] lane_6;
    reg       valid_7;
    reg [6:0] slot_7;
    reg       send_7;
    reg       sync_7;
    reg [1:0] lane_7;
    reg       odd_7;
    reg       valid_8;
    reg [6:0] slot_8;
    reg       send_8;
    reg       sync_8;
    reg [1:0] lane_8;
    reg       odd_8;
    reg       valid_9;
    reg [6:0] slot_9;
    reg       send_9;
    reg       sync_9;
    reg [1:0] lane_9;
    reg       odd_9;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_6 <= 1'b0;
            slot_6 <= 7'd0;
            send_6 <= 1'b0;
            sync_6 <= 1'b0;
            lane_6 <= 2'd0;
            odd_6 <= 1'b0;
            valid_7 <= 1'b0;
            slot_7 <= 7'd0;
            send_7 <= 1'b0;
            sync_7 <= 1'b0;
            lane_7 <= 2'd0;
            odd_7 <= 1'b0;
            valid_8 <= 1'b0;
            slot_8 <= 7'd0;
            send_8 <= 1'b0;
            sync_8 <= 1'b0;
            lane_8 <= 2'd0;
            odd_8 <= 1'b0;
            valid_9 <= 1'b0;
            slot_9 <= 7'd0;
            send_9 <= 1'b0;
            sync_9 <= 1'b0;
            lane_9 <= 2'd0;
            odd_9 <= 1'b0;
        end else begin
            valid_6 <= valid_5 & ~restart;
            slot_6 <= {1'b0, channel_5} + 7'd1;
            send_6 <= valid_5 & send_5;
            sync_6 <= sync_5;
            lane_6 <= rd_ptr_5[2:1];
            odd_6 <= rd_ptr_5[0];
            valid_7 <= valid_6 & ~restart;
            slot_7 <= slot_6;
            send_7 <= send_6;
            sync_7 <= sync_6;
            lane_7 <= lane_6;
            odd_7 <= odd_6;
            valid_8 <= valid_7 & ~restart;
            slot_8 <= slot_7;
            send_8 <= send_7;
            sync_8 <= sync_7;
            lane_8 <= lane_7;
            odd_8 <= odd_7;
            valid_9 <= valid_8 & ~restart;
            slot_9 <= slot_8;
            send_9 <= send_8;
            sync_9 <= sync_8;
            lane_9 <= lane_8;
            odd_9 <= odd_8;
        end

    // Store read data, taken at the pins
    reg [31:0] even_capture;
    reg [31:0] odd_capture;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            even_capture <= 32'd0;
            odd_capture <= 32'd0;
        end else begin
            even_capture <= even_dout;
            odd_capture <= odd_dout;
        end

    wire [31:0] store_capture = odd_9 ? odd_capture : even_capture;
    wire [7:0]  store_byte = store_capture[lane_9*8 +: 8];

    // Entry to the tributary egress FIFO
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ttx_push <= 1'b0;
            ttx_entry <= 17'd0;
        end else begin
            ttx_push <= valid_9 & ~restart;
            ttx_entry <= {slot_9, send_9, send_9 & sync_9, send_9 ? store_byte : 8'd0};
        end

    assign pushed = ttx_push;

endmodule
