VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 7560 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2970 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 2160 3240 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 2160 3510 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 2160 3780 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 2160 4050 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 2160 4320 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 2160 4590 ) FS ;
    - u_core\/state_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_core\/state_reg\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - u_core\/state_reg\[2\] DFFHQNx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_core\/state_reg\[3\] DFFHQNx1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_core\/drive_0 BUFx4_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
    - u_core\/drive_1 BUFx4_ASAP7_75t_R + PLACED ( 3132 2430 ) FS ;
    - u_core\/drive_2 BUFx4_ASAP7_75t_R + PLACED ( 3564 2430 ) FS ;
    - u_core\/drive_3 BUFx4_ASAP7_75t_R + PLACED ( 3996 2430 ) FS ;
    - u_core\/drive_4 BUFx4_ASAP7_75t_R + PLACED ( 4428 2430 ) FS ;
    - u_core\/drive_5 BUFx4_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 2808 2700 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 2916 2700 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
    - u_core\/stray BUFx4_ASAP7_75t_R ;
    - u_core\/unknown NOSUCHCELL_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
END COMPONENTS
END DESIGN
