VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rop_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 38650 FS DO 700 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_blend_0 NAND2x1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
- u_blend_1 XOR2xp5_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
- u_blend_2 BUFx2_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
- u_control DFFHQNx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 38650 ) FS ;
END COMPONENTS

END DESIGN
