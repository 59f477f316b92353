# ============================================================================
# top_band_bad.def : partition placements with u_sc5 one site east
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zorilla_cne ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 677376 338580 ) ;
COMPONENTS 8 ;
    - u_sc0 cne_subcarrier + FIXED ( 9504 231120 ) N ;
    - u_sc1 cne_subcarrier + FIXED ( 176256 231120 ) N ;
    - u_sc2 cne_subcarrier + FIXED ( 343008 231120 ) N ;
    - u_sc3 cne_subcarrier + FIXED ( 509760 231120 ) N ;
    - u_sc4 cne_subcarrier + FIXED ( 509760 2160 ) FS ;
    - u_sc5 cne_subcarrier + FIXED ( 343062 2160 ) FS ;
    - u_sc6 cne_subcarrier + FIXED ( 176256 2160 ) FS ;
    - u_sc7 cne_subcarrier + FIXED ( 9504 2160 ) FS ;
END COMPONENTS
END DESIGN
