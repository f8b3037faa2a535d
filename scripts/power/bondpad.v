// Bond pad, which has no function; the final netlist connects each to its pin

// An input, because an inout on the chip's input ports is an error in Verilator
module bondpad_70x70 (
  input pad
);
endmodule
