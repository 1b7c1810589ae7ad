VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 1620 540 ) N ;
    - inverter_2 INVx1_ASAP7_75t_SL + PLACED ( 2160 810 ) FS ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - buffer_1 BUFx2_ASAP7_75t_L + PLACED ( 3240 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
    - filler_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
END COMPONENTS
END DESIGN
