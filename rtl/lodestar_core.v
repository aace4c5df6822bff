// Lodestar-MAP core: clock and reset structure, FIFOs, memories and the mapping units

module lodestar_core #(
    parameter NCH = 48
) (
    input  wire        core_clk,
    input  wire        trib_clk,
    input  wire        lrx_clk,
    input  wire        tck,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    input  wire [7:0]  tin_data,
    input  wire        tin_sync,
    input  wire        tin_valid,
    output wire [7:0]  tout_data,
    output wire        tout_sync,
    output wire        tout_valid,
    input  wire [15:0] lrx_data,
    input  wire        lrx_sof,
    output wire        ltx_clk,
    output wire [15:0] ltx_data,
    output wire        ltx_sof
);

    // Scan chains are stitched by the flow; the RTL only reserves the ports
    assign scan_out = 8'b0;

    // Clock trees: core_clk drives every tree in test mode
    wire lrx_clock;
    wire trib_clock;
    wire tck_clock;

    clock_mux lrx_clock_mux (
        .clk_functional (lrx_clk),
        .clk_test       (core_clk),
        .select         (test_mode),
        .clk_out        (lrx_clock)
    );

    clock_mux trib_clock_mux (
        .clk_functional (trib_clk),
        .clk_test       (core_clk),
        .select         (test_mode),
        .clk_out        (trib_clock)
    );

    clock_mux tck_clock_mux (
        .clk_functional (tck),
        .clk_test       (core_clk),
        .select         (test_mode),
        .clk_out        (tck_clock)
    );

    // Forwarded line clock, inverted so the framer samples mid-eye
    clock_forward ltx_clock_forward (
        .clk_in  (lrx_clock),
        .clk_out (ltx_clk)
    );

    // Resets
    wire hold_mapping;
    wire line_soft_reset;
    wire trib_soft_reset;
    // The MBIST hold and the soft resets come from flops, which shift with
    // the chains, so test mode takes the reset from the pin alone.
    wire core_reset_request_n = rst_n & (test_mode | ~hold_mapping);
    wire line_reset_request_n = rst_n & (test_mode | (~hold_mapping & ~line_soft_reset));
    wire trib_reset_request_n = rst_n & (test_mode | (~hold_mapping & ~trib_soft_reset));
    wire core_rst_n;
    wire mbist_rst_n;
    wire line_rst_n;
    wire line_core_rst_n;
    wire trib_rst_n;
    wire trib_core_rst_n;
    wire tck_rst_n;

    reset_synchronizer core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (core_reset_request_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_rst_n)
    );

    reset_synchronizer mbist_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (mbist_rst_n)
    );

    reset_synchronizer line_reset_sync (
        .clk        (lrx_clock),
        .rst_n_in   (line_reset_request_n),
        .test_mode  (test_mode),
        .rst_n_out  (line_rst_n)
    );

    reset_synchronizer line_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (line_reset_request_n),
        .test_mode  (test_mode),
        .rst_n_out  (line_core_rst_n)
    );

    reset_synchronizer trib_reset_sync (
        .clk        (trib_clock),
        .rst_n_in   (trib_reset_request_n),
        .test_mode  (test_mode),
        .rst_n_out  (trib_rst_n)
    );

    reset_synchronizer trib_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (trib_reset_request_n),
        .test_mode  (test_mode),
        .rst_n_out  (trib_core_rst_n)
    );

    reset_synchronizer tck_reset_sync (
        .clk        (tck_clock),
        .rst_n_in   (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (tck_rst_n)
    );

    // State memory initialization
    wire       init_active;
    wire [7:0] init_address;
    wire       init_done;
    wire       init_start;

    state_init state_init (
        .clk          (core_clk),
        .rst_n        (mbist_rst_n),
        .start        (init_start),
        .init_active  (init_active),
        .init_address (init_address),
        .init_done    (init_done)
    );

    // Tributary ingress shell and FIFO
    wire        ingress_push;
    wire [14:0] ingress_push_data;
    wire        ingress_full;
    wire        ingress_empty;
    wire [14:0] ingress_head;
    wire        ingress_pop;

    trib_rx #(.NCH(NCH)) trib_rx (
        .clk       (trib_clock),
        .rst_n     (trib_rst_n),
        .tin_data  (tin_data),
        .tin_sync  (tin_sync),
        .tin_valid (tin_valid),
        .push      (ingress_push),
        .push_data (ingress_push_data),
        .full      (ingress_full)
    );

    async_fifo #(.WIDTH(15), .ADDR_BITS(4)) ingress_fifo (
        .wr_clk   (trib_clock),
        .wr_rst_n (trib_rst_n),
        .wr_push  (ingress_push),
        .wr_data  (ingress_push_data),
        .wr_full  (ingress_full),
        .wr_level (),
        .rd_clk   (core_clk),
        .rd_rst_n (trib_core_rst_n),
        .rd_pop   (ingress_pop),
        .rd_data  (ingress_head),
        .rd_empty (ingress_empty),
        .rd_level ()
    );

    // Ingress byte stream: bytes that arrive while the state memories initialize are dropped
    wire       byte_valid = ~ingress_empty & ~init_active;
    wire       byte_ready;
    wire       byte_taken = byte_valid & byte_ready;
    wire       dropped_byte = ~ingress_empty & init_active;
    wire       byte_mark = ingress_head[14];
    wire [5:0] byte_channel = ingress_head[13:8];
    wire [7:0] byte_data = ingress_head[7:0];

    assign ingress_pop = byte_taken | dropped_byte;

    // Channel modes and per-channel restarts
    wire [2*NCH-1:0] mode_request;
    wire [2*NCH-1:0] mode;
    wire             restart_valid;
    wire [5:0]       restart_channel;

    // Framer monitor and its state memory
    wire        framer_men;
    wire        framer_wen;
    wire        framer_ren;
    wire [5:0]  framer_addr;
    wire [63:0] framer_din;
    wire [63:0] framer_bm;
    wire [63:0] framer_dout;
    wire        framing_event;
    wire [5:0]  framing_event_channel;
    wire        crc_event;
    wire [5:0]  crc_event_channel;
    wire [NCH-1:0] loss_alarm;

    framer_monitor #(.NCH(NCH)) framer_monitor (
        .clk                   (core_clk),
        .rst_n                 (core_rst_n),
        .byte_valid            (byte_valid),
        .byte_channel          (byte_channel),
        .byte_mark             (byte_mark),
        .byte_data             (byte_data),
        .byte_ready            (byte_ready),
        .mode                  (mode),
        .restart_valid         (restart_valid),
        .restart_channel       (restart_channel),
        .init_active           (init_active),
        .init_address          (init_address),
        .sram_men              (framer_men),
        .sram_wen              (framer_wen),
        .sram_ren              (framer_ren),
        .sram_addr             (framer_addr),
        .sram_din              (framer_din),
        .sram_bm               (framer_bm),
        .sram_dout             (framer_dout),
        .framing_event         (framing_event),
        .framing_event_channel (framing_event_channel),
        .crc_event             (crc_event),
        .crc_event_channel     (crc_event_channel),
        .loss_alarm            (loss_alarm)
    );

    // Ingress store writer
    wire [7*NCH-1:0] ingress_wr_ptr;
    wire [7*NCH-1:0] ingress_rd_ptr;
    wire [8*NCH-1:0] bytes_since_mark;
    wire [NCH-1:0]   mark_seen;
    wire [NCH-1:0]   ingress_flush_request;
    wire             ingress_flush_valid;
    wire [5:0]       ingress_flush_channel;
    wire             ingress_even_a_men;
    wire             ingress_even_a_wen;
    wire [8:0]       ingress_even_a_addr;
    wire [31:0]      ingress_even_a_din;
    wire [31:0]      ingress_even_a_bm;
    wire             ingress_odd_a_men;
    wire             ingress_odd_a_wen;
    wire [8:0]       ingress_odd_a_addr;
    wire [31:0]      ingress_odd_a_din;
    wire [31:0]      ingress_odd_a_bm;
    wire             ingress_even_b_men;
    wire             ingress_even_b_ren;
    wire [8:0]       ingress_even_b_addr;
    wire [31:0]      ingress_even_b_dout;
    wire             ingress_odd_b_men;
    wire             ingress_odd_b_ren;
    wire [8:0]       ingress_odd_b_addr;
    wire [31:0]      ingress_odd_b_dout;
    wire             ingress_store_event;
    wire [5:0]       ingress_store_event_channel;
    wire [NCH-1:0]   ingress_overflow_alarm;

    store_writer #(.NCH(NCH)) store_writer (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .byte_valid          (byte_taken),
        .byte_channel        (byte_channel),
        .byte_mark           (byte_mark),
        .byte_data           (byte_data),
        .mode                (mode),
        .wr_ptr              (ingress_wr_ptr),
        .bytes_since_mark    (bytes_since_mark),
        .mark_seen           (mark_seen),
        .rd_ptr              (ingress_rd_ptr),
        .flush_request       (ingress_flush_request),
        .flush_valid         (ingress_flush_valid),
        .flush_channel       (ingress_flush_channel),
        .even_men            (ingress_even_a_men),
        .even_wen            (ingress_even_a_wen),
        .even_addr           (ingress_even_a_addr),
        .even_din            (ingress_even_a_din),
        .even_bm             (ingress_even_a_bm),
        .odd_men             (ingress_odd_a_men),
        .odd_wen             (ingress_odd_a_wen),
        .odd_addr            (ingress_odd_a_addr),
        .odd_din             (ingress_odd_a_din),
        .odd_bm              (ingress_odd_a_bm),
        .even_read_addr      (ingress_even_b_addr),
        .even_read_active    (ingress_even_b_men),
        .odd_read_addr       (ingress_odd_b_addr),
        .odd_read_active     (ingress_odd_b_men),
        .store_event         (ingress_store_event),
        .store_event_channel (ingress_store_event_channel),
        .overflow_alarm      (ingress_overflow_alarm)
    );

    // Justification engine and its state memory
    wire        sweep_start;
    wire        sweep_done;
    wire        overhead_valid;
    wire [5:0]  overhead_channel;
    wire [15:0] overhead_word0;
    wire [15:0] overhead_word1;
    wire        justification_men;
    wire        justification_wen;
    wire        justification_ren;
    wire [5:0]  justification_addr;
    wire [63:0] justification_din;
    wire [63:0] justification_bm;
    wire [63:0] justification_dout;

    justification #(.NCH(NCH)) justification (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .sweep_start      (sweep_start),
        .overhead_valid   (overhead_valid),
        .overhead_channel (overhead_channel),
        .overhead_word0   (overhead_word0),
        .overhead_word1   (overhead_word1),
        .wr_ptr           (ingress_wr_ptr),
        .rd_ptr           (ingress_rd_ptr),
        .bytes_since_mark (bytes_since_mark),
        .mark_seen        (mark_seen),
        .flush_request    (ingress_flush_request),
        .flush_valid      (ingress_flush_valid),
        .flush_channel    (ingress_flush_channel),
        .mode_request     (mode_request),
        .mode             (mode),
        .restart_valid    (restart_valid),
        .restart_channel  (restart_channel),
        .init_active      (init_active),
        .init_address     (init_address),
        .sram_men         (justification_men),
        .sram_wen         (justification_wen),
        .sram_ren         (justification_ren),
        .sram_addr        (justification_addr),
        .sram_din         (justification_din),
        .sram_bm          (justification_bm),
        .sram_dout        (justification_dout),
        .sweep_done       (sweep_done)
    );

    // Line transmit restart: line reset or an underrun seen by the line side
    wire underrun_toggle;
    wire underrun_toggle_core;
    reg  underrun_toggle_seen;
    wire tx_underrun = underrun_toggle_core ^ underrun_toggle_seen;
    wire tx_running_line;
    wire tx_running;

    synchronizer #(.WIDTH(2)) line_status_sync (
        .clk   (core_clk),
        .rst_n (line_core_rst_n),
        .d     ({underrun_toggle, tx_running_line}),
        .q     ({underrun_toggle_core, tx_running})
    );

    always @(posedge core_clk or negedge line_core_rst_n)
        if (!line_core_rst_n)
            underrun_toggle_seen <= 1'b0;
        else
            underrun_toggle_seen <= underrun_toggle_core;

    wire positioner_restart = ~line_core_rst_n | tx_underrun;

    // Positioner and the line transmit FIFO
    wire        tx_push;
    wire [16:0] tx_word;
    wire [6:0]  tx_level;
    wire        tx_full;
    wire        cfg_frame_start;
    wire [5:0]  cfg_tx_count;
    wire [15:0] cfg_tx_word;
    wire        cfg_tx_pop;

    positioner #(.NCH(NCH)) positioner (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .restart          (positioner_restart),
        .sweep_start      (sweep_start),
        .overhead_valid   (overhead_valid),
        .overhead_channel (overhead_channel),
        .overhead_word0   (overhead_word0),
        .overhead_word1   (overhead_word1),
        .sweep_done       (sweep_done),
        .rd_ptr           (ingress_rd_ptr),
        .flush_valid      (ingress_flush_valid),
        .flush_channel    (ingress_flush_channel),
        .wr_ptr           (ingress_wr_ptr),
        .even_men         (ingress_even_b_men),
        .even_ren         (ingress_even_b_ren),
        .even_addr        (ingress_even_b_addr),
        .even_dout        (ingress_even_b_dout),
        .odd_men          (ingress_odd_b_men),
        .odd_ren          (ingress_odd_b_ren),
        .odd_addr         (ingress_odd_b_addr),
        .odd_dout         (ingress_odd_b_dout),
        .tx_push          (tx_push),
        .tx_word          (tx_word),
        .tx_level         (tx_level),
        .tx_full          (tx_full),
        .cfg_frame_start  (cfg_frame_start),
        .cfg_count        (cfg_tx_count),
        .cfg_word         (cfg_tx_word),
        .cfg_pop          (cfg_tx_pop)
    );

    wire        line_tx_empty;
    wire [16:0] line_tx_head;
    wire [6:0]  line_tx_level;
    wire        line_tx_pop;

    async_fifo #(.WIDTH(17), .ADDR_BITS(6)) line_tx_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (line_core_rst_n),
        .wr_push  (tx_push),
        .wr_data  (tx_word),
        .wr_full  (tx_full),
        .wr_level (tx_level),
        .rd_clk   (lrx_clock),
        .rd_rst_n (line_rst_n),
        .rd_pop   (line_tx_pop),
        .rd_data  (line_tx_head),
        .rd_empty (line_tx_empty),
        .rd_level (line_tx_level)
    );

    line_tx line_tx (
        .clk             (lrx_clock),
        .rst_n           (line_rst_n),
        .empty           (line_tx_empty),
        .head            (line_tx_head),
        .level           (line_tx_level),
        .pop             (line_tx_pop),
        .ltx_data        (ltx_data),
        .ltx_sof         (ltx_sof),
        .underrun_toggle (underrun_toggle),
        .running         (tx_running_line)
    );

    // Line receive shell and FIFO
    wire        line_rx_push;
    wire [16:0] line_rx_push_data;
    wire        line_rx_full;
    wire        rx_empty;
    wire [16:0] rx_word;
    wire        rx_pop;

    line_rx line_rx (
        .clk       (lrx_clock),
        .rst_n     (line_rst_n),
        .lrx_data  (lrx_data),
        .lrx_sof   (lrx_sof),
        .push      (line_rx_push),
        .push_data (line_rx_push_data),
        .full      (line_rx_full)
    );

    async_fifo #(.WIDTH(17), .ADDR_BITS(4)) line_rx_fifo (
        .wr_clk   (lrx_clock),
        .wr_rst_n (line_rst_n),
        .wr_push  (line_rx_push),
        .wr_data  (line_rx_push_data),
        .wr_full  (line_rx_full),
        .wr_level (),
        .rd_clk   (core_clk),
        .rd_rst_n (line_core_rst_n),
        .rd_pop   (rx_pop),
        .rd_data  (rx_word),
        .rd_empty (rx_empty),
        .rd_level ()
    );

    // Deframer
    wire             egress_even_a_men;
    wire             egress_even_a_wen;
    wire [8:0]       egress_even_a_addr;
    wire [31:0]      egress_even_a_din;
    wire [31:0]      egress_even_a_bm;
    wire             egress_odd_a_men;
    wire             egress_odd_a_wen;
    wire [8:0]       egress_odd_a_addr;
    wire [31:0]      egress_odd_a_din;
    wire [31:0]      egress_odd_a_bm;
    wire             egress_even_b_men;
    wire             egress_even_b_ren;
    wire [8:0]       egress_even_b_addr;
    wire [31:0]      egress_even_b_dout;
    wire             egress_odd_b_men;
    wire             egress_odd_b_ren;
    wire [8:0]       egress_odd_b_addr;
    wire [31:0]      egress_odd_b_dout;
    wire [7*NCH-1:0] egress_wr_ptr;
    wire [7*NCH-1:0] egress_rd_ptr;
    wire [8*NCH-1:0] received_cn;
    wire [8*NCH-1:0] next_start;
    wire [NCH-1:0]   start_taken;
    wire [NCH-1:0]   egress_flush_request;
    wire             egress_flush_valid;
    wire [5:0]       egress_flush_channel;
    wire             cfg_start;
    wire [7:0]       cfg_count;
    wire             cfg_ok;
    wire             cfg_valid;
    wire [15:0]      cfg_word;
    wire             overhead_event;
    wire [5:0]       overhead_event_channel;
    wire             deframer_store_event;
    wire [5:0]       deframer_store_event_channel;
    wire [NCH-1:0]   overhead_alarm;
    wire             line_aligned;
    wire             dropped_word;
    wire             sof_error;

    deframer #(.NCH(NCH)) deframer (
        .clk                    (core_clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .restart                (~line_core_rst_n),
        .rx_empty               (rx_empty),
        .rx_word                (rx_word),
        .rx_pop                 (rx_pop),
        .even_men               (egress_even_a_men),
        .even_wen               (egress_even_a_wen),
        .even_addr              (egress_even_a_addr),
        .even_din               (egress_even_a_din),
        .even_bm                (egress_even_a_bm),
        .odd_men                (egress_odd_a_men),
        .odd_wen                (egress_odd_a_wen),
        .odd_addr               (egress_odd_a_addr),
        .odd_din                (egress_odd_a_din),
        .odd_bm                 (egress_odd_a_bm),
        .even_read_addr         (egress_even_b_addr),
        .even_read_active       (egress_even_b_men),
        .odd_read_addr          (egress_odd_b_addr),
        .odd_read_active        (egress_odd_b_men),
        .wr_ptr                 (egress_wr_ptr),
        .received_cn            (received_cn),
        .next_start             (next_start),
        .start_taken            (start_taken),
        .rd_ptr                 (egress_rd_ptr),
        .flush_request          (egress_flush_request),
        .flush_valid            (egress_flush_valid),
        .flush_channel          (egress_flush_channel),
        .mode                   (mode),
        .restart_valid          (restart_valid),
        .restart_channel        (restart_channel),
        .cfg_start              (cfg_start),
        .cfg_count              (cfg_count),
        .cfg_ok                 (cfg_ok),
        .cfg_valid              (cfg_valid),
        .cfg_word               (cfg_word),
        .overhead_event         (overhead_event),
        .overhead_event_channel (overhead_event_channel),
        .store_event            (deframer_store_event),
        .store_event_channel    (deframer_store_event_channel),
        .overhead_alarm         (overhead_alarm),
        .aligned                (line_aligned),
        .dropped_word           (dropped_word),
        .sof_error              (sof_error),
        .init_active            (init_active)
    );

    // Pacer, its state memory and the tributary egress FIFO
    wire        pacing_men;
    wire        pacing_wen;
    wire        pacing_ren;
    wire [5:0]  pacing_addr;
    wire [63:0] pacing_din;
    wire [63:0] pacing_bm;
    wire [63:0] pacing_dout;
    wire        ttx_push;
    wire [16:0] ttx_entry;
    wire [4:0]  ttx_level;
    wire        ttx_full;
    wire        pacer_store_event;
    wire [5:0]  pacer_store_event_channel;
    wire [NCH-1:0] egress_store_alarm;

    pacer #(.NCH(NCH)) pacer (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .restart             (~trib_core_rst_n),
        .mode                (mode),
        .restart_valid       (restart_valid),
        .restart_channel     (restart_channel),
        .wr_ptr              (egress_wr_ptr),
        .received_cn         (received_cn),
        .next_start          (next_start),
        .start_taken         (start_taken),
        .rd_ptr              (egress_rd_ptr),
        .flush_request       (egress_flush_request),
        .flush_valid         (egress_flush_valid),
        .flush_channel       (egress_flush_channel),
        .even_men            (egress_even_b_men),
        .even_ren            (egress_even_b_ren),
        .even_addr           (egress_even_b_addr),
        .even_dout           (egress_even_b_dout),
        .odd_men             (egress_odd_b_men),
        .odd_ren             (egress_odd_b_ren),
        .odd_addr            (egress_odd_b_addr),
        .odd_dout            (egress_odd_b_dout),
        .sram_men            (pacing_men),
        .sram_wen            (pacing_wen),
        .sram_ren            (pacing_ren),
        .sram_addr           (pacing_addr),
        .sram_din            (pacing_din),
        .sram_bm             (pacing_bm),
        .sram_dout           (pacing_dout),
        .init_active         (init_active),
        .init_address        (init_address),
        .ttx_push            (ttx_push),
        .ttx_entry           (ttx_entry),
        .ttx_level           (ttx_level),
        .ttx_full            (ttx_full),
        .store_event         (pacer_store_event),
        .store_event_channel (pacer_store_event_channel),
        .store_alarm         (egress_store_alarm)
    );

    wire        egress_empty;
    wire [16:0] egress_head;
    wire        egress_pop;

    async_fifo #(.WIDTH(17), .ADDR_BITS(4)) egress_fifo (
        .wr_clk   (core_clk),
        .wr_rst_n (trib_core_rst_n),
        .wr_push  (ttx_push),
        .wr_data  (ttx_entry),
        .wr_full  (ttx_full),
        .wr_level (ttx_level),
        .rd_clk   (trib_clock),
        .rd_rst_n (trib_rst_n),
        .rd_pop   (egress_pop),
        .rd_data  (egress_head),
        .rd_empty (egress_empty),
        .rd_level ()
    );

    trib_tx #(.NCH(NCH)) trib_tx (
        .clk        (trib_clock),
        .rst_n      (trib_rst_n),
        .empty      (egress_empty),
        .entry      (egress_head),
        .pop        (egress_pop),
        .tout_data  (tout_data),
        .tout_sync  (tout_sync),
        .tout_valid (tout_valid)
    );

    // Egress store events from the deframer (overflow) and the pacer (underrun) share a counter.
    // A pacer event that meets a deframer event is held one cycle so neither is lost.
    reg        pacer_event_held;
    reg  [5:0] pacer_event_held_channel;
    wire       pacer_event_pending = pacer_event_held | pacer_store_event;
    wire [5:0] pacer_event_pending_channel = pacer_event_held ? pacer_event_held_channel : pacer_store_event_channel;
    wire       egress_store_event = deframer_store_event | pacer_event_pending;
    wire [5:0] egress_store_event_channel = deframer_store_event ? deframer_store_event_channel : pacer_event_pending_channel;

    always @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            pacer_event_held <= 1'b0;
            pacer_event_held_channel <= 6'd0;
        end else begin
            pacer_event_held <= deframer_store_event & pacer_event_pending;
            pacer_event_held_channel <= pacer_event_pending_channel;
        end

    // Configuration port and error counters
    wire        counter_request;
    wire [7:0]  counter_address;
    wire        counter_ack;
    wire [31:0] counter_data;
    wire        counter_men;
    wire        counter_wen;
    wire        counter_ren;
    wire [7:0]  counter_addr;
    wire [31:0] counter_din;
    wire [31:0] counter_bm;
    wire [31:0] counter_dout;

    config_port #(.NCH(NCH)) config_port (
        .clk                    (core_clk),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en),
        .cfg_start              (cfg_start),
        .cfg_count              (cfg_count),
        .cfg_ok                 (cfg_ok),
        .cfg_valid              (cfg_valid),
        .cfg_word               (cfg_word),
        .cfg_frame_start        (cfg_frame_start),
        .cfg_tx_count           (cfg_tx_count),
        .cfg_tx_word            (cfg_tx_word),
        .cfg_tx_pop             (cfg_tx_pop),
        .mode_request           (mode_request),
        .loss_alarm             (loss_alarm),
        .ingress_overflow_alarm (ingress_overflow_alarm),
        .egress_store_alarm     (egress_store_alarm),
        .overhead_alarm         (overhead_alarm),
        .init_done              (init_done),
        .line_aligned           (line_aligned),
        .tx_running             (tx_running),
        .tx_underrun            (tx_underrun),
        .dropped_byte           (dropped_byte),
        .dropped_word           (dropped_word),
        .sof_error              (sof_error),
        .counter_request        (counter_request),
        .counter_address        (counter_address),
        .counter_ack            (counter_ack),
        .counter_data           (counter_data),
        .line_soft_reset        (line_soft_reset),
        .trib_soft_reset        (trib_soft_reset)
    );

    error_counters #(.NCH(NCH)) error_counters (
        .clk                         (core_clk),
        .rst_n                       (core_rst_n),
        .framing_event               (framing_event),
        .framing_event_channel       (framing_event_channel),
        .crc_event                   (crc_event),
        .crc_event_channel           (crc_event_channel),
        .overhead_event              (overhead_event),
        .overhead_event_channel      (overhead_event_channel),
        .ingress_store_event         (ingress_store_event),
        .ingress_store_event_channel (ingress_store_event_channel),
        .egress_store_event          (egress_store_event),
        .egress_store_event_channel  (egress_store_event_channel),
        .counter_request             (counter_request),
        .counter_address             (counter_address),
        .counter_ack                 (counter_ack),
        .counter_data                (counter_data),
        .init_active                 (init_active),
        .init_address                (init_address),
        .sram_men                    (counter_men),
        .sram_wen                    (counter_wen),
        .sram_ren                    (counter_ren),
        .sram_addr                   (counter_addr),
        .sram_din                    (counter_din),
        .sram_bm                     (counter_bm),
        .sram_dout                   (counter_dout)
    );

    // JTAG and memory BIST
    wire       mbist_start_toggle;
    wire [9:0] mbist_status;
    wire       bist_en;

    jtag_tap jtag_tap (
        .tck                (tck_clock),
        .rst_n              (tck_rst_n),
        .tms                (tms),
        .tdi                (tdi),
        .tdo                (tdo),
        .mbist_start_toggle (mbist_start_toggle),
        .mbist_status       (mbist_status)
    );

    // BIST port bundles
    wire        ingress_even_a_bist_men;
    wire        ingress_even_a_bist_wen;
    wire        ingress_even_a_bist_ren;
    wire [8:0]  ingress_even_a_bist_addr;
    wire [31:0] ingress_even_a_bist_din;
    wire [31:0] ingress_even_a_bist_bm;
    wire        ingress_even_b_bist_men;
    wire        ingress_even_b_bist_wen;
    wire        ingress_even_b_bist_ren;
    wire [8:0]  ingress_even_b_bist_addr;
    wire [31:0] ingress_even_b_bist_din;
    wire [31:0] ingress_even_b_bist_bm;
    wire [31:0] ingress_even_a_dout;
    wire        ingress_odd_a_bist_men;
    wire        ingress_odd_a_bist_wen;
    wire        ingress_odd_a_bist_ren;
    wire [8:0]  ingress_odd_a_bist_addr;
    wire [31:0] ingress_odd_a_bist_din;
    wire [31:0] ingress_odd_a_bist_bm;
    wire        ingress_odd_b_bist_men;
    wire        ingress_odd_b_bist_wen;
    wire        ingress_odd_b_bist_ren;
    wire [8:0]  ingress_odd_b_bist_addr;
    wire [31:0] ingress_odd_b_bist_din;
    wire [31:0] ingress_odd_b_bist_bm;
    wire [31:0] ingress_odd_a_dout;
    wire        egress_even_a_bist_men;
    wire        egress_even_a_bist_wen;
    wire        egress_even_a_bist_ren;
    wire [8:0]  egress_even_a_bist_addr;
    wire [31:0] egress_even_a_bist_din;
    wire [31:0] egress_even_a_bist_bm;
    wire        egress_even_b_bist_men;
    wire        egress_even_b_bist_wen;
    wire        egress_even_b_bist_ren;
    wire [8:0]  egress_even_b_bist_addr;
    wire [31:0] egress_even_b_bist_din;
    wire [31:0] egress_even_b_bist_bm;
    wire [31:0] egress_even_a_dout;
    wire        egress_odd_a_bist_men;
    wire        egress_odd_a_bist_wen;
    wire        egress_odd_a_bist_ren;
    wire [8:0]  egress_odd_a_bist_addr;
    wire [31:0] egress_odd_a_bist_din;
    wire [31:0] egress_odd_a_bist_bm;
    wire        egress_odd_b_bist_men;
    wire        egress_odd_b_bist_wen;
    wire        egress_odd_b_bist_ren;
    wire [8:0]  egress_odd_b_bist_addr;
    wire [31:0] egress_odd_b_bist_din;
    wire [31:0] egress_odd_b_bist_bm;
    wire [31:0] egress_odd_a_dout;
    wire        framer_bist_men;
    wire        framer_bist_wen;
    wire        framer_bist_ren;
    wire [5:0]  framer_bist_addr;
    wire [63:0] framer_bist_din;
    wire [63:0] framer_bist_bm;
    wire        justification_bist_men;
    wire        justification_bist_wen;
    wire        justification_bist_ren;
    wire [5:0]  justification_bist_addr;
    wire [63:0] justification_bist_din;
    wire [63:0] justification_bist_bm;
    wire        pacing_bist_men;
    wire        pacing_bist_wen;
    wire        pacing_bist_ren;
    wire [5:0]  pacing_bist_addr;
    wire [63:0] pacing_bist_din;
    wire [63:0] pacing_bist_bm;
    wire        counter_bist_men;
    wire        counter_bist_wen;
    wire        counter_bist_ren;
    wire [7:0]  counter_bist_addr;
    wire [31:0] counter_bist_din;
    wire [31:0] counter_bist_bm;

    mbist mbist (
        .clk                      (core_clk),
        .scan_en                  (scan_en),
        .rst_n                    (mbist_rst_n),
        .start_toggle             (mbist_start_toggle),
        .hold_mapping             (hold_mapping),
        .bist_en                  (bist_en),
        .init_start               (init_start),
        .status                   (mbist_status),
        .ingress_even_a_bist_men  (ingress_even_a_bist_men),
        .ingress_even_a_bist_wen  (ingress_even_a_bist_wen),
        .ingress_even_a_bist_ren  (ingress_even_a_bist_ren),
        .ingress_even_a_bist_addr (ingress_even_a_bist_addr),
        .ingress_even_a_bist_din  (ingress_even_a_bist_din),
        .ingress_even_a_bist_bm   (ingress_even_a_bist_bm),
        .ingress_even_b_bist_men  (ingress_even_b_bist_men),
        .ingress_even_b_bist_wen  (ingress_even_b_bist_wen),
        .ingress_even_b_bist_ren  (ingress_even_b_bist_ren),
        .ingress_even_b_bist_addr (ingress_even_b_bist_addr),
        .ingress_even_b_bist_din  (ingress_even_b_bist_din),
        .ingress_even_b_bist_bm   (ingress_even_b_bist_bm),
        .ingress_even_a_dout      (ingress_even_a_dout),
        .ingress_even_b_dout      (ingress_even_b_dout),
        .ingress_odd_a_bist_men   (ingress_odd_a_bist_men),
        .ingress_odd_a_bist_wen   (ingress_odd_a_bist_wen),
        .ingress_odd_a_bist_ren   (ingress_odd_a_bist_ren),
        .ingress_odd_a_bist_addr  (ingress_odd_a_bist_addr),
        .ingress_odd_a_bist_din   (ingress_odd_a_bist_din),
        .ingress_odd_a_bist_bm    (ingress_odd_a_bist_bm),
        .ingress_odd_b_bist_men   (ingress_odd_b_bist_men),
        .ingress_odd_b_bist_wen   (ingress_odd_b_bist_wen),
        .ingress_odd_b_bist_ren   (ingress_odd_b_bist_ren),
        .ingress_odd_b_bist_addr  (ingress_odd_b_bist_addr),
        .ingress_odd_b_bist_din   (ingress_odd_b_bist_din),
        .ingress_odd_b_bist_bm    (ingress_odd_b_bist_bm),
        .ingress_odd_a_dout       (ingress_odd_a_dout),
        .ingress_odd_b_dout       (ingress_odd_b_dout),
        .egress_even_a_bist_men   (egress_even_a_bist_men),
        .egress_even_a_bist_wen   (egress_even_a_bist_wen),
        .egress_even_a_bist_ren   (egress_even_a_bist_ren),
        .egress_even_a_bist_addr  (egress_even_a_bist_addr),
        .egress_even_a_bist_din   (egress_even_a_bist_din),
        .egress_even_a_bist_bm    (egress_even_a_bist_bm),
        .egress_even_b_bist_men   (egress_even_b_bist_men),
        .egress_even_b_bist_wen   (egress_even_b_bist_wen),
        .egress_even_b_bist_ren   (egress_even_b_bist_ren),
        .egress_even_b_bist_addr  (egress_even_b_bist_addr),
        .egress_even_b_bist_din   (egress_even_b_bist_din),
        .egress_even_b_bist_bm    (egress_even_b_bist_bm),
        .egress_even_a_dout       (egress_even_a_dout),
        .egress_even_b_dout       (egress_even_b_dout),
        .egress_odd_a_bist_men    (egress_odd_a_bist_men),
        .egress_odd_a_bist_wen    (egress_odd_a_bist_wen),
        .egress_odd_a_bist_ren    (egress_odd_a_bist_ren),
        .egress_odd_a_bist_addr   (egress_odd_a_bist_addr),
        .egress_odd_a_bist_din    (egress_odd_a_bist_din),
        .egress_odd_a_bist_bm     (egress_odd_a_bist_bm),
        .egress_odd_b_bist_men    (egress_odd_b_bist_men),
        .egress_odd_b_bist_wen    (egress_odd_b_bist_wen),
        .egress_odd_b_bist_ren    (egress_odd_b_bist_ren),
        .egress_odd_b_bist_addr   (egress_odd_b_bist_addr),
        .egress_odd_b_bist_din    (egress_odd_b_bist_din),
        .egress_odd_b_bist_bm     (egress_odd_b_bist_bm),
        .egress_odd_a_dout        (egress_odd_a_dout),
        .egress_odd_b_dout        (egress_odd_b_dout),
        .framer_bist_men          (framer_bist_men),
        .framer_bist_wen          (framer_bist_wen),
        .framer_bist_ren          (framer_bist_ren),
        .framer_bist_addr         (framer_bist_addr),
        .framer_bist_din          (framer_bist_din),
        .framer_bist_bm           (framer_bist_bm),
        .framer_dout              (framer_dout),
        .justification_bist_men   (justification_bist_men),
        .justification_bist_wen   (justification_bist_wen),
        .justification_bist_ren   (justification_bist_ren),
        .justification_bist_addr  (justification_bist_addr),
        .justification_bist_din   (justification_bist_din),
        .justification_bist_bm    (justification_bist_bm),
        .justification_dout       (justification_dout),
        .pacing_bist_men          (pacing_bist_men),
        .pacing_bist_wen          (pacing_bist_wen),
        .pacing_bist_ren          (pacing_bist_ren),
        .pacing_bist_addr         (pacing_bist_addr),
        .pacing_bist_din          (pacing_bist_din),
        .pacing_bist_bm           (pacing_bist_bm),
        .pacing_dout              (pacing_dout),
        .counter_bist_men         (counter_bist_men),
        .counter_bist_wen         (counter_bist_wen),
        .counter_bist_ren         (counter_bist_ren),
        .counter_bist_addr        (counter_bist_addr),
        .counter_bist_din         (counter_bist_din),
        .counter_bist_bm          (counter_bist_bm),
        .counter_dout             (counter_dout)
    );

    // Memories
    sram_2p_512x32 ingress_store_even (
        .clk         (core_clk),
        .a_men       (ingress_even_a_men),
        .a_wen       (ingress_even_a_wen),
        .a_ren       (1'b0),
        .a_addr      (ingress_even_a_addr),
        .a_din       (ingress_even_a_din),
        .a_bm        (ingress_even_a_bm),
        .a_dout      (ingress_even_a_dout),
        .b_men       (ingress_even_b_men),
        .b_wen       (1'b0),
        .b_ren       (ingress_even_b_ren),
        .b_addr      (ingress_even_b_addr),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (ingress_even_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (ingress_even_a_bist_men),
        .a_bist_wen  (ingress_even_a_bist_wen),
        .a_bist_ren  (ingress_even_a_bist_ren),
        .a_bist_addr (ingress_even_a_bist_addr),
        .a_bist_din  (ingress_even_a_bist_din),
        .a_bist_bm   (ingress_even_a_bist_bm),
        .b_bist_men  (ingress_even_b_bist_men),
        .b_bist_wen  (ingress_even_b_bist_wen),
        .b_bist_ren  (ingress_even_b_bist_ren),
        .b_bist_addr (ingress_even_b_bist_addr),
        .b_bist_din  (ingress_even_b_bist_din),
        .b_bist_bm   (ingress_even_b_bist_bm)
    );

    sram_2p_512x32 ingress_store_odd (
        .clk         (core_clk),
        .a_men       (ingress_odd_a_men),
        .a_wen       (ingress_odd_a_wen),
        .a_ren       (1'b0),
        .a_addr      (ingress_odd_a_addr),
        .a_din       (ingress_odd_a_din),
        .a_bm        (ingress_odd_a_bm),
        .a_dout      (ingress_odd_a_dout),
        .b_men       (ingress_odd_b_men),
        .b_wen       (1'b0),
        .b_ren       (ingress_odd_b_ren),
        .b_addr      (ingress_odd_b_addr),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (ingress_odd_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (ingress_odd_a_bist_men),
        .a_bist_wen  (ingress_odd_a_bist_wen),
        .a_bist_ren  (ingress_odd_a_bist_ren),
        .a_bist_addr (ingress_odd_a_bist_addr),
        .a_bist_din  (ingress_odd_a_bist_din),
        .a_bist_bm   (ingress_odd_a_bist_bm),
        .b_bist_men  (ingress_odd_b_bist_men),
        .b_bist_wen  (ingress_odd_b_bist_wen),
        .b_bist_ren  (ingress_odd_b_bist_ren),
        .b_bist_addr (ingress_odd_b_bist_addr),
        .b_bist_din  (ingress_odd_b_bist_din),
        .b_bist_bm   (ingress_odd_b_bist_bm)
    );

    sram_2p_512x32 egress_store_even (
        .clk         (core_clk),
        .a_men       (egress_even_a_men),
        .a_wen       (egress_even_a_wen),
        .a_ren       (1'b0),
        .a_addr      (egress_even_a_addr),
        .a_din       (egress_even_a_din),
        .a_bm        (egress_even_a_bm),
        .a_dout      (egress_even_a_dout),
        .b_men       (egress_even_b_men),
        .b_wen       (1'b0),
        .b_ren       (egress_even_b_ren),
        .b_addr      (egress_even_b_addr),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (egress_even_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (egress_even_a_bist_men),
        .a_bist_wen  (egress_even_a_bist_wen),
        .a_bist_ren  (egress_even_a_bist_ren),
        .a_bist_addr (egress_even_a_bist_addr),
        .a_bist_din  (egress_even_a_bist_din),
        .a_bist_bm   (egress_even_a_bist_bm),
        .b_bist_men  (egress_even_b_bist_men),
        .b_bist_wen  (egress_even_b_bist_wen),
        .b_bist_ren  (egress_even_b_bist_ren),
        .b_bist_addr (egress_even_b_bist_addr),
        .b_bist_din  (egress_even_b_bist_din),
        .b_bist_bm   (egress_even_b_bist_bm)
    );

    sram_2p_512x32 egress_store_odd (
        .clk         (core_clk),
        .a_men       (egress_odd_a_men),
        .a_wen       (egress_odd_a_wen),
        .a_ren       (1'b0),
        .a_addr      (egress_odd_a_addr),
        .a_din       (egress_odd_a_din),
        .a_bm        (egress_odd_a_bm),
        .a_dout      (egress_odd_a_dout),
        .b_men       (egress_odd_b_men),
        .b_wen       (1'b0),
        .b_ren       (egress_odd_b_ren),
        .b_addr      (egress_odd_b_addr),
        .b_din       (32'd0),
        .b_bm        (32'd0),
        .b_dout      (egress_odd_b_dout),
        .bist_en     (bist_en),
        .a_bist_men  (egress_odd_a_bist_men),
        .a_bist_wen  (egress_odd_a_bist_wen),
        .a_bist_ren  (egress_odd_a_bist_ren),
        .a_bist_addr (egress_odd_a_bist_addr),
        .a_bist_din  (egress_odd_a_bist_din),
        .a_bist_bm   (egress_odd_a_bist_bm),
        .b_bist_men  (egress_odd_b_bist_men),
        .b_bist_wen  (egress_odd_b_bist_wen),
        .b_bist_ren  (egress_odd_b_bist_ren),
        .b_bist_addr (egress_odd_b_bist_addr),
        .b_bist_din  (egress_odd_b_bist_din),
        .b_bist_bm   (egress_odd_b_bist_bm)
    );

    sram_1p_64x64 framer_state (
        .clk       (core_clk),
        .men       (framer_men),
        .wen       (framer_wen),
        .ren       (framer_ren),
        .addr      (framer_addr),
        .din       (framer_din),
        .bm        (framer_bm),
        .dout      (framer_dout),
        .bist_en   (bist_en),
        .bist_men  (framer_bist_men),
        .bist_wen  (framer_bist_wen),
        .bist_ren  (framer_bist_ren),
        .bist_addr (framer_bist_addr),
        .bist_din  (framer_bist_din),
        .bist_bm   (framer_bist_bm)
    );

    sram_1p_64x64 justification_state (
        .clk       (core_clk),
        .men       (justification_men),
        .wen       (justification_wen),
        .ren       (justification_ren),
        .addr      (justification_addr),
        .din       (justification_din),
        .bm        (justification_bm),
        .dout      (justification_dout),
        .bist_en   (bist_en),
        .bist_men  (justification_bist_men),
        .bist_wen  (justification_bist_wen),
        .bist_ren  (justification_bist_ren),
        .bist_addr (justification_bist_addr),
        .bist_din  (justification_bist_din),
        .bist_bm   (justification_bist_bm)
    );

    sram_1p_64x64 pacing_state (
        .clk       (core_clk),
        .men       (pacing_men),
        .wen       (pacing_wen),
        .ren       (pacing_ren),
        .addr      (pacing_addr),
        .din       (pacing_din),
        .bm        (pacing_bm),
        .dout      (pacing_dout),
        .bist_en   (bist_en),
        .bist_men  (pacing_bist_men),
        .bist_wen  (pacing_bist_wen),
        .bist_ren  (pacing_bist_ren),
        .bist_addr (pacing_bist_addr),
        .bist_din  (pacing_bist_din),
        .bist_bm   (pacing_bist_bm)
    );

    sram_1p_256x32 error_counter_store (
        .clk       (core_clk),
        .men       (counter_men),
        .wen       (counter_wen),
        .ren       (counter_ren),
        .addr      (counter_addr),
        .din       (counter_din),
        .bm        (counter_bm),
        .dout      (counter_dout),
        .bist_en   (bist_en),
        .bist_men  (counter_bist_men),
        .bist_wen  (counter_bist_wen),
        .bist_ren  (counter_bist_ren),
        .bist_addr (counter_bist_addr),
        .bist_din  (counter_bist_din),
        .bist_bm   (counter_bist_bm)
    );

endmodule
