// Pad cells for two-state simulation, with the pad pin as a plain input or output.
module sg13g2_IOPadIn (input wire pad, output wire p2c);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut4mA (input wire c2p, output wire pad);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut16mA (input wire c2p, output wire pad);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (input wire c2p, output wire pad);
    assign pad = c2p;
endmodule

// SUPPLY, CORNER AND FILLER PADS
module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

module sg13g2_Corner;
endmodule

module sg13g2_Filler200;
endmodule

module sg13g2_Filler400;
endmodule

module sg13g2_Filler1000;
endmodule

module sg13g2_Filler2000;
endmodule

module sg13g2_Filler4000;
endmodule

module sg13g2_Filler10000;
endmodule

module bondpad_70x70 (input wire pad);
endmodule
