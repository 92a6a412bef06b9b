VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_cells_none ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 4 ;
    - first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - output1 BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
END COMPONENTS
NETS 1 ;
    - clk ( PIN clk ) ( first$_DFF_P_ CLK ) ( second$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
