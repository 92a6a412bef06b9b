VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siargaon_dir ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 316116 482220 ) ;
COMPONENTS 4 ;
    - u_slice0 dir_slice + FIRM ( 173070 14976 ) N ;
    - u_slice1 dir_slice + FIRM ( 173070 256128 ) N ;
    - u_slice2 dir_slice + FIRM ( 5022 14976 ) FN ;
    - u_slice3 dir_slice + FIRM ( 5022 248064 ) N ;
END COMPONENTS
PINS 4 ;
    - mesh_s0_ack_valid + NET mesh_s0_ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 315916 101532 ) W ;
    - mesh_s1_ack_valid + NET mesh_s1_ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 315916 342684 ) W ;
    - mesh_s2_ack_valid + NET mesh_s2_ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 315916 101532 ) W ;
    - mesh_s3_ack_valid + NET mesh_s3_ack_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 342684 ) E ;
END PINS
END DESIGN
