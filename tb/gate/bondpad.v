// Bond pads are placed in the netlist but have no model in the kit. The pin
// is an input so that it loads the input ports without driving them.
module bondpad_70x70 (
    input pad
);
endmodule
