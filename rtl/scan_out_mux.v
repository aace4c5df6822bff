// Scan output multiplexer on a kit cell, one per tout_data pad. The cell
// stays in the netlist when the core's scan outputs are still constant, so
// that the flow can land each chain's last flop on its scan input.
module scan_out_mux (
    input  functional,
    input  scan,
    input  test_mode,
    output pad
);

    sg13g2_mux2_2 mux_cell (
        .A0 (functional),
        .A1 (scan),
        .S  (test_mode),
        .X  (pad)
    );

endmodule
