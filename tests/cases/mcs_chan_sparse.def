# ===========================================================================
# mcs_chan_sparse.def
# Partition outline holding only its two queue SRAMs
# ===========================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcs_chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 969600 1220940 ) ;
ROW ROW_0 CoreSite 10080 11340 FS DO 1979 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 10080 1205820 N DO 1979 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_queue.g_half[0].u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 133400 20000 ) FS ;
    - u_queue.g_half[1].u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 133400 220000 ) FS ;
    - u_buffer sg13g2_buf_4 + PLACED ( 400000 800000 ) N ;
END COMPONENTS
END DESIGN
