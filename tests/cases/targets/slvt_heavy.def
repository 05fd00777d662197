VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 120 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 120 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 7398 1080 ) N ;
    - decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 7452 1350 ) FS ;
    - u_fast_0 INVx2_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - u_fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 1512 1080 ) N ;
    - u_fast_2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1836 1080 ) N ;
    - u_slow_0 INVx2_ASAP7_75t_L + PLACED ( 1242 1350 ) FS ;
    - u_slow_1 NAND2x1_ASAP7_75t_L + PLACED ( 1512 1350 ) FS ;
    - u_slow_2 NOR2x1_ASAP7_75t_L + PLACED ( 1836 1350 ) FS ;
    - u_slow_3 BUFx2_ASAP7_75t_L + PLACED ( 2160 1350 ) FS ;
    - u_slow_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - u_slow_5 AND2x2_ASAP7_75t_L + PLACED ( 4104 1350 ) FS ;
    - u_slow_6 TIELOx1_ASAP7_75t_L + PLACED ( 4536 1350 ) FS ;
END COMPONENTS
END DESIGN
