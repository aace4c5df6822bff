// Lodestar-MAP chip top: pad ring, scan port muxes and the core

module lodestar (
    input  wire        core_clk,
    input  wire        trib_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    output wire        tdo,
    output wire [7:0]  tout_data,
    output wire        tout_sync,
    output wire        tout_valid,
    input  wire        lrx_clk,
    input  wire        lrx_sof,
    input  wire [15:0] lrx_data,
    output wire        ltx_clk,
    output wire        ltx_sof,
    output wire [15:0] ltx_data,
    input  wire [7:0]  tin_data,
    input  wire        tin_sync,
    input  wire        tin_valid
);

    wire        core_clk_core;
    wire        trib_clk_core;
    wire        rst_n_core;
    wire        test_mode_core;
    wire        scan_en_core;
    wire        tck_core;
    wire        tms_core;
    wire        tdi_core;
    wire        tdo_core;
    wire [7:0]  tout_data_core;
    wire [7:0]  tout_data_pad;
    wire        tout_sync_core;
    wire        tout_valid_core;
    wire        lrx_clk_core;
    wire        lrx_sof_core;
    wire [15:0] lrx_data_core;
    wire        ltx_clk_core;
    wire        ltx_sof_core;
    wire [15:0] ltx_data_core;
    wire [7:0]  tin_data_core;
    wire        tin_sync_core;
    wire        tin_valid_core;
    wire [7:0]  scan_out;

    // North: clocks, reset, test and JTAG inputs
    sg13g2_IOPadIn pad_core_clk  (.pad(core_clk),  .p2c(core_clk_core));
    sg13g2_IOPadIn pad_trib_clk  (.pad(trib_clk),  .p2c(trib_clk_core));
    sg13g2_IOPadIn pad_rst_n     (.pad(rst_n),     .p2c(rst_n_core));
    sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn pad_scan_en   (.pad(scan_en),   .p2c(scan_en_core));
    sg13g2_IOPadIn pad_tck       (.pad(tck),       .p2c(tck_core));
    sg13g2_IOPadIn pad_tms       (.pad(tms),       .p2c(tms_core));
    sg13g2_IOPadIn pad_tdi       (.pad(tdi),       .p2c(tdi_core));

    // North: tributary egress and TDO
    sg13g2_IOPadOut16mA pad_tdo        (.c2p(tdo_core),        .pad(tdo));
    sg13g2_IOPadOut16mA pad_tout_sync  (.c2p(tout_sync_core),  .pad(tout_sync));
    sg13g2_IOPadOut16mA pad_tout_valid (.c2p(tout_valid_core), .pad(tout_valid));

    // Scan outputs share the tout_data pads
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : scan_out_select
            scan_out_mux scan_out_mux (
                .functional (tout_data_core[bit_index]),
                .scan       (scan_out[bit_index]),
                .test_mode  (test_mode_core),
                .pad        (tout_data_pad[bit_index])
            );
        end
    endgenerate

    sg13g2_IOPadOut16mA pad_tout_data_0 (.c2p(tout_data_pad[0]), .pad(tout_data[0]));
    sg13g2_IOPadOut16mA pad_tout_data_1 (.c2p(tout_data_pad[1]), .pad(tout_data[1]));
    sg13g2_IOPadOut16mA pad_tout_data_2 (.c2p(tout_data_pad[2]), .pad(tout_data[2]));
    sg13g2_IOPadOut16mA pad_tout_data_3 (.c2p(tout_data_pad[3]), .pad(tout_data[3]));
    sg13g2_IOPadOut16mA pad_tout_data_4 (.c2p(tout_data_pad[4]), .pad(tout_data[4]));
    sg13g2_IOPadOut16mA pad_tout_data_5 (.c2p(tout_data_pad[5]), .pad(tout_data[5]));
    sg13g2_IOPadOut16mA pad_tout_data_6 (.c2p(tout_data_pad[6]), .pad(tout_data[6]));
    sg13g2_IOPadOut16mA pad_tout_data_7 (.c2p(tout_data_pad[7]), .pad(tout_data[7]));

    // East: line receive
    sg13g2_IOPadIn pad_lrx_clk (.pad(lrx_clk), .p2c(lrx_clk_core));
    sg13g2_IOPadIn pad_lrx_sof (.pad(lrx_sof), .p2c(lrx_sof_core));

    sg13g2_IOPadIn pad_lrx_data_0 (.pad(lrx_data[0]), .p2c(lrx_data_core[0]));
    sg13g2_IOPadIn pad_lrx_data_1 (.pad(lrx_data[1]), .p2c(lrx_data_core[1]));
    sg13g2_IOPadIn pad_lrx_data_2 (.pad(lrx_data[2]), .p2c(lrx_data_core[2]));
    sg13g2_IOPadIn pad_lrx_data_3 (.pad(lrx_data[3]), .p2c(lrx_data_core[3]));
    sg13g2_IOPadIn pad_lrx_data_4 (.pad(lrx_data[4]), .p2c(lrx_data_core[4]));
    sg13g2_IOPadIn pad_lrx_data_5 (.pad(lrx_data[5]), .p2c(lrx_data_core[5]));
    sg13g2_IOPadIn pad_lrx_data_6 (.pad(lrx_data[6]), .p2c(lrx_data_core[6]));
    sg13g2_IOPadIn pad_lrx_data_7 (.pad(lrx_data[7]), .p2c(lrx_data_core[7]));
    sg13g2_IOPadIn pad_lrx_data_8 (.pad(lrx_data[8]), .p2c(lrx_data_core[8]));
    sg13g2_IOPadIn pad_lrx_data_9 (.pad(lrx_data[9]), .p2c(lrx_data_core[9]));
    sg13g2_IOPadIn pad_lrx_data_10 (.pad(lrx_data[10]), .p2c(lrx_data_core[10]));
    sg13g2_IOPadIn pad_lrx_data_11 (.pad(lrx_data[11]), .p2c(lrx_data_core[11]));
    sg13g2_IOPadIn pad_lrx_data_12 (.pad(lrx_data[12]), .p2c(lrx_data_core[12]));
    sg13g2_IOPadIn pad_lrx_data_13 (.pad(lrx_data[13]), .p2c(lrx_data_core[13]));
    sg13g2_IOPadIn pad_lrx_data_14 (.pad(lrx_data[14]), .p2c(lrx_data_core[14]));
    sg13g2_IOPadIn pad_lrx_data_15 (.pad(lrx_data[15]), .p2c(lrx_data_core[15]));

    // South: line transmit
    sg13g2_IOPadOut30mA pad_ltx_clk (.c2p(ltx_clk_core), .pad(ltx_clk));
    sg13g2_IOPadOut30mA pad_ltx_sof (.c2p(ltx_sof_core), .pad(ltx_sof));

    sg13g2_IOPadOut30mA pad_ltx_data_0 (.c2p(ltx_data_core[0]), .pad(ltx_data[0]));
    sg13g2_IOPadOut30mA pad_ltx_data_1 (.c2p(ltx_data_core[1]), .pad(ltx_data[1]));
    sg13g2_IOPadOut30mA pad_ltx_data_2 (.c2p(ltx_data_core[2]), .pad(ltx_data[2]));
    sg13g2_IOPadOut30mA pad_ltx_data_3 (.c2p(ltx_data_core[3]), .pad(ltx_data[3]));
    sg13g2_IOPadOut30mA pad_ltx_data_4 (.c2p(ltx_data_core[4]), .pad(ltx_data[4]));
    sg13g2_IOPadOut30mA pad_ltx_data_5 (.c2p(ltx_data_core[5]), .pad(ltx_data[5]));
    sg13g2_IOPadOut30mA pad_ltx_data_6 (.c2p(ltx_data_core[6]), .pad(ltx_data[6]));
    sg13g2_IOPadOut30mA pad_ltx_data_7 (.c2p(ltx_data_core[7]), .pad(ltx_data[7]));
    sg13g2_IOPadOut30mA pad_ltx_data_8 (.c2p(ltx_data_core[8]), .pad(ltx_data[8]));
    sg13g2_IOPadOut30mA pad_ltx_data_9 (.c2p(ltx_data_core[9]), .pad(ltx_data[9]));
    sg13g2_IOPadOut30mA pad_ltx_data_10 (.c2p(ltx_data_core[10]), .pad(ltx_data[10]));
    sg13g2_IOPadOut30mA pad_ltx_data_11 (.c2p(ltx_data_core[11]), .pad(ltx_data[11]));
    sg13g2_IOPadOut30mA pad_ltx_data_12 (.c2p(ltx_data_core[12]), .pad(ltx_data[12]));
    sg13g2_IOPadOut30mA pad_ltx_data_13 (.c2p(ltx_data_core[13]), .pad(ltx_data[13]));
    sg13g2_IOPadOut30mA pad_ltx_data_14 (.c2p(ltx_data_core[14]), .pad(ltx_data[14]));
    sg13g2_IOPadOut30mA pad_ltx_data_15 (.c2p(ltx_data_core[15]), .pad(ltx_data[15]));

    // West: tributary ingress, also the scan inputs
    sg13g2_IOPadIn pad_tin_sync  (.pad(tin_sync),  .p2c(tin_sync_core));
    sg13g2_IOPadIn pad_tin_valid (.pad(tin_valid), .p2c(tin_valid_core));

    sg13g2_IOPadIn pad_tin_data_0 (.pad(tin_data[0]), .p2c(tin_data_core[0]));
    sg13g2_IOPadIn pad_tin_data_1 (.pad(tin_data[1]), .p2c(tin_data_core[1]));
    sg13g2_IOPadIn pad_tin_data_2 (.pad(tin_data[2]), .p2c(tin_data_core[2]));
    sg13g2_IOPadIn pad_tin_data_3 (.pad(tin_data[3]), .p2c(tin_data_core[3]));
    sg13g2_IOPadIn pad_tin_data_4 (.pad(tin_data[4]), .p2c(tin_data_core[4]));
    sg13g2_IOPadIn pad_tin_data_5 (.pad(tin_data[5]), .p2c(tin_data_core[5]));
    sg13g2_IOPadIn pad_tin_data_6 (.pad(tin_data[6]), .p2c(tin_data_core[6]));
    sg13g2_IOPadIn pad_tin_data_7 (.pad(tin_data[7]), .p2c(tin_data_core[7]));

    // Core supply, one pair per side, and the I/O supply on the north side
    (* keep *) sg13g2_IOPadVdd   pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss   pad_vss_north ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_east  ();
    (* keep *) sg13g2_IOPadVss   pad_vss_east  ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss   pad_vss_south ();
    (* keep *) sg13g2_IOPadVdd   pad_vdd_west  ();
    (* keep *) sg13g2_IOPadVss   pad_vss_west  ();
    (* keep *) sg13g2_IOPadIOVdd pad_iovdd     ();
    (* keep *) sg13g2_IOPadIOVss pad_iovss     ();

    lodestar_core core (
        .core_clk   (core_clk_core),
        .trib_clk   (trib_clk_core),
        .lrx_clk    (lrx_clk_core),
        .tck        (tck_core),
        .rst_n      (rst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .scan_in    (tin_data_core),
        .scan_out   (scan_out),
        .tms        (tms_core),
        .tdi        (tdi_core),
        .tdo        (tdo_core),
        .tin_data   (tin_data_core),
        .tin_sync   (tin_sync_core),
        .tin_valid  (tin_valid_core),
        .tout_data  (tout_data_core),
        .tout_sync  (tout_sync_core),
        .tout_valid (tout_valid_core),
        .lrx_data   (lrx_data_core),
        .lrx_sof    (lrx_sof_core),
        .ltx_clk    (ltx_clk_core),
        .ltx_data   (ltx_data_core),
        .ltx_sof    (ltx_sof_core)
    );

endmodule
