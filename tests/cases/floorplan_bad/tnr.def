# ----------------------------------------------------------------------------
# tnr.def    Deliberately bad floorplan for the floorplan check's self-test
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tnr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_fine_ram fakeram_256x64 + FIXED ( 20000 20000 ) S ;
END COMPONENTS
PINS 2 ;
    - pix_in_valid + NET pix_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 240 )
        + FIXED ( 30012 0 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + FIXED ( 0 40012 ) N ;
END PINS
NETS 2 ;
    - pix_in_valid ( PIN pix_in_valid ) ;
    - axi_awvalid ( PIN axi_awvalid ) ;
END NETS
END DESIGN
