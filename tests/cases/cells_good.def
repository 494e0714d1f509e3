VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38880 38340 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 680 BY 134 STEP 54 270 ;
COMPONENTS 29 ;
    - u_ram fakeram_256x64 + FIXED ( 1080 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 36720 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 20000 36720 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 30000 36720 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 36000 36720 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 2160 36450 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 2268 36450 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 2376 36450 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20270 ) N ;
    - u_buf_1 BUFx2_ASAP7_75t_SL + PLACED ( 20000 20540 ) N ;
    - u_buf_2 BUFx2_ASAP7_75t_R + PLACED ( 20000 20810 ) N ;
    - u_buf_3 BUFx2_ASAP7_75t_R + PLACED ( 20000 21080 ) N ;
    - u_buf_4 BUFx2_ASAP7_75t_R + PLACED ( 20000 21350 ) N ;
    - u_buf_5 BUFx2_ASAP7_75t_R + PLACED ( 20000 21620 ) N ;
    - u_buf_6 BUFx2_ASAP7_75t_R + PLACED ( 20000 21890 ) N ;
    - u_buf_7 BUFx2_ASAP7_75t_R + PLACED ( 20000 22160 ) N ;
    - u_buf_8 BUFx2_ASAP7_75t_R + PLACED ( 20000 22430 ) N ;
    - u_buf_9 BUFx2_ASAP7_75t_R + PLACED ( 20000 22700 ) N ;
    - u_buf_10 BUFx2_ASAP7_75t_R + PLACED ( 20000 22970 ) N ;
    - u_buf_11 BUFx2_ASAP7_75t_R + PLACED ( 20000 23240 ) N ;
    - u_buf_12 BUFx2_ASAP7_75t_R + PLACED ( 20000 23510 ) N ;
    - u_buf_13 BUFx2_ASAP7_75t_R + PLACED ( 20000 23780 ) N ;
    - u_buf_14 BUFx2_ASAP7_75t_R + PLACED ( 20000 24050 ) N ;
    - u_buf_15 BUFx2_ASAP7_75t_R + PLACED ( 20000 24320 ) N ;
    - u_buf_16 BUFx2_ASAP7_75t_R + PLACED ( 20000 24590 ) N ;
    - u_buf_17 BUFx2_ASAP7_75t_R + PLACED ( 20000 24860 ) N ;
    - u_buf_18 BUFx2_ASAP7_75t_R + PLACED ( 20000 25130 ) N ;
    - u_hold_q BUFx2_ASAP7_75t_R + PLACED ( 20000 25400 ) N ;
END COMPONENTS
END DESIGN
