# ===========================================================================
# mcs_top_bad_floorplan.def
# Top floorplan that breaks the floorplan targets
# ===========================================================================
# Square die, channels of 60 um, channels 2 and 3 swapped, the eastern
# partition raised into the fuse keep-out, a buffer inside the keep-out, no
# blockages there, pins on the wrong edges, two wide TopMetal2 straps 3 um
# apart and no scan chains.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4200000 4200000 ) ;
COMPONENTS 5 ;
    - u_chan0 mcs_chan + FIXED ( 20160 37800 ) N ;
    - u_chan1 mcs_chan + FIXED ( 1050720 37800 ) N ;
    - u_chan3 mcs_chan + FIXED ( 2081280 37800 ) N ;
    - u_chan2 mcs_chan + FIXED ( 3111840 3000000 ) N ;
    - stray_buffer sg13g2_buf_4 + PLACED ( 4000000 4100000 ) N ;
END COMPONENTS
PINS 4 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 1500000 0 ) N ;
    - dfi0_cke_p0 + NET dfi0_cke_p0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -720 ) ( 100 0 ) + PLACED ( 300000 4200000 ) N ;
    - dfi0_cke_p1 + NET dfi0_cke_p1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 200000 0 ) N ;
    - ntc_valid[0] + NET ntc_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal2 ( -1000 -2000 ) ( 1000 0 ) + PLACED ( 3900000 4200000 ) N ;
END PINS
NETS 4 ;
    - req_valid ( PIN req_valid ) ;
    - dfi0_cke_p0 ( PIN dfi0_cke_p0 ) ;
    - dfi0_cke_p1 ( PIN dfi0_cke_p1 ) ;
    - ntc_valid[0] ( PIN ntc_valid[0] ) ;
END NETS
SPECIALNETS 2 ;
    - VDD + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 100000 1000000 ) ( 300000 1000000 ) + USE POWER ;
    - VSS + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 100000 1011000 ) ( 300000 1011000 ) + USE GROUND ;
END SPECIALNETS
END DESIGN
