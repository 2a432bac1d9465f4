// Supply pads of one edge: core and I/O pairs.
module pad_supply;

    (* keep *) sg13g2_IOPadVdd   u_vdd ();
    (* keep *) sg13g2_IOPadVss   u_vss ();
    (* keep *) sg13g2_IOPadIOVdd u_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_iovss ();

endmodule
