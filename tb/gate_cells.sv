// Additions to the kit's cell models for netlist runs in Verilator

// The delayed reset net of $recrem is left undriven in Verilator, which
// holds every kit flop in reset. These binds drive it from the RESET_B pin
// of the flop types that the flow can place.
module timing_check_pass (
    input  from,
    output to
);
    assign to = from;
endmodule

bind sg13g2_sdfrbpq_1 timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_sdfrbpq_2 timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_sdfrbp_1  timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_sdfrbp_2  timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_dfrbpq_1  timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_dfrbpq_2  timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_dfrbp_1   timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));
bind sg13g2_dfrbp_2   timing_check_pass reset_pass (.from(RESET_B), .to(delayed_RESET_B));

// Bond pads are placed in the netlist but have no model in the kit. The pin
// is an input so that it loads the input ports without driving them.
module bondpad_70x70 (
    input pad
);
endmodule
