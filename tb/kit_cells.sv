`timescale 1ns/1ps

// PADS
module sg13g2_IOPadIn (output wire p2c, input wire pad);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadOut30mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// CELLS
module sg13g2_buf_1 (output wire X, input wire A);
  assign X = A;
endmodule
