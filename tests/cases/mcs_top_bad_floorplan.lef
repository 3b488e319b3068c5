# ===========================================================================
# mcs_top_bad_floorplan.lef
# Partition outline for the bad top floorplan
# ===========================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcs_chan
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 963.84 BY 1220.94 ;
  SYMMETRY X Y ;
  OBS
    LAYER Metal1 ;
      RECT 0 0 963.84 1220.94 ;
  END
END mcs_chan

END LIBRARY
