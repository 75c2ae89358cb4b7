VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 108160 41160 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1962 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 39810 FS DO 1962 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_slice0 rop_slice + FIXED ( 1080 7080 ) N ;
- u_slice1 rop_slice + FIXED ( 35080 7080 ) N ;
- u_slice2 rop_slice + FIXED ( 57080 7080 ) FN ;
- u_slice3 rop_slice + FIXED ( 87080 7080 ) FN ;
- u_slice4 rop_slice + FIXED ( 1080 30080 ) N ;
- u_slice5 rop_slice + FIXED ( 35080 30080 ) N ;
- u_slice6 rop_slice + FIXED ( 57080 30080 ) FN ;
- u_slice7 rop_slice + FIXED ( 87080 30080 ) FN ;
- u_link4/place_repeater BUFx2_ASAP7_75t_L + PLACED ( 40000 20000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 80000 10000 ) N ;
- u_distributor/credit DFFHQNx1_ASAP7_75t_L + PLACED ( 50000 2160 ) N ;
END COMPONENTS

END DESIGN
