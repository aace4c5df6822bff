// Configuration port on slot NCH of the line stream.
// Request packets are assembled from the deframer's slot words and checked against their CRC,
// then a small executor reads or writes one register, or a counter through error_counters,
// and queues the response. At each frame's sweep the positioner learns how many responses
// leave in this frame and then pops them two bytes at a time, followed by zero words.
// A write to CONTROL arms a soft-reset pulse that starts a fixed time after the frame carrying
// its own response has begun to leave, so that whole frame is on the line before the line resets.

module config_port #(
    parameter NCH = 63
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             cfg_start,
    input  wire [7:0]       cfg_count,
    input  wire             cfg_ok,
    input  wire             cfg_valid,
    input  wire [15:0]      cfg_word,

    input  wire             cfg_frame_start,
    output reg  [5:0]       cfg_tx_count,
    output reg  [15:0]      cfg_tx_word,
    input  wire             cfg_tx_pop,

    output reg  [2*NCH-1:0] mode_request,

    input  wire [NCH-1:0]   loss_alarm,
    input  wire [NCH-1:0]   ingress_overflow_alarm,
    input  wire [NCH-1:0]   egress_store_alarm,
    input  wire [NCH-1:0]   overhead_alarm,

    input  wire             init_done,
    input  wire             line_aligned,
    input  wire             tx_running,

    input  wire             tx_underrun,
    input  wire             dropped_byte,
    input  wire             dropped_word,
    input  wire             sof_error,

    output reg              counter_request,
    output reg  [7:0]       counter_address,
    input  wire             counter_ack,
    input  wire [31:0]      counter_data,

    output reg              line_soft_reset,
    output reg              trib_soft_reset
);

    // Packets per configuration slot: K = min(37, floor(P / 8)) at this channel count
    localparam CONTAINER_WORDS = 9720 / (NCH + 1);
    localparam PAYLOAD_BYTES = 2 * (CONTAINER_WORDS - 2);
    localparam PACKETS = (PAYLOAD_BYTES / 8 < 37) ? PAYLOAD_BYTES / 8 : 37;
    localparam [7:0] PACKET_LIMIT = PACKETS[7:0];
    localparam [5:0] FRAME_LIMIT = PACKETS[5:0];
    localparam COUNTERS = 4 * NCH;
    localparam [8:0] CHANNEL_LIMIT = NCH[8:0];
    localparam [8:0] COUNTER_LIMIT = COUNTERS[8:0];

    localparam [31:0] CHIP_ID_VALUE = 32'h4C4D_0001;
    localparam QUEUE_DEPTH = 16;

    // Response codes as kept in the queue
    localparam [1:0] RESPONSE_WRITE = 2'd1;
    localparam [1:0] RESPONSE_READ  = 2'd2;
    localparam [1:0] RESPONSE_ERROR = 2'd3;

    // Packet assembly
    reg  [7:0]  packets_left;
    reg  [1:0]  packet_word;
    reg  [7:0]  packet_crc;
    reg  [7:0]  packet_opcode;
    reg  [15:0] packet_address;
    reg  [31:0] packet_data;
    reg         packet_ready;
    reg         packet_error;
    wire [7:0]  packet_crc_high;
    wire [7:0]  packet_crc_word;

    crc8_byte packet_crc_first (
        .crc_in  (packet_crc),
        .data    (cfg_word[15:8]),
        .crc_out (packet_crc_high)
    );

    crc8_byte packet_crc_second (
        .crc_in  (packet_crc_high),
        .data    (cfg_word[7:0]),
        .crc_out (packet_crc_word)
    );

    wire slot_rejected = !cfg_ok || (cfg_count > PACKET_LIMIT);
    wire word_taken = cfg_valid && !cfg_start && (packets_left != 8'd0);
    wire packet_complete = word_taken && (packet_word == 2'd3);
    wire packet_crc_good = (packet_crc_high == cfg_word[7:0]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            packets_left <= 8'd0;
            packet_word <= 2'd0;
            packet_crc <= 8'hFF;
            packet_opcode <= 8'd0;
            packet_address <= 16'd0;
            packet_data <= 32'd0;
            packet_ready <= 1'b0;
            packet_error <= 1'b0;
        end else begin
            packet_ready <= packet_complete && packet_crc_good && (packet_opcode != 8'd0);
            packet_error <= (cfg_start && slot_rejected) || (packet_complete && !packet_crc_good);

            if (cfg_start) begin
                packets_left <= slot_rejected ? 8'd0 : cfg_count;
                packet_word <= 2'd0;
                packet_crc <= 8'hFF;
            end else if (word_taken) begin
                packet_word <= packet_word + 2'd1;
                packet_crc <= packet_crc_word;
                case (packet_word)
                    2'd0: begin
                        packet_opcode <= cfg_word[15:8];
                        packet_address[15:8] <= cfg_word[7:0];
                    end
                    2'd1: begin
                        packet_address[7:0] <= cfg_word[15:8];
                        packet_data[31:24] <= cfg_word[7:0];
                    end
                    2'd2: begin
                        packet_data[23:8] <= cfg_word;
                    end
                    default: begin
                        packet_data[7:0] <= cfg_word[15:8];
                        packets_left <= packets_left - 8'd1;
                        packet_crc <= 8'hFF;
                    end
                endcase
            end
        end

    // Response queue occupancy
    reg  [3:0] queue_head;
    reg  [3:0] queue_tail;
    reg  [4:0] queue_count;
    wire       queue_full = (queue_count == QUEUE_DEPTH);
    wire       queue_push;
    wire       queue_pop;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            queue_count <= 5'd0;
        else if (queue_push && !queue_pop)
            queue_count <= queue_count + 5'd1;
        else if (queue_pop && !queue_push)
            queue_count <= queue_count - 5'd1;

    // Executor
    localparam [2:0] EXEC_IDLE   = 3'd0;
    localparam [2:0] EXEC_DECODE = 3'd1;
    localparam [2:0] EXEC_ACCESS = 3'd2;
    localparam [2:0] EXEC_WAIT   = 3'd3;
    localparam [2:0] EXEC_PUSH   = 3'd4;

    reg  [2:0]  exec_state;
    reg  [7:0]  exec_opcode;
    reg  [15:0] exec_address;
    reg  [31:0] exec_data;
    reg  [1:0]  response_code;
    reg  [31:0] response_data;
    reg  [1:0]  response_reset;
    reg         packet_drop;

    wire request_taken = packet_ready && (exec_state == EXEC_IDLE) && !queue_full;

    assign queue_push = (exec_state == EXEC_PUSH);

    // Address decode, registered in EXEC_DECODE
    reg is_read;
    reg is_write;
    reg hit_chip_id;
    reg hit_nch;
    reg hit_control;
    reg hit_status;
    reg hit_local_counter;
    reg hit_mode;
    reg hit_alarm;
    reg hit_error_counter;

    wire [7:0] address_low = exec_address[7:0];
    wire [5:0] channel_index = exec_address[5:0];
    wire [2:0] local_index = exec_address[2:0] - 3'd4;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            is_read <= 1'b0;
            is_write <= 1'b0;
            hit_chip_id <= 1'b0;
            hit_nch <= 1'b0;
            hit_control <= 1'b0;
            hit_status <= 1'b0;
            hit_local_counter <= 1'b0;
            hit_mode <= 1'b0;
            hit_alarm <= 1'b0;
            hit_error_counter <= 1'b0;
        end else if (exec_state == EXEC_DECODE) begin
            is_read <= (exec_opcode == 8'h02);
            is_write <= (exec_opcode == 8'h01);
            hit_chip_id <= (exec_address == 16'h0000);
            hit_nch <= (exec_address == 16'h0001);
            hit_control <= (exec_address == 16'h0002);
            hit_status <= (exec_address == 16'h0003);
            hit_local_counter <= (exec_address >= 16'h0004) && (exec_address <= 16'h0009);
            hit_mode <= (exec_address[15:8] == 8'h01) && ({1'b0, address_low} < CHANNEL_LIMIT);
            hit_alarm <= (exec_address[15:8] == 8'h02) && ({1'b0, address_low} < CHANNEL_LIMIT);
            hit_error_counter <= (exec_address[15:8] == 8'h10) && ({1'b0, address_low} < COUNTER_LIMIT);
        end

    wire readable = hit_chip_id || hit_nch || hit_control || hit_status || hit_local_counter
                    || hit_mode || hit_alarm || hit_error_counter;
    wire writable = hit_control || hit_mode;
    wire read_access = is_read && readable;
    wire write_access = is_write && writable;

    // Soft-reset bits of a CONTROL write. A bit whose pulse is already requested or running
    // is answered but not requested again.
    reg  [1:0] reset_requested;
    wire [1:0] control_write_bits = (exec_state == EXEC_ACCESS && write_access && hit_control) ? exec_data[1:0] : 2'b00;
    wire [1:0] new_reset_bits = control_write_bits & ~reset_requested;

    // Local read-and-clear counters: packet errors, packet drops, transmit underruns,
    // dropped bytes, dropped words, SOF errors
    reg  [191:0] local_counters;
    wire [5:0]   local_event = {sof_error, dropped_word, dropped_byte, tx_underrun, packet_drop, packet_error};
    wire         local_clear = (exec_state == EXEC_ACCESS) && read_access && hit_local_counter;
    wire [31:0]  local_value = local_counters[local_index*32 +: 32];

    integer counter_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            local_counters <= 192'd0;
        else
            for (counter_index = 0; counter_index < 6; counter_index = counter_index + 1)
                if (local_clear && local_index == counter_index[2:0])
                    local_counters[counter_index*32 +: 32] <= {31'd0, local_event[counter_index]};
                else if (local_event[counter_index] && local_counters[counter_index*32 +: 32] != 32'hFFFF_FFFF)
                    local_counters[counter_index*32 +: 32] <= local_counters[counter_index*32 +: 32] + 32'd1;

    // Register read data
    reg [31:0] read_value;

    always @(*) begin
        read_value = 32'd0;
        if (hit_chip_id)
            read_value = CHIP_ID_VALUE;
        if (hit_nch)
            read_value = NCH;
        if (hit_status)
            read_value = {29'd0, tx_running, line_aligned, init_done};
        if (hit_local_counter)
            read_value = local_value;
        if (hit_mode)
            read_value = {30'd0, mode_request[2*channel_index +: 2]};
        if (hit_alarm)
            read_value = {28'd0, overhead_alarm[channel_index], egress_store_alarm[channel_index],
                          ingress_overflow_alarm[channel_index], loss_alarm[channel_index]};
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            exec_state <= EXEC_IDLE;
            exec_opcode <= 8'd0;
            exec_address <= 16'd0;
            exec_data <= 32'd0;
            response_code <= RESPONSE_ERROR;
            response_data <= 32'd0;
            response_reset <= 2'b00;
            packet_drop <= 1'b0;
            counter_request <= 1'b0;
            counter_address <= 8'd0;
        end else begin
            packet_drop <= packet_ready && !request_taken;
            counter_request <= 1'b0;
            case (exec_state)
                EXEC_IDLE:
                    if (request_taken) begin
                        exec_state <= EXEC_DECODE;
                        exec_opcode <= packet_opcode;
                        exec_address <= packet_address;
                        exec_data <= packet_data;
                    end
                EXEC_DECODE:
                    exec_state <= EXEC_ACCESS;
                EXEC_ACCESS:
                    if (read_access && hit_error_counter) begin
                        exec_state <= EXEC_WAIT;
                        counter_request <= 1'b1;
                        counter_address <= address_low;
                    end else if (read_access) begin
                        exec_state <= EXEC_PUSH;
                        response_code <= RESPONSE_READ;
                        response_data <= read_value;
                    end else if (write_access) begin
                        exec_state <= EXEC_PUSH;
                        response_code <= RESPONSE_WRITE;
                        response_data <= exec_data;
                        response_reset <= new_reset_bits;
                    end else begin
                        exec_state <= EXEC_PUSH;
                        response_code <= RESPONSE_ERROR;
                        response_data <= 32'd0;
                    end
                EXEC_PUSH: begin
                    exec_state <= EXEC_IDLE;
                    response_reset <= 2'b00;
                end
                EXEC_WAIT:
                    if (counter_ack) begin
                        exec_state <= EXEC_PUSH;
                        response_code <= RESPONSE_READ;
                        response_data <= counter_data;
                    end
                default:
                    exec_state <= EXEC_IDLE;
            endcase
        end

    // Channel modes
    integer channel;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            mode_request <= {2*NCH{1'b0}};
        else if (exec_state == EXEC_ACCESS && write_access && hit_mode)
            for (channel = 0; channel < NCH; channel = channel + 1)
                if (channel_index == channel[5:0])
                    mode_request[2*channel +: 2] <= exec_data[1:0];

    // Response queue storage, one gated clock per entry
    localparam ENTRY_BITS = 52;

    wire [QUEUE_DEPTH*ENTRY_BITS-1:0] entries;

    genvar entry_index;

    generate
        for (entry_index = 0; entry_index < QUEUE_DEPTH; entry_index = entry_index + 1) begin : queue_entries
            wire       entry_clock;
            reg [1:0]  reset_bits;
            reg [1:0]  code;
            reg [15:0] address;
            reg [31:0] data;

            clock_gate entry_clock_gate (
                .clk     (clk),
                .enable  (queue_push && queue_tail == entry_index),
                .scan_en (scan_en),
                .gclk    (entry_clock)
            );

            always @(posedge entry_clock or negedge rst_n)
                if (!rst_n) begin
                    reset_bits <= 2'b00;
                    code <= RESPONSE_ERROR;
                    address <= 16'd0;
                    data <= 32'd0;
                end else begin
                    reset_bits <= response_reset;
                    code <= response_code;
                    address <= exec_address;
                    data <= response_data;
                end

            assign entries[entry_index*ENTRY_BITS +: ENTRY_BITS] = {reset_bits, code, address, data};
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            queue_tail <= 4'd0;
        else if (queue_push)
            queue_tail <= queue_tail + 4'd1;

    // Transmit side. The response being sent is copied with its CRC into a staging register,
    // so the word offered to the positioner is a small mux of flops. The copy is taken one
    // cycle after cfg_frame_start and again at the pop of each response's last word, always
    // from the registered index fetch_index, which keeps the wide queue mux off the pop path.
    reg  [5:0]  tx_remaining;
    reg  [1:0]  tx_word;
    reg         tx_loading;
    reg  [3:0]  fetch_index;
    reg  [1:0]  staged_reset;
    reg  [1:0]  staged_code;
    reg  [15:0] staged_address;
    reg  [31:0] staged_data;
    reg  [7:0]  staged_crc;
    wire [5:0]  frame_count = ({1'b0, queue_count} > FRAME_LIMIT) ? FRAME_LIMIT : {1'b0, queue_count};
    wire        tx_advance = cfg_tx_pop && !cfg_frame_start && !tx_loading && (tx_remaining != 6'd0);
    wire        tx_last_word = (tx_word == 2'd3);

    assign queue_pop = tx_advance && tx_last_word;

    // Queue entry to stage and its CRC
    wire [ENTRY_BITS-1:0] fetched = entries[fetch_index*ENTRY_BITS +: ENTRY_BITS];
    wire [1:0]  fetched_reset = fetched[51:50];
    wire [1:0]  fetched_code = fetched[49:48];
    wire [15:0] fetched_address = fetched[47:32];
    wire [31:0] fetched_data = fetched[31:0];
    wire [7:0]  fetched_opcode = (fetched_code == RESPONSE_WRITE) ? 8'h81 : (fetched_code == RESPONSE_READ) ? 8'h82 : 8'hFF;
    wire [7:0]  fetched_crc;

    crc8_packet response_crc (
        .bytes ({fetched_opcode, fetched_address, fetched_data}),
        .crc   (fetched_crc)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tx_remaining <= 6'd0;
            tx_word <= 2'd0;
            tx_loading <= 1'b0;
            queue_head <= 4'd0;
            fetch_index <= 4'd0;
            cfg_tx_count <= 6'd0;
            staged_reset <= 2'b00;
            staged_code <= RESPONSE_ERROR;
            staged_address <= 16'd0;
            staged_data <= 32'd0;
            staged_crc <= 8'd0;
        end else begin
            tx_loading <= cfg_frame_start;
            if (cfg_frame_start) begin
                tx_remaining <= frame_count;
                tx_word <= 2'd0;
                cfg_tx_count <= frame_count;
                fetch_index <= queue_head;
            end else if (tx_loading) begin
                fetch_index <= queue_head + 4'd1;
            end else if (tx_advance && tx_last_word) begin
                tx_remaining <= tx_remaining - 6'd1;
                tx_word <= 2'd0;
                queue_head <= queue_head + 4'd1;
                fetch_index <= fetch_index + 4'd1;
            end else if (tx_advance) begin
                tx_word <= tx_word + 2'd1;
            end

            if (tx_loading || queue_pop) begin
                staged_reset <= fetched_reset;
                staged_code <= fetched_code;
                staged_address <= fetched_address;
                staged_data <= fetched_data;
                staged_crc <= fetched_crc;
            end
        end

    // Show-ahead word
    wire [7:0] staged_opcode = (staged_code == RESPONSE_WRITE) ? 8'h81 : (staged_code == RESPONSE_READ) ? 8'h82 : 8'hFF;

    always @(*) begin
        if (tx_remaining == 6'd0 || tx_loading)
            cfg_tx_word = 16'd0;
        else
            case (tx_word)
                2'd0: cfg_tx_word = {staged_opcode, staged_address[15:8]};
                2'd1: cfg_tx_word = {staged_address[7:0], staged_data[31:24]};
                2'd2: cfg_tx_word = staged_data[23:8];
                default: cfg_tx_word = {staged_data[7:0], staged_crc};
            endcase
    end

    // Soft resets. The last word of a CONTROL write response arms the pulse. It starts
    // RESET_DELAY cycles after the next frame start, by when the line transmit FIFO (64 words,
    // drained at two words in three core cycles) has sent the rest of the frame with the response.
    localparam RESET_DELAY = 128;
    localparam RESET_LENGTH = 256;

    localparam [1:0] RESET_IDLE  = 2'd0;
    localparam [1:0] RESET_WAIT  = 2'd1;
    localparam [1:0] RESET_PULSE = 2'd2;

    wire [1:0] reset_armed_now = queue_pop ? staged_reset : 2'b00;

    reg [1:0] reset_state;
    reg [8:0] reset_count;
    reg [1:0] reset_armed;
    reg       reset_frame_ended;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reset_state <= RESET_IDLE;
            reset_count <= 9'd0;
            reset_armed <= 2'b00;
            reset_frame_ended <= 1'b0;
            reset_requested <= 2'b00;
            line_soft_reset <= 1'b0;
            trib_soft_reset <= 1'b0;
        end else begin
            if (reset_state == RESET_PULSE && reset_count == 9'd0)
                reset_requested <= (reset_requested | control_write_bits) & ~{trib_soft_reset, line_soft_reset};
            else
                reset_requested <= reset_requested | control_write_bits;

            case (reset_state)
                RESET_IDLE:
                    if (reset_armed_now != 2'b00) begin
                        reset_state <= RESET_WAIT;
                        reset_count <= RESET_DELAY - 1;
                        reset_armed <= reset_armed_now;
                        reset_frame_ended <= 1'b0;
                    end
                RESET_WAIT:
                    if (reset_armed_now != 2'b00) begin
                        reset_count <= RESET_DELAY - 1;
                        reset_armed <= reset_armed | reset_armed_now;
                        reset_frame_ended <= 1'b0;
                    end else if (!reset_frame_ended) begin
                        reset_frame_ended <= cfg_frame_start;
                    end else if (reset_count == 9'd0) begin
                        reset_state <= RESET_PULSE;
                        reset_count <= RESET_LENGTH - 1;
                        reset_armed <= 2'b00;
                        line_soft_reset <= reset_armed[0];
                        trib_soft_reset <= reset_armed[1];
                    end else begin
                        reset_count <= reset_count - 9'd1;
                    end
                default: begin
                    reset_armed <= reset_armed | reset_armed_now;
                    if (reset_count == 9'd0) begin
                        reset_state <= (reset_armed != 2'b00 || reset_armed_now != 2'b00) ? RESET_WAIT : RESET_IDLE;
                        reset_count <= RESET_DELAY - 1;
                        reset_frame_ended <= 1'b0;
                        line_soft_reset <= 1'b0;
                        trib_soft_reset <= 1'b0;
                    end else begin
                        reset_count <= reset_count - 9'd1;
                    end
                end
            endcase
        end

endmodule
