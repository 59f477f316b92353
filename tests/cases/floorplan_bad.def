# ============================================================================
# floorplan_bad.def : partition layout that breaks the floorplan targets
# ============================================================================
# Square outline, a RAM in MX, a RAM inside another's pin channel, a pin on
# the north edge, a pin with no planned region on M7 and a wire there, two
# pins two tracks apart, and an open scan input.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cne_subcarrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 99900 ) ;
COMPONENTS 3 ;
    - u_bank_e0.u_macro fakeram7_128x64 + FIXED ( 20000 60000 ) FS ;
    - u_bank_d0.u_macro fakeram7_128x64 + FIXED ( 40000 60000 ) N ;
    - u_scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 5022 5130 ) N ;
END COMPONENTS
PINS 4 ;
    - tap_valid + NET tap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 80000 99800 ) N ;
    - clk_dsp + NET clk_dsp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50000 0 ) N ;
    - rst_dsp_n + NET rst_dsp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50096 0 ) N ;
    - mystery_port + NET mystery_port + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 100 )
        + PLACED ( 60000 0 ) N ;
END PINS
NETS 4 ;
    - tap_valid ( PIN tap_valid ) ;
    - clk_dsp ( PIN clk_dsp ) ( u_scan_flop CLK ) ;
    - rst_dsp_n ( PIN rst_dsp_n ) ;
    - mystery_port ( PIN mystery_port )
      + ROUTED M7 ( 60000 0 ) ( 60000 5000 ) ;
END NETS
END DESIGN
