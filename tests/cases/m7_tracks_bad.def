# ============================================================================
# m7_tracks_bad.def : a top wire and via on a reserved M7 track
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zorilla_cne ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19200 10000 ) ;

SPECIALNETS 2 ;
- VDD
  + ROUTED M7 32 + SHAPE STRIPE ( 80 0 ) ( 80 10000 )
  NEW M7 32 + SHAPE STRIPE ( 272 0 ) ( 272 10000 )
  + USE POWER ;
- VSS
  + ROUTED M7 32 + SHAPE STRIPE ( 144 0 ) ( 144 10000 )
  NEW M7 32 + SHAPE STRIPE ( 336 0 ) ( 336 10000 )
  + USE GROUND ;
END SPECIALNETS

NETS 2 ;
- tap_free
  + ROUTED M6 ( 1000 2000 ) ( 3000 * ) ;
- tap_spill
  + ROUTED M6 ( 1000 5000 ) ( 208 * ) VIA67
  NEW M7 ( 208 5000 ) ( * 9000 ) ;
END NETS

END DESIGN
