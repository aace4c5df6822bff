`timescale 1ns / 1ps

// Four-state reset check of the chip top on the kit's cell, pad and SRAM models

module xcheck_tb;

    // Rounds of 49 slots match the 48-channel build. Any other count still gives known inputs.
    localparam SLOTS = 49;
    localparam FRAME_WORDS = 9720;
    localparam RESET_TRIB_CYCLES = 10;
    localparam RUN_CORE_CYCLES = 6000;
    localparam [31:0] IDCODE = 32'h0A5D_1001;

    // Inputs, all known from time 0
    reg        core_clk = 1'b0;
    reg        trib_clk = 1'b0;
    reg        lrx_clk = 1'b0;
    reg        tck = 1'b0;
    reg        rst_n = 1'b0;
    reg        test_mode = 1'b0;
    reg        scan_en = 1'b0;
    reg        tms = 1'b1;
    reg        tdi = 1'b0;
    reg [15:0] lrx_data = 16'h0000;
    reg        lrx_sof = 1'b0;
    reg [7:0]  tin_data = 8'h00;
    reg        tin_sync = 1'b0;
    reg        tin_valid = 1'b0;

    wire        tdo;
    wire [7:0]  tout_data;
    wire        tout_sync;
    wire        tout_valid;
    wire        ltx_clk;
    wire        ltx_sof;
    wire [15:0] ltx_data;

    lodestar dut (
        .core_clk   (core_clk),
        .trib_clk   (trib_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .tout_data  (tout_data),
        .tout_sync  (tout_sync),
        .tout_valid (tout_valid),
        .lrx_clk    (lrx_clk),
        .lrx_sof    (lrx_sof),
        .lrx_data   (lrx_data),
        .ltx_clk    (ltx_clk),
        .ltx_sof    (ltx_sof),
        .ltx_data   (ltx_data),
        .tin_data   (tin_data),
        .tin_sync   (tin_sync),
        .tin_valid  (tin_valid)
    );

    // Clocks
    always #4.2865 core_clk = ~core_clk;
    always #6.43 lrx_clk = ~lrx_clk;
    always #25.72 trib_clk = ~trib_clk;
    always #20 tck = ~tck;

    // Tributary bus: a sync slot every round, no bytes
    integer in_slot = 0;

    always @(posedge trib_clk) begin
        #1;
        tin_sync <= (in_slot == 0);
        in_slot <= (in_slot == SLOTS - 1) ? 0 : in_slot + 1;
    end

    // Line receive: lrx_sof on word 0, zero words otherwise
    integer rx_word = 0;

    always @(posedge lrx_clk) begin
        #0.8;
        lrx_sof <= (rx_word == 0);
        rx_word <= (rx_word == FRAME_WORDS - 1) ? 0 : rx_word + 1;
    end

    // Checks
    // Reset has acted once every clock has run four trib_clk cycles with rst_n low.
    reg     checking = 1'b0;
    reg     in_reset = 1'b1;
    integer control_errors = 0;
    integer data_errors = 0;
    integer zero_errors = 0;

    task report_unknown;
        input [8*10-1:0] name;
        input            control;
        begin
            if (control) begin
                if (control_errors < 10)
                    $display("FAIL control output %0s unknown at %0.3f us", name, $realtime / 1000.0);
                control_errors = control_errors + 1;
            end else begin
                if (data_errors < 10)
                    $display("FAIL data output %0s unknown at %0.3f us", name, $realtime / 1000.0);
                data_errors = data_errors + 1;
            end
        end
    endtask

    task check_outputs;
        begin
            if (^tout_sync === 1'bx)
                report_unknown("tout_sync", 1'b1);
            if (^tout_valid === 1'bx)
                report_unknown("tout_valid", 1'b1);
            if (^ltx_sof === 1'bx)
                report_unknown("ltx_sof", 1'b1);
            if (^ltx_clk === 1'bx)
                report_unknown("ltx_clk", 1'b1);
            if (^tdo === 1'bx)
                report_unknown("tdo", 1'b1);
            if (^tout_data === 1'bx)
                report_unknown("tout_data", 1'b0);
            if (^ltx_data === 1'bx)
                report_unknown("ltx_data", 1'b0);

            // Every output but ltx_clk is 0 while its domain is in reset
            if (in_reset && {tout_data, tout_sync, tout_valid, ltx_sof, ltx_data, tdo} !== 28'd0) begin
                if (zero_errors < 10)
                    $display("FAIL outputs not 0 during reset at %0.3f us: tout %b %b %h, ltx %b %h, tdo %b",
                             $realtime / 1000.0, tout_sync, tout_valid, tout_data, ltx_sof, ltx_data, tdo);
                zero_errors = zero_errors + 1;
            end
        end
    endtask

    always @(tout_sync or tout_valid or tout_data or ltx_sof or ltx_clk or ltx_data or tdo)
        if (checking)
            check_outputs;

    // Activity, so that a stuck design cannot pass
    integer sync_count = 0;
    integer sof_count = 0;
    integer clock_edges = 0;

    always @(posedge trib_clk)
        if (checking && !in_reset && tout_sync === 1'b1 && tout_valid === 1'b0)
            sync_count = sync_count + 1;

    always @(posedge ltx_clk)
        if (checking && !in_reset) begin
            clock_edges = clock_edges + 1;
            if (ltx_sof === 1'b1)
                sof_count = sof_count + 1;
        end

    // JTAG: IDCODE after reset, shifted out of Test-Logic-Reset through Run-Test/Idle
    reg [31:0] idcode_read;
    integer    bit_index;

    task tap_step;
        input tms_value;
        begin
            @(negedge tck);
            tms = tms_value;
            @(posedge tck);
        end
    endtask

    task read_idcode;
        begin
            tap_step(1'b0);
            tap_step(1'b1);
            tap_step(1'b0);
            tap_step(1'b0);
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
                @(negedge tck);
                tms = (bit_index == 31);
                @(posedge tck);
                idcode_read[bit_index] = tdo;
            end
            tap_step(1'b1);
            tap_step(1'b0);
        end
    endtask

    initial begin
        repeat (4) @(posedge trib_clk);
        checking = 1'b1;
        check_outputs;
        repeat (RESET_TRIB_CYCLES - 4) @(posedge trib_clk);
        #3;
        rst_n = 1'b1;

        // Outputs leave reset on their own clocks, two edges after release
        repeat (3) @(posedge trib_clk);
        in_reset = 1'b0;
        read_idcode;
        repeat (RUN_CORE_CYCLES) @(posedge core_clk);

        if (idcode_read !== IDCODE) begin
            $display("FAIL IDCODE read %h after reset, expected %h", idcode_read, IDCODE);
            control_errors = control_errors + 1;
        end
        if (sync_count < 10 || sof_count < 1 || clock_edges < 1000) begin
            $display("FAIL too little activity: %0d tout sync slots, %0d ltx_sof, %0d ltx_clk edges", sync_count,
                     sof_count, clock_edges);
            control_errors = control_errors + 1;
        end
        $display("%0d tout sync slots, %0d ltx_sof, %0d ltx_clk edges in %0.1f us", sync_count, sof_count,
                 clock_edges, $realtime / 1000.0);
        $display("%0d unknown control values, %0d unknown data values, %0d nonzero outputs in reset",
                 control_errors, data_errors, zero_errors);
        if (control_errors == 0 && data_errors == 0 && zero_errors == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
