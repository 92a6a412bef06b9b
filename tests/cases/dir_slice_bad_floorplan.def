VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dir_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 58590 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
- u_lookup.u_coarse0.u_ram fakeram_256x128 + FIXED ( 20000 1080 ) N ;
- u_lookup.u_fine0.u_ram fakeram_256x128 + FIXED ( 38000 1080 ) FN ;
- near_macro INVx1_ASAP7_75t_SL + PLACED ( 36800 1080 ) N ;
- fast0 INVx1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
- fast1 INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
- flop0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
- req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 59952 30000 ) N ;
- inv_valid[0] + NET inv_valid[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -48 -9 ) ( 48 9 ) + PLACED ( 48 30000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -48 -16 ) ( 48 16 ) + PLACED ( 48 20000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 48 12 ) + PLACED ( 48 25000 ) N ;
END PINS
NETS 3 ;
- req_valid ( PIN req_valid ) ( fast0 A ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_en ( PIN scan_en ) ( flop0 SE ) ;
END NETS
END DESIGN
