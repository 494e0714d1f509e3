VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38880 38340 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 680 BY 134 STEP 54 270 ;
COMPONENTS 11 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 36720 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 20000 20270 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20540 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20810 ) N ;
    - u_buf_2 BUFx2_ASAP7_75t_SL + PLACED ( 20000 21080 ) N ;
    - u_buf_3 BUFx2_ASAP7_75t_SL + PLACED ( 20000 21350 ) N ;
    - u_buf_4 BUFx2_ASAP7_75t_R + PLACED ( 20000 21620 ) N ;
    - u_buf_5 BUFx2_ASAP7_75t_R + PLACED ( 20000 21890 ) N ;
    - u_buf_6 BUFx2_ASAP7_75t_R + PLACED ( 20000 22160 ) N ;
    - u_buf_7 BUFx2_ASAP7_75t_R + PLACED ( 20000 22430 ) N ;
END COMPONENTS
END DESIGN
