# ======================================================================
# bad_wide_channel.def   four partitions with 15 um channels between
# ======================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_wide_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 121000 ) ;

ROW ROW_SOUTH asap7sc7p5t 1080 1080 N DO 1080 BY 1 STEP 54 0 ;
ROW ROW_NORTH asap7sc7p5t 1080 119000 N DO 1080 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
  - u_lane0 fakeram_256x64 + FIXED ( 5000 77000 ) N ;
  - u_lane1 fakeram_256x64 + FIXED ( 36720 77000 ) N ;
  - u_lane2 fakeram_256x64 + FIXED ( 5000 5000 ) FS ;
  - u_lane3 fakeram_256x64 + FIXED ( 36720 5000 ) FS ;
  - u_spine_west fakeregfile_64x64 + FIXED ( 8000 48000 ) N ;
  - u_spine_east fakeregfile_64x64 + FIXED ( 40000 48000 ) N ;
END COMPONENTS

END DESIGN
