# Cells of every flavour with too many SLVT
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tqr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 9 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_c BUFx4_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_d SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_e ICGx2_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - u_f INVx1_ASAP7_75t_R + PLACED ( 2000 2160 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_macro fakeram7_128x64 + FIXED ( 6000 3000 ) N ;
END COMPONENTS
END DESIGN
